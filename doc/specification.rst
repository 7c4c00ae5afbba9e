Tupiza-MAE specification
========================

Tupiza-MAE is the memory authentication engine for six HBM3 channels of the
GPU. It encrypts every 32-byte sector on its way to memory, tags it with a
64-bit GHASH tag, and checks sector and tag on the way back against counters
that a counter tree protects up to a root held on chip. Six identical channel
slices sit in a row along the south edge of the block. Above them a strip of
top logic holds the 6x6 crossbar from the six L2-side ports, the decoding of
configuration packets, and the reset and clock entry. Every link is
valid/ready and synchronous to one core clock of 740 ps (1.35 GHz).

The ports, encodings and the outcome of every meeting of requests are given in
the interface document. This document explains how the design works and
derives its main sizes and budgets. Figures from synthesis and layout replace
the estimates here as they come in, and the run records keep them.

Levels and instances
--------------------

The design has two levels, each with its own sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 22 12 22

   * - level
     - module
     - instances
     - sign-off configuration
     - cell estimate
     - synthesized
   * - slice
     - ``mae_slice``
     - ``u_slice0`` to ``u_slice5``
     - ``signoff/mae_slice.toml``
     - 48,000
     - 106,846 (RTL of commit ef486f9, two lanes)
   * - top
     - ``tupiza_mae``
     - one
     - ``signoff/tupiza_mae.toml``
     - 28,000
     - 58,871 (slices as black boxes, commit 92174f6)

The slice is hardened once and placed six times. The top's count comes from
the run record top_place_first, and the slice's from the synthesis that
commit ef486f9 reports. Both levels came out well above the plan's estimates,
mostly in registers (34,569 in the slice at commit ef486f9). The slice was
first just above the 110,000 synthesized cells for which the sign-off command
is sized on one level, and is now below it. At commit ef486f9 the synthesis
estimate meets 740 ps with 5 ps to spare. The netlist of the commit before
it, a3e3cd4, missed by 47 ps, so the margin is too thin to predict and
placement decides. The present floorplan was sized from the netlist of
commit 76bee59 (section Floorplan). The clock is the port
``clk`` and the SDC clock of the same name. The modes are ``func`` (740 ps) and
``shift`` (scan shift at 10 ns). The reset is ``rst_n``.

The slice
---------

Protected region and counter tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice protects 1 GiB of its channel, which is 2^25 sectors. Each sector has
a 64-bit tag, and four tags share a 32-byte tag block. The tags take 256 MiB,
a quarter of the data. Each sector also has a counter, and a tree of arity 64
protects the counters.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - level
     - lines
     - memory
     - each line holds the counters of
   * - 0
     - 2^19
     - 32 MiB
     - 64 sectors
   * - 1
     - 2^13
     - 512 KiB
     - 64 level-0 lines
   * - 2
     - 128
     - 8 KiB
     - 64 level-1 lines
   * - 3
     - 2
     - 128 B
     - 64 level-2 lines
   * - root
     - 2 counters
     - flops
     - the 2 level-3 lines

Levels 0 to 3 live in memory above the tags. The counter lines add 3.2% to the
data, and the region needs 1.28 GiB of the channel in all. In 32-byte blocks,
the data takes blocks 0 to 0x1FFFFFF and the tags the next 2^23 from
0x2000000. Each counter line takes two blocks, level 0 from 0x2800000, level 1
from 0x2900000, level 2 from 0x2904000 and level 3 from 0x2904100, and the
last ends below 0x2904104, well inside the 26-bit block address. The
interface document, section Memory map, gives the address of every item.

A counter line is 512 bits: a 64-bit major counter, 64 minor counters of
6 bits, and a 64-bit line tag. A sector's counter is ``{major, minor}`` from
its level-0 line, and a line's counter is ``{major, minor}`` from its parent.
The counter of a level-3 line is ``{root[m], 0}``. Bit 63 of every major
counter is reserved for the epoch of the re-key revision and is 0 here.

Zero counters
~~~~~~~~~~~~~

A zero counter means never written. The root counters reset to zero. A line
whose own counter is zero is installed as all zeros without a fetch or a
check, and a sector whose counter is ``{0, 0}`` reads as zeros with ``OKAY``
and no memory read. This makes a slice usable right after a reset, when no
line in memory carries a tag under the root's new value. It also means that a
reset erases the protected region, and keys loaded after a reset must be new.

Tags
~~~~

Tags are computed in GF(2^128) modulo x^128 + x^7 + x^2 + x + 1, with bit ``i``
the coefficient of x^i. For a sector, with ``C0`` and ``C1`` the low and high
halves of its ciphertext,

    tag = low64(C0 * H2 + C1 * H + pad)

where ``H`` and ``H2`` come from the request's key slot and ``pad`` from the
cipher block, with the sector's address and counter. The ciphertext is the
plaintext XOR the keystream of the same cipher response.

For a counter line, with ``B0`` to ``B2`` its first three 128-bit words and
``B3`` the 64 bits below the tag,

    tag = low64(B0 * H^4 + B1 * H^3 + B2 * H2 + B3 * H + pad)

computed in two passes as ``X = B0 * H2 + B1 * H`` and
``(X + B2) * H2 + B3 * H + pad``. Lines always use key slot 0 (the tree key),
and the pad comes from a cipher request of kind 1 with the line's first block
address and counter. The interface document gives the bit positions.

Key slots and the tree key
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice holds eight key slots of two 128-bit subkeys each (``H`` and ``H2``,
256 flops a slot). Sector requests may use any slot. Slot 0 is also the tree
key, which tags every counter line. Rewriting it would make every line in
memory fail its check. The slot is therefore sealed once the slice has accepted
its first read or write after a reset, and a configuration packet for slot 0
then answers ``DECODE_ERROR``. Until both subkeys of slot 0 have been written
since the reset, the slice answers every read and write with ``DECODE_ERROR``,
with no memory access or cipher request, so that the seal never closes on a
tree key that is zero or half written. The order between ports is free, so a
read from one port may otherwise reach the slice ahead of another port's key
packets. A reset opens the seal and forgets which subkeys were written,
together with erasing the region.

The overflow walk re-encrypts a level-0 line's 64 sectors under the triggering
write's key slot. Software therefore uses one key slot for all 64 sectors of a
level-0 line (one 2 KiB page).

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - module
     - contents
   * - request input
     - ``mae_request_pipeline``
     - A two-entry skid buffer on ``xb_req``. The head request takes a hazard
       entry and a tag-block place and joins the lookup order, or, as a
       configuration packet, waits for its slot and is applied. It keeps the
       seal, and refuses reads and writes until slot 0 is loaded.
   * - hazard table
     - ``mae_hazard``
     - 32 entries in flops, shared by the units below. Each entry holds one
       request's sector, key slot, port, identifier and state.
   * - counter cache
     - ``mae_counter_cache``
     - 64 sets of 4 ways (256 lines of every level). Four 64x28 tag SRAMs,
       one a way with a row a set, and four 256x128 data SRAMs, where SRAM
       ``q`` holds quarter ``q`` of every line at row ``{set, way}``. A line
       register holds the last line used. A lookup takes three stages.
   * - tree walker
     - ``mae_walker``
     - Fetches and verifies missed lines up to the first cached ancestor or
       the root, writes back dirty victims, runs the overflow walk at every
       level, and holds the two root counters.
   * - dispatch
     - ``mae_lookup_dispatch``
     - Sends each looked-up request, or walk child, to the read path, the
       write path or both, and answers a never-written sector at once. A
       partial write goes out twice, first as a read of its old sector and
       then, once that is verified, as the write.
   * - read path
     - ``mae_read_path``
     - Issues sector and line reads in one order, through a two-entry issue
       queue, and checks each sector beat.
   * - write path
     - ``mae_write_path``
     - Encrypts and tags writes in the order of their keystreams, with an
       19-entry queue of full-write data and a 16-entry write order.
   * - sector-merge buffer
     - ``mae_merge``
     - 64 rows. Data in one 64x256 SRAM, byte masks and row state in two
       64x28 SRAMs. Rows 0 to 31 belong to the hazard entries of the same
       number, and rows 32 to 63 to the children of an overflow walk.
   * - tag-block buffer
     - ``mae_tag_buffer``
     - Eight 32-byte tag blocks in flops, keyed by tag-block address.
   * - GHASH array
     - ``mae_ghash``, ``mae_ghash_lane``
     - ``LANES`` lanes, each one GF(2^128) multiply a cycle in three stages,
       and the pass engine around them.
   * - key table
     - ``mae_keys``
     - Eight key slots of ``H`` and ``H2``, and a read port that gives a
       slot's subkeys split into the lanes' 16-bit pieces.
   * - keystream buffer
     - ``mae_keystream``
     - Twelve pending read requests, sixteen places for the keystream and pad
       of reads and writes, reserved before each cipher request leaves, and
       two pad places for counter-line write-backs.
   * - response queue
     - ``mae_response_queue``
     - Eight responses in the order they leave, with the grant request, a
       six-entry ring of read data, a two-entry queue of responses without
       data and a register for the request input's answers.
   * - link interfaces
     - ``mae_mc_if``, ``mae_cipher_if``
     - Registered valid/ready ports. The cipher link and the sector request
       links have two-entry skid buffers (``mae_skid_buffer``). Sector read
       data enters through a plain input register, with a spare place and an
       output register behind it. The tag-block request links have one-entry
       stages (``mae_half_rate_buffer``), which take a transfer every second
       cycle at most, and tag-block read data enters through one register,
       with its ready high outside reset.

The SRAMs sit behind ``mae_sram_256x128``, ``mae_sram_64x256`` and
``mae_sram_64x28``, the clock gates behind ``mae_clock_gate``, and the
slice's reset retiming in ``mae_reset_retime``. A slice has eleven SRAMs.

Hazard table
~~~~~~~~~~~~

Every request takes a hazard entry from the cycle it is accepted until it no
longer needs the sector's state: a read until its beat enters the lanes, a
write until its tag is stored and it is answered. The slice registers
``xb_req`` in a two-entry skid buffer and compares the request at its head, in
one cycle, with every live entry, and allocates a free entry in the same cycle.
To make the cycle, the request behind the head is compared one cycle early and
its matches are registered, so at the head only the entry allocated in the
cycle before is left to compare.

* The sector address is compared with every sector entry and the line address
  (``addr[24:6]``) with every line entry. A request that meets an older live
  entry waits at the head of the input, and the requests behind it wait too.
* Counter lookups happen in allocation order. The second lookup of a partial
  write (section Partial write) joins the order when its old sector has been
  verified.
* An entry covers one sector, or a whole level-0 line while an overflow walk
  runs on it.
* Each entry records its key slot, which lets a configuration packet wait for
  the requests of its slot.

Requests for one sector therefore run one at a time, in the slice's order.
Requests to different sectors overlap freely.

Counter cache and tree walker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads the four tag SRAMs, compares the four tags, and in the same
cycle sets up the data SRAM address ``{set, way}`` of the hit way. The next
cycle reads all four quarters of the line at once into a register, and the
cycle after that takes the counter from it and increments a write's minor
there. This tag compare into the SRAM address is one of the slice's critical
paths, and the tag SRAMs abut the compare logic and the data SRAMs' address
pins. The line register keeps the last line used. A stream of requests within
one line then costs one SRAM read and one write-back, and a lookup in the
line register passes the same three stages, so that lookups complete in
order, one a cycle.

The data SRAMs' outputs reach only registers. The lookup's minor counter and
its overflow flag are taken in the second stage, from the line that the third
stage will see: the SRAM output, the line register, or the register of a
lookup ahead that is loading a new line. Two lookups in flight never share a
sector, since the hazard table holds the second, so the lookup ahead changes
another minor. A lookup of another line is issued even while the line
register is about to change, and is rewound in the first stage and issued
again. The walker likewise takes a parent line into its line buffer before it
changes the line and writes it back, so its read-modify-write of a line spans
two cycles.

On a miss the walker fetches the line (two memory beats on ``mc_rreq``),
fetches and verifies its ancestors up to the first cached one or the root, and
installs them from the top down. It verifies each line with the counter from
its parent. The cache is inclusive, so a cached line always has its parent
cached, and a victim is always a leaf (a line without cached children). The
victim in a set is a free way, else a clean leaf, else a dirty leaf, and never
the new line's parent. Where none of these exists, the walker takes the
lowest-level line of the set that is no ancestor of the missing line, evicts
its cached descendants depth first, leaves first, and then the line itself.
These are ordinary evictions, with a write-back and the parent's overflow walk
where needed. A victim that is dirty is written back with a new tag under its
parent's incremented counter, which makes the parent dirty in turn.

The choice cannot deadlock. A set holds at most three ancestors of the
missing line, and only the direct parent among them can be a leaf, which is
excluded. The fourth way is therefore free, an evictable leaf, or a line that
is no ancestor and has children. Every eviction is of a leaf whose parent is
cached, so every write-back finds its parent. The search for descendants is
bounded. It reads the 64 child positions of a node one tag read a cycle, and
stops once it has found as many as the node's count of cached children.

A line
that fails its check, or reads with an error, is not installed, and every
request waiting for it fails with ``AUTH_FAIL`` or ``MEM_ERROR``. The walker
does one job at a time (a miss with its ancestors, a write-back, or an
overflow walk). It never fetches a line while a write-back of that line is
outstanding. While it works, the lookups stop and it owns the counter SRAMs.

A fetch of a counter line waits until a write-back of the same line has been
accepted, as for tag blocks, since the fetch would otherwise return the line
tagged under its parent's old counter. In the RTL a line fetch waits until
every earlier line write of the walker has left for the memory controller,
and a tag-block fetch waits until the write-back of that block has left. A write-back
asks the cipher block for its pad before it goes out on ``mc_wreq``, and the
parent counter increments when the write-back starts. The walker never evicts a
line on which an overflow walk waits, and a miss waits until that walk has
ended. A clean victim keeps serving hits until the fetched line replaces it.

Overflow walk
~~~~~~~~~~~~~

When a write would take its sector's minor counter past 63, its entry becomes a
line entry and the overflow walk of that level-0 line starts.

1. The walk waits until every other entry of the line that has already read
   its counter has released. Requests whose lookup comes before the
   triggering lookup (for a partial write, its commit) complete before the
   walk changes the line, except partial writes between their two lookups,
   which commit after it under ``{M+1, 1}``. A partial write counts as
   having read its counter only at its second lookup (section Partial
   write), so the walk does not wait for one between its two lookups. Later
   lookups in the line, a partial write's commit among them, wait until the
   walk ends and then see the new counters.
2. The walk increments the line's major counter ``M`` and clears every minor.
3. Each of the 64 children is read and verified under its old counter, then
   re-encrypted and re-tagged under ``{M+1, 0}``. A child that fails its check
   or reads with an error, or whose tag block was read with an error, is left
   unwritten and counted. A child never written (counter ``{0, 0}``) is not
   read, and is written as encrypted zeros. The children's reads take their
   keystream places like any other read, but no place in the response queue.
4. The triggering write is applied with ``{M+1, 1}``. It must never use
   ``{M+1, 0}``, because the walk has already encrypted the sector's old data
   under that counter, and two plaintexts under one keystream would leak
   their XOR.
5. The write answers ``AUTH_FAIL`` if the walk left any child unwritten, else
   its own status.

The same rules hold at every level. When writing back a dirty line ``V``
would take its minor in the parent ``P`` past 63, the walk of ``P`` runs
first. With ``M`` the major of ``P``, it goes over the other 63 child
positions of ``P`` in order.

* A child held in the cache is marked dirty, and is tagged under the new
  major of ``P`` when it leaves.
* A child whose counter is ``{0, 0}`` is written as a line of zeros under
  ``{M+1, 0}``, whose tag is its pad alone, without a fetch.
* Any other child is fetched, verified under ``{M, m}`` with ``m`` its old
  minor, and written back under ``{M+1, 0}``.
* A child that fails its check or reads with an error is left unwritten. It
  is reported to no request. Later requests under it get ``AUTH_FAIL`` or
  ``MEM_ERROR``, and the request whose miss caused the write-back keeps its
  own status.

Then ``P`` takes the major ``M+1``, with every minor 0 but that of ``V``,
which is 1, and is marked dirty, and ``V`` is written back under ``{M+1, 1}``. Verifying
every child before re-tagging it matters, because re-tagging without the
check would give a tampered line a valid tag. A level-3 line increments its
root counter, which does not overflow.

A level-0 walk takes about 64 sector reads, 128 cipher requests and 256 lane
multiplies, and it occupies the slice for roughly 200 cycles. It happens at
most once in every 63 writes to a line.

Tag-block buffer
~~~~~~~~~~~~~~~~

Tags travel in 32-byte blocks of four, and the memory links write whole blocks
without a byte mask. The tag-block buffer therefore owns every tag update.
Reads take their tag from it, fetching the block on ``mc_trreq`` when it is
absent. Writes update their tag in it, fetching the block first when it is
absent. A dirty block is written back on ``mc_twreq`` when its place is reused,
and a fetch of a block that is being written back waits until that write has
been accepted, after which the memory controller's read-after-write rule
returns the new block. A block with a waiting user is never chosen for reuse.

Every request takes a use of its block's place right after it is allocated,
before its counter lookup, and a miss starts the fetch then. Since lookups and
the reads to memory follow allocation order, places are handed out in the
order that reads issue to memory, and a read issues its data read on
``mc_rreq`` only once its tag block holds a place, present or being fetched.
Otherwise a younger read could hold the only free place while an older read's
beat waits at the head of ``mc_rdat`` for its block, and the slice would stop.
A write sends its cipher request and its data without waiting for its tag
block; its tag waits in the write path until the block is present.

A level-0 line's 64 sectors span 16 tag blocks, so an overflow walk needs
places while the requests held behind it may hold all eight. A request that
still has a counter lookup to come cannot finish before the walk ends. This
holds for every request not yet looked up, for the triggering write, whose
lookup is taken again after the walk, and for every partial write in the
slice between its first lookup and its commit. A new request therefore never
takes the last place that holds none of these. That place empties during the
walk, and the walk's children always find one.

A block that arrives with ``error`` is not kept. Its place never takes a tag
and is never written back, so the block's other tags in memory stay as they
were. The requests waiting for it answer ``MEM_ERROR``, and the next request
for the block fetches it again. A full write whose block arrived with an
error answers ``MEM_ERROR``. Its data is already in memory under the new
counter, so the sector reads ``AUTH_FAIL`` until a later write succeeds. A
walk child whose block is in that place counts as unwritten.

Eight blocks hold the tags of 32 consecutive sectors, as many as the hazard
table has entries. A sequential stream does not wait for a place in the
buffer while the table has room.

Sector-merge buffer
~~~~~~~~~~~~~~~~~~~

A partial write stores its data and mask in the merge row of its hazard
entry, and reads the old sector. When the old sector has been verified, its
bytes fill the disabled bytes of the row (a read of data and mask, then a
write), and the write path loads the merged sector once the write has its
keystream. If the old sector fails its check or reads with an error, nothing
is merged and the write answers with that status. The hazard table holds
requests for the same sector while the entry is live. An overflow walk puts
each child's verified plaintext whole into one of the upper 32 rows. While a
partial write waits at the head of the request input, stores into the buffer
get every second cycle.

Keystream buffer
~~~~~~~~~~~~~~~~

Every read issued on ``mc_rreq`` (sectors and line beats alike) queues its
cipher request in a pending queue of twelve, in issue order, and a read issues
only while that queue has room. Writes queue theirs as they are dispatched.
Reads and writes share sixteen places for keystream and pad, and a request
leaves for the cipher block once a place is free for its response, the three
sources (reads, writes and line write-backs) taking turns. The places of reads
are consumed in read-data order, so a beat and its keystream meet at the head,
and those of writes in their request order. A line beat that needs no pad
joins the read order without a place. Counter-line write-backs keep two pad
places of their own.

The requests leave in the order that the reads were issued to memory, not in
the order of allocation. A window in allocation order would deadlock, since a
read that hits can issue before an older read that misses. Its beat would then
wait at the head of ``mc_rdat`` for a keystream that is never requested, and
the older beats would wait behind it.

Every cipher request is sent only once a place for its response is reserved,
so ``cph_rsp_ready`` is high whenever the slice is out of reset, and a stalled
memory link can never block the cipher link. Writes may hold at most fifteen
places, so a read can always go on. Without the reservation, a write's
keystream at the head of ``cph_rsp`` during a refresh could stop a read's
keystream behind it, stop ``mc_rdat``, and through it the memory controller.

The number of places follows from how long each is busy. With the cipher block
answering in ``L`` cycles (8 at most), a place is busy ``4 + L`` cycles from
its request to the pop of its keystream: the cipher link's registers on the way
out and back, the cipher block, the place itself and its pop. One write a cycle
therefore needs 12 places. When the places are full, a read's request leaves as
the read ``D`` places ahead of it is consumed, which at one read a cycle is
``D`` cycles before its own beat, so one read a cycle needs
``D >= 4 + L = 12``. In the alternating workload the places are seldom full, a
read's request leaves as the read issues, and the read holds its place until
its beat, about 20 cycles at a memory latency of 16 (the latency, the link
registers on the way out and back, and the beat's cycles in the input and
output registers). Half the sectors are reads, so reads and writes together
need about 0.5 x 20 + 0.5 x 12 = 16 places, and we take sixteen. The
testbench measures the alternating workload and both streams at 1,000 sectors
per 1,000 cycles (section Throughput).

The pending queue bounds the reads issued and not yet consumed at 28 (12
pending and 16 in places). At long memory latencies this bounds a stream of
reads too, at about ``28 / (L_mem + 3)`` reads a cycle for a memory latency
``L_mem``, an estimate of 0.8 at 32 cycles.

The pipeline model of section Protocol models checked the earlier
arrangement, a window of two reads beside a separate place for writes, and
not the shared places. The rule that writes leave one place to the reads is
covered by the testbench's back-pressure run.

GHASH lanes
~~~~~~~~~~~

A lane multiplies two 128-bit words in GF(2^128) each cycle, in three pipeline
stages. It is a four-level Karatsuba multiplier over 81 schoolbook products
of 8-bit pieces, with the pre- and post-additions and the reduction. A plain
128x128 array would need about 16,400 AND2 and 16,700 XOR2 gates, some
33,000 cells a lane, and two of those exceed the slice. Every product bit is
an XOR tree over many operand bits, and the tree is cut in three. Stage one
registers the 81 products, stage two recombines them into the 255-bit
product, and stage three reduces it, so the latency is three cycles.

The operands reach stage one already split, so that it keeps only the last
levels of sums in front of the products. A read beat is split into the
nine 32-bit pieces of each half as it enters the memory link's output
register, and a secondary pass is split in front of the lanes. The key
table's read register holds each subkey as its 27 16-bit pieces.

The first lanes stopped at three levels, 27 products of 16-bit pieces,
14,860 cells a lane in the first synthesis (run record
slice_synthesis_first). The fourth level took 3,300 cells off the slice and
added 756 flops (commit fc71de9 against commit 8d02b98).

``LANES`` is the slice's sizing parameter, planned at 2 and accepted at 1 or 2.
A sector tag needs two multiplies (``C0 * H2`` and ``C1 * H``), so two lanes
give one sector tag a cycle. A counter-line tag takes two passes through two
lanes. With one lane the slice reaches half the rate and is about a third
smaller.

Request flow
------------

Read
~~~~

1. The read allocates a hazard entry and takes a place in the tag-block
   buffer, which starts the block's fetch on ``mc_trreq`` when it is absent.
2. It looks up its counter: tag SRAMs, then data SRAMs, or the line register.
   A miss goes to the walker and the read waits for the line.
3. If the counter is ``{0, 0}``, the read answers zeros with ``OKAY`` and
   releases its entry.
4. Otherwise it issues the data read on ``mc_rreq`` and queues a cipher
   request for its key slot, address and counter, sent in issue order once a
   place for its response is free. While a write of the same sector is still
   in the register stage of ``mc_wreq``, the read waits and issues in the
   third cycle after that write transfers; writes of other sectors in that
   stage do not delay it. The write path answers a write once its
   data has entered that stage, and the memory controller orders a read only
   behind the writes that it has taken, so a read issued after the answer
   would otherwise return the old data. The old-sector read of a partial
   write and the reads of an overflow walk's children wait the same way.
5. The beat enters the lanes from the memory link's output register together
   with its keystream, once its tag block is present and the response queue
   has a place for it. Otherwise it waits there. The read releases its hazard entry
   and its tag-block place as it enters the lanes. The keystream decrypts the
   beat as it enters, and the lanes check its tag. A mismatch answers
   ``AUTH_FAIL`` without data, and a beat with ``error`` answers
   ``MEM_ERROR``. Otherwise the plaintext returns to the crossbar with
   ``OKAY``.

Full write
~~~~~~~~~~

The write allocates an entry and a tag-block place, and its data waits in the
write path's queue. The write looks up its counter and increments the minor
(starting the overflow walk at 63). It sends a cipher request with the new
counter and its data without waiting for its tag block, and when the
keystream returns it encrypts the data, tags it and passes the sector to the
register stage of ``mc_wreq``; its tag waits in the write path until the block
is present and is then stored in the tag-block buffer. It then answers
``OKAY`` and releases its entry, or ``MEM_ERROR`` when its tag block was read
with an error (section Tag-block buffer). The memory controller may take the
sector only later, and reads of the sector wait for that (section Read). A
tag block that serves four consecutive sectors is read once and written once.

The data queue has nineteen entries. It holds a full write's data from its
allocation, through its three-stage lookup and the cipher round trip, until
the keystream returns, and nineteen carry one write a cycle (the write-only
stream of the testbench runs at 1,000 sectors per 1,000 cycles, and at 956
with eighteen).

Partial write
~~~~~~~~~~~~~

The write stores its data and mask in its merge row and is looked up twice.

1. The first lookup treats it as a read. The counter is read and not
   advanced, and the old sector is read and verified as for a read. A sector
   at ``{0, 0}`` is not read and is merged as zeros.
2. Once the old sector is verified, its bytes are merged into the row, and the
   write sends a second lookup, the commit. The commit advances the minor
   counter (starting the overflow walk at 63), and the merged sector goes on
   as a full write.
3. A failed check (``AUTH_FAIL`` or ``MEM_ERROR``) also sends a commit, which
   answers the write with that status without advancing the counter. Nothing
   is written, and the sector stays as it was.

When an overflow walk of the line starts between the two lookups, it does not
wait for the partial write (section Overflow walk). The commit is held until
the walk ends and then advances the sector's minor from 0, so the merged
sector is written under ``{M+1, 1}``.

The counter advances only for a write that is applied. Advancing it at the
first lookup would leave a sector whose old data failed to read (a passing
memory error, for example) under a counter that no stored tag matches, and
every later read of it would fail.

Configuration
~~~~~~~~~~~~~

A packet for key slot ``k`` waits at the head of the slice's input until no
live entry has slot ``k``, then writes its subkey word in one cycle and
answers ``OKAY``. Younger requests wait behind it. The slice answers
``DECODE_ERROR`` for subkey words 2 and 3, for set 1, and for slot 0 once it is
sealed. Without the wait, a read of slot 3 followed on the same port by a
packet that rewrites ``H`` of slot 3 would reach its tag check about 25 cycles
later under the new ``H`` and fail.

Responses and statuses
~~~~~~~~~~~~~~~~~~~~~~

Each accepted request gets exactly one response. The statuses and their codes
are in the interface document, section Statuses.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - status
     - raised by
     - cause
   * - ``OKAY``
     - slice
     - Read verified, write committed, or configuration applied.
   * - ``AUTH_FAIL``
     - slice
     - Sector tag mismatch, a counter line on the path failed, or the
       request's overflow walk left a child unwritten.
   * - ``DECODE_ERROR``
     - top or slice
     - Op 3 or slice 6 or 7 (top), or a refused configuration packet (slice).
   * - ``MEM_ERROR``
     - slice
     - A data, tag or counter-line beat read with ``error``. It wins over
       ``AUTH_FAIL``.

The top
-------

The crossbar is distributed and uses request and grant. Each L2 port keeps a
four-entry request buffer, read by destination, and raises one request line to
each slice column. Each column has a round-robin arbiter with a registered
grant, and the granted port's request crosses the strip in one cycle into a
three-entry landing buffer above the slice. The landing buffer covers the
grant loop, from the slice taking an entry, through the arbiter's count of
free places and its grant, to the new request landing, which is three cycles,
so a granted stream runs every cycle. Grants are decided from the requests of
the cycle before, so a requester shows a request only when it knows which
entry the next grant will take, whether or not a grant is arriving in the
current cycle. The interface document, section Response request and grant,
gives the rule for the slice's responses.

The response path runs the same way in reverse. Each slice raises a response
request to one port at a time, each port has a round-robin arbiter over the
six slices, and a grant reserves one of the port's three landing entries.
The port's output stage is the ``l2_<p>_rsp`` register with a skid register
behind it, and it alone sees ``l2_<p>_rsp_ready``. It takes the oldest landed
response, and takes turns with the port's own decode errors when both wait.
A grant can reuse the entry that moves into the output stage in the same
cycle, so a port takes a response every cycle. Ready never crosses the strip
combinationally. Credits for every (port, slice) pair would need a slot of
each bus width at every destination, 36 x (331 + 268) bits or about 21,600
flops, which the top's 28,000 cells cannot hold, and one slot each would
limit a stream to 0.33 to 0.5 sector a cycle.

The top answers op 3 and slice numbers 6 and 7 itself, and passes every other
request, configuration packets included, to its slice. It holds every
``l2_<p>_req_ready`` low from the moment ``rst_n`` falls until it has seen
each slice's ``xb_req_ready`` high once after the reset (section Reset).

Read latency
------------

Read data must reach the L2 response within nine cycles of the memory
controller when nothing contends (the tag block and keystream are waiting, the
grant is back, and ``l2_<p>_rsp_ready`` is high). The design takes nine.
Cycle 0 is the cycle in which the ``mc_rdat`` beat transfers, and a row names
the cycle in which a register holds the result of the work.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - cycle
     - level
     - work
   * - 1
     - slice
     - ``mc_rdat`` input register at the south edge
   * - 2
     - slice
     - the memory link's output register, which holds the beat split into
       its Karatsuba pieces. The beat enters the lanes from it, decrypted
       with its waiting keystream, and its plaintext takes a place in the
       response queue.
   * - 3 to 5
     - slice
     - lanes (three stages)
   * - 6
     - slice
     - fold the lanes, add the pad and compare the tag. The response leaves
       the queue in this cycle, which is its grant cycle.
   * - 7
     - slice
     - ``xb_rsp`` output register at the north edge
   * - 8
     - top
     - the response has crossed the strip into its landing entry at the port
   * - 9
     - top
     - ``l2_<p>_rsp`` output register at the north edge, and the L2 beat
       transfers

The input register of cycle 1 is plain, so that ``mc_rdat_valid`` drives no
logic in the cycle it arrives. The key table is read a cycle before a beat
enters the lanes, for the beat that the output register will hold, and that
choice starts from registers. The input register costs the cycle that the
budget left spare.

A read's response is requested once it will be complete when the grant
arrives, from the second cycle after it takes its place (interface document,
section Response request and grant). The request is shown in cycle 5, the
grant comes back in cycle 6, and the response leaves in that cycle. The
testbench's latency run measures 9 cycles from the ``mc_rdat`` beat to the
L2 beat on the RTL of commit a64c0b1 (``test=latency``, figure
``read_latency_cycles``).

Throughput
----------

In the sustained workload each slice gets, from its own L2 port, alternating
sector reads and full writes of consecutive sectors (read ``s``, write ``s+1``,
read ``s+2``, and so on), with the counter lines resident, memory answering in
16 cycles and no back-pressure. Each slice must complete one sector a cycle, 32
bytes at 1.35 GHz or 43.2 GB/s. That covers the channel, since a 64-bit HBM3
channel at 6.4 Gb/s moves 51.2 GB/s, of which tags take a fifth and counter
lines a little more, leaving at most 39.9 GB/s of sector data. The figure is
the lowest slice's completed sectors per 1,000 cycles after warm-up, with a
goal of 996. On the RTL of commit a64c0b1 the testbench measures 1,000 in the
workload (``test=workload``), and 1,000 for a stream of reads alone and a
stream of full writes alone (``test=streams``).

The figure holds for a slice fed from its own port. Fed from several ports, a
slice completes fewer, since each change of response port costs a cycle (the
design review document, case T3). On the RTL of commit 4847d41 the testbench
(``test=review3``) measures, in the same workload: one slice alone, each port
over sectors of its own, 451 sectors per 1,000 cycles fed from two ports and
399 fed from six; all six slices loaded at once, 478 each fed from two ports
and 410 each fed from all six. These miss the goal of 996.

Per sector the slice needs two lane multiplies, one cipher request, and at
most one counter SRAM access (the line register absorbs the rest). Every four
sectors need the following transfers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 14 12 12

   * - link
     - carries
     - alternating
     - all reads
     - all writes
     - limit
   * - ``mc_rreq``
     - sector reads
     - 2 (0.50)
     - 4 (1.00)
     - 0
     - 1 a cycle
   * - ``mc_wreq``
     - sector writes
     - 2 (0.50)
     - 0
     - 4 (1.00)
     - 1 a cycle
   * - ``mc_trreq``
     - tag-block fetches
     - 1 (0.25)
     - 1 (0.25)
     - 1 (0.25)
     - 1 in 2 cycles
   * - ``mc_twreq``
     - tag-block write-backs
     - 1 (0.25)
     - 0
     - 1 (0.25)
     - 1 in 2 cycles
   * - ``cph_req``
     - keystream and pads
     - 4 (1.00)
     - 4 (1.00)
     - 4 (1.00)
     - 1 a cycle
   * - lanes
     - multiplies (two lanes)
     - 8 (1.00)
     - 8 (1.00)
     - 8 (1.00)
     - 2 a cycle

The figures in brackets are the share of cycles that a link is busy at one
sector a cycle. With one request link for everything, the alternating workload
would need six transfers every four sectors and stop at 0.67 sector a cycle
(28.8 GB/s). With the tag blocks on the data links, a stream of reads alone
would need 1.25 transfers a sector and stop at 0.8. The separate read, write
and tag links keep every stream at one sector a cycle. The cipher link and the
lanes are fully used. Any counter-line traffic slows the slice down.

The hazard table bounds the rate by Little's law. Each request holds its
entry for ``R`` cycles, and 32 entries sustain at most ``32 / R`` requests a
cycle. Every request in the workload waits for one memory round trip, either
for its own data or for the tag block that an earlier read of the same block
is fetching. The slice's own part is budgeted at 16 cycles: 5 from allocation
to the request at the memory port, 6 from the beat to the release, and 5 of
queueing in skid buffers and behind the tag block. So ``R = L + 16`` for a
memory latency of ``L`` cycles, and one sector a cycle needs ``L`` of 16 or
less. The table gives this bound beside the rates that the testbench measures
(``test=workload`` at 16 cycles, ``test=streams`` at 24 and 32, on the RTL of
commit 0ad6d27); ``test=streams`` fails below the measured rates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - memory latency ``L``
     - budgeted ``R``
     - bound (sectors a cycle)
     - measured (sectors a cycle)
     - measured (GB/s)
   * - 16
     - 32
     - 1.00
     - 1.000
     - 43.2
   * - 24
     - 40
     - 0.80
     - 0.836
     - 36.1
   * - 32
     - 48
     - 0.67
     - 0.694
     - 30.0
   * - 48
     - 64
     - 0.50
     - not run
     - 
   * - 64
     - 80
     - 0.40
     - not run
     - 

The measured rates lie above the budgeted bound, because the RTL holds an
entry for less than the budget. A read releases its entry as its beat enters
the lanes, two cycles after the beat and not six. The measured rates give
``R = 32 / rate``, 38.3 cycles at ``L = 24`` and 46.1 at 32, so the slice's
own part is about 14 cycles. With that share the law gives 0.84 and 0.70 at
24 and 32, within 1% of the measurements, and an estimate of one sector a
cycle up to a memory latency of about 18 cycles. At 16 the rate is one sector
a cycle, the most that the request input takes. The read data's input register
and the counter cache's third stage each added a cycle to ``R``, and together
took 0.026 and 0.022 off the rates at 24 and 32 cycles.

The eight tag blocks also bound the rate, since a block is held for about
``L + 10`` cycles and serves four sectors, but that bound (``32 / (L + 10)``)
lies above the hazard table's.

Clocks, resets and test
-----------------------

Clock
~~~~~

The block has one clock domain, ``clk``, at 740 ps. In ``shift`` mode the same
clock runs at 10 ns for scan shift.

Reset
~~~~~

``rst_n`` is asserted asynchronously and released through a two-register
synchronizer in the top (``mae_reset_sync``, asynchronous assert). Each slice
retimes the synchronized reset through two more registers. Every other
register in both levels resets synchronously from its level's reset, so that
every functional register can be a scan flop (the kit's scan flops have no
asynchronous reset). A clock gate in front of registers that reset is forced
open while its reset is asserted, and every such register sees the reset.
Otherwise a register group behind an idle gate would keep its valid bits
through the reset.

The top's registers see the reset at the first rising edge after ``rst_n``
falls, and a slice's registers at the third, after its two retiming
registers. Each ``l2_<p>_req_ready`` is its register ANDed with a copy of the
synchronizer's last stage, which falls together with ``rst_n``. So the L2
request readies are low in every cycle in which ``rst_n`` is low, from before
the first edge. The slice's readies toward its neighbours (``cph_rsp_ready``,
``mc_rdat_ready`` and ``mc_trdat_ready``) fall at the third rising edge after
``rst_n`` falls. The neighbours are reset by the same ``rst_n`` and start no
transfer from the first edge at which it is low, so nothing enters a slice
while its readies fall (interface document, section Reset).

A reset of the block clears the hazard table, the root counters, the seal, the
record of slot 0's loaded subkeys, the subkeys, the tag-block buffer and every pipeline and skid buffer, drops every
accepted request without a response, and writes nothing back. Because the root
is zero afterwards, the reset erases the protected region. The memory
controller and the cipher block are reset with the block and drop everything
that they accepted before its reset ended. Their responses carry no
identifier. A stale beat or keystream would otherwise be taken by the first
new read, which could then return an old sector's plaintext with ``OKAY``.

The minimum reset length is 16 cycles of ``clk`` with ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycles
     - what must clear
   * - 2
     - the top's synchronizer (counted whole, although it asserts
       asynchronously)
   * - 2
     - the slice's retiming registers
   * - 1
     - clock gates open (their latch takes the forced enable)
   * - 1
     - the reset edge on every register of both levels
   * - 8
     - the cipher block's pipeline runs empty, since it answers within
       8 cycles and shares the reset
   * - 2
     - margin
   * - 16
     - in all

After ``rst_n`` rises, the release takes four rising edges to reach the
slice's registers (two in the synchronizer and two in the slice). Each slice
then clears its 64 tag rows (all four tag SRAMs in parallel, which
invalidates the counter cache) and the 64 state rows of its merge buffer, one
row a cycle. Its ``xb_req_ready`` rises at the 68th rising edge after the
slice's own ``rst_n`` input rises, the 70th after the block's. The top raises
the L2 readies three edges after it sees every slice ready, at the 73rd edge.
These counts come from the RTL. The testbench measures none, since it waits
for ready, and the interface promises no count. The slice's pipeline
registers without a reset (lane data, SRAM outputs) are qualified by valid
bits that do reset.

Scan
~~~~

Full scan replaces every functional register except the reset synchronizer's,
its two stages and the six copies of its last stage that gate the L2 request
readies. Each slice has eight chains, and the top has eight of its own, 56 in
all (``scan_in[8s+7:8s]`` and ``scan_out[8s+7:8s]`` for slice ``s``, bits
``[55:48]`` for the top). The chains are stitched by place after a first global
placement. A level's flops are cut into eight columns of equal count, and each
chain runs south down the west half of its column and back north up the east
half, so both its ends lie near its scan pins. A chain links each flop's
inverted output to the next scan input, so every other flop holds its bit
inverted, which a shift test must allow for. In the slice the chains are
stitched again once the clock tree stands. Each keeps its column but takes its
flops leaf by leaf, so that most links join two flops of one clock net and see
no skew, which cuts the hold repair on scan links. No chain ends on the first
stage of a synchronizer, and the synchronizer's registers are in no chain. The
chains shift at 10 ns, and ``scan_en`` is held by case analysis in each mode's
constraints (0 in ``func``, 1 in ``shift``).

Clock gating
~~~~~~~~~~~~

Clock gates use the kit's integrated clock gate behind ``mae_clock_gate``,
with its test enable on ``scan_en``. Every gated register shifts in
``shift`` mode. Gates go in front of wide register groups whose enables are
rare, such as the key table, the tag-block buffer and the keystream entries.
Gates are never nested. A gate in front of registers that reset is forced
open during reset, while a gate in front of data registers without a reset
(the lanes' stages, for example) need not be.

Synthesis also turns the remaining enables of eight or more bits into gates
of the same cell, which took the first full slice from 145,705 to 118,510
cells (run record slice_synthesis_first). Synthesis ties their test enables
low, and the scan step joins them to ``scan_en``, as for the written gates.

Floorplan
---------

Slice
~~~~~

The slice outline is set at RTL freeze so that the cell area of the
synthesized scan netlist is 53% of the core less the macros, and it stays
fixed for the re-key revision, which then fills about 57%. The core area is

    A_core = A_macros + A_cells / 0.53

.. list-table::
   :header-rows: 1
   :widths: 34 12 22 16 16

   * - macro
     - count
     - size (um)
     - area (um2)
     - total (um2)
   * - counter data, 256x128
     - 4
     - 16.72 x 84
     - 1,404.5
     - 5,617.9
   * - counter tags, 64x28
     - 4
     - 14.63 x 6.0
     - 87.8
     - 351.1
   * - merge data, 64x256
     - 1
     - 33.25 x 46.8
     - 1,556.1
     - 1,556.1
   * - merge masks, 64x28
     - 2
     - 14.63 x 6.0
     - 87.8
     - 175.6
   * - all
     - 11
     - 
     - 
     - 7,700.7

The flow computes this sum from the synthesized netlist, counting each
flip-flop at the area of its scan twin, which replaces it before placement.
The core keeps the planned width of 150 um (149.904 um, on a 0.432 um grid of
eight sites and nine M5 tracks), and its height follows from the area in steps
of 2.16 um (eight rows, 45 M4 tracks), so that the SRAMs' M4 pins line up with
the tracks. The die has a margin of 2.16 um on each side. The RTL of commit
76bee59 gives 21,506.1 um2 of scan cells for 112,662 synthesized cells, so the
core needs 7,700.7 + 21,506.1 / 0.53 = 48,278 um2. That is 322.1 um of height,
324.000 um on the grid. The core is 149.904 x 324.000 um at 52.6%, and the
slice 154.224 x 328.320 um (the floorplan stage of run record
slice_route_first). The re-key revision's 8% more logic would fill about 57%.

Until RTL freeze the outline height follows the netlist, and these figures
are those of commit 76bee59. The netlist of commit ef486f9 has 106,846 cells
and 34,569 registers, about 5% fewer cells, and its scan cell area has not
been taken through the flow. The height is derived again from the frozen
netlist before the outline is locked.

The width is fixed because the top's crossbar spans six slices in one cycle.
A square core of the same area, as first built, made each slice about 230 um
wide, the die 1,441 um wide and the longest crossing about 1,200 um, and the
top placed at -206 ps (run record top_place_first). On 150 um slices the die
is 988 um wide, no crossing is longer than about 830 um, and the same top
netlist placed at -48 ps with the slices as black boxes (run record
top_place_narrow).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - placement
   * - counter data SRAMs
     - On the south edge at the west end, in two facing pairs. From the west
       they are mirrored, upright, mirrored and upright, so each pair shares
       a 16.2 um channel for its pins and the backs of the inner two touch.
       The channel rows, 14 um between the tap halos, hold the line
       register's bits beside the pins. Global placement holds the channels
       and the band up to the tag SRAMs to half density, so that the wires
       of the 540 pins of a pair do not crowd the channel mouths.
   * - counter tag SRAMs
     - 8 um above the data SRAMs (on the 2.16 um grid), each over its data
       SRAM and turned the same way, with its pin edge in line with the data
       SRAM's. The tag compare fills the band between them and the channel
       mouths.
   * - merge SRAMs
     - On the east edge, the 64x256 starting about 40 um above the top of
       the data SRAMs (on the 2.16 um grid), with the two mask SRAMs stacked
       on it, flush with the edge and upright, so their pins face west
       toward the write path. The rows below
       the merge SRAM hold the memory links' registers and the first lane
       stage.
   * - logic
     - Placed by the timing-driven placer without fences, led by the SRAMs
       and the pin order. In the placement of commit c55a25b the lanes sit in
       the middle of the slice, between the memory links' registers and the
       response queue.

Every SRAM has its pins on one edge (M4): the west edge when upright and the
east edge when mirrored, and each is turned with that edge toward its logic.
The slice has 1,050 pins on its north edge and 1,142 on its south edge. Each
edge's pins stand on M5 tracks spread evenly over the whole core width, clear
of the M5 supply straps and at least two tracks apart, so that every pin has a
free track beside it. M3 is not needed. The slices are identical, and each pin
sits at the same place in every slice.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - pins, from west to east
   * - north
     - ``clk`` on the track nearest the middle. ``scan_in[c]`` and
       ``scan_out[c]`` as a pair, two tracks apart, over the middle of each
       eighth of the core, so that chain ``c`` starts and ends above its own
       column. The rest spread over the free tracks in this order:
       ``xb_req_*`` (toward the hazard and key tables), ``cph_req_*``,
       ``rst_n``, ``scan_en``, ``cph_rsp_*`` and ``xb_rsp_*`` (over the
       read data's way up the east side).
   * - south
     - ``mc_trreq_*``, ``mc_trdat_*`` and ``mc_twreq_*`` over the data SRAMs,
       whose wires run north on M5 over the SRAMs to the tag-block buffer,
       then ``mc_rreq_*``, ``mc_wreq_*`` and ``mc_rdat_*`` at the east end,
       under the lanes and the merge SRAM.

Slices route M1 to M6 and keep their supplies at or below M6.

Die
~~~

The six slices stand in a row on a 5 um row strip along the south edge, which
holds one buffer for each memory port. Their origins sit on a 0.432 um grid, a
common multiple of the M3 and M5 pitches and of the site, so that every slice
pin lies on a track of the top. The slice pitch is the slice's width plus
10 um, rounded up to that grid, and the margins at the die's sides are 5 um.
With the 154.224 um slice the pitch is 164.592 um, the channels are 10.368 um
(at most 12) and the die is 987.552 um wide. The floorplan script reads the
slice's outline from its abstract and derives all of these, so they follow the
slice.

The north strip above the slices holds the crossbar. Its height is set by the
wires that run east-west through it. Every L2 port's request bus runs the
width of the strip so that every column can take it, and so does every slice's
response bus. Any north-south cut crosses all twelve.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - bus
     - bits
     - count
     - wires
   * - request (op, id, address, key, mask, data, valid, six request lines,
       six grants)
     - 339
     - 6
     - 2,034
   * - response (port, id, status, data, valid, six request lines, six grants)
     - 282
     - 6
     - 1,692
   * - all
     - 
     - 
     - 3,726

The strip routes east-west on M4 (48 nm pitch, 20.8 tracks a um) and M6 (64 nm,
15.6 tracks a um). The M5 straps reach the M2 rails through stacked vias whose
M4 landings close two of every 11.25 M4 tracks, so a long wire keeps 82% of M4.
The M6 straps, two of 0.288 um in every 10.8 um with their spacing, take 6.5%
of M6. That leaves 20.8 x 0.82 + 15.6 x 0.935 = 31.7 tracks per um of height.
The keep-out closes M4 over its 30 um, 30 x 17.1 = 513 tracks at its cut. The
buses get half of the remaining tracks, and the rest serves the strip's own
cells and the vias down to their pins: the floorplan script takes 3,700 wires,
(3,700 / 0.5 + 513) / 31.7 = 249.6 um, 924 rows of 249.5 um. The 3,726 wires of
the table then take 50.4% of the remaining tracks. A strip of 162 um, with 80%
of its tracks for the buses, routed globally, but the detailed router left
over a million violations in the bands (run record top_route_first). The strip
starts one row boundary above the slices, and one empty row at the north edge
keeps the rails inside the die. With the 5 um row strip and the 356.400 um
slice, the die is 987.552 x 611.280 um. Rows lie only in the two strips, never
in the channels or the side margins, where rows under 14 um would get no tap.
They keep 1 um clear above the slices and 0.5 um below them, where the strip's
power straps stop (section Power), so that the wires of slice
pins beside a strap can leave the pin.

The crossbar's cells stand in bands of the strip: each L2 port's logic in a
band 55 um tall along the north edge over its slice, and each column's landing
logic in a band 45 um tall just above its slice. Each band spans its slice, so
the channels between slices stay free for wires that enter a band from the
side. The crossings' repeaters run in the middle band between them.

The keep-out for the process monitor and thermal sensor is 30 x 30 um,
centered over slice 3 in x and, in y, halfway between the slices' tops and
the die's north edge. It spans x 561.072 to 591.072 um and y 471.340 to
501.340 um. It holds no cells, and no routing or power below M6: the rows
stop short of it on whole sites, and M1 to M5 are blocked over it. The top
routes M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - pins
   * - north
     - ``l2_<s>_*``, ``cph_<s>_*`` and ``scan_in``/``scan_out[8s+7:8s]``
       above slice ``s``. ``clk`` at the middle of the edge, in the channel
       between slices 2 and 3, with ``rst_n``, ``scan_en`` and the top's
       chains (bits 48 to 55) beside it.
   * - south
     - ``mc_<s>_*`` directly below slice ``s``, in channel order.

A port wired straight to a slice pin sits right above or below that pin, so
the link runs as one straight wire, and the other ports fill the free tracks
over their slice in name order from its west end. Top pins take every other
M5 track, clear of the straps that reach the edge, and M3 where M5 is full.
Each slice column has 1,040 pins on the north edge, about 100 um of its
width, and in the present floorplan all 13,111 pins stand on M5. The clock,
reset, scan enable and the top's own chains stand within 20 um of the middle
of the north edge.

Clocking
--------

The clock enters at the middle of the north edge and runs south to a trunk
along the bottom of the strip, which feeds each slice's clock pin at the middle
of its north edge and the top's registers. The top's registers that talk to a
slice (landing buffers, grant registers and the strip's end of each response)
are balanced to that slice's insertion delay, which its timing views give,
so a crossing between the levels sees no skew by design. The top's other
registers are balanced among themselves.

The slice's tree starts at its clock pin, in the middle of the north edge, and
is built of the two largest SLVT buffers, at most 100 um apart, with the SRAMs'
clock pins hung on the register tree after it is built. At SS it reaches the
slice's registers 270 to 362 ps after the clock pin, with 92 ps of spread over
all registers, those behind clock gates and those that repair moved in time
included (run record full_pass_f2c4dfb). The top's slice-facing registers are
balanced to about 1.05 times the insertion that the slice's slow view gives
behind each slice's clock pin, the 5% covering the late derate. In the routed
top of that record the slice pins are clocked at 571 to 592 ps and the top's
registers at 772 to 976 ps with a mean of 901 ps, about 316 ps after the slice
pins, so the balance holds at the mean; the spread of the top's registers, 98%
of them within 130 ps, is not yet within the window of the crossings.

The SRAMs have a typical view only, and the constraints derate their delays
by 10% at every corner. Every timing figure of a path through an SRAM is
therefore an estimate.

The slice's timing views are written from the routed slice, one corner to a
session, from constraints without ``set_driving_cell``. A view written with
the port's driving cell counts that cell into every arc, about 25 ps, which
hides hold misses at the top. A view written with several corners loaded
takes the slow clock-to-output at every corner.

The slice closes hold with 14 ps of margin at SS and FF, beyond the 8 ps hold
uncertainty. The flow's ECO round repairs hold to 21 ps, since the sign-off
command's extraction reads up to 7 ps less than the flow's behind the long
trunks of gated subtrees; the routed slice then keeps 17.1 ps at FF by the
flow's reading, and the sign-off command's routed checks find no hold miss at
any corner (run record full_pass_f2c4dfb). Hold inside a block reads up to 6 ps worse in flat timing than in the block alone,
since the top's tree drives the block's clock pin with its own slew and the
top's wires couple over it. The other 8 ps cover the error of the views at the
slice's ports, where the top is balanced to the views' latency and not to the
flat tree. A flat timing run across both levels checks the result at SS and FF.

Power
-----

Slices carry their supplies at or below M6, with M6 straps as block pins. The
top carries its strips' cells on M1 and M2 rails with M5 straps 2.7 um apart
for each rail, the two rails interleaved, and pairs of M6 straps every 10.8 um.
M7 straps 0.288 um wide, 5.4 um apart for each rail, join the strips' M6 and
the slices' M6 pins. The strip's straps stop 1 um above each slice and 0.5 um
below it, where slice pins sit on the same M5 tracks as the straps.

Above M7 the kit's rules shape the mesh. M8 and M9 shapes may be at most 2 um
wide, and shapes with edges over 1 um long stand at least 1 um apart. A V6 cut
must span its M7 strap's width, which the kit's wide power via does at 0.288 um
(cuts 80 nm apart, since the via rule's own pitch leaves 34 nm where 45 are
needed), and a V7 cut must stand on an edge of its M8 shape across M8's
direction. So:

- M9 is straps 1.96 um wide at a 3 um pitch over the whole die. Under each
  bump, six straps of its rail stand together, 16.96 um across, as wide as the
  16 um pad. In each 50 um the pattern is a VDD group, a VSS and a VDD strap, a
  VSS group, a VDD and a VSS strap, so that each rail's bump columns stand
  50 um apart and the two rails' 25 um.
- M8 is rows 1.96 um tall at a 3 um pitch, the rails alternating. Each row is
  cut into segments from one M7 strap of its rail to the next but one, with a
  gap of one strap after each, and each row of a rail starts one strap further
  than the row before, so that the segments and the M7 straps make one mesh.
  Each segment's ends carry a column of V7 cuts on the end's edge, and V8
  arrays join it to every M9 strap of its rail that crosses it whole.

Each rail's bumps stand 50 um apart up their columns, VDD's first 8 um above
the straps' south end and VSS's 25 um above that, so the two rails' bumps are
35 um apart. M9 is thin, and a bump's current must enter the straps across the
pad's whole width: each pad feeds every strap under it at three points 6 um
apart. One feed point a bump reads about twice the drop of points spread under
the pad, which would hold the top's share only below about 1.2 W/mm2. A
slice's SRAMs alone draw 19.3 mW, 0.38 W/mm2 over the 154 x 328 um slice,
before any logic switches.

The crossings' repeaters gather at the fences' edges in bands of up to
9 W/mm2 (60 mW in a band 6.5 um tall across the die, just above the columns'
fences, on the top of run record top_route_third), where the drop lies in the
rails, their via stacks and M5 between the M6 straps; the M5 straps' 2.7 um
pitch is set for those bands. The rows beside the keep-out stop short of it as
the rows through it do, since their outer rail lies on its edge, where no M5
strap can join it.

The 3% static drop is shared between the levels, since their drops add: 1% to
the slice and 2% to the top. The SRAMs are counted at 3 mW (256x128), 2.5 mW
(64x256) and 0.8 mW (64x28), 19.3 mW a slice. Logic power comes from the
sustained workload's activity.

Timing budget
-------------

At SS, 0.63 V and 100 C the period is 740 ps, with 22 ps of setup and 8 ps of
hold uncertainty and a 5% derate on cells and nets. Hold is met at SS and FF.
At most 28% of cells are SLVT, which we spend on the lanes, the hazard compare
and the tag compare.

Port budgets at the top are input and output delays from the mean clock
arrival at the registers: 370 ps for the L2 ports, 300 ps for the cipher links
and 330 ps for the memory-controller links. The L2 ports end in the top's own
registers, which then have 740 - 370 - 22 = 348 ps. The cipher and memory links
pass straight through the top to the slice, and the slice's budget for them is
the top's plus the top's wire. The crossbar links are register to register
between the levels, and the wire across the strip sets their split.

We estimate buffered wire at about 80 ps for the 162 um across the strip and
350 ps for 900 um along it at SS (about 20 ohm and 0.18 fF a um on M4 and
M5, with repeaters), and a register's clock-to-output at 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - slice ports
     - input (ps)
     - output (ps)
     - derivation
   * - ``cph_*``
     - 380
     - 380
     - 300 at the top, plus 80 across the strip. The slice keeps
       740 - 380 - 22 = 338.
   * - ``mc_*``
     - 350
     - 350
     - 330 at the top, plus 20 for the 5 um row strip and its buffer.
       The slice keeps 368.
   * - ``xb_req_*``
     - 200
     - 200
     - The landing buffer sits just above the slice: 60 of clock-to-output,
       80 down the strip, and 60 of skew and the buffer's own logic. The
       slice keeps 518.
   * - ``xb_rsp_*``
     - 440
     - 440
     - The port columns can be 900 um away: 350 of wire, and 90 for the
       register and skew at the far end. The slice keeps 278.
   * - ``rst_n``, ``scan_*``
     - 450
     - 450
     - 370 at the top's north edge, plus 80 across the strip. 4.4 ns in
       ``shift``, the top's 4 ns plus the strip.

The slice therefore registers every input close to its pin and drives every
output from a register, and no path goes straight from an input to an output.
The 90 ps left at the far end of ``xb_rsp_req`` covers the capturing
register's setup and the skew, and leaves little for the port's arbiter, so
this is one of the top's paths to watch at its first timing run. Inside
the top, a request crossing the strip from a port buffer to a landing buffer
takes 60 + 350 + 25 + 22 + 18 = 475 ps of the 740, with the 5% derate on the
wire.

The known long paths are the lanes' XOR trees (three stages), the tag compare
into the data SRAM address (tag and data SRAMs abut the compare logic), the
hazard table's compare and allocate (one cycle by rule), and the crossbar's
one-cycle crossings, budgeted at 900 um and at most about 830 um in the
floorplan (run record top_place_narrow). That figure is the distance between
the outer slices' centres. Each port's and column's band spans its slice, so
the routed top's longest crossings, from a register at one band's far edge to
one at the other's, with the strip's height between port and column bands,
are 1,076 um, and they miss by up to 605.6 ps at SS (run record
top_route_third). A chain of LVT inverters, the best repeaters that the SLVT
share leaves, takes 527 ps a millimetre on M6 at the buses' extracted
capacitance, so the crossing budget of about 590 ps holds a crossing of at most
1.12 mm with perfect repeaters, and about 850 um at the repairs' 700 ps a
millimetre after placement (run record top_place_fourth).

The slice is about 150 um wide and twice as tall, and a signal that crosses its
height takes about 150 ps of buffered wire, a fifth of the period. Its RTL
therefore keeps every decision of a cycle close to flops. No data SRAM output reaches an SRAM input
or a control register in the cycle it leaves the SRAM, and ``mc_rdat_valid``
reaches only the input register. The key table's read for the lanes is chosen
from registers, and a late choice only picks between two reads. The heads of
the slice's queues (the read path's beat order, the write path's data queue
and the counter cache's results) wait in registers of their own, and units
that are far apart meet through registers (a zero merge reaches the merge
buffer through a two-entry stage). The counter cache's results carry their
sector, so that the dispatch and the read hold's compare at the read path's
queue start from flops and not from a selection among the hazard entries.

Protocol models
---------------

The slice's ordering and replay rules are model-checked in two small Murphi
models, described in full in the protocol models' document. ``make model``
runs them with rumur, outside CI. Each model has a switch for each rule under
test, true in the design. The design's configuration must find no error, and
each run with one switch false must report the counterexample named for it,
so every rule is seen to matter.

The message model follows single messages between the slice, the memory
controller and the cipher block. Two ports send reads and full writes to two
sectors that share one tag block and one level-0 line under a root counter,
with one-bit minor counters so that every second write to a sector runs the
overflow walk. Memory keeps each block's previous contents, and an attacker
may put them back once a run. A separate run resets the block in
mid-traffic. It checks ownership (one live entry a sector, no lookup behind a
walk, no fetch ahead of its write-back), data (a read returns the last write,
``AUTH_FAIL`` only after a replay, no sector written twice under one counter,
no message from before a reset), order and deadlock.

The pipeline model runs the request pipeline one clock cycle a step, with the
neighbours' choices of each cycle as parameters and the tables scaled down to
the smallest size at which their cases meet: three hazard entries, a window of
two reads, one keystream place for writes and one for line pads, a response
queue of two, one tag-block place, one cached line, two lane stages and one
landing place a port, with two lines of two sectors. Its keystream tables are
those of the earlier design, a window of reads beside a separate place for
writes. The sixteen places that reads and writes now share, with the limit of
fifteen for writes, were not model-checked (section Keystream buffer). Its
response queue shows a request for a response once the response exists, without
the RTL's further wait until the response will be complete when the grant
arrives. It holds only the stalls and bypasses stated here. It checks that
every request is answered once, that every read returns the last written value,
that no sector is written twice under one counter, that each keystream and
grant meets its own request, and that nothing deadlocks while the neighbours
cooperate.

The pipeline model now also holds the stages that timing closure added
(protocol models' document, section Pipeline model): the counter cache's three
lookup stages with its line register and write-back register, the walker's
read-modify-write of a line and the triggering write's second lookup after a
walk, the merge buffer's three steps for a walk child, and the refusal of reads
and writes until both subkeys of slot 0 are loaded, with a run that starts from
the state a reset leaves. Four more rules are seen to matter there: a lookup of
another line that reads the data SRAMs while the line register changes is
rewound (without it, keystream reuse), a lookup takes its minor from the line
that the lookup ahead is loading (stale data), the line register is written
back before the walker takes the SRAMs (a false authentication failure), and
the refusal before the tree key is loaded (a counter line tagged under a key
not loaded). Stopping lookups for the walker's whole job makes the line hold of
the pipeline model redundant there; the message model keeps it. Where the RTL
differs from this specification, the model follows the specification: the
walker's read-modify-write takes four states in ``mae_walker.v`` (read, take,
form, write) against the two cycles stated here, and the merge buffer merges a
sector's plaintext as its beat enters the lanes, before the tag check, with the
result dropped when the check fails, where this specification merges after
verification. The counter cache's drain and resume cycles and its result queue
are not modelled.

Neither model covers partial writes (so neither checks their two lookups),
configuration packets, ``MEM_ERROR``, walks above level 0 or more than one
slice, and livelock is not checked. The pipeline model also leaves out reset
and the attacker. Each line has one tag block in the models, so the rule that
keeps a tag-block place free for a walk (section Tag-block buffer) is not
checked by them either.

The models found these rules, which the sections above state.

* Tag-block places must be handed out in read-issue order (section
  Tag-block buffer). A read that issues before its block has a place can
  leave an older beat waiting for its block behind a younger read that holds
  the only place.
* The walk's wait for older requests of its line does not replace the hold of
  younger lookups (section Overflow walk). A younger write that looks up
  during the wait changes a minor after the walk has taken its copy of the
  line. The case needs three sectors of one line in flight.
* A counter-line fetch waits for a write-back of that line, as a tag-block
  fetch does (section Counter cache and tree walker).
* The slice's response request names its oldest ungranted response, not its
  oldest complete one (the interface document, section Response request and
  grant). Otherwise a response that completes between request and grant takes
  a grant meant for another port.
* Lookups in allocation order, stopped while the walker works, already keep
  reads issued in allocation order, so the deadlock of finding R2 needs
  lookups that let a hit pass a miss. We keep both rules, since each covers a
  change to the other.

The models also fixed what the plan left open, and these rules are now part of
the design: the walk writes a never-written child as encrypted zeros without
reading it, a read issues only once its tag block has a place, a write asks
for its keystream only once its tag block is present (the RTL differs here:
a write sends its cipher request and its data without waiting for the block,
and its tag waits in the write path until the block is present), a beat enters the lanes
only with its keystream, its tag block and a response place, a walk child's
read counts among the reads that hold keystream places, a line write-back
asks for its pad before it goes out and increments its parent counter as it
starts, the walker never evicts a line on which a walk waits, and a clean
victim serves hits until its replacement arrives.

Each counterexample becomes a testbench check. Where no check of the
testbench covers the sequence yet, the table names the planned one.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - model run
     - rule
     - testbench
   * - ``messages-lookup-in-walk``
     - R4, S2
     - ``test=tree`` (``r4_overflow_level0``)
   * - ``messages-walk-without-wait``, ``pipeline-walk-without-wait``
     - R4
     - ``test=tree`` (``r4_overflow_level0``), and the planned
       ``walk_with_write_in_flight``
   * - ``messages-trigger-minor-zero``, ``pipeline-trigger-minor-zero``
     - S3
     - ``test=tree`` (``r4_overflow_level0``)
   * - ``messages-tag-fetch-early``, ``pipeline-tag-fetch-early``
     - R6
     - ``test=collisions`` (``r6_tag_block``)
   * - ``messages-line-fetch-early``
     - line fetch behind its write-back
     - planned ``line_fetch_during_write_back``
   * - ``messages-reset-without-drop``
     - R7
     - ``test=reset`` (``r7_reset_mid_traffic_N``)
   * - ``pipeline-window-by-allocation``
     - R2
     - ``test=backpressure`` (``r2_hits_behind_misses``)
   * - ``pipeline-cipher-without-places``
     - R3
     - ``test=backpressure`` (``r3_long_memory_stall``)
   * - ``pipeline-lookup-in-walk``
     - S2
     - planned ``walk_younger_write_in_line``
   * - ``pipeline-tag-place-late``
     - tag places in issue order
     - planned ``tag_places_in_issue_order``
   * - ``pipeline-grant-complete-first``
     - S4
     - ``test=backpressure`` (``case4_response_grants``)

In the last run of ``make model``, every configuration of the design passed,
the message model with replay in 41.5 million states (80 s), the message model
with a reset in 13.7 million (32 s), and the pipeline model in 8.2 million
(130 s), with 4.3 million on two lines and 0.6 million on one line of three
sectors. Every run with a switch off reported an error of its rule within
25 s. The protocol models' document, section Runs, keeps the table.
