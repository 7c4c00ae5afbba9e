Tupiza-MAE interface
====================

Tupiza-MAE sits between six L2-side ports of the GPU and six HBM3 channels.
It encrypts and authenticates 32-byte sectors on their way to memory, and each
channel has a cipher block beside it that turns an address and a counter into
keystream and a tag pad. This document gives what is seen at the ports of the
block (``tupiza_mae``) and of its channel slice (``mae_slice``), and the
registers that configuration packets write. A testbench and a reference model
can be written from it alone. The specification explains how the design meets
it.

Every port is synchronous to the rising edge of ``clk``. In the tables, ``<p>``
is an L2 port and ``<s>`` a slice, both 0 to 5 (for example
``l2_3_req_valid``, ``cph_0_rsp_pad`` and ``mc_5_trdat_error``). Slice ``s``
serves memory channel ``s`` and sits above it in the floorplan.

Links
-----

Every link is valid/ready, except the slice's response link, which is
described in section `Response request and grant`_. The rules below bind the
block and its neighbours alike.

* A transfer happens at a rising edge of ``clk`` where valid and ready are both
  high.
* Once a sender raises valid, it keeps valid high and the payload unchanged
  until the transfer. A reset is the only exception (section `Reset`_).
* A receiver may hold ready low for any number of cycles, and may raise it
  before valid.
* Every valid and ready output of the block and of the slice comes from a
  register, and none depends on an input of the same cycle. The neighbours'
  readies may depend on valid.
* No port accepts a transfer while the logic behind it is in reset or
  initialising. Every ``l2_<p>_req_ready`` is low in every cycle in which
  ``rst_n`` is low. Every other valid and ready output falls by the third
  rising edge after ``rst_n`` falls. Valids stay low until ``rst_n`` rises.
  The readies toward the neighbours rise as the slices' reset ends, and the
  L2 request readies once every slice has initialised (section `Reset`_).
* A payload counts only in a transfer. Fields that the operation does not
  use are ignored on input, and the block drives them to zero on output.

Top-level ports
---------------

The top's ports are ``tupiza_mae``'s. The L2 ports and cipher links are on the
north edge above their slice, and the memory-controller links are on the south
edge below their slice, in channel order from west to east.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 8 56

   * - port
     - width
     - dir
     - side
     - meaning
   * - ``clk``
     - 1
     - in
     - north
     - Core clock, 740 ps (1.35 GHz). It enters at the middle of the north edge.
   * - ``rst_n``
     - 1
     - in
     - north
     - Reset, active low. Asserted asynchronously, released synchronously
       inside the block. Section `Reset`_.
   * - ``scan_en``
     - 1
     - in
     - north
     - Scan shift enable and test enable of every clock gate. Held at 0 in
       functional operation.
   * - ``scan_in``
     - 56
     - in
     - north
     - Scan chain inputs. Bits ``[8s+7:8s]`` belong to slice ``s`` and bits
       ``[55:48]`` to the top.
   * - ``scan_out``
     - 56
     - out
     - north
     - Scan chain outputs, grouped as ``scan_in``. They read 0 in RTL, since
       the chains are stitched by the layout flow.

L2 request, port p
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 6 8 52

   * - port
     - width
     - dir
     - side
     - meaning
   * - ``l2_<p>_req_valid``
     - 1
     - in
     - north
     - Request valid.
   * - ``l2_<p>_req_ready``
     - 1
     - out
     - north
     - Request ready. Low in every cycle in which ``rst_n`` is low.
   * - ``l2_<p>_req_op``
     - 2
     - in
     - north
     - 0 read, 1 write, 2 configuration, 3 reserved (answered with
       ``DECODE_ERROR``).
   * - ``l2_<p>_req_id``
     - 8
     - in
     - north
     - Requester's identifier, returned with the response. The block never
       interprets it, and identifiers need not be unique.
   * - ``l2_<p>_req_slice``
     - 3
     - in
     - north
     - Target slice, 0 to 5. Values 6 and 7 are answered with
       ``DECODE_ERROR``.
   * - ``l2_<p>_req_addr``
     - 25
     - in
     - north
     - Sector number within the slice's protected region (reads and writes),
       or the register address (configuration).
   * - ``l2_<p>_req_key``
     - 3
     - in
     - north
     - Key slot of a read or write, 0 to 7.
   * - ``l2_<p>_req_mask``
     - 32
     - in
     - north
     - Byte enables of a write. Bit ``b`` enables byte ``data[8b+7:8b]``.
   * - ``l2_<p>_req_data``
     - 256
     - in
     - north
     - Write data, or the subkey in bits ``[127:0]`` of a configuration packet.

L2 response, port p
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 6 8 52

   * - port
     - width
     - dir
     - side
     - meaning
   * - ``l2_<p>_rsp_valid``
     - 1
     - out
     - north
     - Response valid.
   * - ``l2_<p>_rsp_ready``
     - 1
     - in
     - north
     - Response ready.
   * - ``l2_<p>_rsp_id``
     - 8
     - out
     - north
     - The request's identifier.
   * - ``l2_<p>_rsp_status``
     - 2
     - out
     - north
     - 0 ``OKAY``, 1 ``AUTH_FAIL``, 2 ``DECODE_ERROR``, 3 ``MEM_ERROR``.
   * - ``l2_<p>_rsp_data``
     - 256
     - out
     - north
     - Read data of an ``OKAY`` read, zero otherwise.

Cipher link, slice s
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 6 8 48

   * - port
     - width
     - dir
     - side
     - meaning
   * - ``cph_<s>_req_valid``
     - 1
     - out
     - north
     - Cipher request valid.
   * - ``cph_<s>_req_ready``
     - 1
     - in
     - north
     - Cipher request ready.
   * - ``cph_<s>_req_kind``
     - 1
     - out
     - north
     - 0 sector (keystream and pad are used), 1 counter line (pad only).
   * - ``cph_<s>_req_key``
     - 3
     - out
     - north
     - Key slot. Always 0 for a counter line.
   * - ``cph_<s>_req_epoch``
     - 1
     - out
     - north
     - Key epoch of the re-key revision. Always 0 in this revision.
   * - ``cph_<s>_req_addr``
     - 26
     - out
     - north
     - Block address: the sector number, or a counter line's first block.
   * - ``cph_<s>_req_counter``
     - 70
     - out
     - north
     - ``{major[63:0], minor[5:0]}``. Section `Counters`_.
   * - ``cph_<s>_rsp_valid``
     - 1
     - in
     - north
     - Cipher response valid.
   * - ``cph_<s>_rsp_ready``
     - 1
     - out
     - north
     - Cipher response ready. High from the fifth rising edge after
       ``rst_n`` rises to the next reset.
   * - ``cph_<s>_rsp_keystream``
     - 256
     - in
     - north
     - Keystream of a sector request. Ignored for a counter line.
   * - ``cph_<s>_rsp_pad``
     - 64
     - in
     - north
     - Tag pad.

Memory-controller links, slice s
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sector data and counter lines use the links ``rreq``, ``wreq`` and ``rdat``.
Tag blocks use their own links ``trreq``, ``twreq`` and ``trdat``. Every
address is a 26-bit address of a 32-byte block in the channel's memory (section
`Memory map`_).

.. list-table::
   :header-rows: 1
   :widths: 30 8 6 8 48

   * - port
     - width
     - dir
     - side
     - meaning
   * - ``mc_<s>_rreq_valid``, ``_ready``
     - 1, 1
     - out, in
     - south
     - Read request of a sector or a counter-line beat.
   * - ``mc_<s>_rreq_addr``
     - 26
     - out
     - south
     - Block address.
   * - ``mc_<s>_wreq_valid``, ``_ready``
     - 1, 1
     - out, in
     - south
     - Write request of a sector or a counter-line beat.
   * - ``mc_<s>_wreq_addr``
     - 26
     - out
     - south
     - Block address.
   * - ``mc_<s>_wreq_data``
     - 256
     - out
     - south
     - Block data, written whole.
   * - ``mc_<s>_rdat_valid``, ``_ready``
     - 1, 1
     - in, out
     - south
     - Read data, in ``rreq`` order.
   * - ``mc_<s>_rdat_data``
     - 256
     - in
     - south
     - Block data.
   * - ``mc_<s>_rdat_error``
     - 1
     - in
     - south
     - The block could not be read. Its data is ignored.
   * - ``mc_<s>_trreq_valid``, ``_ready``
     - 1, 1
     - out, in
     - south
     - Read request of a tag block. The slice offers at most one transfer
       in two cycles.
   * - ``mc_<s>_trreq_addr``
     - 26
     - out
     - south
     - Block address.
   * - ``mc_<s>_twreq_valid``, ``_ready``
     - 1, 1
     - out, in
     - south
     - Write request of a tag block. The slice offers at most one transfer
       in two cycles.
   * - ``mc_<s>_twreq_addr``
     - 26
     - out
     - south
     - Block address.
   * - ``mc_<s>_twreq_data``
     - 256
     - out
     - south
     - Tag block, written whole.
   * - ``mc_<s>_trdat_valid``, ``_ready``
     - 1, 1
     - in, out
     - south
     - Tag-block read data, in ``trreq`` order. The block's ready is high
       from the fifth rising edge after ``rst_n`` rises to the next reset.
   * - ``mc_<s>_trdat_data``
     - 256
     - in
     - south
     - Tag block.
   * - ``mc_<s>_trdat_error``
     - 1
     - in
     - south
     - The block could not be read. Its data is ignored.

In all, the top has 13,111 signal ports: 599 for each L2 port, 425 for each
cipher link, 1,142 for each memory channel, and 115 for clock, reset and test.

Slice ports
-----------

``mae_slice`` has one parameter, ``LANES`` (2, or 1 at reduced rate). Its
crossbar-side ports (``xb_``) face the top's strip. Its cipher and memory
ports carry the fields of the top's ports of the same name, without the slice
number, and the top connects them straight through. The exceptions are the
constant ``cph_req_epoch`` and bits 25 to 23 of ``mc_trreq_addr`` and
``mc_twreq_addr``: the top drives its ports of these from constants of its
own, and leaves the slice's pins of them unconnected.

.. list-table::
   :header-rows: 1
   :widths: 26 8 6 8 52

   * - port
     - width
     - dir
     - side
     - meaning
   * - ``clk``
     - 1
     - in
     - north
     - Core clock, at the middle of the north edge.
   * - ``rst_n``
     - 1
     - in
     - north
     - Reset from the top's synchronizer, active low. The slice retimes it.
   * - ``xb_req_valid``, ``xb_req_ready``
     - 1, 1
     - in, out
     - north
     - Request from the crossbar.
   * - ``xb_req_op``
     - 2
     - in
     - north
     - 0 read, 1 write, 2 configuration. A slice answers 3 with
       ``DECODE_ERROR``.
   * - ``xb_req_port``
     - 3
     - in
     - north
     - L2 port of the request.
   * - ``xb_req_id``
     - 8
     - in
     - north
     - Requester's identifier.
   * - ``xb_req_addr``
     - 25
     - in
     - north
     - Sector number, or register address.
   * - ``xb_req_key``
     - 3
     - in
     - north
     - Key slot.
   * - ``xb_req_mask``
     - 32
     - in
     - north
     - Byte enables.
   * - ``xb_req_data``
     - 256
     - in
     - north
     - Write data or subkey.
   * - ``xb_rsp_req``
     - 1
     - out
     - north
     - The slice asks for a grant for its oldest ungranted response.
   * - ``xb_rsp_req_port``
     - 3
     - out
     - north
     - L2 port of the oldest such response.
   * - ``xb_rsp_grant``
     - 1
     - in
     - north
     - One-cycle grant from the top.
   * - ``xb_rsp_valid``
     - 1
     - out
     - north
     - Response valid, in the cycle after the response's grant. The top
       accepts every beat.
   * - ``xb_rsp_port``
     - 3
     - out
     - north
     - L2 port of the response.
   * - ``xb_rsp_id``
     - 8
     - out
     - north
     - Identifier.
   * - ``xb_rsp_status``
     - 2
     - out
     - north
     - Status.
   * - ``xb_rsp_data``
     - 256
     - out
     - north
     - Read data or zero.
   * - ``cph_req_*``, ``cph_rsp_*``
     - 103, 322
     - 
     - north
     - Cipher link, as ``cph_<s>_*`` at the top.
   * - ``mc_rreq_*``, ``mc_wreq_*``, ``mc_rdat_*``
     - 28, 284, 259
     - 
     - south
     - Data and counter-line links, as ``mc_<s>_*`` at the top.
   * - ``mc_trreq_*``, ``mc_twreq_*``, ``mc_trdat_*``
     - 28, 284, 259
     - 
     - south
     - Tag-block links, as ``mc_<s>_t*`` at the top.
   * - ``scan_en``
     - 1
     - in
     - north
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - north
     - The slice's eight scan chains. ``scan_out`` reads 0 in RTL.

The slice has 1,050 ports on its north edge and 1,142 on its south edge.
``cph_req_epoch`` is constant 0 in this revision and is kept so that the
re-key revision uses the same pins.

Encodings
---------

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - op
     - name
     - fields used
   * - 0
     - read
     - ``slice``, ``addr`` (sector), ``key``, ``id``.
   * - 1
     - write
     - ``slice``, ``addr`` (sector), ``key``, ``mask``, ``data``, ``id``.
       A mask of all ones is a full write. Any other mask is a partial write,
       and an all-zero mask is a partial write that changes no byte but still
       verifies and re-encrypts the sector.
   * - 2
     - configuration
     - ``slice``, ``addr[5:0]``, ``data[127:0]``, ``id``. Section
       `Configuration`_.
   * - 3
     - reserved
     - ``id``. Answered by the top with ``DECODE_ERROR``.

Byte ``b`` of sector ``s`` is ``data[8b+7:8b]``, at byte address ``32s + b``
of the protected region.

Statuses
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - code
     - status
     - when
   * - 0
     - ``OKAY``
     - A read returns the sector's plaintext. A write or configuration has
       been applied.
   * - 1
     - ``AUTH_FAIL``
     - A tag check failed: the sector's tag, or that of a counter line on its
       path, or of a sector in a level-0 overflow walk that the request
       started.
   * - 2
     - ``DECODE_ERROR``
     - Op 3, a slice number of 6 or 7, a configuration packet that the
       slice refuses, or a read or write that reaches a slice before both
       subkeys of its slot 0 have been written since the reset.
   * - 3
     - ``MEM_ERROR``
     - A block that the request needed (data, tag block or a counter-line
       beat) was read with ``error`` set. A tag block read with ``error`` is
       not kept, and the next request for it reads it again.

When a request meets both a memory error and a failed check, ``MEM_ERROR``
wins. Data is zero in every response but an ``OKAY`` read.

Counters
~~~~~~~~

A counter is 70 bits, ``{major[63:0], minor[5:0]}``. Bit 63 of a major counter
is the epoch bit of the re-key revision and is 0 in this revision. Majors
count in 63 bits. The counter of sector ``s`` is ``{major, minor[s & 63]}`` of
its level-0 counter line ``s >> 6``. The counter of a counter line at level
``k`` (0 to 2) is ``{major, minor[c]}`` of its parent at level ``k+1``, where
``c`` is the line's index modulo 64. The counter of level-3 line ``m`` (0 or 1)
is ``{root[m], 6'd0}``, with ``root[m]`` a 64-bit register of the slice that
resets to zero.

A counter line is 512 bits, stored as two blocks (bits ``[255:0]`` at the
first address, ``[511:256]`` at the next).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - ``[63:0]``
     - major counter
   * - ``[64+6c+5:64+6c]``
     - minor counter of child ``c``, for ``c`` from 0 to 63
   * - ``[511:448]``
     - line tag

A zero counter means never written. A sector whose counter is ``{0, 0}`` reads
as 256 zero bits with ``OKAY``, without a memory read or a cipher request. A
counter line whose own counter is zero is taken as all zeros without a fetch or
a check. Since a reset clears the root, a reset erases the protected region.

Every write that is applied increments the sector's minor counter by one. When
the minor is already 63, the write first runs the overflow walk of its level-0
line (section `Overflow walk`_), and the sector then gets ``{M+1, 1}``, where
``M`` was the line's major.

Memory map
~~~~~~~~~~

A slice protects 1 GiB of its channel (2^25 sectors). Addresses are of 32-byte
blocks.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - region
     - items
     - blocks of item ``n``
   * - sector data
     - 2^25
     - sector ``s`` at ``s``
   * - tags
     - 2^23 blocks
     - the tag of sector ``s`` is bits ``[64(s & 3) + 63 : 64(s & 3)]`` of
       block ``0x2000000 + (s >> 2)``
   * - level-0 lines
     - 2^19
     - line ``i = s >> 6`` at ``0x2800000 + 2i`` and the next
   * - level-1 lines
     - 2^13
     - line ``j = s >> 12`` at ``0x2900000 + 2j`` and the next
   * - level-2 lines
     - 128
     - line ``k = s >> 18`` at ``0x2904000 + 2k`` and the next
   * - level-3 lines
     - 2
     - line ``m = s >> 24`` at ``0x2904100 + 2m`` and the next

Child ``c`` of line ``n`` at level ``k`` is line ``64n + c`` at level ``k-1``,
or sector ``64n + c`` at level 0. The block uses no address at or above
``0x2904104``.

For example, sector ``0x1234567`` has its tag in bits ``[255:192]`` of block
``0x248D159``. Its level-0 line is ``0x48D15`` at ``0x2891A2A`` (the sector is
child 39), its level-1 line ``0x1234`` at ``0x2902468`` (child 21), its
level-2 line ``0x48`` at ``0x2904090`` (child 52), and its level-3 line 1 at
``0x2904102`` (child 8), whose counter is ``{root[1], 0}``.

Tags
~~~~

Arithmetic is in GF(2^128) modulo x^128 + x^7 + x^2 + x + 1, and bit ``i`` of a
128-bit word is the coefficient of x^i, without bit reflection. Addition is
XOR. ``H`` and ``H2`` are the two subkeys of a key slot (section
`Configuration`_). The block never checks that ``H2`` equals ``H * H``.

A sector's ciphertext is its plaintext XOR the keystream of its cipher request
(kind 0, its key slot, epoch 0, address ``s``, its counter). With
``C0 = ciphertext[127:0]`` and ``C1 = ciphertext[255:128]``, its tag is the low
64 bits of ``C0 * H2 + C1 * H + pad``, with the subkeys of the request's key
slot and the pad of the same cipher response.

A counter line's tag uses the subkeys of key slot 0 (the tree key). With
``B0 = line[127:0]``, ``B1 = line[255:128]``, ``B2 = line[383:256]`` and
``B3 = {64'b0, line[447:384]}``, it is the low 64 bits of
``(X + B2) * H2 + B3 * H + pad`` with ``X = B0 * H2 + B1 * H``. When ``H2``
equals ``H * H`` this is ``B0 * H^4 + B1 * H^3 + B2 * H^2 + B3 * H + pad``. The
pad comes from a cipher request of kind 1, key 0, epoch 0, the line's first
block address and the line's counter. In both tags the 64-bit pad is added to
the low 64 bits.

A line is verified with its current counter when it is fetched, and tagged with
its new counter when it is written back.

Requests
--------

Read
~~~~

A read of sector ``s`` under key slot ``k`` returns ``OKAY`` and the sector's
plaintext when the sector's data and tag, and every counter line that had to be
fetched for it, pass their checks. A sector that has not been written since the
last reset reads as zero with ``OKAY``. A read under another key slot than the
sector's last write fails its check, unless the two slots hold the same subkeys
and the cipher block gives them the same keystream.

Full and partial write
~~~~~~~~~~~~~~~~~~~~~~

A full write encrypts the data under the sector's new counter, tags it, and
answers ``OKAY`` once its data is in the slice's register stage for
``mc_wreq`` (on ``mc_wreq`` or in the place behind it) and its tag is stored in
the slice. The memory controller may take the data later. Until it does, the
slice holds every read of that sector on ``mc_rreq``, so a read issued after
the answer returns the new data. When its tag block was read with ``error``, the
write stores no tag and answers ``MEM_ERROR``. Its data goes to memory under
the new counter all the same, so the sector then reads ``AUTH_FAIL`` until a later
write succeeds. The block's other tags in memory stay as they were, and a
sector of an overflow walk whose tag is in that block is left unwritten.

A partial write first reads and verifies the old sector, without advancing
the sector's counter. If that passes, it merges the enabled bytes, advances
the counter and continues as a full write. Otherwise it answers ``AUTH_FAIL``
or ``MEM_ERROR`` and writes nothing, and the sector's counter stays as it was,
so a sector that read with a passing memory error reads normally afterwards.
A write whose counter line fails its check or reads with an error writes
nothing either.

A write that starts an overflow walk is applied even when the walk leaves a
child unwritten, and it then answers ``AUTH_FAIL``.

Overflow walk
~~~~~~~~~~~~~

When a write finds its minor counter at 63, the slice increments the major
counter of the level-0 line, clears all 64 minors, and rewrites the line's 64
sectors. Each is read and verified under its old counter, then re-encrypted and
re-tagged under ``{M+1, 0}``. A child that fails its check or reads with an
error is left unwritten, so it reads ``AUTH_FAIL`` (or ``MEM_ERROR``) until a
full write replaces it. Then the triggering write is applied with counter
``{M+1, 1}``. A sector that was never written reads as zero under its old
counter and is written as encrypted zeros.

The walk verifies and re-encrypts every child with the triggering write's key
slot. All 64 sectors of a level-0 line (one 2 KiB page) must therefore be used
with one key slot. A sector last written under another slot fails its check
in the walk and is left unwritten.

The same happens at every level. When writing back a dirty counter line ``V``
would take its minor in its parent ``P`` past 63, the walk of ``P`` runs first
over the other 63 child positions of ``P`` in order, with ``M`` the major of
``P``.

* A child held in the slice is marked dirty, and is tagged under the new
  major of ``P`` when it is written back.
* A child whose counter is ``{0, 0}`` is written as a line of zeros under
  ``{M+1, 0}``. Its tag is the pad alone.
* Any other child is fetched, verified under ``{M, m}`` with ``m`` its old
  minor, and written back under ``{M+1, 0}``.
* A child that fails its check or reads with an error is left unwritten and
  reported to no request. Later requests under it get ``AUTH_FAIL`` or
  ``MEM_ERROR``. The request whose miss caused the write-back keeps its own
  status.

``P`` then has major ``M+1`` and every minor 0 but that of ``V``, which is 1,
and ``V`` is written back under ``{M+1, 1}``. A level-3 line increments
``root[m]``, which does not overflow in practice.

Configuration
~~~~~~~~~~~~~

A configuration packet is a request with op 2. It travels through the crossbar
like a read or write, and it never overtakes an older request from its own port
to its own slice.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - field
     - meaning
   * - ``slice``
     - Slice whose key table is written. 6 and 7 give ``DECODE_ERROR``.
   * - ``addr[1:0]``
     - Subkey word: 0 ``H``, 1 ``H2``. 2 and 3 give ``DECODE_ERROR``.
   * - ``addr[4:2]``
     - Key slot, 0 to 7.
   * - ``addr[5]``
     - Subkey set. Must be 0 in this revision, and 1 gives ``DECODE_ERROR``.
   * - ``addr[24:6]``
     - Ignored.
   * - ``data[127:0]``
     - The subkey. ``data[255:128]``, ``mask`` and ``key`` are ignored.

Each slice holds its own key table, and software writes a key slot into every
slice that will serve it. The registers are written only and read back by no
request.

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 10 40

   * - register
     - address
     - width
     - reset
     - meaning
   * - ``H[k]``
     - ``{1'b0, k, 2'd0}``
     - 128
     - 0
     - Subkey ``H`` of key slot ``k``.
   * - ``H2[k]``
     - ``{1'b0, k, 2'd1}``
     - 128
     - 0
     - Subkey ``H2`` of key slot ``k``.
   * - slot 0 loaded
     - none
     - 2
     - 0
     - One bit for each subkey of slot 0, set when a packet writes it. Reads
       and writes are refused until both are set.
   * - sealed
     - none
     - 1
     - 0
     - Set when the slice accepts its first read or write after a reset.

Key slot 0 is also the tree key, which tags every counter line. Until both
``H[0]`` and ``H2[0]`` have been written since the reset, the slice answers every
read and write with ``DECODE_ERROR``, with no memory access or cipher request.
Once the slice is sealed, a configuration packet for slot 0 answers
``DECODE_ERROR`` and changes nothing, since a new tree key would fail every line
in memory. Keys loaded after a reset must be new, because the reset has erased
the protected region but not the memory behind it.

A packet for slot ``k`` waits at the slice's input until no request that the
slice has accepted with slot ``k`` is still live. It then writes the register
in one cycle and answers ``OKAY``. Younger requests of every slot wait behind
it. A request accepted before the packet is therefore checked under the old
subkeys, and one accepted after it under the new.

Response request and grant
--------------------------

A slice's responses leave it in one fixed order, and a response is sent only
after the top has reserved a place for it at its L2 port. The top never holds
a response back once it is sent, and ``xb_rsp`` has no ready.

* ``xb_rsp_req`` is high only for the slice's oldest ungranted response, and
  only once that response will be complete when a grant can arrive. A read's
  response is known from the cycle its beat enters the lanes, and it is
  requested from the third cycle after that, so that its tag check is done
  when the grant comes back.
* When ``xb_rsp_req`` is high in cycle ``t``, a grant in cycle ``t+1`` takes
  the slice's oldest ungranted response of cycle ``t+1``, and that response
  goes to ``xb_rsp_req_port`` of cycle ``t``.
* The top raises ``xb_rsp_grant`` for one cycle in cycle ``t+1`` only when
  ``xb_rsp_req`` was high in cycle ``t``, and it reserves a place at port
  ``xb_rsp_req_port`` of cycle ``t``. Every grant is used.
* A grant may still arrive in cycle ``t`` for the request of cycle ``t-1``.
  The slice therefore raises ``xb_rsp_req`` in cycle ``t`` only when the
  response that a grant in cycle ``t+1`` would take goes to the same port
  whether or not that earlier grant arrives. When its next two ungranted
  responses go to different ports, ``xb_rsp_req`` is low for one cycle.
* A response leaves the slice's queue in its grant cycle, so it is on
  ``xb_rsp_valid`` in the cycle after its grant, one a cycle at most and in
  grant order. ``xb_rsp_port`` repeats the port that the grant was for.

The grant takes a full cycle to cross the strip each way, and the top decides
from the request of the cycle before. A slice whose consecutive responses go to
one port can then be granted in every cycle, and a change of port costs one
cycle. For example, let responses A and B go to port 2 and C to port 4, all
complete, with no request in the cycle before cycle 0. The slice shows port 2
in cycles 0 and 1, and the top grants in cycles 1 and 2, taking A and B, which
are on ``xb_rsp_valid`` in cycles 2 and 3. In cycle 2 a grant for the request
of cycle 1 can still arrive, and B and C go to different ports, so
``xb_rsp_req`` is low. In cycle 3 the slice shows port 4, C is granted in
cycle 4 and is on ``xb_rsp_valid`` in cycle 5.

For a read, with cycle 0 the cycle in which its ``mc_rdat`` beat transfers,
the beat is in the slice's input register in cycle 1 and enters the lanes in
cycle 2, the request is shown in cycle 5, the grant comes in cycle 6 and the
response is on ``xb_rsp_valid`` in cycle 7. The L2 beat follows two cycles
later, 9 cycles after the ``mc_rdat`` beat when nothing contends.

Neighbours
----------

Memory controller
~~~~~~~~~~~~~~~~~

* It answers each read link in request order (``rdat`` for ``rreq``,
  ``trdat`` for ``trreq``), one beat a request, at any latency of one cycle or
  more, and may hold any ready low for any time.
* Writes on one link take effect in the order they are accepted. A read
  returns data no older than that of every write to the same block accepted
  before it on the matching write link (``wreq`` for ``rreq``, ``twreq`` for
  ``trreq``).
* It is reset with the block, by the same ``rst_n``. From the first rising
  edge at which ``rst_n`` is low it starts no transfer toward the block
  (``rdat`` and ``trdat`` valid low), although the block's readies toward it
  fall only by the third edge. It drops every request that it accepted before
  the block's reset ended and returns no data for them.
* Its memory may hold anything after a reset. The block reads no block of the
  protected region that it has not written since the reset, except tag blocks,
  whose unwritten tags it never uses.

Cipher block
~~~~~~~~~~~~

* It accepts at most one request a cycle and may hold ``cph_req_ready`` low.
* It answers in request order. A request accepted at edge ``t`` has its
  response valid at edge ``t+8`` or earlier.
* Keystream and pad are a function of kind, key slot, epoch, address and
  counter alone. The cipher keys behind each slot are configured outside this
  block.
* It is reset with the block, by the same ``rst_n``. From the first rising
  edge at which ``rst_n`` is low it starts no transfer toward the block
  (``cph_rsp`` valid low), although ``cph_rsp_ready`` falls only by the third
  edge. It drops every request that it accepted before the block's reset
  ended.

L2 side
~~~~~~~

* An L2 port accepts responses whatever happens to its requests. It must never
  hold ``rsp_ready`` low until a request is accepted, because requests can wait
  for responses to leave.
* A response carries the request's identifier and arrives in any order
  (section `Where requests meet`_).

Reset
-----

The block has one clock and one reset. A reset of the block does the
following, at both levels.

* Every request that was accepted before the reset gets no response. The
  top's synchronizer asserts at once, so each ``l2_<p>_req_ready`` is low in
  every cycle in which ``rst_n`` is low, and the top's other outputs fall at
  the first rising edge. A slice retimes the reset through two registers, so
  its outputs (``cph_<s>_req_valid``, the ``mc_<s>_*`` request valids, and
  ``cph_<s>_rsp_ready``, ``mc_<s>_rdat_ready`` and ``mc_<s>_trdat_ready``)
  fall at the third rising edge after ``rst_n`` falls. The block may
  therefore still offer or accept a transfer at the first three edges, except
  on the L2 request ports, and a transfer that was offered may be withdrawn.
  The neighbours start no transfer from the first edge at which ``rst_n`` is
  low, and drop with the rest every transfer of those edges.
* The root counters clear, so the protected region reads as zero afterwards.
  The counter cache, tag-block buffer, merge buffer and hazard table are
  emptied without writing anything back.
* All subkeys clear, the seal opens, and slot 0 counts as not written, so
  reads and writes answer ``DECODE_ERROR`` until both of its subkeys are
  written again.
* The readies toward the neighbours are high from the fifth rising edge
  after ``rst_n`` rises. The neighbours have nothing to send
  then, since every transfer toward the block answers a request. Every other
  ready stays low until the slices have initialised, which clears 64 rows one
  a cycle. ``l2_<p>_req_ready`` rises only once every slice is ready, at the
  73rd rising edge after ``rst_n`` rises in the present RTL. A testbench
  waits for ready and assumes no fixed count.

``rst_n`` must be low for at least 16 rising edges of ``clk``, with the clock
running. It may be asserted at any time, and released at any time since it is
synchronized inside the block. The first request offered in the cycle that
``l2_<p>_req_ready`` rises is accepted and served normally.

Where requests meet
-------------------

Requests from one L2 port to one slice reach the slice in the order they were
issued. Requests from different ports, or from one port to different slices,
reach it in an order that is free. A slice executes the requests for one sector
in the order it accepts them (its order).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - outcome
   * - Same sector, several ports
     - Executed in the slice's order, which is free between ports. Each read
       returns the data of the last write that the slice accepted before it,
       or zero. No write is lost, and no read sees part of a write.
   * - Same sector, one port
     - Executed in issue order.
   * - Read after write
     - A read issued after the response of a write to the same sector has
       arrived, from any port, returns that write's data or a later one.
       Without that, the order is free.
   * - Partial write, then read
     - The read waits for the merge and returns the merged data.
   * - Same counter line
     - Requests to different sectors of one line are independent. Their
       results do not depend on the order, which is free.
   * - Same line during an overflow walk
     - Requests whose lookup comes before the triggering lookup (for a
       partial write, its commit) complete before the walk changes the line,
       except partial writes between their two lookups, which commit after
       it under ``{M+1, 1}`` if their old sector passed. Later lookups wait
       until the walk ends and then see the new counters. Their data is
       unchanged by the walk, except that a child left unwritten reads
       ``AUTH_FAIL`` or ``MEM_ERROR`` afterwards.
   * - Same tag block
     - The four sectors of one tag block are independent, as above. Tag
       updates are never lost, and a read never sees a stale tag.
   * - Same key slot, configuration and requests
     - A request accepted by the slice before the packet uses the old
       subkeys, one accepted after it the new ones. Between ports the order
       is free. From one port to one slice it is issue order.
   * - Tree key after the first access
     - Reads and writes answer ``DECODE_ERROR`` until both subkeys of slot 0
       have been written since the reset. A packet for slot 0 answers
       ``DECODE_ERROR`` once the slice has accepted any read or write since
       the reset.
   * - Same link
     - Each link carries at most one transfer a cycle. Memory read data and
       cipher responses return in request order. Writes on one memory link
       take effect in order.
   * - Responses at one L2 port
     - Exactly one response for each accepted request, in an order that is
       free. Responses of one slice to one port come in that slice's order.
   * - Reset in mid-traffic
     - Accepted requests get no response, and the region reads as zero
       afterwards. The first request after ready rises is served normally.
