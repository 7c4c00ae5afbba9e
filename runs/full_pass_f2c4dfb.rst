First full pass on the frozen RTL of f2c4dfb
============================================

Both levels were built from fresh clones with empty build folders, at eight
threads as the landing checks build them. Two clones were used:

- the release build, commit f2c4dfb: the slice from synthesis to GDS and timing
  views (``make slice-all slice-views``), then the whole sign-off run of the
  slice (``signoff run signoff/mae_slice.toml -j 3``), and the top through
  detailed routing on that slice's views at commit a51de9a;
- the landing build, commit 5ff2cd0: the slice with the ECO round as it now
  stands, the top through detailed routing at that commit, and the landing
  checks that read them.

Slice
-----

Synthesis gave 122,565 cells (6.0% SLVT). After the scan swap the cells take
23,724.8 um2 and the SRAMs 7,700.7 um2, so the 53% rule sets the core to
149.904 x 352.080 um (52.6%) and the outline to 154.224 x 356.400 um. Both
builds are the same up to detailed routing; they differ in the ECO round, which
at 5ff2cd0 repairs hold to 21 ps and sizes the clock leaf buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS
     - FF setup WNS
     - SS hold WNS
     - FF hold WNS
     - clock insertion at SS, skew
   * - placement
     - -39.9 ps
     - -
     - -
     - -
     - -
   * - clock tree
     - +2.1 ps / 0
     - +98.0 ps
     - 30.8 ps
     - 14.0 ps
     - 270 to 351 ps, 81 ps
   * - global route (2 tracks of overflow)
     - -60.2 ps / -2.5 ns
     - +106.2 ps
     - 32.4 ps
     - 14.0 ps
     - 289 to 416 ps, 127 ps
   * - detailed route (no violations)
     - -58.1 ps / -12.4 ns
     - +34.2 ps
     - 30.9 ps
     - 14.1 ps
     - 268 to 365 ps, 97 ps
   * - ECO round, f2c4dfb
     - -62.6 ps / -10.6 ns
     - +33.5 ps
     - 36.7 ps
     - 16.3 ps
     - 268 to 365 ps, 97 ps
   * - ECO round, 5ff2cd0
     - -49.5 ps / -12.3 ns
     - +33.3 ps
     - 50.1 ps
     - 17.1 ps
     - 270 to 362 ps, 92 ps

The routed slice of f2c4dfb has 152,466 cells (14.7% SLVT), that of 5ff2cd0
155,144 (14.5%). Scan shift is met by 5.1 ns with 16.3 ps of hold at FF.
The figures are the flow's own (``6_final.summary`` and the stage logs).

Whole sign-off run of the slice
-------------------------------

The run took the release build's final DEF, GDS and netlist with both modes
at every corner, three cores and the machine shared with other runs. Its
folder is ``build/signoff/mae_slice`` of the release clone.

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, size, structure (seven constant outputs listed),
       placement, lvs, bench, equiv, power, rtl, grid, coverage, crossings
     - pass
   * - ir
     - fail: 1.32% on VDD and 1.35% on VSS against 1%, worst at the counter
       cache's tag SRAM ``u_counter_cache.way[1].u_tag``, with each rail fed
       from its 82 M6 pin shapes
   * - gatesim
     - error: 11 of 12 items passed; the final netlist's build stopped in the
       simulator's precompiled header
   * - parasitics, slack, clocks, electrical, sdc, constrained, corners,
       exceptions
     - error: the timer could not write its files (no space left on device)

The machine's disk filled up about 45 minutes into the run, from the build
folders of trial runs, and the run's timing group and the netlist simulation
ended in those errors. They say nothing of the design and have to be run
again. Three earlier whole runs of this and of the preceding slice ended out
of memory at 12, 17 and 81 minutes while other runs shared the machine; the
slice's 152,000 routed cells need most of its 48 GB.

The routed checks of the landing build stand in for the timing group
meanwhile (``signoff run --only
sdc,constrained,exceptions,macros,grid,routing,slack -j 2``; the landing checks
run the same without the first three as ``make check-routed-slice``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - grid, macros, routing
     - pass
   * - slack
     - setup at SS -45.1 ps on 425 of 78,508 ends (TNS -5.2 ns), worst from
       ``u_write_path.done_head[1]`` to a clock gate enable of
       ``u_tag_buffer.place[4]``; output setup at SS -1.5 ps at
       ``mc_rreq_addr[9]``; every other corner, mode and hold item passes
       (34 of 36)
   * - sdc, constrained, exceptions
     - not finished: the constraint audit at SS was still running after 40
       minutes of processor time when this was written; the early runs pass
       them on the placed slice

Top
---

The top was built at commit a51de9a on the release slice, and at 5ff2cd0 for
the landing checks. Its die is 987.552 x 611.280 um with the six slices on the
south edge and channels of 10.368 um. Synthesis gave 58,871 cells with the
slices as black boxes.

.. list-table::
   :header-rows: 1

   * - stage (a51de9a)
     - SS setup WNS / TNS
     - SS hold WNS
     - FF hold WNS
     - figures
   * - placement
     - -198 ps (worst path into ``u_port0.u_response``)
     - -
     - -
     -
   * - clock tree
     - -265 ps / -1,651 ns
     - 4.1 ps
     - 0.8 ps
     - slice pins 489 to 498 ps, registers 676 to 873 ps
   * - global route
     - -594 ps / -6,285 ns
     - -3.4 ps
     - -4.3 ps
     - clock slew up to 235 ps
   * - detailed route
     - -698 ps / -7,865 ns
     - -94.0 ps
     - -57.6 ps
     - 1,227,951 router violations

The final stage stopped in extraction (74,653 layout faults, no parasitics
kept), as in every run of top_route_first. At 5ff2cd0 detailed routing left
1,250,422 violations. At 5ff2cd0 the top placed at -254 ps, the tree at
-319 ps and detailed routing at -698 ps / -6,724 ns with hold at -11.0 ps (SS)
and -22.3 ps (FF); the slice pins were clocked at 571 to 592 ps and the top's
registers at 772 to 976 ps, with clock slew up to 87.6 ps at SS. Its placed
SLVT share is 11.7%.

Landing checks on the build of 5ff2cd0
--------------------------------------

Each landing step was run on the build of 5ff2cd0 (or, for the RTL checks,
on f2c4dfb, whose RTL and bench are the same).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - check-rtl-top (lock, design, bench, coverage, mutants)
     - PARTIAL, all five pass (mutants 28 of 30 and 18 of 20)
   * - check-rtl-slice
     - PARTIAL, all five pass (mutants 29 of 30 and 18 of 20, run from a
       fresh clone of 81b7ba4)
   * - check-routed-slice
     - macros, grid and routing pass; slack open on the two rows of
       ``tb/pending``
   * - check-early-slice
     - PARTIAL, five checks pass
   * - check-early-top
     - PARTIAL, open on the listed 42 constant outputs
   * - check-floorplan, check-floorplan-case
     - pass; the case fails as it must
   * - equiv-slice, equiv-top, equiv-case
     - both levels proved equal to their RTL in two steps (the routed slice,
       81,755 points); the changed-gate case is found different
   * - check-scan, check-scan-case
     - all 8 slice chains and all 56 top chains pass (top in 50 s); the cut
       link fails
   * - check-four-state, check-four-state-case
     - every control output known in all 12 runs; the forced unknown fails
