Slice: the repaired RTL laid out
================================

The slice RTL was repaired in three places this pass: a read no longer
overtakes an answered write on the memory links (the read path's hold behind
the ``mc_wreq`` stage), the tag-block rule keeps a place that empties during
an overflow walk (a partial write counts as waiting until its commit), and
the response queue requests the response after the next only once it is
ready. The pin stage of record slice_pins_eco became the flow's last stage
(commit f88bb70): the ECO rounds now write ``6_2_eco``, and the pin stage
writes the final database, from which the GDS and timing views come.

Every build below ran the slice flow from synthesis at eight threads on cores
7 to 14, with a bench, early checks or a helper's runs on the other cores.
Slack is at SS, by the flow.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - build
     - RTL
     - result
   * - base
     - commit 6d764db, before the repairs, with the flow of f88bb70
     - placed -15.5 ps, final (pin stage) +4.2 ps, FF hold 16.1 ps,
       160,010 cells, 0 router violations: the figures of the pin stage's
       trial on build g (record slice_pins_eco), so the stage repeats
   * - n1
     - commit 1bf0292, the first read hold
     - stopped after the clock tree at -80.2 ps: ``mc_wreq_ready``, whose
       input budget is 350 ps, reached the read path's held flags and their
       clock gate through the term "the write on ``mc_wreq`` unless it
       transfers now"
   * - n2
     - commit 46d5a7c, the write on ``mc_wreq`` held in the cycle it
       transfers too
     - stopped after placement at -72.0 ps: the walker's issue select, the
       dispatch's 32-way selection of the sector and the 26-bit compares
       lay in a row into the held flags
   * - n3
     - commit ad53670, a registered compare bit for each hazard entry
     - ECO rounds -24.1 ps, then stopped in the pin stage: the ``mc_wreq``
       stage's own registers fed 34 compares, its out register stood 250 um
       from its pin (``mc_wreq_addr[17]``, -28.9 ps read afresh), and
       ``mc_wreq_ready`` missed into the stage's clock gates. The same
       compares without the registered bits had placed at -138.5 ps.
   * - n4
     - commit 5788641, the compares on registered copies of the stage
     - stopped after placement at -95.6 ps, on SRAM and keystream paths
       around the 3,600 cells of the compare bank
   * - m
     - commit 4847d41, no compare bank: a read enters the queue held if the
       stage held any write in the cycle before, and is judged by its own
       sector from the next cycle on
     - below

Build m is the slice of this pass (``build/mae_slice``).

.. list-table:: build m, by the flow
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
   * - placement
     - -5.0 ps
     - -
     - -
   * - clock tree
     - -26.4 ps
     - 13.9 ps
     - 150,252
   * - global route
     - -43.0 ps
     - 14.0 ps
     - 153,736
   * - route and fill
     - -36.6 ps
     - 14.0 ps
     - 153,774
   * - ECO rounds (``6_2_eco``)
     - -34.8 ps (``cph_rsp_pad[1]``)
     - 21.0 ps
     - 160,845
   * - pin stage (final)
     - -41.0 ps, TNS -0.4 ns (``cph_rsp_pad[1]`` into
       ``u_cipher_if.response_inverted[257]``)
     - 21.3 ps
     - 161,104 (27,866 um2, 15.5% SLVT)

The final slice has 0 router violations and 0 wiring faults, its shift mode
has 5,184 ps of setup and 49.8 ps of hold at SS, and the clock reaches its
registers in 303.3 to 372.8 ps at SS. Its worst ends are ports: the input
``cph_rsp_pad[1]`` reaches its landing register through 95 ps of wire (the
register stands at x 110, y 92 um, 260 um from the north edge), with the
register clocked 57 ps before the budgets' reference, and the outputs
``xb_rsp_data[15]`` (-28.0 ps), ``mc_rreq_addr[19]`` (-25.8 ps) and
``mc_wreq_addr[4]`` (-25.0 ps). The repairs of the ECO rounds and the pin
stage stopped there, reading each further percent of the period as worth 2%
and then, with the pin stage's area setting, 18.7% of area. The pin stage
left four outputs over 240 ps (worst ``mc_twreq_data[140]``, 315.7 ps) and
none over 320 ps.

Sign-off in parts
-----------------

The sign-off command ran on build m in parts, beside the top's flow and its
runs:

.. code-block:: text

   mae_slice.M.slack (--only slack,electrical,clocks, -j 3)
   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.021523 ns, cph_rsp_pad[1] to
          u_cipher_if.response_inverted[257]$_DFF_P_/D; 6 of 80891 endpoints miss,
          by 0.03741 ns in all
   mae_slice.M.early (placed layout)
   PASS  placement, exceptions (3 of 3), constrained (19 of 19), sdc (20 of 20)
   mae_slice.rtl_head (commit c5953b8, --only lock,design,bench,coverage,mutants)
   PASS  lock, design (14 of 14), bench (14 of 14), coverage (3 of 3),
         mutants (29 of 30, control 20 of 20; survivor 28)
   mae_slice.M.layout (--only macros,grid,routing,power,ir,drc,lvs, -j 2)
   PASS  grid (7 of 7), lvs (7 of 7), power (3 of 3), macros (15 of 15),
         ir (2 of 2: 0.75% on VDD, 5.28 mV; 0.76% on VSS, 5.33 mV)
   drc and routing: not ended (21 of 116 DRC windows after 105 minutes),
   stopped when the pass closed

The six failing ends at SS are the inputs ``cph_rsp_pad[1]`` (-21.5 ps),
``cph_rsp_pad[42]`` (-8.1 ps) and ``cph_rsp_pad[45]`` (-4.6 ps), a GHASH lane
(-1.3 ps) and ``mc_wreq_ready`` into clock gate ``clockgate$_733`` (-1.1 ps).
At TT setup is +41.6 ps and at FF +77.9 ps; hold is 48.6, 30.9 and 18.0 ps
at SS, TT and FF, in both modes. The run's clocks check was stopped after
about an hour in its constraint audit, to free memory for the top's LVS, so it
gave no verdict.

Open: the slice misses setup at SS by 41.0 ps at the flow. Its port
registers need places near their pins, or a clock that does not arrive
before the budgets' reference, which a placement run must settle; this pass
has no time for one.
