Slice: whole sign-off run of build r
====================================

Build r (record slice_read_hold_ninth), in ``build/mae_slice``, was judged by
the whole sign-off run (``signoff run signoff/mae_slice.toml -j 6 --record``,
folder ``build/signoff/mae_slice.R.whole``, on cores 0 to 14 with nothing
else running beside it but the top's pictures and own checks). The run
started at commit 3bc8aa7 with the pending list of commit c1ebbdd; the
slice's RTL, flow, constraints and sign-off configuration are those of HEAD.

Three earlier starts of the same run did not end. The first was stopped with
the machine after lock to LVS, electrical, slack, gatesim, the RTL register
check, DRC and mutants had ended as below. The second and the third were
each ended by the machine running out of memory, 25 and 28 minutes in, while
the top's slack run (and for the second, a second build of the slice) ran
beside them: the run's own process held 11 to 13 GB, and its netlist
simulations build in up to 11 GB each.

The run had not ended when this record was written: the static drop, the
constraint audit, clock and routing checks were still running, so it has no
verdict here and had not written ``runs/signoff.csv``, which still holds the
figures of build q's whole run (record slice_signoff_eighth).

Lines copied from the run's output, in the order in which the checks ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 152 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  bench        14 of 14 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 433 s
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  grid         7 of 7 items passed, 1416 s
   PASS  lvs          7 of 7 items passed, 3143 s
   PASS  crossings    2 of 2 items passed, 3850 s
   PASS  gatesim      22 of 22 items passed, 5238 s
   PASS  placement    4 of 4 items passed, 5258 s
   PASS  macros       15 of 15 items passed, 5332 s
   PASS  drc          3 of 3 items passed, 6298 s
   PASS  electrical   13 of 13 items passed, 6387 s
   PASS  parasitics   3 of 3 items passed, 6396 s
   PASS  slack        36 of 36 items passed, 6415 s
   PASS  corners      11 of 11 items passed, 6417 s
   PASS  mutants      2 of 2 items passed, 6464 s
     note: survivor 28 (all): rtl/mae_write_path.v:414: 'head_kind == KIND_CHILD'
           stuck at 1, in the logic of u_write_path.done_in_child
   OPEN  rtl          5 of 6 items passed, 6777 s
     fail registers: 108 of 39552 registers' next states differ from the RTL:
          u_walker.branch_word[10], ... and 103 more [open: tool: ...]
   PASS  power        3 of 3 items passed, 7042 s
   (ir, exceptions, constrained, clocks, sdc and routing had not ended at
   14,160 s; both constraint audits at SS had then run over two hours)

The RTL register check is open on its ``tool:`` row in ``tb/pending``, as on
builds p and q: the check names the bits of ``u_walker.held_word``, declared
``reg [27:5] held_word [0:3]``, from 0 to 22 on the RTL side and from 5 to 27
on the netlist side, so it pairs each bit with the bit five places off, and
108 registers differ in consequence. The project's equivalence proofs of
build r (``make equiv-slice EQUIV_BUILD=build/equiv_r``: the RTL equal to the
synthesized netlist, 2,901 points, and that netlist equal to the final one
register by register, 84,877 points) stand in for the item and pass.

Timing by the run's reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``): setup +3.5 ps at SS, +79.5 ps at TT and +103.8 ps at FF; hold
32.5 ps at SS, 28.1 ps at TT and 12.3 ps at FF, the same in both modes. The FF
hold figure is under the 14 ps that the specification's section Clocking
gives the slice as margin for flat timing and the views: the worst
ends are scan input ports into the scan pins of the request landing
registers (``scan_in[6]`` into ``u_request.u_landing.skid_data[264]``,
12.3 ps, through an input buffer and two hold cells), then a memory input
(``mc_trdat_data[26]``, 15.4 ps) and the counter cache's write-back data
into a data SRAM (17.3 ps). The flow's timer read 19.2 ps at FF on the same
database. The sign-off check's own bar is 0 ps, so the item passes; the
margin is listed as open in the README.

The mutants are those of the earlier runs: 29 of 30 over all modules and 20
of 20 in control logic, one more control mutant proved equivalent. The
survivor, 28, is the mutant that record mutants_third found to change no
output; that study was not repeated on this RTL, whose write path is
unchanged since.

Checks run alone on build r after the whole run
-----------------------------------------------

The routing check passed (6 of 6 items, 4,628 s) in the landing run of
record landing_ninth, on a rebuild whose DEF is build r's byte for byte. A run
of the clock check alone (``signoff run signoff/mae_slice.toml -j 2 --only
clocks``, folder ``build/signoff/mae_slice.R.clocks``, on cores 8 to 14 beside
the top's LVS and DRC runs) was stopped after 2 hours 28 minutes, still in the
constraint audit at SS in the function mode, on which the check waits; it has
no verdict. The static drop was not run again.
