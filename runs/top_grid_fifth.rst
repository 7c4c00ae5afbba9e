Top: the grid drawn again (fifth pass)
=====================================

The top of record top_route_third failed the sign-off command's DRC on its
grid and its static drop at the bumps (record top_signoff_fourth). This pass
found why and drew the grid again (commit 48caf46): ``flow/tupiza_mae/power.tcl``
below M8, ``flow/tupiza_mae/upper_mesh.tcl`` for M8 and M9, the bump feed
points of ``bump_sources.tcl``, and the rows beside the keep-out in
``floorplan.tcl``. The RTL, the slice and every other stage are as before.

What the deck marked
--------------------

The stopped DRC run of the fourth pass (119 of 1,228 windows) marked three
rules on the grid that the slice's passing run never marks:

- M9.W.5: the deck allows M9 at most 2 um wide, and the M9 straps were 16 um.
  Shapes on M8 and M9 with edges over 1 um long must also stand 1 um apart.
- V6.M7.AUX.2: each V6 cut must span its M7 shape's width. The grid joined its
  0.544 um M7 straps to M6 with arrays of 32 nm cuts, and every cut was marked.
  The kit's wide power via (rule M7_M6widePWR1p152) draws one cut across a
  0.288 um strap.
- V7.M8.AUX.2: the deck tests that each V7 cut lies on an edge of its M8 shape
  across M8's direction, that is, at the end of an M8 wire. Every cut of the
  grid's M7-to-M8 arrays was marked.

A small layout of our own with each shape (one M8 segment with its V7 cuts on
its ends, one 0.288 um M7 strap with the wide via, one 1.96 um M9 strap) gave
no marker in the kit's deck, and the same layout with a cut inside the M8
segment, a 16 um M9 strap and a square V6 cut gave one marker of each rule.

Where the drop lay
------------------

The sign-off command's drop files of the fourth pass
(``build/signoff/tupiza_mae.ir/ir/*.voltage.csv``), binned 50 um square, put
25 to 31 mV in one band across the whole die just above the columns' fences,
15 to 20 mV along the ports' fences, and 22 to 24 mV at the slices' pins. The
instance powers of that run, binned the same way, showed why: 60 mW of the
strip's 221 mW lies in a band 6.5 um tall at y = 406 to 412 um, in 5,952
BUFx12f and 4,810 BUFx6f cells, the crossings' repeaters where they enter the
columns' fences (9 W/mm2, where the strip averages 0.9). The worst VDD point
(26.1 mV at input1195, at the keep-out's north edge) lies on the rail that
bounds the keep-out: the M5 straps stop at the keep-out, so no strap can join
that rail over its 30 um.

Estimates
---------

A static drop analysis in the layout tool, not committed, on the routed top of
record top_route_third with its grid redrawn in the session, the instance
powers of the fourth pass's power run, and feed points at the bumps:

.. list-table:: worst static drop by that analysis (VDD unless named)
   :header-rows: 1

   * - grid
     - worst
     - band above the columns
     - slices' pins
   * - as routed (16 um M9, 2 um M8 every 50 um); the sign-off command read
       3.73% on this top
     - 32.2 mV, 4.59%
     - 27 mV
     - 6.8 to 7.7 mV
   * - new M7 to M9
     - 31.7 mV (keep-out edge)
     - 25 mV
     - 2.8 to 3.2 mV
   * - and M5 twice as dense in the three bands
     - 31.7 mV (keep-out edge)
     - 16 mV
     - 2.8 to 3.2 mV
   * - and M5 four times as dense in the bands; VSS (VDD not run)
     - 15.2 mV, 2.17% (north edge)
     - 13 mV
     - 4.3 to 8.0 mV

This analysis reads the old grid 0.86 points worse than the sign-off command,
so it ranks grids and does not stand in for the check. From it the committed
grid takes M5 straps four times as dense over the whole strip (the strip uses
a fifth of M5's tracks; the via stacks land on M4 tracks that the straps' ends
already break) and cuts the rows beside the keep-out like the rows through it.

Runs
----

Both at eight threads, from the floorplan, in ``build/topx/<run>``.

.. list-table:: at SS by the flow (hold at the corner named)
   :header-rows: 1

   * - run
     - grid
     - global route
     - final
     - hold
     - router
   * - Q
     - new M7 to M9, M5 as before; stopped in detailed routing once the drop
       analysis showed the bands
     - -500.2 ps / -5,940 ns
     - -
     - +5.3 ps SS at global route
     - -
   * - R
     - commit 48caf46
     - -554.5 ps / -6,047 ns
     - -700.9 ps / -6,761 ns
     - -9.8 ps SS, -16.9 ps FF
     - 0 violations, 0 wiring faults

Run R took 17 minutes from the floorplan to the GDS. Against the top of record
top_route_third (-649.9 ps, -5,870 ns; hold -21.3 ps SS, -28.4 ps FF) its
setup is 51 ps worse and its hold 12 ps better, within the spread of the runs
of records top_route_third and top_place_fourth (-627 to -735 ps) that changed
only settings unrelated to the grid. Its clock reaches the registers 37 ps
later at global route than that top's (98% within 85.3 ps against 61.9), and
the hold repair at global route stopped at its buffer limit with 2,648 ends
left, which the repairs after routing mended to the figures above. The worst
path (-700.9 ps, from ``u_port0.u_request.send_payload_n[180]`` to column 5's
landing register) takes 1,253 ps of data delay over 16 repeaters and the
column's AO332 select, and the capture clock arrives 155 ps before the launch
clock by the 5% derate on a 1.1 ns tree.

Sign-off on run R
-----------------

The sign-off command ran on run R from a checkout of commit 48caf46 whose
``build/tupiza_mae`` is run R's folder, each part with a folder of its own
under ``build/signoff`` (``tupiza_mae.R.slack``, ``.R.ir``, ``.R.drc``,
``.R.lvs``). Lines copied from the runs' output::

    PASS  power        3 of 3 items passed, 1009 s
    OPEN  ir           0 of 2 items passed, 4372 s
            fail drop/VDD: 2.2943 % (at most 2), 16.1 mV at u_slice1 (246.888, 183.004)
            fail drop/VSS: 2.5193 % (at most 2), 17.6 mV at u_slice2 (411.48, 182.62)
            note: static, with ideal supplies: VDD at the 4320 points of power.sources; VSS at the 4104 points of power.sources
    figures: power_mw=1078.3

    OPEN  electrical   7 of 13 items passed, 2754 s
            fail slew/func/SS: 875 pins over; worst u_slice3/mc_wreq_data[127] 0.5966 ns (at most 0.32)
    OPEN  slack        33 of 48 items passed, 2756 s
            fail recovery/func/SS: -0.30986 ns (at least 0), rst_n to u_reset_sync.copy[0]$_DFF_PN0_/RESETN; 8 of 8 endpoints miss
            fail setup/func/SS: -0.68247 ns (at least 0), u_port0.u_request.send_payload_n[180]$_DFF_P_/QN to gen_column[5].u_column.gen_entry[0].word_n[180]$_DFF_P_/D; 27861 of 56037 endpoints miss
            fail output_setup/func/SS: -0.16771 ns (at least 0), u_slice1/mc_wreq_data[127] to mc_1_wreq_data[127]; 415 of 5972 endpoints miss
            fail hold/func/SS: -0.009207 ns (at least 0), l2_1_req_data[189] to u_port1.u_request.gen_entry[1].payload[189]$_DFF_P_/D; 2 of 56037 endpoints miss
            fail setup/func/TT: -0.42244 ns (at least 0), [...] 15876 of 56037 endpoints miss
            fail setup/func/FF: -0.28241 ns (at least 0), [...] 7674 of 56037 endpoints miss
            fail hold/func/FF: -0.015342 ns (at least 0), l2_1_req_data[189] to u_port1.u_request.gen_entry[1].payload[189]$_DFF_P_/D; 552 of 56037 endpoints miss
    figures: period_ns=0.74 setup_slack_ns=-0.68247 hold_slack_ns=-0.015342

The drop fell from 3.73% to 2.29% on VDD and from 4.53% to 2.52% on VSS. The
strip's cells now read at most 8.7 mV (the bands above the columns 7 to 9 mV,
the keep-out's edge 2.8 mV), and the worst points are the slices' pins, 6.6 to
16.1 mV on VDD from slice to slice, against 22 to 24 mV before. So the path
from M9 through M8 and M7 into the slices' M6 pins needs more metal: the M7
straps over the slices are now 0.288 um where they were 0.544 um. The kit has
cut classes for V6 bars up to 0.544 um, so wider M7 straps over the slices
with bars of their width would keep rule V6.M7.AUX.2; that is not yet tried.

Against the sign-off command's reading of the top of record top_route_third,
setup is 76.9 ps worse at SS, the output budgets 11.9 ps better, hold at FF
15.8 ps better on far fewer ends (552 against 1,372; the misses into slice 5
from its memory inputs are gone), and recovery 176.9 ps worse. The reset path
from the north-edge pin now carries six hold cells (130 ps) and eleven small
repair buffers, and the synchronizer copies' clock arrives 112 ps before that
of the port entry on which the reset's input budget is based.

DRC, supplies and macros on run R::

    FAIL  drc          3 of 4 items passed, 5834 s
            fail pending/deck: nothing fails under the pending row tupiza_mae:drc:deck: remove the row
            note: the deck ran on 1228 of the die's 6138 windows; --seed draws others
            note: 854571 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  grid         7 of 7 items passed, 1076 s
    PASS  macros       7 of 7 items passed, 1100 s

The deck item passes: no marker outside the rules that stock blocks break, so
M9.W.5, V6.M7.AUX.2 and V7.M8.AUX.2 are gone, and so are the other kinds that
the stopped run of the fourth pass showed (GCUT.AUX.1 beside decap cells,
M4.W.5 and the like), which lay on the edges of its windows. The run failed
only on the pending row that listed the grid's markers; the row is removed.

The own checks on run R (``make check-own TOP_BUILD=build/topx/R``,
``build/checks_R``) pass 58 of 60 items; the two that fail are the levels'
crossbar registers at 40.3 ps from their joint mean at SS and 50.7 ps at FF,
against 37 ps (35.7 and 55.7 ps on the top before).

LVS on run R (``build/signoff/tupiza_mae.R.lvs``)::

    OPEN  lvs          6 of 7 items passed, 1486 s
            fail shorts: 12 shorts: net11226 to net11227 to net11253 to net11254, net11848 to net11849 to net11875 to net11876, [...] and 7 more
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: mae_slice

The new grid joins every supply pin (opens, ports and wells pass); the 12
shorts are those of the slices' shared tie nets, listed before.
