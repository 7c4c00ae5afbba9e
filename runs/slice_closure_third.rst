Slice: third pass, the last port misses and the drop
====================================================

This pass starts from the slice of commit 22d3f55 (record
slice_closure_second), which met every internal path at SS but missed 14 input
ports at sign-off, worst -57.5 ps at ``mc_trdat_data[44]``, with its static
drop not measured on the final build.

Static drop of the 22d3f55 build
--------------------------------

The sign-off command's ir check on the final build of 22d3f55
(``build/slice_close/signoff.ir.final``) passed: 0.755% (5.28 mV) on VDD and
0.761% (5.33 mV) on VSS, both at the 64x28 mask SRAM ``u_merge.u_mask_low``,
against the slice's 1%. The 1.003% of build r2 (334068b) was on another
placement. The grid of 22d3f55 stands, and the drop row of the pending list
goes.

Input ports at SS
-----------------

On the filled layout of 22d3f55 (before the ECO round), ``mc_trdat_data[44]``
met setup by 1.8 ps and hold at FF by 60 ps. Its path held three delay cells
from the hold repairs of earlier stages: the input buffer beside the pin had
become an HB2 cell (109 ps), with two more behind it. The ECO round's moves
then slowed the net from the pin buffer (18.5 fF to 30.7 fF once rerouted), and
the end closed at -55.3 ps by the flow and -57.5 ps at sign-off, with 102 ps of
hold to spare. Setting that one cell back to a BUFx2 on the final layout gave
-12.3 ps of setup and 85 ps of hold.

The ECO stage (``flow/mae_slice/eco.tcl``) now does three things more:

- On every path under the setup margin it tries each delay cell as the plain
  buffer of its threshold flavour, and each buffer that hold repair added as
  no buffer at all, and keeps the change where the end gains setup and no more
  ends than before fall under the hold margin (21 ps). This runs on the
  extracted parasitics before the repairs, and again after the hold repair.
- The round runs twice (``SLICE_ECO_ROUNDS``); the second starts from the
  parasitics that the first extracted.
- The setup margin is 12 ps in place of 8: with 8 ps and the first two
  changes, the flow read +4.4 ps at SS and the sign-off command -3.2 ps
  (``xb_rsp_grant`` into ``u_response.data_used[0]``), -2.9 ps
  (``mc_trdat_data[210]``) and -1.9 ps (``rst_n``), since this timer places
  the port budgets' reference register for both corners at once.

Build g (``build/slice_g``, eight threads, copied to ``build/mae_slice``)
repeats the build of 22d3f55 stage by stage up to fill (the same figures at
every stage), then:

.. list-table::
   :header-rows: 1

   * - round
     - delay cells made buffers, hold buffers taken out
     - ends mended by a delay cell
     - cells new, resized or moved
   * - 1
     - 186 before the repairs, 4 after
     - 32
     - 5,205
   * - 2
     - 31 before, 0 after
     - 1
     - 2,234

.. list-table:: the final slice of build g, by the flow
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - +3.8 ps (``u_read_path.second_key[0]`` into the key table's read
       select); the worst port path +10.1 ps (``cph_rsp_pad[38]``)
   * - setup at FF
     - +93.3 ps
   * - hold at SS / FF
     - +47.0 ps / +14.1 ps
   * - scan shift setup / hold (FF)
     - +5,109 ps / +16.0 ps
   * - clock insertion at SS
     - 292.2 to 357.4 ps, 65.2 ps apart
   * - cells
     - 159,752 (27,432 um2), 13.1% SLVT
   * - router violations
     - 0

Tried and taken back
--------------------

Build f added two changes in front of the same ECO stage: a slew limit of
80 ps on every output in both modes' constraints, so that the slice buffers its
outputs at the pins for the top (record top_route_third), and a pair of M5
straps halfway between the core's over each data SRAM channel, where r2 had its
worst drop. Both moved the synthesized netlist and the placement. The output
buffers slowed the memory-link outputs (-30.4 ps at ``mc_twreq_data[48]``), the
new placement missed on the key table's read select and a lane (-26.5 ps), and
two rounds of ECO ended at -24.5 ps (155,336 cells). With the drop of 22d3f55
passing without the channel straps, both changes were taken back for this
pass; the output buffers remain the top's open item.

Sign-off
--------

The whole run of the sign-off command on build g (``signoff run
signoff/mae_slice.toml -j 3 --record``, out folder
``build/signoff/mae_slice.whole``). The top's flow, its slack check, the
equivalence, scan and four-state checks and the flat timing runs shared the
machine with it; one top flow was stopped when memory ran short, and run again
after the run's simulator builds. The run took 4 hours 8 minutes (two constraint
audits of about 70 minutes each) and ended in SIGNOFF PASS mae_slice: 27
checks passed, and frozen, antenna, rebuilt, levels, goals, faults and record
were not applicable (record wrote its 21 figures to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - pass, 2 of 2 items passed
   * - design
     - pass, 14 of 14 items passed
   * - bench
     - pass, 14 of 14 items passed
   * - coverage
     - pass, 3 of 3 items passed
   * - mutants
     - pass, 2 of 2 items passed
   * - gatesim
     - pass, 22 of 22 items passed
   * - size
     - pass, 2 of 2 items passed
   * - equiv
     - pass, 6 of 6 items passed
   * - rtl
     - pass, 6 of 6 items passed
   * - structure
     - pass, 7 of 7 items passed
   * - crossings
     - pass, 2 of 2 items passed
   * - frozen
     - not applicable, the configuration freezes nothing
   * - placement
     - pass, 4 of 4 items passed
   * - macros
     - pass, 15 of 15 items passed
   * - grid
     - pass, 7 of 7 items passed
   * - routing
     - pass, 6 of 6 items passed
   * - antenna
     - not applicable, the kit has no antenna rules
   * - power
     - pass, 3 of 3 items passed
   * - ir
     - pass, 2 of 2 items passed
   * - drc
     - pass, 3 of 3 items passed
   * - lvs
     - pass, 7 of 7 items passed
   * - corners
     - pass, 11 of 11 items passed
   * - parasitics
     - pass, 3 of 3 items passed
   * - slack
     - pass, 36 of 36 items passed
   * - clocks
     - pass, 10 of 10 items passed
   * - electrical
     - pass, 13 of 13 items passed
   * - sdc
     - pass, 20 of 20 items passed
   * - constrained
     - pass, 19 of 19 items passed
   * - exceptions
     - pass, 3 of 3 items passed
   * - rebuilt
     - not applicable, no [[rebuilt]] view is listed
   * - levels
     - not applicable, no macro is a hardened block with a gds and no netlist
   * - goals
     - not applicable, no [[goal]] has a bound
   * - faults
     - not applicable, no [[fault]] is listed for this run
   * - record
     - not applicable, 21 figures were written to runs/signoff.csv, not compared

Its timing reports give, in both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (functional)
     - hold WNS
     - setup WNS (shift)
   * - SS
     - +0.3 ps, ``xb_rsp_grant`` into ``u_response.request_pointer[3]``
     - +46.2 ps
     - +5,114.5 ps
   * - TT
     - +59.4 ps
     - +33.3 ps
     - +5,262.2 ps
   * - FF
     - +86.9 ps
     - +18.8 ps
     - +5,326.6 ps

The static drop is 0.75% on VDD (5.28 mV) and 0.76% on VSS (5.33 mV), at the
mask SRAM as on 22d3f55. The SS setup of 0.3 ps leaves nothing of the flow's
12 ps margin on the grant input, whose reference register the flow's timer
places for both corners at once.
