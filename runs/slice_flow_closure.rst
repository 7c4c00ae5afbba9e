Slice: the flow's side of timing closure
========================================

These runs changed the slice's clock tree, hold repair and parasitics, and added
an ECO round on the routed database, first on the RTL of ef486f9 and then on
that of 609293f, which registers the memory read data and splits the counter
cache's read-modify-write. Every run used CPUS=8-11 and THREADS=4 and built in
its own folder under ``build/`` (named below), where each stage's log,
``STAGE.summary`` and ``STAGE.timing.rpt`` lie. Sign-off figures come from
``signoff run --only timing`` on a copy of the slice's configuration that names
that folder's netlist and DEF.

Clock tree
----------

The tree of the clean build was 21 levels deep, built of LVT buffers from x4
to x16 with a buffer at least every 40 um, and reached the registers 523 to 548
ps after the clock pin at SS. Every port path sees the 5% derate on the whole
insertion delay at both ends, since the port budgets count from the registers'
mean arrival, so the deep tree cost about 50 ps of setup at SS and 30 ps of hold
at FF on every input. At FF the chain heads behind ``scan_in``, ``rst_n`` into
the reset retiming register and ``xb_rsp_grant`` could not get the 14 ps
margin without a setup miss at SS (setup 2.6 to 8.9 ps with hold 4.7 to 10.8 ps
after repair). Trees built from the same placement on the RTL of ef486f9, by the
tree builder's estimate at SS:

.. list-table::
   :header-rows: 1

   * - buffers
     - spacing
     - levels
     - insertion
     - skew
   * - LVT x4 to x16 (clean build)
     - 40 um
     - 21
     - 523 to 548 ps
     - 25 ps
   * - LVT x4 to x16
     - 100 um
     - 12
     - 397 to 414 ps
     - 17 ps
   * - LVT x12, x16
     - 100 um
     - 11
     - 367 to 389 ps
     - 22 ps
   * - SLVT x4 to x16
     - 100 um
     - 12
     - 286 to 311 ps
     - 24 ps
   * - SLVT x12, x16 (kept)
     - 100 um
     - 10
     - 276 to 304 ps
     - 28 ps
   * - SLVT x12, x16
     - 150 um
     - 10
     - 267 to 301 ps
     - 33 ps

The kept tree keeps the M5 wire estimate and takes the SRAMs' clock pins off
before it is built, each then clocked from its own buffer beside the nearest
register leaf. Half-way buffers to far registers now stand only behind clock
gates: on the tree's own leaf buffers they made 571 registers up to 29 ps later
than the rest. The tree's buffers add about 2% of the cells to the SLVT share.

Other changes
-------------

- Parasitics are read for each corner (``read_spef -corner``) after fill, in
  the ECO round and in the scan shift timing.
- The scan enable tree is repaired with ``scan_en`` free of its case analysis.
  Both modes hold it constant, so no repair saw its slew, and sign-off found 154
  scan enable pins at up to 383 ps against the 320 ps limit at SS. With the fix
  sign-off's electrical check passes.
- The routed repair rounds extract every net exactly. With sampled extraction
  they judged the slice at -39 ps where the full extraction after them read -96
  ps at SS, and stopped.
- The former final stage is now ``6_1_fill`` (fill, wiring check, parasitics).
  The ECO round ``6_final`` reads those parasitics per corner, removes the
  fillers, opens an incremental global route, repairs design rules, setup and
  hold with every cell in place, legalizes the new and resized cells with all
  others locked, takes the wires off every net whose pins changed or whose
  cells are new, resized or moved, closes the global route, routes in detail,
  opens rings of wire on clock leaves (eight were counted as wiring faults),
  fills, connects the supplies, and writes the final database, DEF, netlist and
  parasitics that the GDS, the views and sign-off read.
- Clock leaf buffers whose register or gate clock pins pass 64 ps of slew at
  SS take the next size in the ECO round. Routed, a few clock gates of drive
  eight reached 62 ps at TT against sign-off's 60 ps; five buffers sized up
  brought the worst to 59.6 ps.
- Hold ends that repair leaves under the margin because their register also
  ends a tight setup path get a delay cell, chosen by trial among the kit's
  delay cells, on the pin of their hold path with the most setup slack. The
  grant into the response queue's ``space`` register went so from 2.8 to 17.4
  ps at FF, while the other path into it kept its 6.5 ps of setup slack.
- The ECO round repairs hold to 21 ps. On the routed slice of 609293f the
  flow's extraction read 16.1 ps of FF hold where sign-off read 13.7 ps, on
  registers behind the long trunks of the gated keystream subtrees. Timed
  with sign-off's parasitics, the flow's timer gave the same 13.7 ps, so the
  difference is the extraction. The margin of 21 ps cost 4,659 hold buffers
  (0.8% of the cell area) and no setup.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (folder)
     - stage
     - SS setup WNS / TNS
     - FF setup
     - SS hold
     - FF hold
     - insertion SS (FF), skew
     - cells, SLVT
   * - clean build, ef486f9
     - clock tree
     - -180 ps / -309 ns
     - +20.2 ps
     - 28.1 ps
     - 4.7 ps
     - 523 to 548 ps (estimate), 25 ps
     - 131,875
   * - clean build, ef486f9
     - final
     - -149 ps / -329 ns
     - +30.6 ps
     - 27.3 ps
     - 3.1 ps
     - 461 to 486 ps, 25 ps
     - 136,076, 13.7%
   * - 1, ef486f9 (slice_flow)
     - clock tree
     - -157 ps / -226 ns
     - +31.4 ps
     - 27.6 ps
     - 13.5 ps
     - 258 to 319 ps (175 to 220), 62 ps
     - 124,663, 12.0%
   * - 1
     - global route
     - -157 ps / -239 ns
     - +35.7 ps
     - 31.9 ps
     - 14.0 ps
     - 278 to 359 ps (192 to 251), 81 ps
     - 129,711, 14.6%
   * - 1
     - detailed route
     - -126 ps / -233 ns
     - +41.7 ps
     - 26.0 ps
     - 14.0 ps
     - 249 to 325 ps (172 to 223), 76 ps
     - 129,742, 14.6%
   * - 1
     - ECO (final)
     - -126 ps / -232 ns
     - +42.9 ps
     - 36.0 ps
     - 16.6 ps
     - 249 to 325 ps (172 to 223), 76 ps
     - 131,153, 14.4%
   * - 1, sign-off
     - final
     - -127 ps (3,597 ends)
     - +45.7 ps
     - 35.3 ps
     - 16.0 ps
     -
     -
   * - 2, ef486f9, scan enable repaired (slice_flow)
     - ECO (final)
     - -144 ps / -249 ns
     - +30.2 ps
     - 35.1 ps
     - 16.6 ps
     - -
     - 131,002, 15.3%
   * - 3, 609293f (slice_flow)
     - clock tree
     - -62.2 ps / -7.3 ns
     - +86.1 ps
     - 26.6 ps
     - 13.3 ps
     - 318 to 371 ps (215 to 256), 53 ps
     - 145,023, 14.3%
   * - 3
     - global route
     - -58.8 ps / -2.4 ns
     - +70.2 ps
     - 35.1 ps
     - 12.5 ps
     - 342 to 413 ps (232 to 286), 72 ps
     - 153,998, 18.9%
   * - 3
     - detailed route
     - -96.0 ps / -5.3 ns
     - +16.7 ps
     - 22.7 ps
     - 2.7 ps
     - 312 to 377 ps (209 to 263), 65 ps
     - 154,033, 18.9%
   * - 3
     - ECO (final)
     - -43.4 ps / -5.1 ns
     - +51.8 ps
     - 40.1 ps
     - 16.1 ps
     - 312 to 377 ps (209 to 263), 65 ps
     - 156,234, 18.6%
   * - 4, exact extraction (slice_flow_exact)
     - detailed route
     - -24.5 ps / -3.3 ns
     - +55.7 ps
     - 22.4 ps
     - 2.6 ps
     - 312 to 377 ps (209 to 263), 65 ps
     - 154,245, 19.0%
   * - 4
     - ECO (final)
     - -24.8 ps / -3.2 ns
     - +55.8 ps
     - 40.1 ps
     - 16.1 ps
     - 312 to 377 ps (209 to 263), 65 ps
     - 156,449, 18.7%
   * - 4, sign-off
     - final
     - -24.9 ps / -0.91 ns (196 ends)
     - +93.5 ps
     - 39.3 ps
     - 13.7 ps
     -
     -
   * - 5, hold to 21 ps in the ECO round (slice_flow_h21)
     - ECO (final)
     - -23.8 ps / -3.3 ns
     - +55.7 ps
     - 47.7 ps
     - 17.7 ps
     - 312 to 377 ps (209 to 263), 65 ps
     - 158,914, 18.4%
   * - 5, sign-off
     - final
     - -24.2 ps / -0.96 ns (207 ends)
     - +93.3 ps
     - 49.8 ps
     - 18.8 ps
     - -
     - -
   * - 6, clock leaves sized up in the ECO round (slice_flow_h21c)
     - ECO (final)
     - -24.8 ps / -3.2 ns
     - +55.7 ps
     - 47.7 ps
     - 17.7 ps
     - 312 to 377 ps (209 to 263), 65 ps
     - 158,922, 18.4%
   * - 6, sign-off's parasitics
     - final
     - -23.0 ps / -0.79 ns
     - +57.5 ps
     - 45.6 ps
     - 16.1 ps
     - -
     - -
   * - 7, f2c4dfb from synthesis (slice_flow_f2c)
     - clock tree
     - +2.1 ps / 0 ns
     - +98.0 ps
     - 30.8 ps
     - 14.0 ps
     - 270 to 351 ps (184 to 234), 81 ps
     - 143,516, 12.0%
   * - 7
     - global route
     - -60.2 ps / -2.5 ns
     - +106.2 ps
     - 32.4 ps
     - 14.0 ps
     - 289 to 416 ps (197 to 286), 127 ps
     - 150,694, 14.9%
   * - 7
     - detailed route
     - -58.1 ps / -12.4 ns
     - +34.2 ps
     - 30.9 ps
     - 14.1 ps
     - 268 to 365 ps (183 to 243), 97 ps
     - 150,747, 14.9%
   * - 7
     - ECO (final)
     - -49.5 ps / -12.3 ns
     - +33.3 ps
     - 50.1 ps
     - 17.1 ps
     - 270 to 362 ps (184 to 245), 92 ps
     - 155,144, 14.5%

Insertion is the spread of the registers' clock arrivals at each corner without
the derates, taken after repair; it includes the registers that repair moved in
time and those behind clock gates, so it is wider than the tree builder's own
figure (276 to 304 ps on ef486f9, 338 to 355 ps on 609293f, whose core is 348 um
tall against 315). Global routing ended without overflow in every run, and the
router finished every run with no violations and no wiring fault. Routing stays
on M2 to M6 and the core outline follows the 53% rule (149.9 x 347.8 um on
609293f).

The worst setup paths left on 609293f run between the merge buffer's SRAMs and
into the write path's data registers (``u_merge.u_mask_low`` to
``u_merge.u_data``, ``u_merge.u_data`` to ``u_write_path.pass_text``, and
``u_write_path.done_head`` to ``u_write_path.data_first``), behind the SRAMs'
10% derate, and from ``xb_rsp_grant`` into the response queue
(``u_response.data_used``), behind its 440 ps input budget. The ECO round
cannot shorten them.

Tried and dropped
-----------------

- Trunks of the tree, the clock nets that feed only buffers and gates, were
  routed at twice the width and spacing (slice_flow_ndr). The tree stage gained
  (-34.6 ps at SS), but at global route setup fell to -104 ps and the registers'
  arrivals spread over 100 ps, so the run was stopped there.
- Buffers at most 70 um apart (slice_flow_d70) took the trunks' worst slew at
  TT from 106 to 74 ps, but insertion rose by 22 ps and the final slice ended
  at -43.4 ps and -7.3 ns at SS.
- An ECO round on the filled database was timed with sign-off's parasitics of
  the previous final database (slice_flow_so). The nets that the previous round
  had changed carried the wrong parasitics, so the round mended ends that were
  not short.

Open
----

- SS setup misses by about 24 ps on the merge buffer's paths and the grant
  input above, which need a change in the RTL or in the grant's budget.
- The trunks of the gated subtrees carry up to 106 ps of slew at TT on their
  buffer inputs. Sign-off limits only the clock pins of registers and gates
  (60 ps at TT), where the worst is 59.6 ps on run 6, and the constraints set
  no limit on clock paths.
- Sign-off's clock check (the registers at ports against the mean arrival, and
  the slew at clock pins) is unchecked on 609293f. On run 4 it was still
  running after 35 minutes when the machine ran out of memory and the run was
  killed, and on run 5 it was stopped to make room for run 6. The sdc, constrained and
  exceptions checks come after it and are unchecked too. The flow's own
  reading of run 5 puts the 2,517 registers on port paths within 28.7 ps of
  the mean arrival at SS and 22.5 ps at FF (the check allows 37 ps), and the
  registers' and gates' clock pins at most 59.6 ps of slew at TT on run 6.

Sign-off on run 5 keeps the 14 ps hold margin at every corner (18.8 ps at FF,
32.6 ps at TT, 49.8 ps at SS, and 49.8 ps in scan shift at SS), passes its
electrical, parasitics and corner checks, and misses setup only at SS, by
24.2 ps. TT setup is met by 58 ps.

Sign-off's run on run 6 stopped after its extraction, when the machine was
short of memory, and was not repeated. Its parasitics, read into the flow's
timer, give run 6 the figures in the table's last row. The same reading of
run 5 gave 16.7 ps of FF hold and -22.8 ps of SS setup, where sign-off itself
read 18.8 and -24.2 ps, so run 6 is expected to keep the margin too.

Run 7 took the committed flow from synthesis to the GDS and the scan shift
timing on the RTL of f2c4dfb, which came after 609293f with fixes to the read
path, the walker and the tag-block buffer. Its core is 149.9 x 352.1 um. Its
ECO round sized up 24 clock leaf buffers and met the hold margin without a
delay cell. Its worst setup paths run from the walker's registers into the
counter cache's data SRAM address and from the write path's queue head into a
tag-block clock gate's enable, so SS setup is back at -49.5 ps on this RTL.
Sign-off was not run on it.

Run times on four cores of a loaded machine, on 609293f: synthesis 20 s,
floorplan 5 s, placement 1 min, clock tree and repair 2.3 min, global route 1.2
min, detailed route with two repair rounds 6.5 min, fill 0.5 min, ECO round 2
to 5.5 min, GDS, shift timing and views 1.5 min. Sign-off's timing group took
27 minutes to its slack and electrical items. Run 7, on a quieter machine,
took 7.7 minutes from synthesis to the GDS and the shift timing: synthesis
14 s, floorplan 6 s, placement 34 s, clock tree 1.7 min, global route 46 s,
detailed route 2.6 min, fill 19 s, ECO round 51 s, GDS 21 s.
