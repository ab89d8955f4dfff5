Slice partition ports
=====================

``vru_slice`` is hardened once and placed eight times.
Every input below except ``clk``, ``scan_en`` and ``scan_in`` is captured by a register next to its pin, and every output comes from a register next to its pin.
``slice_id`` is tied to a constant at each instance and needs no register.

====================  ====  =====  ============================================================
Port                  Dir   Width  Function
====================  ====  =====  ============================================================
``clk``               in    1      Clock
``rst_n``             in    1      Reset from the spine, active low, already pipelined there
``scan_en``           in    1      Scan shift enable, also the clock gates' test enable
``scan_in``           in    8      Scan chain inputs
``scan_out``          out   8      Scan chain outputs
``slice_id``          in    3      Position of the slice, 0 to 7, west to east
``bcast_valid``       in    1      A primitive or empty bin is on ``bcast_data``
``bcast_data``        in    358    Broadcast word (below)
``fifo_pop``          out   1      One primitive FIFO entry was freed (a credit for the spine)
``ready``             out   1      Reset clearing is done
``slot_freed``        out   1      A slot was freed in this cycle
``slot_freed_slot``   out   1      Which slot
``grant_valid``       in    1      The spine lets the bin of ``grant_tag`` stream
``grant_tag``         in    6      Tag of the bin that this slice may stream next
``sur_valid``         out   1      A survivor word is on ``sur_data``
``sur_data``          out   64     Survivor word, as on the block's survivor stream
``sur_ready``         in    1      The spine can take words
``p2_req``            in    31     Bits 30:0 of a pass-two request
``p2_mask``           out   8      Mask, 4 cycles after the request reaches the slice pins
``p2_error``          out   1      The request answered in this cycle was refused
====================  ====  =====  ============================================================

Broadcast word
--------------

Bits 323:0 are bits 323:0 of the link packet (kind, first, last, bin, index, box, edges and depth plane).
Bits 326:324 are the bin's depth function, bit 327 its depth write enable, bits 351:328 its clear depth, and bits 357:352 its tag.
A slice takes a word whose tag names its own ``slice_id``.
The spine sends the configuration with every word of a bin, and the slice uses the copy that came with the bin's first word.
An empty bin is one word of kind 1.

Credits and handshakes
----------------------

After reset the spine holds 16 credits for each slice, spends one for each word that it sends, and gets one back for each ``fifo_pop``.
A slice sends a survivor word only while the registered copy of ``sur_ready`` is high, so the spine must take up to two words after it lowers ``sur_ready``.
A slice streams the slot named by ``grant_tag`` while ``grant_valid`` is high and the tag's generation is that slot's, and it stops after the bin's last word.
The spine grants one bin a slice at a time, in the order of its queue, and its stations keep the words of different bins in that order.

Slot lifecycle
--------------

The spine marks a slot busy when it deals a bin to it and free again on ``slot_freed``.
The slice frees a slot when its list has left the slice and its release has arrived, or, for a bin without survivors, when its one word has left.
The slice checks the generation of every pass-two request and release, and raises ``p2_error`` with the zero mask of each refused request.
A slice answers or refuses the requests whose slice field is its own ``slice_id``, and the slice whose ``slice_id`` is ``NUM_SLICES`` - 1 also refuses every request and release whose slice field is ``NUM_SLICES`` or more, at the latency of its other refusals, so that a tag that names a slice that is not built is counted once.
