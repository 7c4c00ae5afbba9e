Mutants of the slice: the three survivors
=========================================

The sign-off command's whole run of the slice (``build/signoff/mae_slice.whole``,
record slice_closure_third) caught 29 of 30 mutants over all modules and 18 of
20 in control logic, with one control mutant equivalent. Three mutants survived
every bench run. Each was applied to a copy of the RTL, the bench was built
against that copy in Verilator, and the run named below was run on it and on
the unchanged RTL. The cases are in commit 77e8e30.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - case and result
   * - 92 (control)
     - ``mae_skid_buffer.v`` line 42: ``~skid_valid`` stuck at 0 in the cipher
       link's request buffer, so its input ready falls whenever one entry is
       held
     - ``cipher_requests_after_stall`` in ``test=backpressure``: the cipher
       block holds its request ready low for 300 cycles while four reads of
       one tag block wait, the first already on the link; once ready rises
       the four requests must leave in consecutive cycles. On the mutant every
       slice leaves a one-cycle gap after the held request and the run ends
       BENCH FAIL; on the RTL it passes.
   * - 101 (control)
     - ``mae_counter_cache.v`` line 609: ``line_dirty`` stuck at 1 in the
       write-back's valid, so a clean line is written back from the stale
       write-back register
     - ``line_register_after_miss`` in ``test=tree``: a sector is written
       three times between reads of another line, the last write reaching the
       SRAMs through the flush of a miss; reads of two clean lines follow, then
       a read of the sector, which must answer OKAY under its last write's
       counter. On the mutant every slice reads the sector under the counter
       of the write before and answers AUTH_FAIL; on the RTL it passes.
   * - 28 (all)
     - ``mae_write_path.v`` line 414: ``head_kind == KIND_CHILD`` stuck at 1
       in ``done_in_child``
     - Equivalent; no case. ``done_in_child`` feeds only the child bit of a
       completion entry, which loads on a result or a drop. A result takes
       its child bit from the flight entry, which the mutant does not touch.
       A drop needs the failed mark of its tag, which is set only for merge
       rows 32 to 63 and cleared at reset, and write-order entries with such
       tags come only from walk children, which are always pushed with kind
       ``KIND_CHILD``; tag and kind travel together, so the compare is 1 in
       every cycle in which it is used. With a watch on a copy of the RTL,
       the twelve bench runs dropped two entries, both walk children, and the
       mutant passed the eleven sign-off runs.

The sign-off command's mutant check on the bench of commit 77e8e30
(``signoff run signoff/mae_slice.toml --only mutants``, folder
``build/signoff/mae_slice.mutants4``) caught 29 of 30 mutants over all modules
and 20 of 20 in control logic, with one more control mutant proved equivalent;
mutant 28 is the one survivor.
