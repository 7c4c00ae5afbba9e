Mutants at the top: the six survivors
=====================================

The sign-off command's mutant check at the top, on the RTL of commit 3bbeb13
(``signoff run signoff/tupiza_mae.toml --only mutants``, folder
``build/signoff/tupiza_mae.mutants``), passed with 90% of all mutants and 85%
of the control mutants killed. Six mutants survived every bench run. Each was
applied by hand to a copy of the RTL (``build/tb_mut_<n>``), the bench was built
against that copy and its eleven sign-off runs were run; all passed on every
copy. Each mutant was also traced in the mutant run's netlist. None changes
what the specification binds, so no bench case can kill it:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no output differs
   * - 15 (all)
     - ``mae_merge.v`` line 123: the high mask SRAM's write pin stuck at 1 in
       the load and idle branches
     - The pin rises only in cycles when the SRAM is not enabled, and a
       disabled SRAM ignores it. The copy raised it in 6,000 to 200,000 cycles
       a run, never on an enabled access.
   * - 16 (all)
     - ``mae_ghash.v`` line 79: the stage-two side-valid flag stuck at 1
     - The side registers load every cycle instead of after an accepted pass.
       Their inputs change only when a pass is accepted, so at every fold they
       hold the same values; only the clock gate's activity changes. A copy of
       the unmutated pipeline beside the mutant matched it at about 66,000
       folds.
   * - 23 (all)
     - ``mae_sram_256x128.v`` line 11: address bit 3 of one counter-cache data
       SRAM inverted
     - The inversion applies to every read and write of that SRAM alike, so it
       only renumbers its rows; reset clears the tag rows and a line is
       installed before it is read.
   * - 91 (control)
     - ``mae_walker.v`` line 813: bit 2 of a set-clearing count stuck at 0 at
       node level 3
     - The value is stored only when clearing reaches level 3 with three other
       ways in use and not removable, which a set cannot hold: it has at most
       one level-3 line, and the installed line's ancestors give at most two
       such ways. Clearing ran 57 times in ``test=tree``, always at level 1.
   * - 100 (control)
     - ``mae_walker.v`` line 884: the case match that marks a never-written
       sibling line stuck at 0
     - Such a sibling is then tagged through the lanes instead of written
       directly; for an all-zero line both give its pad, the same tag. Only
       the walk's cycle count changes, which the specification leaves free.
       In ``test=overflow`` 118 such siblings went through the lanes and every
       counter-line write was accepted by the bench's check.
   * - 109 (control)
     - ``mae_walker.v`` line 638: the reset of the victim's dirty-way choice
       stuck at 0
     - The register is written in the rank state and read only in the choose
       state, which always follows it, so whatever a reset leaves in it is
       overwritten before it is read.

The bench on the unmodified RTL (``build/tb_mutants``) passed its eleven
sign-off runs with its figures unchanged. These mutants will survive every
later mutant run. The sign-off command's own proof that survivors are
equivalent did not run: its solver was stopped when the machine ran out of
memory during that run.
