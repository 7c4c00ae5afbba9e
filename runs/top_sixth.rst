Top: run T on the repaired slice
================================

Run T is the top's flow from synthesis to GDS and hand-off views on commit
c5953b8 (``make top-gds top-views``, eight threads on cores 7 to 14), on the
slice of build m (record slice_repair_sixth), in ``build/tupiza_mae``. It
differs from run R (record top_grid_fifth) in the slice under it and in the
top's constant outputs, which now come from a tie cell each at the top's pins
(``flow/tupiza_mae/ties.tcl``) while the slices' pins of them stay
unconnected. Flow, grid and constraints are those of run R. From floorplan to
GDS it took 30 minutes, beside the slice's sign-off runs.

.. list-table:: run T, by the flow
   :header-rows: 1

   * - stage
     - setup at SS
     - setup at FF
     - hold at SS / FF
     - cells
   * - placement
     - -288.7 ps
     - -
     - -
     - -
   * - clock tree
     - -363.0 ps
     - -26.2 ps
     - 4.4 / 0.8 ps
     - 147,791
   * - global route
     - -549.1 ps, overflow 2,252 tracks on 2,062 edges, none short
     - -177.1 ps
     - -85.4 / -64.9 ps (hold repair stopped at its buffer limit)
     - 198,835
   * - route
     - -687.8 ps
     - -306.9 ps
     - 11.4 / -3.6 ps
     - 199,571
   * - final
     - -696.1 ps, TNS -7,045 ns
     - -312.3 ps
     - 11.3 / -3.2 ps
     - 199,571 (28,610 um2), 856,390 fill cells

The final top has 0 router violations and 0 wiring faults. At SS the slices'
clock pins are reached at 659.9 to 682.8 ps and the top's 24,435 registers at
1,001.3 to 1,076.5 ps. The crossings stay the top's limit, as in run R
(-700.9 ps); hold at the end is 11.3 ps at SS and -3.2 ps at FF, where run R
ended at -9.8 and -16.9 ps.

The early checks of the sign-off command on the placed top
(``build/signoff/tupiza_mae.T.early``) pass lock, placement, SDC (20 of 20),
exceptions (3 of 3) and constrained endpoints (19 of 19), with no
unconstrained end in either mode and no pending row for one: the top's
constant outputs, which run R's placed layout listed as 42 unconstrained
ends, are now tie cells that the check reads as constants.

Sign-off in parts
-----------------

The slack and electrical checks of the sign-off command on run T
(``signoff run signoff/tupiza_mae.toml -j 2 --only slack,electrical``, folder
``build/signoff/tupiza_mae.T.slack``, 70 minutes beside the slice's runs)
end in SIGNOFF FAIL, every miss but one on a pending row:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
     fail slew/func/SS: 88 pins over; worst load_slew141169/A 0.3906 ns (at most 0.32)
     fail slew/shift/SS: 88 pins over (the same pins)
   FAIL  slack        38 of 48 items passed
     fail min_period/func/SS: -0.023413 ns, u_slice0/clk; 6 of 6 endpoints miss
     fail recovery/func/SS: -0.22589 ns, rst_n to u_reset_sync.copy[4]; 8 of 8
     fail setup/func/SS: -0.65533 ns, u_port5.u_request.send_payload_n[136] to
          gen_column[0].u_column.gen_entry[0].word_n[136]; 27398 of 56037
     fail output_setup/func/SS: -0.18903 ns, u_reset_sync.copy[0] to l2_0_req_ready; 162 of 5972
     fail recovery/func/TT: -0.055036 ns; 4 of 8
     fail setup/func/TT: -0.42535 ns; 17707 of 56037
     fail output_setup/func/TT: -0.051348 ns; 3 of 5972
     fail setup/func/FF: -0.29561 ns; 7755 of 56037
     fail hold/func/FF: -0.012089 ns, mc_5_trdat_data[203] to u_slice5/mc_trdat_data[203]; 844 of 56037
     fail hold/shift/FF: -0.012089 ns (the same ends)

The minimum period at the slices' clock pins is new: the slices' SS view
gives it from the slice's own setup miss (record slice_repair_sixth), and a
pending row now lists it. Against run R, setup at SS is 27.2 ps better, the
memory-link outputs and the slices' pins no longer miss (the slice's pin
stage), hold misses only at FF and moved from the L2 inputs to the memory
inputs into the slices, and the slew misses are 88 scan-enable pins of port
1's entries at SS only. The worst output is now the L2 ready gate's reset
copy.

LVS on run T (``signoff run signoff/tupiza_mae.toml -j 1 --only lvs``, folder
``build/signoff/tupiza_mae.T.lvs``, 51 minutes beside other runs):

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 3068 s
     fail pending/shorts: nothing fails under the pending row tupiza_mae:lvs:shorts: remove the row

Every LVS item passes; the 12 shorts of run R, through the slices' shared
tie nets, are gone with the slice's own tie cells and the top's, and the
pending row is removed.
