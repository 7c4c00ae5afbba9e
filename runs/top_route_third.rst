Top: third pass on the crossings
================================

This pass measured where the top's crossings lose their time and tried four
changes against run v5 of record top_route_second (flow and RTL of commit
867e359, the routed slice of 22d3f55). Runs A to D and T1 to T4 started from
v5's pin stage (``3_pins``) with the slice's views of 22d3f55, so they differ
only in the flow's settings; run H started from the pin stage of the final top
(the final slice's abstract). Runs A to D and T4 stopped after placement, H
after global routing; T1 to T3 went further. Runs at eight threads, except T1,
T2 and H at four; run A and T1 have the same settings and the same placed
result, -256.7 ps.

Where the time goes
-------------------

The layout tool's report of failing paths splits each path into launch, logic,
buffers, wire and skew, and gives what the best wires of the path's length
would take. On v5:

.. list-table:: worst crossing of v5 at SS
   :header-rows: 1

   * - stage
     - path
     - buffers
     - buffer delay
     - wire delay
     - best wires
     - skew
   * - placement
     - ``u_port5.u_request.send_payload_n[124]`` to column 0, 982 um
     - 12
     - 587 ps
     - 194 ps
     - 327 ps
     - 0 (ideal clock)
   * - after routing
     - ``u_port0.u_request.send_payload_n[182]`` to column 5, 998 um
     - 14
     - 664 ps
     - 413 ps
     - 332 ps
     - -117 ps

The worst slack of v5 moves from -318.3 ps placed to -340.8 ps after the clock
tree, -502.3 ps after global routing and -689.7 ps after detailed routing. The
crossing nets run mostly on M6 and M7 once routed. Four of them, 102 to 137 um
long, read 0.24 to 0.25 fF a um in the extracted parasitics (0.14 for one with
no neighbour) and 15 to 19 ohm a um, against the 0.183 fF and 16.1 ohm that the
estimates before routing take: the dense buses' coupling is the difference.

The slices' output pins carry the slice's own wire: the slice's timing view
gives ``mc_wreq_data[29]`` 45.7 fF of pin capacitance, and inside the slice
that output's buffer stands beside its register, 250 um from the pin, with
573 ps of slew at the pin. The top then reads 610 ps from the slice's clock pin
to that output, and the output budget into ``mc_3_wreq_data[29]`` fails by
316 ps on v5 (the sign-off command read -192 ps at the landing checks).

Runs
----

.. list-table:: placed worst slack at SS (ideal clock)
   :header-rows: 1

   * - run
     - change against v5
     - WNS / TNS
   * - v5
     - none (repeated: the same figures)
     - -318.3 ps / -1,253 ns
   * - A
     - BUFx2, BUFx3 and BUFx4 barred from the placement's repairs
     - -256.7 ps / -1,101 ns
   * - B
     - A, and repeaters at most 250 um apart in place of 150
     - -274.7 ps / -1,060 ns
   * - C
     - B, and BUFx4f, BUFx5 and BUFx6f barred too
     - -338.2 ps / -1,035 ns
   * - D
     - C with repeaters at most 200 um apart
     - -269.0 ps / -928 ns
   * - T4
     - A, and a planned trunk for each of the 3,702 nets that span over
       250 um: a root buffer at the driver, a BUFx16f over each column with
       loads and a BUFx8 branch to them (43,482 repeaters), held from the
       repairs
     - -451.9 ps / -3,117 ns

T4's worst crossing (1,076 um) took 9 repeaters at 57 ps each and 434 ps of
wire: 860 ps a millimetre, against 700 in run A. Each trunk buffer drives about
120 um of trunk and a branch, so the wire's resistance and the branch's load
slow every stage. The planned trunks were taken back.

.. list-table:: full runs at SS (hold at the corner named)
   :header-rows: 1

   * - run
     - change against v5
     - global route
     - final WNS / TNS
     - hold
     - router violations
   * - v5
     - none
     - -502.3 ps
     - -689.7 ps / -7,185 ns
     - +17.5 ps SS, -3.2 ps FF
     - 0
   * - T1
     - as A
     - -481.8 ps
     - -690.7 ps / -6,278 ns
     - +8.9 ps SS, -2.1 ps FF
     - 0
   * - T2
     - T1, and the estimates before routing at the extracted capacitance
       (0.24 fF a um, and each layer's value raised to match at global route)
     - -713.4 ps
     - -735.0 ps / -7,746 ns
     - -38.3 ps SS, -55.8 ps FF
     - 0
   * - T3
     - T1, and long late nets given wider spacing at global route's repair
     - -481.8 ps (no net took the rule; stopped)
     - -
     - -
     - -

T1's setting, the three smallest buffers barred at placement, left the worst
slack after routing where it was and cut the total by 13%. On the final slice
of this pass (record slice_closure_third) it did not hold: with the bar, the top
placed at -259.9 ps and reached -931.7 ps at global route, where the clock
tree's and global route's own repairs strung BUFx2 and BUFx3 cells at up to
178 ps of slew into the crossings; without it (run H, four threads) -265.3 ps
placed and -493.2 ps at global route. The bar was taken back, and the run with
it was stopped during detailed routing.

What it shows
-------------

The crossings of up to 1,076 um, from slice 5's pins to port 0's landing
registers and from port 0's send register to column 5, cannot be met in one
740 ps cycle by the repairs of this flow: its best runs take 700 ps a
millimetre placed and over 1,000 routed, and the best wires by the tool's own
figure take 330. The plan of record allows a one-cycle crossing of up to
900 um. What remains to try is a crossing that the repairs do not build: buses
given their own layers and spacing before routing, with repeaters sized and
spaced for the extracted wire, or a register stage in the crossing, which the
read latency table of the specification has no cycle for. The slice's outputs
need buffers at their pins (a slew limit on the slice's outputs did that, and
was taken back in this pass, since it moved the slice's placement and left the
slice 24.5 ps short at SS after two rounds of repair).

Final build of this pass
------------------------

The top of this pass (``build/tupiza_mae``, eight threads, flow of commit
ef967a2, the final slice of record slice_closure_third) repeats run H to
global route, figure for figure, and goes on:

.. list-table:: at SS by the flow (hold at the corner named)
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS
   * - placement
     - -265.3 ps / -1,027 ns
     - -
   * - clock tree
     - -326.0 ps / -2,393 ns
     - +10.2 ps SS, +0.8 ps FF
   * - global route
     - -493.2 ps / -5,152 ns
     - +4.4 ps SS, -5.4 ps FF
   * - detailed route and final stage
     - -649.9 ps / -5,870 ns (FF -255.8 ps)
     - -21.3 ps SS, -28.4 ps FF

The router ended with 0 violations, and the final stage with 0 wiring faults
and no net renamed; 196,322 cells (29,059 um2). The top's 24,435 registers are
clocked at 981.9 to 1,052.9 ps at SS (98% within 54.6 ps), the slice pins at
670.8 to 695.3 ps; the clock slew reaches 88.7 ps at SS at a leaf buffer of
column 2.

The sign-off command's slack check on this build
(``build/signoff/tupiza_mae.slack``, the landing checks' slack item alone):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, functional mode
     - -605.6 ps, 27,173 of 56,037 ends
     - -373.7 ps, 11,747 ends
     - -245.6 ps, 7,363 ends
   * - output budgets
     - -179.6 ps at ``mc_1_wreq_data[127]``, 583 of 5,972 ends
     - -97.8 ps, 108 ends
     - -41.7 ps, 24 ends
   * - hold, both modes
     - -14.5 ps, 43 ends (L2 inputs into the ports' entries)
     - -9.4 ps, 43 ends
     - -31.1 ps, 1,372 ends (``mc_5_trdat_data`` into slice 5)
   * - recovery
     - -133.0 ps, the reset synchronizer's 8 copies
     - met
     - met
   * - minimum period, shift setup
     - met
     - met
     - met
