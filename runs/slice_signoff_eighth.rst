Slice: whole sign-off run of build q
====================================

Build q of commit b3c49ca (record slice_pins_seventh), in
``build/mae_slice``, was judged by the whole sign-off run
(``signoff run signoff/mae_slice.toml -j 6 --record``, folder
``build/signoff/mae_slice.Q.whole``, on cores 8 to 14, beside the top's flow
and its sign-off runs). The run started at commit c59dc12, whose slice RTL,
flow, constraints and sign-off configuration are those of HEAD.

Lines copied from the run's output, in the order in which the checks ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 92 s
   PASS  size         2 of 2 items passed, 115 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 213 s
   PASS  bench        14 of 14 items passed, 365 s
   PASS  coverage     3 of 3 items passed, 501 s
   PASS  grid         7 of 7 items passed, 577 s
   PASS  equiv        6 of 6 items passed, 647 s
   PASS  crossings    2 of 2 items passed, 3277 s
   PASS  placement    4 of 4 items passed, 3538 s
   PASS  lvs          7 of 7 items passed, 4244 s
   PASS  electrical   13 of 13 items passed, 4416 s
   PASS  parasitics   3 of 3 items passed, 4432 s
   PASS  slack        36 of 36 items passed, 4440 s
   PASS  corners      11 of 11 items passed, 4445 s
   PASS  macros       15 of 15 items passed, 4533 s
   PASS  gatesim      22 of 22 items passed, 4758 s
   PASS  drc          3 of 3 items passed, 5412 s
   PASS  mutants      2 of 2 items passed, 5451 s
   PASS  power        3 of 3 items passed, 5465 s
   OPEN  rtl          5 of 6 items passed, 6606 s
     fail registers: 108 of 39321 registers' next states differ from the RTL:
          u_walker.branch_word[10], ... and 103 more [open: tool: ...]
     note: 20 registers of the RTL have no partner: u_walker.held_word[3][4], ...
     note: 20 registers of the final netlist have no partner: u_walker.held_word[0][23], ...
   PASS  ir           2 of 2 items passed, 13753 s
   PASS  exceptions   3 of 3 items passed, 13822 s
   PASS  constrained  19 of 19 items passed, 13825 s
   PASS  clocks       10 of 10 items passed, 13825 s
   PASS  sdc          20 of 20 items passed, 13828 s
   PASS  routing      6 of 6 items passed, 14895 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mae_slice (not signed off): 26 passed; open: rtl; not applicable:
          frozen, antenna, rebuilt, levels, goals, faults, record

Every check that applies passes but the RTL register check, which is open on
its ``tool:`` row in ``tb/pending``: the check names the bits of
``u_walker.held_word``, declared ``reg [27:5] held_word [0:3]``, from 0 to 22
on the RTL side and from 5 to 27 on the netlist side, so it pairs each bit
with the bit five places off, and 108 registers differ in consequence
(record slice_pins_seventh gives the count). The same fault showed on build
p. The project's equivalence proofs of build q (``make equiv-slice``: the
RTL equal to the synthesized netlist, and that netlist equal to the final
one register by register) stand in for the item and pass. So the slice of
record is not signed off: the command's verdict is SIGNOFF OPEN, with no
item failing on the design.

Against the whole run of build p (``mae_slice.P.whole``), slack moved from
open at -12.3 ps to passing (+2.8 ps at SS, hold 19.4 ps at FF), and the
checks that run had not finished (static drop, the constraint audit,
clocks and routing) all pass. The constraint audit and the routing check
took most of the run's four hours: the audit's two SS passes ran about two
and a half hours each beside the other checks. The run wrote 21 figures to
``runs/signoff.csv``, among them setup slack 2.798 ps, hold slack 19.408 ps,
147.23 mW, 27,873.6 um2 of cells and 1.91 m of wire; the static drop is
0.76% (5.33 mV), within the slice's 1%.

The top's power and drop checks read the slice's whole-run report from
``build/signoff/mae_slice``; the folder of this run was copied there for
them (record top_eighth).
