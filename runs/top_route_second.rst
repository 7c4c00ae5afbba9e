Top: second pass through routing
================================

This pass takes the top from 1,250,422 router violations (the landing build of
commit 5ff2cd0, record full_pass_f2c4dfb) to a detailed route with none. All
runs used ``CPUS=0-7 THREADS=8`` and the routed slice of the landing build
(its views and abstract, record full_pass_f2c4dfb). The runs are kept in
``build/top_v2`` to ``build/top_v4``.

Cause
-----

The router's own routability check (which routes a copy
of a layout and foretells the first detailed route) was run on each stage of
the landing build:

.. list-table::
   :header-rows: 1

   * - database
     - violations foretold
     - nets with violations
     - per net where they lie
     - verdict
   * - placement (4_place)
     - 197,624
     - 137,334
     - 4.6
     - will route, crowded
   * - clock tree (5_cts)
     - 199,295
     - 154,831
     - 4.2
     - may not route
   * - global route (6_groute)
     - 2,061,641
     - 214,863
     - 43.0
     - will not route
   * - global route, layer rule taken off
     - 94,492
     - 214,863
     - 1.8
     - will route

The global-route stage held the 41,037 nets that span over 50 um to M4 to M7,
so that the crossings would run on the layers of least resistance. Every pin of
those nets in the port and column bands then needed a via stack from M4, and the
bands hold most of the top's cells. With the rule taken off, the same global
route is foretold to route. The congestion map alone did not show this: it
read 25% of the resources used and under half a percent of the die over what
detailed routing fills.

Runs
----

Run v2 (``build/top_v2``) starts from the landing build's clock tree, with the
layer rule off and each clock gate's registers trimmed to one arrival (below).
Detailed routing converged to 606 violations in seven rounds. About 500 of them
stood at the slices' north and south edges: the strip's M5 straps ran up to
the slice edges, beside slice pins on the same M5 tracks, and those pins' wires
could neither pass the strap's end nor rise to M6 inside the slice. The other
95 lay at the west end of column 5's band, where the requests of five ports
enter the band from the side.

Run v3 (``build/top_v3``) runs the whole flow from the floorplan with three
more changes. The straps stop 1 um above and 0.5 um below each slice (a halo on
the slices' macro grid), and the rows keep clear of those margins. The port and
column bands grow from 45 and 35 um to 55 and 45 um, and each band spans its
slice alone, so that the channels between slices stay free for wires that
enter a band from the side. The first detailed route ended with 0 violations,
and so did the round of repair on the extracted wires that followed it.

Run v4 (``build/top_v4``, not kept in the flow) tried to shorten the crossings:
the delay cells barred from every repair but hold, BUFx2 and BUFx3 barred from
the layout, repeaters every 100 um in place of 150, and clock trunks of BUFx16f
every 100 um with a buffer of its own at each trunk's start. Placement read
-369.9 ps against v3's -276.1, the slice pins came 40 ps later, and hold after
global routing missed by 87 ps at SS and 89 ps at FF. The run was stopped
during detailed routing and its changes were taken back.

.. list-table:: Runs at SS (late arrivals); hold at the corner named
   :header-rows: 1

   * - run, stage
     - setup WNS / TNS
     - hold WNS
     - router violations
     - cells
   * - v2, global route
     - -624.6 ps / -6,685 ns
     - +1.6 ps SS, -3.7 ps FF
     - -
     - 192,278
   * - v2, detailed route
     - -735.1 ps / -7,536 ns
     - -8.2 ps SS, -26.3 ps FF
     - 606
     - 194,894
   * - v3, placement
     - -276.1 ps / -1,088 ns
     - -
     - -
     - -
   * - v3, clock tree
     - -332.5 ps / -2,364 ns
     - +4.7 ps SS, +0.7 ps FF
     - -
     - 144,031
   * - v3, global route
     - -521.4 ps / -5,854 ns
     - +3.0 ps SS, +0.8 ps FF
     - -
     - 194,468
   * - v3, detailed route and final
     - -669.8 ps / -6,766 ns
     - -6.6 ps SS, -30.9 ps FF
     - 0
     - 198,189
   * - v4, placement
     - -369.9 ps / -1,932 ns
     - -
     - -
     - -
   * - v4, global route
     - -506.9 ps / -5,410 ns
     - -87.0 ps SS, -89.3 ps FF
     - -
     - 209,423

Clock
-----

The tree builder does not balance the clock gates' trees with one another, and
the hand balance had evened out only each column's mean. On the landing build's
clock tree the 96 groups of registers (each gate's and each column's free
registers) had means up to 197 ps apart. ``clock_balance.tcl`` now trims every
group to the latest one. In v3 the groups' means lie 19 ps apart after the
tree, and the top's 24,435 registers at SS arrive 98% within 32.8 ps of each
other (123.6 ps before) after the tree and within 61.1 ps after routing (129.8
ps before). The insertion grew by the trims: the registers' mean is 1,009.8 ps
at SS after routing, the slice pins 684 to 701 ps.

The hold repair still adds about 60,000 delay cells. Their ends are the L2
inputs' landing registers (about 7,500 ends, four a port bit) and scan inputs
(about 3,400). The inputs' hold is checked against a reference register near
the registers' mean, whose clock path shares only the root and the chain with
the landing registers, so the 5% derates of the rest (some 550 ps at FF) count
in full. The delay that hold repair adds then costs those inputs setup at SS
(-520 ps at ``l2_1_req_slice[2]`` after global routing in v3).

What is open
------------

Timing is far from met. The worst paths of v3 are the crossings, such as
``u_port2.u_request.send_payload_n[204]`` into column 5's landing register,
-669.8 ps at SS after routing. Its wire of about 800 um takes about 1,150 ps
through 11 repeaters, some of them delay cells that the repair of slew limits
took as buffers (80 to 130 ps each) and BUFx2 to BUFx4 cells driving 20 to 30 fF
(50 to 135 ps each). By the flow's wire values (16 ohm and 0.18 fF a um), a
chain of BUFx12f every 100 um would take about 350 ps; that is an estimate, and
run v4 did not reach it. The clock's insertion of a nanosecond adds about 100 ps of derate to
each crossing. Clock slew at SS reaches 97.6 ps after routing (at a leaf
buffer's input); the limit of 60 ps holds at TT, which the flow does not
report.

The final stage fills the rows with 7.5 million filler cells, since the strip
holds 28,600 um2 of cells on 245,000 um2 of rows. The final DEF is 972 MB and
the merged GDS 1.16 GB (``build/top_v3/8_final.gds``).

Final stage and sign-off runs
-----------------------------

The final stage of v3 first filled the rows with the two filler cells alone,
7.5 million instances (a 972 MB DEF and a 1.16 GB GDS). The sign-off command's
whole run on that layout (``build/signoff/tupiza_mae``) ended when the machine
ran out of memory, its own process holding 30 GB. Before that it passed lock,
size, design, structure, equivalence (after the final stage renamed 1,637 nets
that shared a name with an instance, which the equivalence check's reader
refused), RTL, coverage, bench and placement, and it failed:

- LVS: the slice's GDS had no run of its own in which DRC and LVS passed, so
  the command took the slice as not drawn as in its library and traced no
  connections.
- Crossings: the reset synchronizer's first stage fed the six copies for the
  L2 ready gates (fixed in RTL at 1d9da3f), and the slices' 42 constant
  outputs had no entry (listed as static crossings at eb19b7d).

The final stage now fills with decap cells first (0.8 million instances, a
393 MB DEF and a 691 MB GDS), with 0 router violations after fill. A run of the
layout and timing checks on that layout (``build/signoff/tupiza_mae.layout``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - grid, macros, power, parasitics, corners
     - pass
   * - ir
     - error: the bump feed points of the pads on the outermost M8 straps lay
       6 um past the ends of the M9 straps (generator fixed at 3a3e81a)
   * - slack
     - fail: setup at SS -644 ps (27,049 of 56,037 ends), TT -406 ps, FF
       -273 ps, on the crossings; output setup at SS -262 ps at
       ``mc_5_wreq_addr[5]``; hold -27.6 ps at FF from ``mc_5_trdat_valid``
       into slice 5 (1,437 ends) and -9.1 ps at TT; recovery -244 ps at SS into
       the reset synchronizer's copies; the slice's minimum period over 740 ps
       by 49.5 ps (the landing build's routed slice)
   * - electrical
     - fail: slew over the limit at 1,529 pins at SS, worst 768 ps at
       ``u_slice3/mc_wreq_addr[5]``, where the slices drive long top wires with
       cells sized for a short one

Run v5 (``build/top_v5``) builds the top from the RTL and flow of commit
867e359 on the slice of 22d3f55 (``build/slice_close``): placement -318.3 ps,
0 router violations after routing and after fill, setup -689.7 ps at SS and
-280.2 ps at FF, hold +17.5 ps at SS and -3.2 ps at FF, 201,369 cells, and no
net renamed at the final stage.
