Top: run U on the slice of record
=================================

Run U is the top's flow from the slice's abstract to GDS and hand-off views
(``make top-gds top-views``, eight threads on cores 0 to 7) on commit
ba79fa4, in ``build/tupiza_mae``, on the slice of record, build q (record
slice_pins_seventh). The top's RTL, constraints, grid and flow are those of
run T (record top_sixth); only the slice under it differs. From the slice's
abstract to the views it took 37 minutes, beside the slice's whole sign-off
run.

.. list-table:: run U, by the flow
   :header-rows: 1

   * - stage
     - setup at SS
     - setup at FF
     - hold at SS / FF
     - cells
   * - placement
     - -249.3 ps
     - -
     - -
     - -
   * - clock tree
     - -346.2 ps
     - -24.5 ps
     - 2.9 / -2.8 ps
     - 145,971
   * - global route
     - -518.9 ps, overflow 3,636 tracks on 3,154 edges, none short
     - -139.8 ps
     - 6.0 / -0.7 ps (hold repair stopped at its buffer limit after 21,015
       buffers)
     - 196,079
   * - route
     - -657.5 ps
     - -276.2 ps
     - -29.0 / -31.8 ps
     - 198,839
   * - final
     - -663.7 ps, TNS -6,601 ns
     - -280.4 ps
     - -28.9 / -31.8 ps
     - 198,839 (28,229 um2), 865,701 fill cells

The final top has 0 router violations and 0 wiring faults
(``check-router-top``). At SS the slices' clock pins are reached at 686.7 to
713.7 ps and the top's 24,435 registers at 1,022.4 to 1,097.8 ps. The routed
stage's one round of repair found 3,524 hold ends, inserted 2,649 hold
buffers and stopped at -32.2 ps with the wires crowded, on the memory inputs
into the slices' pins.

Sign-off of slack and electrical
--------------------------------

``signoff run signoff/tupiza_mae.toml -j 3 --only slack,electrical``, folder
``build/signoff/tupiza_mae.U.slack``, 76 minutes on five cores beside the
slice's whole run. Every miss is on a pending row, so both are open:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 4553 s
     fail slew/func/SS: 221 pins over; worst load_slew150820/A 0.3994 ns (at most 0.32)
     fail slew/shift/SS: 221 pins over (the same pins)
   OPEN  slack        36 of 48 items passed, 4556 s
     fail recovery/func/SS: -0.13196 ns, rst_n to u_reset_sync.copy[4]; 5 of 8
     fail setup/func/SS: -0.62521 ns, u_port0.u_request.send_payload_n[120] to
          gen_column[5].u_column.gen_entry[2].word_n[120]; 27333 of 56037
     fail output_setup/func/SS: -0.18132 ns, u_port5.u_response.output_word_n[233]
          to scan_out[55]; 194 of 5972
     fail hold/func/SS: -0.027064 ns, l2_1_req_slice[0] to
          u_port1.u_request.gen_entry[0].destination[5]; 14 of 56037
     fail setup/func/TT: -0.39404 ns; 14249 of 56037
     fail output_setup/func/TT: -0.040392 ns; 11 of 5972
     fail hold/func/TT: -0.014879 ns; 13 of 56037
     fail setup/func/FF: -0.26049 ns; 7993 of 56037
     fail hold/func/FF: -0.026311 ns, mc_5_trdat_data[15] to u_slice5/mc_trdat_data[15]; 574 of 56037
     fail hold/shift/SS, hold/shift/TT, hold/shift/FF: the same ends as in func
   figures: period_ns=0.74 setup_slack_ns=-0.62521 hold_slack_ns=-0.026311

Against run T, setup is 30.1 ps better at SS, 31.3 ps at TT and 35.1 ps at
FF; the slices' minimum period item passes (736.8 ps in build q's SS view);
recovery is 93.9 ps better at SS and passes at TT; the outputs are 7.7 ps
better at SS. Hold is worse: 14 ends at SS and 13 at TT now miss, from
``l2_1_req_slice[0]`` into port 1's entries, and the FF misses into the
slices' memory pins are -26.3 ps on 574 ends against -12.1 ps on 844.

The FF hold miss into slice 5 shows the budget that these ends work to. The
memory input's budget refers to the clock of a port register, which the tree
reaches at 537.1 ps at FF; the slice's clock pin is reached at 427.8 ps, and
the slice's timing view asks for 173.9 ps of hold at ``mc_trdat_data``, since
its own tree takes that long to its landing registers. The input's path must
so take 72.6 ps at FF, and it takes 46.3 ps through an input buffer and three
hold cells. Every such input needs about 30 ps more, in the 5 um row strip
along the south edge that holds the memory ports' buffers.

The slew misses are all on the scan-enable net, traced back through the
final netlist: the SE pins of 176 registers in ports 1 to 4 and columns 2 to
4, and 45 pins of the net's 44 repeaters. Both modes hold ``scan_en`` by case
analysis, and the top's repairs run with that constraint, so they never see
the slew on its tree. The slice's flow frees ``scan_en`` around each
``repair_design`` for this reason; the top's does not yet.

Own checks
----------

``make check-own CHECKS_BUILD=build/checks_U`` on run U and build q: the
floorplan check of the placed and of the routed layouts passes every item
but the slice's utilization, open on its pending row (28 passed and 22
passed, one open each), and the clock checks pass the insertion of each
level at SS and FF (slice registers 325.5 to 379.2 ps at SS, top registers
1,022.4 to 1,097.8 ps). The two levels' crossbar registers stand up to
45.8 ps from their joint mean at SS and 54.8 ps at FF, against 37 ps, so
those two items fail as on run T (44.7 and 50.3 ps there).

LVS
---

``signoff run signoff/tupiza_mae.toml -j 1 --only lvs``, folder
``build/signoff/tupiza_mae.U.lvs``, 49 minutes beside the top's DRC run:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2923 s
     note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
     note: traced to their pins, and not checked inside: mae_slice

Power and drop
--------------

The top's power and drop checks read the slice's whole-run report from
``build/signoff/mae_slice``. A run of them with the routing and clock
checks (``tupiza_mae.U.grid``) started before that report existed, and both
ended in an error on the missing file after 4,235 s; its routing and clock
checks were stopped unfinished after 100 minutes to free memory for LVS.
The slice's whole run of build q was copied to that folder once it ended
(record slice_signoff_eighth), too late for another run of the drop in this
pass, so the drop of run U is not computed.

DRC
---

``signoff run signoff/tupiza_mae.toml -j 2 --only drc``, folder
``build/signoff/tupiza_mae.U.drc``, had not ended when this record was
written, after 95 minutes; on run R, the same grid, the deck passed in
97 minutes (record top_grid_fifth).
