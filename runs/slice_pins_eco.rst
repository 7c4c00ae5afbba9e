Slice: pin ECO on the final database
====================================

The top's sign-off (record top_signoff_fourth) failed on two things that the
slice causes. Placement had moved each output's port buffer next to its
launching register, up to 180 um from the pin, so the slice's timing view gave
the top that wire as pin capacitance (up to 45.6 fF) and a slew of up to
609.5 ps at SS, against the top's 320 ps. And the constant outputs
(``cph_req_epoch``, bits 23 and 24 of ``mc_trreq_addr`` and ``mc_twreq_addr``
on one TIELO net, bit 25 of both on one TIEHI net) shorted the top's nets
through those two tie nets.

The new stage ``flow/mae_slice/pins_eco.tcl`` (``make slice-pins``, database
``6_2_pins.odb``) works on the final database and does the following:

- Each constant output gets a tie cell of its own, of the same master, at the
  nearest row spot to its pin. The output whose name the tie net bears keeps
  the net and the old tie cell, which moves to its pin.
- Each output whose driver stands more than 20 um farther from the pin than the
  nearest row spot on its way (within 10 um of detour) gets a buffer at that
  spot, sized up from BUFx2 until the pin is under 80 ps at SS or the largest
  size is reached. Beside an SRAM, the buffer stands twice as far in from the
  edge as it stands aside from its pin.
- The wire behind each pin buffer gets a BUFx4f repeater for each 100 um begun
  beyond the first.
- Three rounds of repair follow, each routed again incrementally and extracted.
  Each round runs repair_design and setup repair in place to the final
  database's worst slack, and runs hold repair only where hold falls below the
  final database's worst. Only new, resized or moved cells are legalized, and
  only their nets are routed again.

The GDS and the views still come from ``6_final``.

Run
---

The run used commit cd341a9, whose script differs from the one that ran only in
two comments. It ran on a copy of the final slice (build g of d99d166, from
``build/mae_slice``) in ``build/slice_pins``. The command was
``make SLICE_BUILD=build/slice_pins CPUS=12-14 THREADS=3 -o build/slice_pins/6_final.odb slice-pins``.
The ``-o`` is needed because the copied ``6_final.odb`` is older than
``eco.tcl`` of the checkout, so make would otherwise build the slice again
from synthesis. The stage took 3 min 49 s on three threads, with a peak of
4.6 GB. The slow timing views were written with ``views.tcl`` from ``6_final``
(``build/slice_pins/views``) and from ``6_2_pins`` (``make slice-pins-views``,
``build/slice_pins/views_pins``). The output slews below were read from these
views' tables, at the pin's own wire alone and with the constraints' 4 fF added.

Lines from ``6_2_pins.log``::

    pins: before: worst output slew 1033.5 ps at cph_req_epoch, 80 outputs over 320 ps; worst output setup slack 5.8 ps at xb_rsp_data[153]
    pins: 7 constant outputs on 2 tie nets; 5 tie cells added, the others moved to their pins
    pins: 778 outputs get a buffer beside their pin
    pins: 121 repeaters on the long wires to the pin buffers
    pins: round 1 routed: worst output slew 201.8 ps at mc_wreq_data[38], 0 outputs over 320 ps; worst output setup slack -94.1 ps at mc_twreq_data[151]
    pins: round 2 routed: worst output slew 201.8 ps at mc_wreq_data[38], 0 outputs over 320 ps; worst output setup slack -19.1 ps at mc_twreq_data[136]
    pins: round 3: 477 cells new, resized or moved; 834 nets routed again
    pins: round 3 routed: worst output slew 294.3 ps at mc_twreq_data[135], 0 outputs over 320 ps; worst output setup slack -9.0 ps at xb_rsp_data[153]

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 6_final
     - 6_2_pins
   * - SS setup WNS, TNS (flow's report)
     - +3.8 ps, 0.0 ns
     - -9.0 ps, -0.0 ns (5 ends)
   * - FF setup WNS
     - +93.3 ps
     - +85.6 ps
   * - hold WNS at SS, FF
     - 47.0 ps, 14.1 ps
     - 47.0 ps, 19.4 ps
   * - worst output slew, own wire (SS view)
     - 532.1 ps, 42 outputs over 320 ps
     - 202.9 ps, none over
   * - worst output slew with 4 fF (SS view)
     - 609.5 ps (``mc_wreq_data[127]``), 75 over
     - 294.4 ps (``mc_twreq_data[135]``), none over
   * - largest output pin capacitance (SS view)
     - 45.6 fF
     - 25.9 fF
   * - constant outputs on a shared tie net
     - 7 on 2 nets
     - none
   * - router violations after fill
     - 0
     - 0
   * - cells (CORE), SLVT
     - 159,752, 13.1%
     - 161,064, 13.1%

The 1,312 added cells are 778 pin buffers, 121 repeaters, 8 buffers from
repair_design and 405 hold cells. The flow's count leaves out tie cells, so
the 5 new tie cells come on top of these. Round 3's hold repair added 404
of the hold cells, most of them as the tool's padding of ends that met hold
narrowly. By group, the largest pin capacitance fell from 32.5 to 3.7 fF on
``xb_rsp_*``, from 45.6 to 25.9 fF on ``mc_wreq_*``, from 30.7 to 17.4 fF on
``mc_twreq_*`` and from 15.0 to 2.2 fF on ``cph_req_*``. It stayed at 22.3 fF
on ``mc_trreq_*`` and 1.8 fF on ``scan_out``.

The five failing ends at SS are ``xb_rsp_data[153]`` (-9.0 ps),
``xb_rsp_data[159]`` (-7.9 ps), ``xb_rsp_data[176]``, ``mc_wreq_addr[5]`` and
``xb_rsp_data[166]`` (-1.1 to -1.3 ps). Before this stage, ``xb_rsp_data[153]``
had 5.8 ps. It is driven from a BUFx12f 97 um below the pin, and the pin buffer
adds one stage that setup repair in place could not win back.

Trials
------

Each trial ran the stage on the same copy, in ``build/slice_pins/exp_*``. None
of them was committed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - buffer spot and long wires
     - result
   * - first row straight in from the pin, one round
     - routed clean, but SS setup -21.5 ps. A pin over a data SRAM got its
       buffer above the SRAM even where its driver stood east along the south
       edge, and four outputs stayed over 320 ps.
   * - nearest row spot, ``repair_design -max_wire_length 80``
     - 2,740 buffers in 2,623 nets, which cut the old nets as well. 681
       violations after 8 router iterations (stopped).
   * - nearest row spot, repeaters every 100 um
     - 579 violations at the SRAMs' corners along the south edge, and
       extraction refused the shorts (RCX-0577).
   * - nearest spot on the way, repeaters every 60 um
     - 136 violations. A repeater on a 97 um wire cost
       ``xb_rsp_data[153]`` 14 ps.
   * - as above, 100 um, buffers as far in as aside
     - 63 violations
   * - twice as far in, one round
     - 0 violations, but SS setup -83.1 ps after routing. The estimates had
       given -9.3 ps, and the routed wires go round the crowded south band.
   * - two rounds
     - SS setup -19.1 ps, and hold at FF 5.2 ps on ``mc_trdat_data[92]``
   * - three rounds (committed)
     - the figures above

Open items
----------

- SS setup is -9.0 ps on four response ends and one memory-link end, below
  the final database's +3.8 ps. The stage cannot be adopted until these ends
  meet the 12 ps margin of the ECO rounds.
- Nothing here was checked by the sign-off command: no slack, electrical, LVS,
  equivalence or drop run on ``6_2_pins``. The top was not built on its views.
  The removal of the 12 LVS shorts is only shown by the slice's netlist, where
  each constant output now has a net and tie cell of its own.
- Pins over the data SRAMs whose driver stands straight north of the SRAM
  (``mc_trreq_*`` over the westmost SRAM, part of ``mc_wreq_*``) got no buffer,
  since the nearest spot on the way lies above the SRAM. They keep up to 22 to
  26 fF of wire over the SRAM, under 210 ps with 4 fF.
- The worst output slew, 294.4 ps with 4 fF on ``mc_twreq_data[135]``, comes
  from a small driver with 8.8 fF. It is under the limit but with less than
  10% to spare.
- The router never stopped with DRT-1231 in these runs, and the stage has no
  retry for it.
- The legalizer moved 110 pin buffers and 27 repeaters over 12 rows (up to
  14.7 um), because the rows beside the pins were full.

Second run: buffers only on the slow outputs
--------------------------------------------

Buffering every far-driven output spent setup on pins that never needed it, as
at ``xb_rsp_data[153]``, which was at 140 ps with 4 fF. The stage of commit
4becb4e buffers only the outputs whose slew at SS with the constraints' 4 fF
is over 240 ps, and still gives every constant output its own tie cell. The
threshold comes from the top's sign-off of record top_signoff_fourth. There,
each failing slice pin read between 23 ps less and 54 ps more than the
slice's view with 4 fF. The most was at ``xb_rsp_data[134]`` (341.9 against
287.8 ps), as if the top hung 8.3 fF on it. By the view's tables, every output
under 240 ps stays under 305 ps with 8.3 fF, while a 260 ps threshold would
allow 312 ps.

Three further changes came out of the trials below:

- After each routed round, any output that is now over 240 ps gets its buffer
  in the next round. The router moves the wires of outputs without a buffer.
- Where the router stops with violations left, it is called again, up to
  twice.
- Setup is repaired to the ECO rounds' 12 ps, not to the worst slack that the
  stage reads at its start (see below).

The run used commit 4becb4e, whose script differs from the one that ran only
in one comment. It ran on a copy of the final slice (``6_final.odb`` and
``6_final.spef`` of ``build/slice_pins``, copied with ``cp -p``) in
``build/slice_pins2``, with
``make SLICE_BUILD=build/slice_pins2 CPUS=12-14 THREADS=3 -o build/slice_pins2/6_final.odb slice-pins``
and then ``slice-pins-views``. The stage took 8 min 34 s on three threads, with
a peak of 4.8 GB. The output slews were read from the slow views as before.

Lines from ``6_2_pins.log``::

    pins: before: worst output slew 1033.5 ps at cph_req_epoch, 80 outputs over 320 ps, 163 over 240 ps; worst output setup slack 5.8 ps at xb_rsp_data[153]
    pins: before: setup WNS 1.5 ps, hold WNS 16.0 ps
    pins: first buffers: 158 outputs over 240 ps, 158 get a buffer beside their pin (187 steps up in size), 91 repeaters on the long wires behind them
    pins: round 1 routed: worst output slew 377.9 ps at mc_twreq_data[23], 2 outputs over 320 ps, 6 over 240 ps; worst output setup slack -13.2 ps at mc_wreq_data[123]
    pins: round 2: 6 outputs over 240 ps, 6 get a buffer beside their pin (15 steps up in size), 1 repeaters on the long wires behind them
    pins: round 2 routed: worst output slew 295.4 ps at mc_twreq_data[18], 0 outputs over 320 ps, 1 over 240 ps; worst output setup slack 7.5 ps at mc_twreq_data[172]
    pins: round 3: 1 outputs over 240 ps, 1 get a buffer beside their pin (3 steps up in size), 0 repeaters on the long wires behind them
    pins: round 3 routed: worst output slew 239.5 ps at mc_twreq_data[55], 0 outputs over 320 ps, 0 over 240 ps; worst output setup slack 7.3 ps at mc_twreq_data[172]

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 6_final
     - cd341a9
     - 4becb4e
   * - SS setup WNS, TNS (flow's report)
     - +3.8 ps, 0.0 ns
     - -9.0 ps, -0.0 ns
     - +4.2 ps, 0.0 ns
   * - SS setup WNS, read afresh from the database
     - +1.5 ps
     - not measured
     - +4.2 ps
   * - FF setup WNS
     - +93.3 ps
     - +85.6 ps
     - +99.2 ps
   * - hold WNS at SS, FF
     - 47.0 ps, 14.1 ps
     - 47.0 ps, 19.4 ps
     - 45.4 ps, 16.1 ps
   * - worst output slew, own wire (SS view)
     - 532.1 ps, 42 over 320 ps, 105 over 240 ps
     - 202.9 ps, none over 240 ps
     - 197.7 ps, none over 240 ps
   * - worst output slew with 4 fF (SS view)
     - 609.5 ps, 75 over 320 ps, 159 over 240 ps
     - 294.4 ps, none over 320 ps, 9 over 240 ps
     - 240.4 ps (``mc_twreq_data[55]``), none over 320 ps, 1 over 240 ps
   * - worst output slew with 8.3 fF (SS view)
     - 693.7 ps, 129 over 320 ps
     - 393.3 ps, 14 over 320 ps
     - 304.7 ps, none over 320 ps
   * - largest output pin capacitance (SS view)
     - 45.6 fF
     - 25.9 fF
     - 31.6 fF
   * - router violations after fill
     - 0
     - 0
     - 0
   * - cells (CORE), SLVT
     - 159,752, 13.1%
     - 161,064, 13.1%
     - 160,010, 13.2%

The 258 added cells are 165 pin buffers, 92 repeaters and one cell from
repair. Hold repair did not run, since hold at FF stayed at the final
database's 16.0 ps as read here. The 5 tie cells come on top, as before. The
one output at 240.4 ps in the view is read at 239.5 ps by the stage.

The two rows of SS setup differ because the port budgets are set against a
reference register chosen when the constraints are read. The ECO stage that
made ``6_final`` read them on the filled database and reported +3.8 ps. A new
session on ``6_final`` chooses another register and reads +1.5 ps at
``cph_rsp_pad[38]``, an input path that the pin stage does not touch. The
earlier stage repaired setup to that worst slack, so it let the buffered
output paths fall to it. Repaired to 12 ps, this run also took the cipher
input paths above 7 ps, and its worst end is ``u_keys.read_h_inverted[427]``,
the end of the +3.8 ps path of ``6_final``. The worst output end is
``mc_twreq_data[172]`` at 7.3 ps (61.9 ps before). Its pin buffer is a BUFx2
at the end of a 32.7 fF wire from a BUFx2 output driver, with 220 ps of slew
at the buffer's input. The rounds' repair did not resize that driver.

Trials
~~~~~~

Each trial ran on the same copy in ``build/slice_pins2``. Only the last was
committed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - stage
     - result
   * - 240 ps threshold, otherwise as cd341a9
     - The router stopped with 30 violations in round 1 (DRT-9910) at both
       lower corners of the easternmost data SRAM, where 115 pin wires of
       ``mc_wreq_*`` cross. Extraction refused the shorts (RCX-0577).
   * - router called again
     - Round 1 routed clean after one more call. SS setup +1.8 ps at
       ``mc_wreq_data[127]`` (9.2 ps before), because the setup margin was the
       1.5 ps read at the start. Two outputs without a buffer went over 320 ps
       (``mc_twreq_data[36]`` 160.8 to 417.5 ps, its wire 68 to 146 um long)
       and six over 240 ps. Their drivers stand beside the same SRAM corner.
   * - late buffers and a 12 ps setup margin (committed)
     - the figures above

Open items
~~~~~~~~~~

- The output paths keep less than the 12 ps margin in places
  (``mc_twreq_data[172]`` at 7.3 ps). The stage cannot resize the drivers of
  its long wires beyond what the repair rounds do.
- The last round can still move the wire of an output without a buffer, and
  no round follows to buffer it. Here the last round moved none over 240 ps.
- The router needed a second call in one trial and none in the committed run.
  The crowd of pin wires at the corners of the easternmost data SRAM remains.
- As before, nothing was checked by the sign-off command, and the top was not
  built on these views. The threshold rests on one top's sign-off run and its
  wires.

The staged slice at sign-off, and a top on it
---------------------------------------------

The database of the second run (``build/slice_pins2/6_2_pins.*``) was copied
as a slice build of its own (``build/slice_S``, its ``6_final.*``), streamed
and given its three timing views by the slice's own targets
(``make -o build/slice_S/6_final.odb slice-gds slice-views
SLICE_BUILD=build/slice_S``), and the sign-off command's slack and electrical
checks ran on it from a checkout of commit b31b84a whose ``build/mae_slice``
is that folder (``build/signoff/mae_slice.S.slack``)::

    PASS  electrical   13 of 13 items passed, 1416 s
    PASS  slack        36 of 36 items passed, 1420 s
    figures: period_ns=0.74 setup_slack_ns=0.005007 hold_slack_ns=0.018774

The signed-off slice reads +0.3 ps of setup and 18.8 ps of hold there, so the
stage costs the slice nothing at sign-off's reading. Its other checks (DRC,
LVS, the constraint audit, the bench on its netlist) were not run on it.

The top was then built on that slice (run S: the flow of commit 48caf46 with
``TOP_SLICE_VIEWS``, ``TOP_SLICE_DB`` and ``TOP_SLICE_GDS`` naming
``build/slice_S``, three threads, ``build/topx/S``). By the flow it ends at
-696.4 ps at SS (TNS -7,030 ns) with hold met at both corners (+6.2 ps SS,
+0.8 ps FF), against run R's -700.9 ps and -9.8/-16.9 ps of hold on the
signed-off slice. The sign-off command's slack and electrical checks on it
(``build/signoff/tupiza_mae.S.slack``), against run R's:

.. list-table::
   :header-rows: 1

   * - item
     - run R (signed-off slice)
     - run S (staged slice)
   * - slew at SS
     - 875 pins over 320 ps, worst 597 ps at a slice's mc_wreq_data[127]
     - 39 pins over, worst 368 ps at the scan enable pins of port 3's
       response entries; no slice pin
   * - slew at TT and FF
     - 625 and 553 pins over
     - pass
   * - setup at SS
     - -682.5 ps
     - -672.7 ps
   * - output budgets at SS
     - -167.7 ps at u_slice1/mc_wreq_data[127], 415 ends
     - -214.4 ps at l2_0_req_ready from the reset synchronizer's copy, 71
       ends; no memory-link output is the worst
   * - hold
     - -15.3 ps at FF on L2 inputs (552 ends)
     - -15.8 ps at FF from mc_5_trdat_data into slice 5 (2,121 ends)
   * - recovery at SS
     - -309.9 ps
     - -118.3 ps

So the stage removes the top's slew misses at the slices' pins and the late
memory-link outputs. The other figures differ by the top's own run-to-run
spread (run S ran at three threads) and by the slices' views, which ask more
hold at slice 5's memory inputs.

LVS of run S (``build/signoff/tupiza_mae.S.lvs``)::

    FAIL  lvs          7 of 8 items passed, 1410 s
            fail pending/shorts: nothing fails under the pending row tupiza_mae:lvs:shorts: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: mae_slice

The 12 shorts through the shared tie nets are gone, and every other LVS item
passes; the run fails only on the pending row that lists them for the
signed-off slice, which goes once the stage is adopted.
