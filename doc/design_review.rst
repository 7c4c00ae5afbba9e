Tupiza-MAE design review
========================

The plan was reviewed before any design work, in two rounds, by working
concrete cases through it. The first round (R1 to R14) covered ordinary
operation, limits, errors and mode changes, and the budgets. The second round
(S1 to S6) worked the fixes of the first through the same way. Each finding is
fixed in the specification, and no requirement was eased.

A covering run is named by the testbench's ``test`` plusarg and the check
inside it, for example ``test=collisions`` (``r6_tag_block``). Checks made by
synthesis, the sign-off command or the flat timing run are named as such. The
last column gives each run's result. Testbench results are from the eleven runs
of ``tb/tb.mk`` on the RTL of commit 2d77dc0 in Verilator, where registers
start at zero except in ``test=reset``, which starts them at random values.
All eleven pass there. On the RTL of commit ef486f9 the same eleven runs
pass in Verilator and in the four-state simulator (``make bench-4state``).
The protocol models' results are those of the protocol models' document,
section Runs, and synthesis results those of the run records named.

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 8 24 18

   * - 
     - finding
     - failing case
     - severity
     - fix
     - covering run and result
   * - R1
     - One memory request link is too few
     - Every four sectors of the workload need two sector reads, a tag-block
       read, two sector writes and a tag-block write, which caps one request
       link at 0.67 sector a cycle (28.8 GB/s).
     - serious
     - Separate read and write request links, and the memory controller's
       read-after-write rule.
     - ``test=workload`` (goal 996 sectors per 1,000 cycles): pass, 1,000.
       ``test=collisions`` (``r1_read_after_write``): pass.
   * - R2
     - Keystream window in allocation order
     - Ten older reads miss and wait for a walk while a younger hit issues
       first. Its keystream is never requested, its beat blocks ``mc_rdat``,
       and the older beats wait behind it forever.
     - serious
     - Cipher requests leave in the order that reads were issued to memory,
       and read keystreams are consumed in read-data order.
     - ``test=backpressure`` (``r2_hits_behind_misses``): pass. The
       pipeline model: pass, and ``pipeline-window-by-allocation`` gives the
       deadlock. The model checked a window of two reads and not the sixteen
       shared places of the RTL.
   * - R3
     - Cipher responses against a stalled memory link
     - During a refresh, a write's keystream at the head of ``cph_rsp`` blocks
       a read's keystream, ``mc_rdat`` stops, and the memory controller stops
       accepting.
     - serious
     - A cipher request is sent only once a place for its response is
       reserved, so ``cph_rsp_ready`` is high outside reset.
     - ``test=backpressure`` (``r3_backpressure_all_links`` and
       ``r3_long_memory_stall``): pass. The pipeline model: pass, and
       ``pipeline-cipher-without-places`` gives the deadlock, with a separate
       place for writes instead of the RTL's limit of fifteen shared
       places.
   * - R4
     - Overflow walk against requests to its line
     - A write with minor 63 starts the walk. A read of another sector of the
       line reads the wrong counter and fails falsely, and a write to a third
       sector is lost when the walk rewrites it from an earlier read.
     - serious
     - A hazard entry can cover a whole line, every request compares its line
       address, and the walk waits for older requests of the line.
     - ``test=tree`` (``r4_overflow_level0``): pass. The pipeline model:
       pass.
   * - R5
     - Overflow above level 0
     - A level-1 counter overflows after 64 write-backs of one line. Its 63
       other child lines keep tags under the old counters, and some 4,000
       sectors fail at their next fetch.
     - serious
     - The walk works at every level and verifies each child under the old
       counter before re-tagging it. A child that fails is left unwritten.
     - ``test=overflow`` (``r5_overflow_level1``): pass. ``test=tamper``
       (``r5_tamper_during_walk``): pass.
   * - R6
     - Tag-block updates without an owner
     - Writes to sectors 0 and 1 from two ports share tag block 0. A
       read-modify-write lets one erase the other's tag, and a held update
       lets a later read fetch the stale block.
     - serious
     - The tag-block buffer of eight blocks owns every tag update and its
       write-back.
     - ``test=collisions`` (``r6_tag_block``): pass. The message model:
       pass.
   * - R7
     - Stale responses after a reset
     - A read has its tag block, data and keystream outstanding when the
       reset comes. The first read after it takes the old beats and returns
       an old sector's plaintext with ``OKAY``.
     - serious
     - The memory controller and cipher block are reset with the block and
       drop what they accepted before the reset ended.
     - ``test=reset`` (``r7_reset_mid_traffic_N``, each round): pass. The
       message model's reset run: pass.
   * - R8
     - First access after a reset
     - After a reset the root holds no value that any line in memory was
       tagged with. The first walk fails, and the engine never works.
     - serious
     - A zero counter means never written, and a reset erases the protected
       region.
     - ``test=reset`` (first access after each reset): pass. ``test=tamper``
       (``r8_forged_line``): pass.
   * - R9
     - Crossbar credits
     - Credits for every (port, slice) pair need about 21,600 flops against
       the top's 28,000 cells, and one slot each limits a stream to 0.33 to
       0.5 sector a cycle.
     - serious
     - Request and grant, with four entries at each port and three landing
       entries at each column.
     - ``test=workload``: pass. ``test=collisions``
       (``r9_six_ports_one_slice``): pass. The top's synthesis: 58,871 cells
       (run record top_place_first), above the planned 28,000 but without
       the 21,600 flops of credits.
   * - R10
     - GHASH lanes too large
     - A bit-parallel 128x128 multiplier is about 33,000 cells, and two lanes
       exceed the 48,000-cell slice.
     - serious
     - Three-level Karatsuba lanes over 27 schoolbook 16x16 products, about
       16,000 cells each. Since commit fc71de9 the lanes go one level
       further, to 81 products of 8-bit pieces, which took 3,300 cells off
       the slice and added 756 flops against commit 8d02b98.
     - The first synthesis (run record slice_synthesis_first): one lane
       14,860 cells, the slice 118,510 with ``LANES`` = 2 and 102,933 with
       ``LANES`` = 1. Pass.
   * - R11
     - Top IR drop with one feed point a bump
     - One feed point a bump reads about twice the drop of points spread under
       the pad, which holds the top's 2% only below about 1.2 W/mm2, while a
       slice's SRAMs alone draw 0.8 W/mm2.
     - serious
     - Each bump feeds the mesh at points spread under its 16 um pad, with
       straps at least as wide as the pad (since commit 48caf46 a group of six
       1.96 um M9 straps, 16.96 um across, as the kit's 2 um width limit asks).
     - The sign-off command's drop check at those feed points: 3.73% on VDD and
       4.53% on VSS on the first grid (record top_signoff_fourth), 2.29% and
       2.52% on the grid of commit 48caf46 (record top_grid_fifth), against
       2%. Not met; the worst points are now the slices' pins.
   * - R12
     - Configuration overtaking its slot's requests
     - A read of key slot 3 is followed by a packet that rewrites ``H`` of
       slot 3, and the read's tag is checked about 25 cycles later under the
       new ``H`` and fails.
     - minor
     - A packet applies only after every older request of its slot has
       released.
     - ``test=config`` (``r12_rewrite_slot_in_use``): pass.
   * - R13
     - Reset behind a closed clock gate
     - A register group behind an idle clock gate sees no edge during a
       synchronous reset and keeps its valid bits.
     - minor
     - A gate is open while its reset is asserted, and the minimum reset
       length counts those edges.
     - ``test=reset`` (``r13_reset_from_random_state`` and
       ``r13_reset_while_idle``): pass, from random register values in
       Verilator, and in the four-state simulator, where registers start
       unknown, on the RTL of commit ef486f9.
   * - R14
     - Slice timing views hide hold
     - Views that count the driving cell into every arc (about 25 ps) let a
       top miss hold, and flat hold inside a block is 4 to 6 ps worse than
       the block alone.
     - minor
     - Views from the routed slice, one corner a session, without
       ``set_driving_cell``, and 14 ps of hold margin in the slice.
     - The flat timing run across both levels at SS and FF: not run yet.
   * - S1
     - No key for counter lines
     - Counter lines had no key slot. Tagged with the requesting sector's
       slot, a line shared by pages of two slots fails for one of them, and a
       rewritten slot fails every line tagged under it.
     - serious
     - Key slot 0 is the tree key for every line, and it is sealed once the
       slice has accepted a read or write.
     - ``test=config`` (``case1_tree_key_sealed``): pass.
   * - S2
     - Younger requests slip past the walk
     - The triggering write becomes a line entry only at its counter lookup.
       A younger request in the line that allocated before that passed the
       line compare, and would read the old counter during the walk.
     - serious
     - Lookups run in allocation order, and younger lookups in the line are
       held until the walk ends.
     - ``test=tree`` (``r4_overflow_level0``, with requests from other
       ports behind the trigger): pass. The pipeline model: pass.
   * - S3
     - Keystream reuse after a walk
     - The walk re-encrypts the triggering sector's old data under
       ``{M+1, 0}``. Writing the new data under the same counter reuses the
       keystream, which leaks the XOR of the two plaintexts.
     - serious
     - The triggering write takes ``{M+1, 1}``.
     - ``test=tree`` (``r4_overflow_level0``, the counters of the writes
       after the walk): pass. Both models: pass.
   * - S4
     - Grant for a response that cannot leave
     - A slice granted for a later response while an earlier one waits for
       another port holds a landing entry it cannot fill. Two slices doing
       this to each other's ports deadlock.
     - serious
     - A slice requests only for its oldest ungranted response, a grant takes
       exactly that one, and responses leave in grant order.
     - ``test=backpressure`` (``case4_response_grants``): pass. The
       pipeline model: pass, without the RTL's wait until a response will be
       complete when its grant arrives.
   * - S5
     - Configuration beside the crossbar
     - A packet decoded at the top and sent on its own port to the slice
       overtakes older requests of the same L2 port that are still in the
       crossbar.
     - minor
     - Packets travel through the crossbar like any request, and the slice
       has no separate configuration port.
     - ``test=config`` (``case5_decode_errors`` and
       ``r12_rewrite_slot_in_use``): pass.
   * - S6
     - Tag blocks on the data links
     - A stream of reads alone needs 1.25 read requests a sector on one read
       link and stops at 0.8 sector a cycle.
     - serious
     - Tag blocks have their own read, write and data links.
     - ``test=streams`` (``case6_streams``): pass, 1,000 sectors per 1,000
       cycles for reads alone and for writes alone.

Third round
-----------

The design changed after the first two rounds: the keystream places are
shared by reads and writes, partial writes take two lookups, the response
request follows the grant timing of the crossbar, tag blocks have their own
links, configuration rides the request path, the slice is 150 um wide and
324 um tall, and the overflow walk runs at every level. A third round worked
cases through the specification and the interface document alone, as they
stand at commit 6c0f36e. The testbench's ``test=review3`` holds the cases of
T1 to T6 and T10, and a case that the bench found beside them
(``tag_fetch_behind_stalled_write``: a tag block fetched again while its
write-back still waited in the memory link's output stage, fixed at commit
f2c4dfb). It runs in ``make bench`` but not among the sign-off command's runs,
since the mutants need every sign-off run to pass. On the RTL of commit f2c4dfb
T1 is fixed, T2 and T4 pass, and T3, T5, T6 and T10 fail. T5 is fixed at commit
da060c7, after which T3, T6 and T10 fail. T7 to T9 concern the layout and carry
the run that would show them.

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 8 24 18

   * - 
     - finding
     - failing case
     - severity
     - fix
     - covering run and result
   * - T1
     - A walk waits for a partial write that cannot finish
     - Sector 64i+1 is at minor 63. A partial write P to sector 64i takes its
       first lookup, then a full write to 64i+1 starts the walk, which waits
       for P. Lookups stop while the walker works, so P's second lookup is
       never taken, the hazard table fills and ``xb_req_ready`` stays low. The
       same holds when P's own second lookup starts the walk behind a younger
       partial write, and no rule covers a second trigger in one line.
     - serious
     - Fixed at commit a3e3cd4, and the rule kept in the hazard table since
       commit ef486f9. A partial
       write counts as having read its counter only at its second lookup, so
       the walk does not wait for it. Its second lookup follows the walk and
       takes ``{M+1, 1}``.
     - ``test=review3`` (``t1_partial_write_in_walk``): pass. The pipeline
       model with partial writes is not written.
   * - T2
     - The walk's free tag-block place can be the trigger's own
     - A write at minor 63 starts the walk; seven reads of other tag blocks
       then take the other seven places. The rule counts the trigger's place as
       free, since it holds no request waiting for its counter, but the
       trigger still needs it, so the walk's fifth child finds no place.
     - serious
     - Fixed in the rule itself. A place counts as held while a request in
       it still has a counter lookup to come, the trigger and every partial
       write before its commit included, so the place that the rule keeps
       empties during the walk.
     - ``test=review3`` (``t2_tag_places_in_walk``), seven reads of other
       tag blocks behind the trigger: pass.
   * - T3
     - Every change of response port costs a cycle
     - A slice fed alternately from ports 0 and 1 answers 0.5 sector a cycle,
       and about 0.55 with six ports at random, against one sector a cycle.
     - serious
     - Proposed: a grant names its port and takes the oldest ungranted
       response to that port, which keeps the order within each port.
       Not made yet.
     - ``test=review3`` on the RTL of commit 4847d41: fail, against 996
       sectors per 1,000 cycles. One slice alone, each port over sectors of
       its own: 451 fed from two ports (``t3_one_slice_two_ports``) and 399
       from six (``t3_one_slice_six_ports``). All six slices loaded at once:
       478 each fed from two ports (``t3_two_ports``) and 410 each fed from
       all six (``t3_six_ports``).
   * - T4
     - The completeness rule looks at one response only
     - With two responses to one port, the second granted in the cycle after
       the first, the rule as written lets the second leave two cycles before
       its tag check. In the RTL the case is reads A and B to one port whose
       ``mc_rdat`` beats transfer in cycles 0 and 2 (with ``LANES`` = 1, any
       two back-to-back reads): a grant in cycle 7 for the request of cycle 6
       can take B, whose tag check ends in cycle 8.
     - serious as written
     - The completeness condition holds for both responses that a request can
       cover, as the port rule does: the request for the response after the
       next is shown only once that response, too, was announced at least
       two cycles earlier. A and B are granted in cycles 6 and 8, and every
       response is on ``xb_rsp_valid`` in the cycle after its grant, at
       ``LANES`` of 2 and 1.
     - ``test=review3`` (``t4_second_response_tag``): pass. Sixteen pairs of
       reads from one port, the second of each tampered, at cipher latencies
       of 1 and 8 cycles, and every tampered read answers ``AUTH_FAIL``. The
       slice's own assertions check in every simulation run that each
       response is on ``xb_rsp_valid`` in the cycle after its grant and in no
       other, and ``test=latency`` (``response_after_grant``) reads 186 pairs
       of sectors to one port with their beats two cycles apart: pass on the
       RTL of commit 1331e39, and fail on that RTL with the response queue of
       commit 6d764db, before the repair (an assertion fails in both
       simulators). Slices of ``LANES`` = 1 are not
       in the testbench; a directed run outside it, on slices with ``LANES`` =
       1, found 224 late responses of 448 reads before the repair and none
       after.
   * - T5
     - The tree key can be sealed while zero
     - After a reset, a read from one port is accepted before another port's
       packets for slot 0, whose order between ports is free. The seal closes
       with H and H^2 at zero, line tags reduce to the pad, and an old line can
       be replayed until the next reset.
     - serious
     - Fixed at commit da060c7. Until both subkeys of slot 0 have been written
       since the reset, the slice answers every read and write with
       ``DECODE_ERROR``, without a memory access or cipher request, and the
       first access that it accepts after that seals the slot. Holding the
       early requests instead was tried and deadlocks, because a read from
       another port that waits at the slice's input blocks the key packets
       behind it.
     - ``test=review3`` on the RTL of commit da060c7: pass for
       ``t5_tree_key_sealed_at_zero`` (the early read answers
       ``DECODE_ERROR``, the key packets ``OKAY``, a later packet for slot 0
       ``DECODE_ERROR``, and the replayed line ``AUTH_FAIL``) and for
       ``t5_tree_key_half_written`` (after ``H[0]`` alone a read and a write
       answer ``DECODE_ERROR``, after ``H2[0]`` they pass). ``test=reset``
       passes with accesses before and after the tree key in the first cycle
       after each reset. The bench fails any memory or cipher request from a
       slice that has accepted no read or write since its reset.
   * - T6
     - Write queues sized without the tag-block wait
     - In a stream of writes whose tag blocks miss, a write waits about 18
       cycles for its block and then the cipher round trip, which needs about
       28 data entries against 18.
     - serious
     - Size the queues for the tag-block wait, or let a write proceed on a
       partly valid tag block.
     - ``test=review3`` (``t6_write_stream_tag_misses``) on the RTL of commit
       f2c4dfb: fail, 960 sectors per 1,000 cycles for full writes whose tag
       blocks all miss, with the tag-block link at 16 cycles and every
       keystream at 8, against 996. ``test=streams`` gives 1,000 with
       keystreams at 1 to 8 cycles.
   * - T7
     - Strip height from 3,700 wires
     - The buses hold 3,726 wires, which gives 163.1 um at the same track use,
       not 162 um.
     - minor
     - Derive the height again, or state the bus share of 80.6%. The strip
       is now 249.5 um, from 3,700 wires at half the tracks; the
       specification states that the 3,726 wires take 50.4% of them.
     - Global route of run v3 (record top_route_second): 4 of 2,481 gcells
       over capacity lie around the keep-out, and the detailed route has no
       violations.
   * - T8
     - The outline follows the netlist
     - The 324 um height gives about 51% with a smaller later netlist, and the
       re-key revision would then fill about 55% against its 57%.
     - minor
     - Derive the height again at RTL freeze.
     - The floorplan check at RTL freeze.
   * - T9
     - Pins under the keep-out
     - About 205 of slice 3's cipher pins, ``rst_n`` and ``scan_en`` lie below
       the keep-out, where M1 to M5 are blocked, so their wires must hop to M7.
     - minor
     - Move other pins there, or budget the hops. No change: the router
       takes the hops.
     - Routed top of run v3 (record top_route_second): 0 router violations;
       the 425 ``cph_3_*`` nets have no wire or via on M1 to M5 inside the
       keep-out (floorplan check, ``keepout/wires``) and cross it on M6 and M7.
   * - T10
     - Keystream after a reset
     - Counters restart at a reset, so a sector written at {0, 1} before and
       after it gets the same keystream unless the cipher block's keys change.
     - minor
     - Require new cipher keys at every reset in the interface document, or
       add a reset generation to the cipher request.
     - ``test=review3`` (``t10_keystream_after_reset``) on the RTL of commit
       f2c4dfb: fail. The cipher model flags the keystream of a sector at ``{0,
       1}`` requested again after a reset.
