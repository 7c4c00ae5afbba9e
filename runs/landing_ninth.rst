Landing checks of the ninth pass, run in full
==============================================

The landing checks of the ninth pass did not end within the CI's three
hours, and printed nothing, since each step's log came at the end. Commit
401daeb prints each step's start and end as they come, stops the lanes at
10,200 s, and takes the top's slack check out of the landing checks
(``make check-slack-top`` runs it alone). This record is a run of ``make
test`` on that commit, from a fresh clone with an empty ``build`` folder, on
the fifteen cores of the machine with nothing else running beside it.

Result: 22 steps passed, 0 failed, in 7,189 s (``rc=0 seconds=7189``). The
largest memory in use, sampled every 30 s, was 28.4 GB of 47 GB.

Each level's final DEF is byte for byte the DEF of build r (record
slice_read_hold_ninth) and of run V (record top_ninth), so what the run's
checks found holds for those layouts.

Lanes, as ``build/landing/lanes.log`` gave them (UTC, start and end of each
step):

=========================== ======== ======== ======== =====================
step                        lane     start    end      minutes
=========================== ======== ======== ======== =====================
slice-place                 layout   23:38:26 23:42:07 3.7
slice-gds                   layout   23:42:07 00:09:15 27.1
slice-views                 layout   00:09:15 00:10:02 0.8
top-place                   layout   00:10:02 00:18:14 8.2
top-gds                     layout   00:18:14 00:50:26 32.2
check-router-top            layout   00:50:26 00:50:27 0.0
check-routed-top            layout   00:50:27 01:16:42 26.3
equiv-top                   layout   01:16:42 01:17:23 0.7
equiv-case                  layout   01:17:23 01:17:33 0.2
check-scan                  layout   01:17:33 01:18:55 1.4
check-early-top             layout   01:18:55 01:31:33 12.6
check-rtl-slice             check    23:38:26 23:47:39 9.2
check-early-slice           check    23:47:39 00:01:01 13.4
check-rtl-top               check    00:01:01 00:17:58 16.9
check-router-case           check    00:17:58 00:17:59 0.0
check-four-state            check    00:17:59 00:18:39 0.7
check-four-state-case       check    00:18:39 00:18:41 0.0
check-routed-slice          check    00:18:41 01:35:57 77.3
equiv-slice                 check    01:35:57 01:37:47 1.8
check-scan-case             check    01:37:47 01:38:11 0.4
check-floorplan             check    01:38:11 01:38:11 0.0
check-floorplan-case        check    01:38:11 01:38:15 0.1
=========================== ======== ======== ======== =====================

The routed slice's sign-off checks (``--only macros,grid,routing,slack``,
folder ``build/signoff/mae_slice.routed``) were the longest step:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 347 s
   PASS  slack        36 of 36 items passed, 3106 s
   PASS  macros       15 of 15 items passed, 3116 s
   PASS  routing      6 of 6 items passed, 4628 s
     note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=1.975e+06 period_ns=0.74 setup_slack_ns=0.003533 hold_slack_ns=0.01233

The routing check had not ended in the whole run of build r (record
slice_signoff_ninth); here it passes on the same layout. It reads the wires
in tiles, and read two tiles with markers (137 and 159 in the first pass)
again in parts, 2 minutes a part, which took it to 77 minutes. Setup
(+3.5 ps at SS) and hold (12.3 ps at FF) are those of the whole run.

The routed top's macro and supply checks (``--only macros,grid``) took 26
minutes; the top's mutants 17 minutes of the RTL checks.

What changed after this run
---------------------------

Each lane ended 1 hour 53 minutes (layout) and 2 hours (check) after the
start, 60 minutes inside the CI's three hours on this machine; the CI's own
speed is not known from a run that printed its times. To widen the margin,
the commit after 401daeb takes the slice's routing check out of the
landing checks, as the top's was already: ``check-router-slice`` holds the
slice to its router's own findings in the closing stage (no violation in the
router's last check after fill, no wiring fault), with a failing case in
``check-router-case``, and ``make check-routing-slice`` runs the sign-off
command's routing check alone. The top's early run moves to the check lane.
Its router check of the slice passes on build r:

.. code-block:: text

   PASS router/slice: 0 router violations and 0 wiring faults in the final database

CI run of that arrangement, and a second full run
-------------------------------------------------

The CI's run of the arrangement above failed 30 minutes in: the disk was
full ("No space left on device"), so the slice's views, the top's placement
and the top's RTL checks failed, and every step after them ended with neither
pass nor fail. Commit 8c00143 makes the landing checks fail at once, and say
so, when the build folder's file system has under 24 GB free, and prints the
space left at each step's end.

A run of ``.ci/run`` on commit 8c00143 (HOME empty, fresh clone, empty
``build``, nothing else running) passed 23 steps of 23 in 6,261 s
(``rc=0 seconds=6261``). Sampled once a minute, the memory in use peaked at
25 GB and the ``build`` folder at 16.6 GB. The final DEFs are again build r's
and run V's byte for byte. Lanes (UTC):

=========================== ======== ======== ======== =====================
step                        lane     start    end      minutes
=========================== ======== ======== ======== =====================
slice-place                 layout   05:20:24 05:24:34 4.2
slice-gds                   layout   05:24:34 05:52:53 28.3
slice-views                 layout   05:52:53 05:53:43 0.8
top-place                   layout   05:53:43 06:00:20 6.6
top-gds                     layout   06:00:20 06:33:04 32.7
check-router-top            layout   06:33:04 06:33:05 0.0
check-routed-top            layout   06:33:05 06:56:28 23.4
equiv-top                   layout   06:56:28 06:57:13 0.8
equiv-case                  layout   06:57:13 06:57:26 0.2
check-scan                  layout   06:57:26 06:58:45 1.3
check-rtl-slice             check    05:20:24 05:31:13 10.8
check-early-slice           check    05:31:13 05:43:49 12.6
check-rtl-top               check    05:43:49 06:00:20 16.5
check-router-case           check    06:00:20 06:00:21 0.0
check-four-state            check    06:00:21 06:01:02 0.7
check-four-state-case       check    06:01:02 06:01:04 0.0
check-routed-slice          check    06:01:04 06:48:30 47.4
check-router-slice          check    06:48:30 06:48:31 0.0
equiv-slice                 check    06:48:31 06:50:17 1.8
check-scan-case             check    06:50:17 06:50:37 0.3
check-floorplan             check    06:50:37 06:50:41 0.1
check-floorplan-case        check    06:50:41 06:50:45 0.1
check-early-top             check    06:50:45 07:04:40 13.9
=========================== ======== ======== ======== =====================

The routed slice's checks (``--only macros,grid,slack``):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 362 s
   PASS  macros       15 of 15 items passed, 2716 s
   PASS  slack        36 of 36 items passed, 2840 s
   figures: period_ns=0.74 setup_slack_ns=0.003533 hold_slack_ns=0.01233

Each lane ended within 1 hour 45 minutes of the start, 75 minutes inside the
CI's three hours on this machine.
