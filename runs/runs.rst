Runs
====

One row for each run of the layout flow that decided something. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derate and 22 ps of setup
uncertainty; a dash is a figure that the stage does not give. Each run has a
record beside this table.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - slice_synthesis_first
     - 50699d2
     - mae_slice
     - synthesis
     - -76 (estimate)
     - -
     - -
     - -
     - -
     - 30,063 um2, 145,705 cells
   * - slice_synthesis_first
     - c7108b0
     - mae_slice
     - synthesis, inferred clock gates
     - -94 (estimate)
     - -
     - -
     - -
     - -
     - 28,093 um2, 118,510 cells
   * - slice_place_first
     - 51a234b
     - mae_slice
     - placement
     - -228
     - -229
     - -
     - 0 (global route probe)
     - -
     - 62% of 225.5 x 226.8 um
   * - top_place_first
     - d8c6776
     - tupiza_mae
     - placement
     - -206
     - -404
     - -
     - 0 (global route probe)
     - -
     - 1,441.2 x 398.5 um die
   * - top_place_narrow
     - 228e621
     - tupiza_mae
     - placement
     - -48
     - -10.3
     - -
     - -
     - -
     - 987.6 x 495.7 um die
   * - slice_route_first
     - 228e621
     - mae_slice
     - detailed route, fill, GDS, views
     - -164
     - -344
     - 8.9 (FF)
     - 0
     - 0
     - 59.3% of 149.9 x 324.0 um
   * - clean_build_ef486f9
     - 9e354d0
     - mae_slice
     - detailed route, fill, GDS, views
     - -149
     - -329
     - 3.1 (FF)
     - 30 tracks at global route, 0 after
     - 0
     - 149.9 x 315.4 um core, 53.0%
   * - clean_build_ef486f9
     - 9e354d0
     - tupiza_mae
     - placement
     - -33
     - -7.0
     - -
     - -
     - -
     - 987.6 x 487.1 um die
   * - slice_flow_closure
     - 8f0e581
     - mae_slice
     - ECO round on the routed slice (RTL 609293f)
     - -24.8
     - -3.2
     - 16.1 (FF)
     - 0
     - 0
     - 149.9 x 347.8 um core
   * - slice_flow_closure
     - 0aad9c2
     - mae_slice
     - ECO round on the routed slice (RTL f2c4dfb)
     - -49.5
     - -12.3
     - 17.1 (FF)
     - 0
     - 0
     - 149.9 x 352.1 um core
   * - top_route_first
     - dc0518c
     - tupiza_mae
     - detailed route, not converged (run A)
     - -593
     - -5,823
     - -15.1 (FF)
     - 0
     - 1,428,062
     - 987.6 x 495.7 um die
   * - top_route_first
     - 3744c16
     - tupiza_mae
     - detailed route, not converged (run D)
     - -756
     - -6,952
     - -25.1 (FF)
     - 7,108 tracks at 75% of each layer
     - 1,299,214
     - 987.6 x 583.2 um die
   * - full_pass_f2c4dfb
     - f2c4dfb
     - mae_slice
     - detailed route, ECO, GDS, views, whole sign-off run
     - -62.6
     - -10.6
     - 16.3 (FF)
     - 2 tracks at global route, 0 after
     - 0
     - 149.9 x 352.1 um core, 52.6%
   * - full_pass_f2c4dfb
     - 5ff2cd0
     - mae_slice
     - detailed route, ECO, GDS, views, routed checks
     - -49.5 (sign-off -45.1)
     - -12.3 (sign-off -5.2)
     - 17.1 (FF)
     - 2 tracks at global route, 0 after
     - 0
     - 149.9 x 352.1 um core, 52.6%
   * - full_pass_f2c4dfb
     - 5ff2cd0
     - tupiza_mae
     - detailed route, not converged
     - -698
     - -6,724
     - -22.3 (FF)
     - -
     - 1,250,422
     - 987.6 x 611.3 um die
   * - top_route_second
     - 6743d45, two of its changes (run v2)
     - tupiza_mae
     - detailed route from the landing build's clock tree, layer rule off
     - -735
     - -7,536
     - -26.3 (FF)
     - -
     - 606
     - 987.6 x 611.3 um die
   * - top_route_second
     - 6743d45 (run v3)
     - tupiza_mae
     - detailed route, final stage, GDS
     - -670
     - -6,766
     - -30.9 (FF)
     - -
     - 0
     - 987.6 x 611.3 um die
   * - top_route_second
     - run v4, not kept
     - tupiza_mae
     - global route
     - -507
     - -5,410
     - -89.3 (FF)
     - -
     - -
     - 987.6 x 611.3 um die
   * - slice_closure_second
     - 334068b (build r2)
     - mae_slice
     - detailed route, ECO, sign-off slack and ir checks
     - -2.2 (sign-off -5.6, 21 port ends)
     - 0.0
     - 16.2 (FF, sign-off)
     - -
     - 0
     - 149.9 x 352.1 um core, 158,385 cells
   * - slice_closure_second
     - 22d3f55 (final build)
     - mae_slice
     - detailed route, ECO, GDS, views, sign-off slack check
     - -55.3 (sign-off -57.5, 14 input ends)
     - -0.1 (sign-off -0.16)
     - 18.8 (FF, sign-off)
     - -
     - 0
     - 149.9 x 352.1 um core, 157,620 cells
   * - slice_closure_third
     - build f, not kept
     - mae_slice
     - detailed route, two ECO rounds
     - -24.5
     - -1.0
     - 18.4 (FF)
     - -
     - 0
     - 149.9 x 352.1 um core, 155,336 cells
   * - slice_closure_third
     - d99d166 (build g)
     - mae_slice
     - detailed route, two ECO rounds, GDS, views, whole sign-off run
     - +3.8 (sign-off +0.3)
     - 0.0
     - 14.1 (FF; sign-off 18.8)
     - -
     - 0
     - 149.9 x 352.1 um core, 159,752 cells
   * - top_route_third
     - run T1, four threads
     - tupiza_mae
     - detailed route, final stage
     - -690.7
     - -6,278
     - -2.1 (FF)
     - -
     - 0
     - 987.6 x 611.3 um die
   * - top_route_third
     - run T2, four threads
     - tupiza_mae
     - detailed route, final stage
     - -735.0
     - -7,746
     - -55.8 (FF)
     - -
     - 0
     - 987.6 x 611.3 um die
   * - top_route_third
     - ef967a2 (final build)
     - tupiza_mae
     - detailed route, final stage, GDS, sign-off slack check
     - -649.9 (sign-off -605.6)
     - -5,870
     - -28.4 (FF; sign-off -31.1)
     - -
     - 0
     - 987.6 x 611.3 um die, 196,322 cells
   * - top_place_fourth
     - run K3/K7, fences of ef967a2 changed, four threads
     - tupiza_mae
     - global route, stopped after 30 minutes
     - -84.5 (placed)
     - -48.7 (placed)
     - -
     - 202,194 tracks
     - -
     - 987.6 x 611.3 um die
   * - top_place_fourth
     - run K5, fences of ef967a2 changed, eight threads from the tree
     - tupiza_mae
     - global route
     - -1,040.3 (placed -61.2)
     - -8,624
     - -98.3 (FF)
     - 14,069 tracks, 310 edges short of tracks
     - -
     - 987.6 x 611.3 um die
   * - top_place_fourth
     - run K8, ef967a2 with barred buffers and reset fences, four threads to global route, eight after
     - tupiza_mae
     - detailed route, final stage
     - -627.4 (global route -449.0, placed -262.9)
     - -5,607
     - -10.2 (FF)
     - 1,749 tracks, 0 edges short
     - 0
     - 987.6 x 611.3 um die
   * - top_place_fourth
     - run K9, K8 with the ports drawn in, eight threads
     - tupiza_mae
     - global route
     - -458.7 (placed -194.7)
     - -4,944
     - -30.4 (FF)
     - 3,092 tracks, 0 edges short
     - -
     - 987.6 x 611.3 um die
   * - top_grid_fifth
     - 48caf46 (run Q: its grid below M8 as before)
     - tupiza_mae
     - detailed route, stopped
     - -500.2 (global route)
     - -5,940
     - +5.3
     - 1,399 tracks, 0 edges short
     - -
     - 987.6 x 611.3 um die
   * - top_grid_fifth
     - 48caf46 (run R)
     - tupiza_mae
     - final stage and GDS
     - -700.9 (global route -554.5); sign-off -682.5
     - -6,761
     - -9.8 (SS), -16.9 (FF)
     - 3,040 tracks, 0 edges short
     - 0
     - 987.6 x 611.3 um die, 201,999 cells
   * - slice_pins_eco
     - cd341a9
     - mae_slice
     - pin ECO stage on the final slice
     - -9.0 (from +3.8)
     - -0.0
     - 19.4 (FF)
     - -
     - 0
     - 778 pin buffers, 5 tie cells added
   * - slice_repair_sixth
     - 4847d41 (build m)
     - mae_slice
     - pin stage (final) and GDS
     - -41.0 (placed -5.0); sign-off -21.5
     - -0.4
     - 21.3 (FF)
     - 3 tracks, 3 edges short (global route)
     - 0
     - 161,104 cells, 27,866 um2
   * - top_sixth
     - c5953b8 (run T, on build m)
     - tupiza_mae
     - final stage, GDS and hand-off views
     - -696.1 (placed -288.7, global route -549.1); sign-off -655.3
     - -7,045
     - 11.3 (SS), -3.2 (FF)
     - 2,252 tracks, 0 edges short
     - 0
     - 987.6 x 611.3 um die, 199,571 cells
   * - slice_pins_seventh
     - 44ac571 (build p)
     - mae_slice
     - pin stage with input repeaters (final) and GDS
     - -21.0; sign-off -12.3
     - -0.4
     - 18.5 (FF, sign-off)
     - -
     - 0
     - 161,160 cells, 27,872 um2
   * - slice_pins_seventh
     - b3c49ca (build q)
     - mae_slice
     - pin stage with input repeaters and clock gates (final), GDS and views
     - -5.1; sign-off +2.8
     - -0.0
     - 19.4 (FF, sign-off)
     - -
     - 0
     - 161,146 cells, 27,871 um2
   * - top_eighth
     - ba79fa4 (run U, on build q)
     - tupiza_mae
     - final stage, GDS and hand-off views
     - -663.7 (placed -249.3, global route -518.9); sign-off -625.2
     - -6,601
     - -28.9 (SS), -31.8 (FF); sign-off -27.1 (SS), -26.3 (FF)
     - 3,636 tracks, 0 edges short
     - 0
     - 987.6 x 611.3 um die, 198,839 cells
   * - slice_signoff_eighth
     - b3c49ca (build q), whole run on c59dc12
     - mae_slice
     - whole sign-off run: SIGNOFF OPEN, 26 checks pass, the RTL register check open on its tool row
     - sign-off +2.8
     - -
     - 19.4 (FF, sign-off)
     - -
     - 0
     - 27,873.6 um2 of cells, 147.23 mW, drop 0.76%
   * - slice_read_hold_ninth
     - 3bc8aa7 (build r)
     - mae_slice
     - closing stage (final), GDS and views
     - -1.9; sign-off +3.5
     - -0.0
     - 19.2 (FF); sign-off 12.3 (FF)
     - 3 tracks on 3 edges
     - 0
     - 162,864 cells, 27,804 um2
   * - top_ninth
     - 3bc8aa7 (run V, on build r)
     - tupiza_mae
     - final stage, GDS and hand-off views
     - -730.3 (placed -256.9, global route -605.1); sign-off -694.3
     - -7,013
     - 7.3 (SS), -0.2 (FF); sign-off -19.4 (SS), -21.1 (FF)
     - 3,241 tracks, 0 edges short
     - 0
     - 987.6 x 611.3 um die, 185,254 cells
   * - slice_signoff_ninth
     - 3bc8aa7 (build r), whole run on c1ebbdd
     - mae_slice
     - whole sign-off run, not ended at the close: 20 checks pass, the RTL register check open on its tool row; drop, constraint audit, clocks and routing still running
     - sign-off +3.5
     - -
     - 12.3 (FF, sign-off)
     - -
     - 0
     - -
