Top: run V on build r
=====================

Run V is the top's flow from the slice's abstract to GDS and hand-off views
(``make top-gds top-views``, eight threads on cores 7 to 14) in
``build/tupiza_mae``, on build r of the slice (record slice_read_hold_ninth),
the slice of the mended read hold. The top's RTL, constraints, grid and flow
are those of run U (record top_eighth); only the slice under it differs. From
the slice's abstract to the views it took 37 minutes.

The landing checks on commit 3bc8aa7 built the slice and the top afresh at
the same thread count, and their routed sign-off checks of the top read the
same figures as the slack check below, item for item.

.. list-table:: run V, by the flow
   :header-rows: 1

   * - stage
     - setup at SS
     - setup at FF
     - hold at SS / FF
     - cells
   * - placement
     - -256.9 ps
     - -
     - -
     - -
   * - clock tree
     - -347.4 ps
     - -32.1 ps
     - 7.4 / 0.8 ps
     - 144,838
   * - global route
     - -605.1 ps, overflow 3,241 tracks on 2,883 edges, none short
     - -190.0 ps
     - 4.9 / 0.8 ps
     - 184,502
   * - route
     - -726.6 ps
     - -316.6 ps
     - 7.4 / -0.3 ps
     - 185,254
   * - final
     - -730.3 ps, TNS -7,013 ns
     - -319.6 ps
     - 7.3 / -0.2 ps
     - 185,254 (27,930 um2), 858,576 fill cells

The final top has 0 router violations and 0 wiring faults
(``check-router-top``). At SS the slices' clock pins are reached at 704.7 to
729.6 ps and the top's 24,435 registers at 1,029.4 to 1,099.3 ps. Against
run U, setup is 66.6 ps worse at SS by the flow and hold 36.2 ps better at SS
and 31.6 ps better at FF.

Sign-off of slack and electrical
--------------------------------

``signoff run signoff/tupiza_mae.toml -j 4 --only slack,electrical``, folder
``build/signoff/tupiza_mae.V.slack``, 72 minutes on cores 7 to 14. Slack
fails on one item that no pending row covered when it ran, the slices'
minimum period; electrical is open:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 4319 s
     fail slew/func/SS: 191 pins over; worst load_slew164360/A 0.4246 ns (at most 0.32)
     fail slew/shift/SS: 191 pins over (the same pins)
   FAIL  slack        34 of 48 items passed, 4322 s
     fail min_period/func/SS: -0.001944 ns (at least 0), u_slice0/clk; 6 of 6 endpoints miss
     fail recovery/func/SS: -0.23924 ns, rst_n to u_reset_sync.copy[4]; 8 of 8
     fail setup/func/SS: -0.69434 ns, u_port5.u_request.send_payload_n[301] to
          gen_column[0].u_column.gen_entry[0].word_n[301]; 27537 of 56037
     fail output_setup/func/SS: -0.16584 ns, u_slice5/scan_out[0] to scan_out[40]; 308 of 5972
     fail hold/func/SS: -0.019365 ns, l2_1_req_mask[18] to
          u_port1.u_request.gen_entry[2].payload[274]; 45 of 56037
     fail recovery/func/TT: -0.062063 ns; 3 of 8
     fail setup/func/TT: -0.44355 ns; 13923 of 56037
     fail output_setup/func/TT: -0.053401 ns, u_slice5/scan_out[0] to scan_out[40]; 4 of 5972
     fail hold/func/TT: -0.017206 ns; 84 of 56037
     fail setup/func/FF: -0.31013 ns; 8000 of 56037
     fail hold/func/FF: -0.021127 ns, mc_5_trdat_data[249] to u_slice5/mc_trdat_data[249]; 2782 of 56037
     fail hold/shift/SS, hold/shift/TT, hold/shift/FF: the same ends as in func
   figures: period_ns=0.74 setup_slack_ns=-0.69434 hold_slack_ns=-0.021127

Every miss is now listed in ``tb/pending``. What each is made of, read from
the run's endpoint tables (``timing/func/CORNER/sta.tsv``):

- Minimum period. Build r's SS view gives the slice's clock pin a minimum
  period of 741.9 ps, which is the cycle less the slice's worst setup slack
  as the flow's own extraction reads it at the end of the closing stage
  (-1.9 ps). The sign-off command's slack check of the slice itself reads
  +3.5 ps at SS on the same database (record slice_signoff_ninth). Build q's
  view gave 736.8 ps, so the item passed on run U.
- Setup. The crossings of the crossbar, as on every run since top_route_third:
  from the ports' send registers to the far columns' landing registers, and
  from the slices' response pins to the ports. 66.6 ps worse than run U by the
  flow and 69.1 ps by the sign-off command, with the same floorplan and the
  same flow; runs that differ only in what lies under the buses have landed
  between -627 and -735 ps (record top_place_fourth).
- Outputs at SS, 308 ends: 47 scan outputs (worst -165.8 ps, from slice 5's
  ``scan_out[0]`` pin across the strip to ``scan_out[40]``), 150 cipher
  request outputs (worst -73.4 ps), 94 L2 response data bits and the two L2
  ready outputs (worst -128.1 ps, from port 2's output register and from the
  reset synchronizer's copy for the ready gates) and 15 memory request
  addresses (worst -9.3 ps). At TT, four scan outputs (-53.4 ps).
- Hold at SS and TT, 45 and 84 ends: L2 request inputs (data, identifier,
  mask, slice and address) into the ports' entries, worst
  ``l2_1_req_mask[18]``. At FF, 2,782 ends: the memory read-data and tag
  read-data inputs into the slices' pins, 205 to 243 for each input bus,
  worst ``mc_5_trdat_data[249]`` into slice 5 (-21.1 ps against -26.3 ps on
  run U, on more ends).
- Recovery: the reset input into the eight copies of the reset synchronizer
  for the L2 ready gates, -239.2 ps at SS and -62.1 ps at TT; FF passes.
- Slew, 191 pins at SS in both modes: all on the scan-enable net, traced from
  the ``scan_en`` port through the final netlist's buffers and inverters
  (928 repeaters on its tree): the SE pins of 145 registers and one clock gate
  in ports 1 and 2 and columns 1 to 3, and 45 pins of its repeaters. Both
  modes hold ``scan_en`` by case analysis, and the top's repairs run with that
  constraint, so they never see the slew on its tree.

Own checks
----------

``make check-own CHECKS_BUILD=build/checks_V`` on run V and build r: the
floorplan check passes every item of the placed layouts (29) and of the
routed ones (23), the slice's utilization among them (53.99% of the frozen
core less the SRAMs). The clock checks pass the insertion of each level at SS
and FF (slice registers 298.0 to 372.2 ps at SS and 204.3 to 259.8 ps at FF;
top registers 1,029.4 to 1,099.3 ps at SS and 590.7 to 647.0 ps at FF). The
two levels' crossbar registers stand up to 53.2 ps from their joint mean at
SS and 48.0 ps at FF, against 37 ps, so those two items fail, as on runs T
and U.

LVS on run V
------------

``signoff run signoff/tupiza_mae.toml -j 1 --only lvs``, folder
``build/signoff/tupiza_mae.V.lvs``, 46 minutes, with the slice's clock check
beside it::

    PASS  lvs          7 of 7 items passed, 2742 s
      note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
      note: traced to their pins, and not checked inside: mae_slice

Macros and supplies passed on the same layout in the landing run of record
landing_ninth (``--only macros,grid``; its top is run V's DEF byte for byte).

Not run to an end on run V
--------------------------

DRC (``--only drc -j 4``, folder ``build/signoff/tupiza_mae.V.drc``) was
stopped 78 minutes in, with 119 of its 1,228 windows checked, at a rate that
would have taken about seven more hours; it has no verdict on run V. Its last
verdict is run R's (record top_grid_fifth), on the same grid. The clock,
routing, power and drop checks of the top were not run on run V, nor flat
timing.
