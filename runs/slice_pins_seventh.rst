Slice: input repeaters and clock gates in the pin stage
========================================================

Build m of the repaired RTL (record slice_repair_sixth) missed setup at SS by
21.5 ps at sign-off on six ends. Its worst path came from ``cph_rsp_pad[1]``
through two repair buffers by the pin to a landing register in
``u_cipher_if.response_inverted``, about 100 um further on. The last wire
reached the register with 268 ps of slew, which cost 89 ps of wire delay and
raised the register's setup time to 75.5 ps:

.. code-block:: text

   0.3800    0.7361 v input external delay
   0.0432    0.7793 v cph_rsp_pad[1] (in)
   0.0278    0.8071 ^ rebuffer8480/Y (INVx6_ASAP7_75t_SL)
   0.0738    0.8809 ^ rebuffer16109/Y (BUFx6f_ASAP7_75t_SL)
   0.0889    0.9698 ^ u_cipher_if.response_inverted[257]$_DFF_P_/D  (slew 0.2678)
  -0.0755    0.9483   library setup time
             -0.0215   slack (VIOLATED)

The repairs had spent their area budget on sizing and stopped. The pin stage
(``flow/mae_slice/pins_eco.tcl``) now does two things in each round before
repair, both on the database of the ECO rounds and both timed by the
sign-off command's slack and electrical checks (``--only slack,electrical``,
four jobs).

Build p (commit 44ac571) puts repeaters on the longest wire of every input
path under the stage's 12 ps setup margin, one for each 50 um begun beyond
the first: 27 paths, 33 repeaters. The ``cph_rsp_pad`` paths met, and the
slice came to -12.3 ps at sign-off, now on ``mc_wreq_ready`` into four clock
gates of the ``mc_wreq`` stage. One of the repeaters stood on a 60 um wire
from an AND2x4 into the enable of ``clockgate$_396``, where the slew had been
16 ps, and cost that path 25 ps. The gates behind the other three ends were
the wide ICGx4DC and ICGx5p33DC, which need 89 ps of setup at their enable at
SS, against 39 ps for ICGx1 to ICGx5.

Build q (commit b3c49ca) repeats a wire only where its load sees over 100 ps
of slew (20 paths, 26 repeaters), and tries the narrower gates of the slow
and standard thresholds on every clock gate whose enable misses the margin,
keeping the one that gains most without a loss of the slice's worst setup or
hold. Of 29 such gates in the first round 22 changed, and 4 more in the second, among them
``clockgate$_733`` from ICGx4DC to ICGx5 (SLVT), which went to +36.8 ps at
its enable, and ``clockgate$_720`` from ICGx5p33DC to ICGx5, +42.8 ps.

.. list-table:: setup and hold at SS and FF
   :header-rows: 1

   * - build
     - flow, SS
     - sign-off, setup at SS (func)
     - sign-off, hold at FF
     - cells, SLVT
   * - m (commit 4847d41)
     - -41.0 ps
     - -21.5 ps, 6 ends
     - 18.0 ps
     - 161,104, 15.5%
   * - p (commit 44ac571)
     - -21.0 ps
     - -12.3 ps, 6 ends
     - 18.5 ps
     - 161,160, 15.5%
   * - q (commit b3c49ca)
     - -5.1 ps
     - +2.8 ps
     - 19.4 ps
     - 161,146, 15.6%

The flow reads SS setup 8 to 20 ps worse than the sign-off command on these
builds, because its port budgets refer to another register and it times the
changed nets on estimated wires until they are routed. Every build ended with
0 router violations and 0 wiring faults. The timing views of build q give the
slice's clock pin a minimum period of 736.8 ps at SS (763.4 ps on build m),
so the top's pending row for that item goes.

Whole run on build p
--------------------

The whole sign-off run of build p (``signoff run signoff/mae_slice.toml -j 6
--record``, folder ``build/signoff/mae_slice.P.whole``, on seven cores) was
started before build q existed. In its first 100 minutes it passed lock,
design, size, structure, bench, coverage, equivalence, placement, supplies,
LVS, crossings, netlist simulation, power, electrical, parasitics, corners,
macros, DRC (116 windows) and mutants. Slack was open on its pending row at
-12.3 ps. One check failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 5955 s
     fail registers: 108 of 39321 registers' next states differ from the RTL:
          u_walker.branch_word[10], ... and 103 more
     note: 20 registers of the RTL have no partner: u_walker.held_word[3][4], ...
     note: 20 registers of the final netlist have no partner: u_walker.held_word[0][23], ...

``held_word`` is declared ``reg [27:5] held_word [0:3]``. The check names its
bits 0 to 22 on the RTL side and 5 to 27 on the netlist side, so each bit is
paired with the bit five places off (18 of 23 differ in each word, and 5 have
no partner), and the ``branch_word`` and ``choice_word`` registers that read
them differ in turn. The project's own equivalence proofs on build q
(``make equiv-slice``) show the RTL equal to the synthesized netlist (2,901
points, registers free) and that netlist equal to the final one, register by
register (84,388 points). So the item stands in ``tb/pending`` with a reason
that begins with 'tool:'. The routing, clock, constraint, goal, fault and
record checks of that run had not ended when this record was written, and no
whole run was started on build q.

The top was not rebuilt on build q. Its figures are still those of run T on
build m (record top_sixth).
