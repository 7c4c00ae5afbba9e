Slice: second closure round at SS
=================================

This round started from the landing build of 5ff2cd0, which missed SS setup by
45 ps at sign-off on 425 ends, missed the 350 ps budget of ``mc_rreq_addr[9]``
by 1.5 ps, and read 1.32% of static drop on VDD and 1.35% on VSS against the
slice's 1%. Every run used CPUS=8-11 and THREADS=4 and built in
``build/slice_close``; the runs named below were kept in folders beneath it.
Sign-off figures come from ``signoff run ... --only slack`` and ``--only ir`` on
a copy of the slice's configuration that names a run's files, each with its own
``--out`` folder.

RTL
---

The landing build's worst paths ended where a late decision reached a wide
input:

- The walker formed a new parent line (the victim's minor bumped, or every
  minor cleared and the major incremented) in the cycle it wrote it, so
  ``u_walker.state``, ``index`` and ``victim_index`` reached the data SRAMs'
  ``wd_in`` through the 64-way minor select and then through the counter
  cache's own state decode (139 ends, worst -39.8 ps). The walker now forms the
  line in a register, in a state of its own before each of its three writes,
  and the counter cache selects the walker's SRAM inputs by a flop that is set
  and cleared with its walk state.
- The keystream buffer read the filled flag of the next read place through an
  adder on the window head (-39.9 ps placed). Each order's head now has its
  successor in a register.
- The merge buffer wrote its merged row straight from its own SRAM outputs, and
  a walk child's plaintext straight from the keystream's read select, and the
  write path took a loaded row straight from the SRAM (-47.1, -43.8 and -37.5
  ps on the RTL with the fix of review case T5). A merge now takes its row into
  a register before the write, so it takes three cycles, and a loaded row waits
  a cycle in a register.

A walk takes one more cycle at each parent write, and a partial write one or
two more. The bench's figures are unchanged (1,000 sectors per 1,000 cycles in
every stream, read latency 9 cycles).

Two more changes were tried and taken back: the keystream's oldest request in
registers of its own, and tag-block gates that open while an update waits at
the write path's head. With them the slice placed at -77.9 ps, with the
placement step's setup repair stopping early as it did later on the merge RTL
(see below). They were not tried again once that repair was mended.

Floorplan and grid
------------------

The 53% rule would have grown the core to 356.4 um with the new registers, so
the flow now takes the frozen height of 352.080 um as given. Each floorplan of
this round has all 2,194 pin shapes of the frozen one, on the same layers and
places.

The 64x28 SRAMs draw about 4.6 mW each on 14.6 x 6 um, and the core's M5 straps,
4.32 um apart, reached their M4 bars through a few single cuts. They now have M5
straps of their own every 1.08 um inside their halos, joined to their M4 bars
and to the M6 straps above. Pin placement leaves those straps out of its count
of supply tracks, so the pins stay where they were. Solved on the landing
build's layout with its power:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - landing build
     - 1.32%
     - 1.35%
   * - M5 every 1.08 um over every SRAM
     - 0.75%
     - -
   * - M5 0.312 um wide every 2.16 um over every SRAM
     - 0.72%
     - -
   * - M5 every 2.16 um over the 64x28 SRAMs
     - 1.07%
     - -
   * - M5 0.216 um wide every 2.16 um over the 64x28 SRAMs
     - 0.72%
     - -
   * - M5 every 1.08 um over the 64x28 SRAMs (kept)
     - 0.75%
     - 0.76%

Flow
----

Placement's setup repair takes a target as out of reach when its first steps
leave the clock far missed, and then stops early. On the merge RTL it left 707
ends on weak cells and the slice at -97.0 ps; going on with the ends in reach
(``set_opt_config -close_reachable 1``) placed the same netlist at -15.5 ps.

The ECO round repaired hold to 21 ps with setup held only at 0 by its own
timer, which reads the port paths up to 9 ps apart from sign-off's, since it
places the port budgets' reference register for both corners at once. On the
layout of 334068b its hold cells left the grant and scan inputs 5.6 ps short at
sign-off, while sign-off read 21 ps of hold on the grant. Setup is now repaired
to 8 ps, and neither hold repair nor a delay cell takes an end below that.

Runs
----

.. list-table::
   :header-rows: 1

   * - stage
     - landing build, 5ff2cd0
     - r2, 334068b
     - final, 22d3f55
   * - placement
     - -39.9 ps / -0.61 ns
     - -34.6 ps / -0.51 ns
     - -15.5 ps / -0.03 ns
   * - clock tree
     - +2.1 ps / 0
     - +4.4 ps / 0
     - +0.1 ps / 0
   * - global route
     - -60.2 ps / -2.5 ns
     - -124.8 ps / -2.4 ns
     - -100.7 ps / -0.3 ns
   * - detailed route
     - -58.1 ps / -12.4 ns
     - -11.1 ps / 0.0 ns
     - +1.4 ps / 0
   * - final
     - -49.5 ps / -12.3 ns
     - -2.2 ps / 0.0 ns
     - -55.3 ps / -0.1 ns
   * - FF hold, final
     - 17.1 ps
     - 12.5 ps
     - 15.4 ps
   * - cells, SLVT
     - 155,144, 14.5%
     - 158,385, 15.0%
     - 157,620, 13.3%

The table gives the flow's SS setup WNS and TNS. Run r2 is the build of
334068b without the fix of review case T5 (``build/slice_close/r2``). The same
RTL with that fix, the flow of 334068b and no further change (run h1,
``build/slice_close/h1``) placed at -19.1 ps and ended at -47.1 ps / -8.6 ns
on the merge paths above.

The final build (``build/slice_close``, commit 22d3f55 with the fix of review
case T5) meets setup after detailed routing in the flow's timer. Its ECO round
left three ends short: ``mc_trdat_data[44]``, ``[112]`` and ``[101]`` into
``u_mc_if.trdat_inverted`` at -55.3, -42.1 and -36.0 ps. On each the input
buffer beside the pin drives about 32 fF (213 ps of slew) to the register, and
hold repair has turned the next buffer into a 170 ps hold cell; at the detailed
route before the ECO round these ends had 1.8 ps. Every other end has at least
3.9 ps. The global route's worst path is the same input, whose register
placement put far from its pin; the detailed route's repairs took it back.
The router ended every run with no violations, the core stays 149.904 x
352.080 um, and scan shift is met by 5.1 ns with 15.4 ps of hold at FF.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check (out folder under ``build/slice_close``)
     - result
   * - slack, landing build
     - setup at SS -45.1 ps on 425 of 78,508 ends (TNS -5.2 ns); output
       ``mc_rreq_addr[9]`` 1.5 ps over its 350 ps budget
   * - slack, r2 (``signoff.slack.r2``)
     - setup at SS -5.6 ps on 21 of 79,610 ends (TNS -50 ps), all from input
       ports: ``xb_rsp_grant`` into the response queue, ``mc_rreq_ready`` and
       ``mc_wreq_ready`` into their skid buffers' clock gates,
       ``mc_trdat_data`` and ``mc_rdat_data`` into their input registers and
       ``scan_in[7]`` into its chain's first register; output budgets met
       (worst 43.5 ps); hold met, worst 16.2 ps at FF; 35 of 37 items pass
   * - slack, r2 with the ECO round's setup margin (``signoff.slack.e2``)
     - setup at SS -1.8 ps on 2 ends (``mc_rreq_ready`` and ``mc_wreq_ready``
       into their clock gates); hold worst 18.9 ps; output budgets met
   * - ir, r2 (``signoff.ir.r2``)
     - VDD 1.003% (7.02 mV at ``clkbuf_leaf_18_clk``, 82.35, 31.59 um), VSS
       0.93%; the SRAMs read 0.76% at most (``u_merge.u_mask_low``)
   * - slack, final (``signoff.slack.final``)
     - setup at SS -57.5 ps on 14 of 80,725 ends (TNS -158 ps), all from input
       ports: ``mc_trdat_data[44]``, ``[112]`` and ``[101]`` at -57.5, -43.7
       and -40.2 ps, the other eleven within 4.2 ps (``xb_rsp_grant``,
       ``mc_trdat_data``, ``rst_n``, ``scan_in[5]``); output budgets met (worst
       60.6 ps); hold met, worst 18.8 ps at FF; TT met
   * - ir, final (``signoff.ir.final``)
     - still running when this record was written; the grid is that of r2

The run e2 took the placed, routed and filled database of r2 through the ECO
round of 22d3f55 (``build/slice_close/e2``); it differs from r2 only in that
round.

Open
----

- SS setup on input ports. The port budgets count from the registers' mean
  clock arrival, the tree's skew is about 80 ps, and the inputs that need
  hold cells at FF have little setup left at SS. The three ``mc_trdat_data``
  ends of the final build come from placement: their pins stand over the data
  SRAMs at the west end of the south edge, and their registers about 90 um
  east. A region that keeps ``u_mc_if.trdat_inverted`` in the rows nearest
  those pins, and port buffers that hold repair does not resize, are the next
  steps. ``mc_rreq_ready`` and ``mc_wreq_ready`` reach clock gate enables,
  and a gate takes its clock well ahead of the registers behind it.
- Static drop on VDD, 1.003% on r2. The worst points are now clock leaf
  buffers among dense registers in the data SRAMs' channels, whose rows reach
  the core's M5 straps, 4.32 um apart, through single-cut stacks from M2. Denser
  M5 straps over those channels, kept out of the pin placement's count as the
  SRAM straps are, would serve.
- The flow's timer reads port paths up to 9 ps apart from sign-off's, both
  ways, since it picks the budgets' reference register for both corners at
  once. Sign-off's check of clock slew, constraints and exceptions was not run
  in this round, nor the whole sign-off run.

Sign-off runs of the final build
--------------------------------

A whole run of the final build (``signoff run`` on the configuration copy in
``build/slice_close``, two jobs) passed lock, size, structure, design,
crossings and equivalence, and was then ended by the machine running out of
memory while runs of the top shared it. A run of the other checks on the same
build (``build/signoff/mae_slice.rest``) passed grid, placement, RTL and LVS
before this record was written; its timing, DRC, netlist simulation, bench,
coverage, mutant and IR checks were still running. A build of the same commit
at eight threads (``build/slice_ci``, the landing checks' thread count) gave
the same final figures: -55.3 ps at SS on 3 ends, FF hold 15.4 ps, 157,620
cells, 13.3% SLVT.

