Interface
=========

Douro-VRU has one clock, ``clk``, and one synchronous reset, ``rst_n``, active low.
Every signal below is sampled on the rising edge of ``clk``.
A transfer on a valid/ready link happens at an edge where both valid and ready are high.
Bit 0 is the least significant bit of every field, and signed fields are two's complement.

Ports
-----

=============  ====  =====  ====  ==========================================================
Port           Dir   Width  Edge  Function
=============  ====  =====  ====  ==========================================================
``clk``        in    1      west  Block clock, 1.4 GHz
``rst_n``      in    1      west  Synchronous reset, active low
``pri_valid``  in    1      west  A packet is offered on ``pri_data``
``pri_data``   in    352    west  Link packet (see Link packets)
``pri_ready``  out   1      west  The block takes the packet at this edge
``sur_valid``  out   1      east  A word is offered on ``sur_data``
``sur_data``   out   64     east  Survivor word or read response (see Survivor stream)
``sur_ready``  in    1      east  Shader dispatch takes the word at this edge
``p2_req``     in    64     east  Pass-two request (see Pass two)
``p2_mask``    out   8      east  Shade mask, 10 cycles after its request
``scan_en``    in    1      west  Scan shift enable; held low in functional operation
``scan_in``    in    8      west  Scan chain inputs
``scan_out``   out   8      east  Scan chain outputs
=============  ====  =====  ====  ==========================================================

Every functional input except ``sur_ready`` is captured by a register next to its pin, and every functional output comes from one.
``sur_ready`` drives the enable of the survivor output register directly, because a registered copy would decide one cycle too late whether the word on ``sur_data`` was taken.
The scan ports have no registers.

Bin coordinates
---------------

A bin is 16 by 16 pixels.
Pixel (x, y), with x and y from 0 to 15, lies in lane ``(x mod 4) + 4 * (y mod 2)`` and word ``4 * (y div 2) + (x div 4)``.
A stamp is the 4 by 2 block of pixels at x = 4i to 4i + 3 and y = 2j to 2j + 1, and covers word ``4j + i`` of all eight lanes.

Link packets
------------

Bits 1:0 of ``pri_data`` give the packet kind.
Bits that a kind does not use are ignored.

====  ====================
Kind  Packet
====  ====================
0     Primitive
1     Empty bin
2     Configuration write
3     Configuration read
====  ====================

Primitive and empty bin
^^^^^^^^^^^^^^^^^^^^^^^

=========  ================  =====================================================
Bits       Field             Meaning
=========  ================  =====================================================
1:0        kind              0 or 1
2          first             First primitive of its bin
3          last              Last primitive of its bin
13:4       bin               Bin identifier
23:14      index             Primitive index within the bin
27:24      xmin              Bounding box, inclusive, in pixels
31:28      xmax
35:32      ymin
39:36      ymax
107:40     edge 0            A (19:0), B (39:20), C (67:40), all signed
175:108    edge 1            Same layout
243:176    edge 2            Same layout
275:244    depth C           Signed, 8 fraction bits
299:276    depth A           Signed, 8 fraction bits
323:300    depth B           Signed, 8 fraction bits
351:324    reserved          Zero
=========  ================  =====================================================

An empty-bin packet uses only the kind and bin fields.
It is a whole bin without primitives, and its first and last bits are ignored.

The value of edge k at pixel (x, y) is ``A*x + B*y + C``, computed exactly.
A pixel is covered by a primitive when it lies inside the bounding box and the values of all three edges are zero or more.
The binner places pixel centres at integer coordinates and applies the top-left rule by lowering C by one on every edge that is neither a top nor a left edge, so a pixel on an edge shared by two primitives is covered by exactly one of them.
The shader rasterizer must use the same rule in pass two.

The depth of a primitive at pixel (x, y) is ``(C + A*x + B*y) >> 8``, an arithmetic shift of the exact sum, limited to the range 0 to 16,777,215.

Configuration write and read
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=========  =======  =============================================================
Bits       Field    Meaning
=========  =======  =============================================================
1:0        kind     2 (write) or 3 (read)
7:4        address  Register number
10:8       size     Write only: bytes written, 1, 2 or 4
12:11      offset   Write only: first byte written
63:32      data     Write only: register bytes in their own byte lanes
=========  =======  =============================================================

A write is taken when its size is 1, 2 or 4, its offset is a multiple of its size, it names a writable register, and, for ``SLICE_MASK``, its merged value leaves a slice in the mask.
Its byte strobes are then ``((1 << size) - 1) << offset``, with size counted in bytes, and each byte whose strobe is set takes the data byte in the same lane (bits ``8b+7:8b`` for byte ``b``).
This is the size-and-offset derivation of "Write Strobes in Bridges" (AMBA AHB, Module 9), section 4, with the size given as a byte count.
A halfword written at offset 2 therefore carries its data in bits 63:48 of the packet.
Any other write changes nothing and adds one to ``LINK_ERRORS``.

A read is answered on the survivor stream with the register as it stands after every earlier link packet (a read of ``SLICE_MASK`` just after a write to it returns the new mask, and a read of ``LINK_ERRORS`` just after a refused write counts that write).
A read is taken only while no bin is open on the link (see Bins).
A read that arrives while a bin is open is discarded and counted in ``LINK_ERRORS``, because its answer would wait behind the open bin and could stop the link.
A read of an address with no register (7 to 15) returns zero and is counted in ``LINK_ERRORS``.
A read of a register, ``SLICE_MASK`` included, is not counted unless it arrives while a bin is open.
A refused or discarded packet, a read of an address from 7 to 15 while a bin is open included, adds exactly one to ``LINK_ERRORS``.

Registers
^^^^^^^^^

=======  ===============  ======  ==============  =====================================================
Address  Name             Access  Reset           Contents
=======  ===============  ======  ==============  =====================================================
0        ``DEPTH_CTRL``   RW      ``0x00000009``  Bits 2:0 depth function, bit 3 depth write enable
1        ``CLEAR_DEPTH``  RW      ``0x00FFFFFF``  Bits 23:0 depth of a word that no primitive has written
2        ``LINK_ERRORS``  RW      0               Bits 15:0 link errors, saturating
3        ``P2_ERRORS``    RW      0               Bits 15:0 refused pass-two requests, saturating
4        ``SCRATCH``      RW      0               Bits 31:0 free
5        ``BLOCK_ID``     RO      see text        Bits 3:0 slice count, bits 31:16 ``0x5652``
6        ``SLICE_MASK``   RW      ``0x000000FF``  Bits ``NUM_SLICES``-1:0, one a slice: the slice can
                                                  take bins. New in release 1.2; see Slice mask
=======  ===============  ======  ==============  =====================================================

The reset value of ``SLICE_MASK`` has one bit set for each built slice, ``0x000000FF`` at eight slices.

Bits not listed read as zero and ignore writes.
A write to a counter sets the written bytes, so software clears a counter by writing zero.
When a write to a counter and an event that it counts fall on one edge, the write wins.
A read or write of ``P2_ERRORS`` acts when it leaves the link register, which can be long after its transfer while the link is held.
It comes after the refusals of requests sampled ``NUM_PAIRS`` (``NUM_SLICES`` / 2, the number of slice pairs) + 12 or more cycles before it leaves and before those of requests sampled after it leaves, and for the requests between the order is free.
A write to ``BLOCK_ID`` or to addresses 7 to 15 is refused and counted, and so is a write to ``SLICE_MASK`` that would leave no slice in the mask (see Slice mask).

The depth functions are never (0), less (1), equal (2), less or equal (3), greater (4), not equal (5), greater or equal (6) and always (7).
The test passes when ``new FUNCTION stored`` holds, where ``new`` is the primitive's depth and ``stored`` the word's depth.

Slice mask
^^^^^^^^^^

New in release 1.2.
``SLICE_MASK`` lets a block with a defective slice ship with that slice left out.
Bit s, for s from 0 to ``NUM_SLICES`` - 1, is set when slice s can take bins, and a slice is in the mask while its bit is set.
The slice count in ``BLOCK_ID`` is still the number of built slices, whatever the mask.

* A reset sets every bit from 0 to ``NUM_SLICES`` - 1.
* Bits ``NUM_SLICES`` to 31 read as zero and ignore writes.
* A write follows the size, offset and byte-strobe rule of every register: with a legal size and offset it is taken, and the bits of the bytes whose strobes are set take the data.
  A write with a legal size whose strobes leave byte 0 unwritten (size 1 at offset 1, 2 or 3, size 2 at offset 2) is taken, is not counted, and leaves the mask as it is.
  A write with an illegal size or offset changes nothing and is counted, as for any register.
* A write that would leave no slice in the mask, that is whose merged value has bits ``NUM_SLICES``-1:0 all zero, changes nothing and is counted in ``LINK_ERRORS``.
  Only the bits of built slices count: at six slices a write of ``0xC0`` is refused.
  The write is refused because no bin could then be dealt, and the next bin's first packet would stop the link ahead of any write that could set a bit again.
* A read returns the mask in bits ``NUM_SLICES``-1:0 and zeros above, and is not counted unless it arrives while a bin is open.

Besides which slices take bins, the mask changes only how many bins may be open and the rate.
It takes effect as every configuration register does: a bin is dealt by the mask as it stands after every earlier link packet, so a write followed in the next link clock by the first packet of a bin deals that bin by the new mask.
With k slices in the mask the binner may keep at most k bins open (see Bins), and the block depth-tests 8k pixel positions a clock (64 with all eight slices).
The tag format, the order of the stream and the pass-two latency are unchanged; a tag names the slice that took the bin, as before.

A slice whose bit clears takes no new bin, and finishes every bin that it holds: a bin open on it still takes its primitives, routed by identifier, and closes, and every bin that it holds resolves, sends its list in its place in the stream, answers pass-two requests and is freed by its release as before.
Setting the bit again lets the slice take bins from the next bin on.

With fewer slices in the mask each slot takes bins more often, so the time in which the two-bit generation catches a request sent after a release (see Pass two) is shorter.
With one slice in the mask, the slot of a released bin can take each of the next four bins on the link.

A reset of the block sets every bit again, so after each reset the binner must send the ``SLICE_MASK`` write before any packet that opens a bin (see Reset for a packet offered when the reset began).
A write taken after the reset counts, including a write that was offered before the reset and waited through it with ``pri_ready`` low; a write taken at edge E (see Reset) is dropped.

Bins
----

A bin opens with its first packet, a primitive with the first bit set or an empty-bin packet.
It closes with a primitive with the last bit set; an empty bin, or a primitive with both bits set, opens and closes at once.
A bin of N primitives therefore takes exactly N link transfers.

Up to k bins may be open at once, where k is the number of slices in ``SLICE_MASK`` (``NUM_SLICES`` after a reset; see below for a write that lowers k), each with its own identifier, and the binner may interleave their primitives in any order.
Primitives of one bin take effect in link order.
The block routes each primitive to its bin by the identifier.

When a bin opens, it is dealt to one slot of one slice, and it takes the configuration as it stands after every earlier link packet.
A slice can take a bin when its bit in ``SLICE_MASK`` is set, it has finished its reset clearing, has a free slot, has no open bin and has room in its primitive FIFO (the mask bit is new in release 1.2).
The bin goes to the first such slice counting up from the slice after the one that took the previous bin (from slice 0 after a reset), wrapping round, and takes that slice's lower free slot.
A slice out of the mask is passed over like any slice that cannot take the bin: with the mask ``0x25``, after a bin on slice 2, the next bins go to slices 5, 0, 2 and 5 while each of these can take them.
The tag on the survivor stream shows the slice, slot and generation that the bin took; the generation of a slot counts the bins that it has taken since reset, modulo 4, starting at 0.
A configuration write therefore changes only bins whose first packet comes after it, and a bin that is open at the time of the write keeps the configuration and the slice that it opened with.

Each slice holds one open bin at a time, so a bin may open only while fewer than k bins are open, with k the number of slices in the mask as it stands after every earlier link packet.
A bin that opens beyond that may find no slice that can take it, and the packets that close the others then wait behind its first packet for good, as with more than ``NUM_SLICES`` open bins.
The limit is the binner's rule, and the dealing rule above decides what the block does with a bin that breaks it.
A write of ``SLICE_MASK`` that leaves fewer slices in the mask than there are open bins is taken, and the open bins stay open and close as usual, including those on slices whose bits it cleared.
The binner then opens no bin until the count of open bins has fallen below the new k.
A block reset sets k back to ``NUM_SLICES``.

The block discards and counts in ``LINK_ERRORS``:

* a primitive without the first bit whose identifier names no open bin;
* a primitive with the first bit, or an empty-bin packet, whose identifier names an open bin.

After a reset, the block therefore discards the remainder of any bin that the binner was sending, until a bin opens again.

``pri_ready`` is low while the packet in the link register cannot be placed: a primitive whose slice has no room for it, a new bin while no slice can take it, or a read or a new bin while 16 bins and read responses wait in the order queue.
The link does not reorder packets, so one stalled packet holds the ones behind it.

Depth test
----------

For every covered pixel the slice reads the word of its bin slot, compares, and writes back, in link order.
A word that no primitive of the current bin has written has the depth ``CLEAR_DEPTH`` as taken by the bin.
When the test passes and the depth write enable is set, the word takes the primitive's depth and index.
Otherwise the word is unchanged.
The outcome at every pixel is that of testing the bin's primitives one after another in link order, however close together they hit one word.

When the bin closes and its last primitive has been tested, the slice marks a primitive as a survivor when it owns at least one pixel of the bin.

Survivor stream
---------------

For each bin the stream carries its survivors' indices in ascending order, four to a word.
Bins leave in the order in which they close on the link, and read responses leave in link order among them.
Without interleaved bins this is the order of the bins on the link.
Bins do not leave in the order in which they open, because a bin that stays open would then hold every later bin's slot until no slot was left for the packet that closes it.

=========  ===========  ==============================================================
Bits       Field        Meaning
=========  ===========  ==============================================================
0          kind         0 survivor word, 1 read response
1          first        First word of the bin
2          last         Last word of the bin
8:3        tag          Slice (2:0), slot (3) and generation (5:4) of the bin
18:9       bin          Bin identifier
19         reserved     Zero
30:20      place 0      Index (9:0) and valid (10)
41:31      place 1      Same layout
52:42      place 2      Same layout
63:53      place 3      Same layout
=========  ===========  ==============================================================

Places fill from place 0, and only the last word of a bin may have places without a valid index.
A place without a valid index holds zero.
A bin without survivors, empty bins included, sends one word with first and last set and no valid place.

A read response has kind 1, first and last set, the register address in bits 11:8, and the register in bits 63:32.
Its other bits are zero.

``sur_valid`` stays high and ``sur_data`` stays unchanged until the word is taken.
The stream sends one word a clock while ``sur_ready`` is high and words are ready.

Pass two
--------

The shader rasterizer sends one request a clock at most, with no backpressure.

=========  ========  ==============================================================
Bits       Field     Meaning
=========  ========  ==============================================================
0          valid     A request is present
1          release   The shader has finished with this bin
7:2        tag       Tag of the bin, as sent on the survivor stream
12:8       word      Word of the quad pair (stamp number)
22:13      index     Primitive index
30:23      cover     Coverage of the quad pair, one bit a lane
63:31      reserved  Zero
=========  ========  ==============================================================

A request presented in cycle t is answered on ``p2_mask`` in cycle t + 10.
Bit l of the mask is set when bit l of cover is set, the word of lane l is owned by a primitive with the requested index, and the tag names a bin that can answer.
The two quads of the pair are lanes 0, 1, 4 and 5 (the left quad) and lanes 2, 3, 6 and 7 (the right quad).
``p2_mask`` is zero in every cycle that answers no request.

A bin answers from the end of its resolve until its release.
Its first survivor word leaves after the resolve has ended, so every request sent after that word has appeared on ``sur_data``, and before the release, is answered, even while the rest of the list is still streaming.
A request whose tag names a slot with another generation, or a bin that cannot answer, returns zero and adds one to ``P2_ERRORS``.

A release frees the bin's slot once its whole list has left the slice that holds it, which can be some cycles before the list's last word leaves the block.
A release that arrives before that is held, and either order gives the same result: the list leaves whole, and the slot takes no new bin until it has left the slice.
A request with the release bit is answered like any other, and releases its bin after it.
The release bit counts only in a request with the valid bit set, so a release alone is a request with no cover bits.
A bin without survivors needs no release, and is freed when its word has left.
A release for a bin that cannot answer is ignored and counted.
A second release for a bin whose release is already held changes nothing and is not counted.
The shader must send nothing with a tag after its release.
A request that breaks this rule is answered while the slot has not yet been freed and is refused and counted once it has, and the shader cannot see which, because the slot is freed inside the block.
The two-bit generation catches such a request only while its slot has taken at most three more bins, since the fourth bin that the slot takes has the released bin's tag and can answer it.

Requests do not change the tile buffer, so requests to one word may come in any order and in consecutive cycles.

Reset
-----

``rst_n`` must be held low for at least 16 cycles.
A reset of the block alone drops every bin in flight, returns every register to its reset value and restarts tag generations at zero.

Let edge E be the first edge at which ``rst_n`` is sampled low.

* ``pri_ready`` is low in every cycle after edge E, so no packet is taken from edge E + 1 on.
* ``sur_valid`` is low and ``p2_mask`` is zero in every cycle after edge E + 3, even in the middle of a bin's list.

The east outputs take three more cycles, because the reset reaches the east end of the block through the spine's stations.
In those three cycles the stream may still offer and send words of the lists in flight, and ``p2_mask`` may still carry answers to requests sent before the reset.
These are ordinary words and answers of bins that the reset then drops.
A pass-two request sampled from edge E until ``rst_n`` is sampled high again is dropped and not counted.
One sampled after that and before ``pri_ready`` rises returns zero, and whether it adds to ``P2_ERRORS`` is free.

These conditions hold until the block has cleared its tile buffers and bitmaps.
``pri_ready`` is high by the 48th edge after the first edge that samples ``rst_n`` high, and a packet may be taken in the first cycle in which it is high.
A packet taken at edge E is dropped.
``pri_valid`` may fall while ``pri_ready`` is low, and the block then takes nothing.
A packet that opens a bin and was offered when the reset began must be withdrawn in this way or held back behind the ``SLICE_MASK`` write, because it would otherwise be taken as soon as ``pri_ready`` rises and dealt by the reset mask (see Slice mask).

The shader rasterizer must forget every tag that it received before the reset and send no request with one after ``rst_n`` rises, because the tags of new bins restart at generation zero and an old request would be answered from a new bin.
Shader dispatch must likewise drop a partial list, since the block does not complete it.
