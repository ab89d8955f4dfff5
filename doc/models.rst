Models
======

The bin lifecycle and the depth-test read-modify-write pipeline are checked with two Murphi models before their RTL is written, and the block as a whole is described by a Python reference model that also writes the directed test vectors.
The Murphi models are in ``model/lifecycle.m`` and ``model/rmw.m``, and the reference model is ``model/vru_model.py`` with its cases in ``model/cases.py``.

Bin lifecycle model
-------------------

The lifecycle model is the block at two slices of two slots, with five bins, one more than there are slots, so that a bin must wait for a slot and a slot is dealt a second time.
Since release 1.2 it also has the slice mask (``SLICE_MASK``), written by the binner at any point of the link stream; the variants whose names begin with ``lifecycle_mask`` check it (see Slice mask below), and the others send no mask write.
Every agent is a set of rules, and every message between them either goes through a queue or is handled by a procedure that raises an error when the receiving state does not expect it.

======================  ===============================================================================
Agent                   Messages
======================  ===============================================================================
Binner                  First primitive (with or without last), last primitive, configuration read,
                        mask write of any value. A packet is held on the link until the spine takes it.
                        A bin opens only while fewer bins are open than the mask has slices.
Spine                   Deal with tag and generation by the mask, last primitive to the slot, order
                        queue of tags and read responses, grant to the slot at the head of the queue,
                        mask write taken or refused
Slice slot              Resolve end with 0, 1 or 2 survivor words, survivor words and list end,
                        slot freeing after list end and release, or after list end alone without survivors
East buffer, dispatch   Two-word buffer, checked against the link order
Shader rasterizer       Release carrying a request (early or after the whole list), one late message
                        (request or release) for a bin that it has finished with, two-entry pass-two link
Block reset             Drops every bin, restarts generations, sets every mask bit, the shader forgets
                        its tags
======================  ===============================================================================

The checks are the following.

=========  ==================================================================================================
Property   Check
=========  ==================================================================================================
Ownership  A deal finds its slot free in the slice, and the spine never sees a slot free that a slice holds.
           A pass-two request is answered only by the bin that sent the tag, and a request of a live bin is
           never refused. A bin is dealt only to a slice in the mask as the binner last wrote it, that is
           the mask after every earlier link packet.
Data       Dispatch receives each bin's words once, numbered from zero, with first and last on the right
           words, and at the end of the run every bin not dropped by a reset has arrived whole and every slot
           is free.
Order      Bins and read responses reach dispatch in the order that the spine fixed on the link.
Deadlock   A state without an enabled rule is an error (stuck detection), because every agent has a bounded
           amount of work and the only state that ends a run is the one in which all of it is done.
=========  ==================================================================================================

Covers confirm that every passing run reaches a second bin opened inside an open one, a slot dealt a second time, a release held while the list streams, a late message refused, and a late message arriving at a slot that has since been dealt again.
The mask variants also reach a refused mask write, an open bin on a slice whose bit has cleared, a packet taken while more bins are open than the mask has slices, a bin closing on a masked slice, a list streaming from one, and a release reaching one; in the variants without mask writes these covers hold at once.

An empty bin is a bin that closes at its first packet and resolves with no survivors.
The model leaves out primitives between the first and the last of a bin, the primitive FIFO and its credits, configuration writes, plain pass-two requests (a release carries one), and the delay of ``slot_freed``, which can only hold the dealer back.
Resets are checked at four bins, because five bins with a reset take longer than the five-minute limit.
A late message is sent at any time after the release, but one that arrives when four or more bins have been sent after its own and a bin of its generation holds its slot is dropped, because the specification promises to catch it only until its slot has taken three more bins (see Slice mask below).
Two reads are checked at three bins, and the five-bin run has one read, because five bins with two reads took 214 seconds on four threads, too close to the limit.

Findings and decisions
^^^^^^^^^^^^^^^^^^^^^^

The model found that streaming bins in the order of their first packets deadlocks.
Bin A opens on slice 0 and stays open, bins B and C open and close on slice 1, and bin D is offered.
Slice 0 cannot take D because A is in pass one there, slice 1 cannot take it because B and C wait behind A in the order queue, and A cannot close because its last primitive is behind D on the link.
At full size the same happens when 15 bins open while an earlier bin stays open, and the binner is free to do so.
The model therefore streams bins in the order in which they close, that is the order of their last packets on the link, where a single-packet bin closes at its only packet.
Read responses keep their link order among the bins, and since a read is taken only while no bin is open, it leaves after every bin that opened before it.
A closed bin then waits only for bins that closed before it, which need nothing more from the link, and every run with this rule passes.
The survivor stream section of the interface specification must be changed to this order.

The refusal of configuration reads inside an open bin is what keeps the order queue from blocking the link when bins leave in first-packet order.
With one read entry in the order queue, a bin opens, a read is taken behind it, and a second read stalls the link in front of the bin's last primitive.
The model finds that deadlock without the refusal and none with it.
With bins leaving in close order a read never waits for an open bin, and the model passes with or without the refusal.
The refusal stays as specified, because it costs nothing and keeps the read answer clear of open bins.

A shader that keeps its tags through a block reset sends a request with an old tag that names the first new bin dealt after the reset (same slice, slot and generation zero), and that bin answers it.
This confirms the rule that the shader forgets every tag at a reset.

Slice mask
^^^^^^^^^^

The binner writes ``SLICE_MASK`` with any of the four values of two bits at any point of the link stream: inside open bins, while a masked slice holds bins in pass one, resolving, streaming or waiting for its release, and (in ``lifecycle_mask_reset``) around a block reset, where a write on the link at the reset edge is either dropped or taken after the reset.
The spine refuses a write of zero, and the binner, knowing the rule, keeps its own view of the mask, from which it takes k and by which the check above confirms each deal.
The binner obeys the open-bin limit, so a write that lowers k while two bins are open leaves them open and stops new bins until one has closed.
A slice whose bit clears finishes its bins through the rules of every slice, and the end-of-run checks require every list sent whole and every slot freed.

The model leaves out the mask's byte strobes and unwritable bits (a taken write that leaves the mask as it is, as one whose strobes miss byte 0, is a write of the mask's own value, which the model includes), more than two slices, and configuration reads of the mask, which are reads like any other.
The mask variants run at four bins with two writes and no read, at three bins with two writes and one read, and at three bins with two writes and a reset.
Five bins with one mask write were stopped unfinished after 230 seconds on four threads with 39 million states, and four bins with two writes and a read after 200 seconds.

The model found four counterexamples on the way, each kept as a variant or a rule:

* ``lifecycle_mask_open_limit``: a binner that opens bins up to ``NUM_SLICES`` whatever the mask deadlocks.
  Bin A opens on slice 0 and stays open, the mask is written to slice 0 alone, and the first packet of bin B finds no slice (slice 1 is out of the mask and slice 0 holds an open bin), so the link stops ahead of A's last primitive.
  Hence the open-bin limit of k bins.
* ``lifecycle_mask_empty``: a spine that takes a write of zero deadlocks at the next bin's first packet, which no slice can take, ahead of any write that could set a bit again.
  Hence the refusal.
* ``lifecycle_mask_reset_offered``: a binner that takes the mask to be all ones after a reset deadlocks when its write of slice 0 alone waited through the reset on the link and was taken after it.
  The binner opens two bins, and the second finds no slice.
  Hence the rule that a write taken after the reset counts, including one offered before it, while a write taken at the reset edge is dropped.
* With the mask at one slice, empty bins free their slot as soon as their word has left, so one slot takes the next four bins; a request sent after the release of the first of them, with its tag, was answered by the fifth, which had the same generation (the error "pass-two request answered by another bin").
  This is the two-bit generation's known limit, reached sooner with fewer slices in the mask.
  The model now leaves out late messages that arrive beyond it (see above), and the interface specification states how soon it is reached.

The other decisions taken while writing the model are these.

* The dealer gives a bin to the first slice from the round-robin pointer that has a free slot and no open bin. A second bin may be dealt to a slice as soon as the first has closed on the link, and its primitives queue behind in the FIFO.
* A release that arrives while the bin's release is already held is answered like any request and changes nothing. It is not counted, because the bin can still answer.
* The two-bit generation catches a late message only until its slot has been dealt three more bins. The model drops a late message that arrives when four or more bins have been sent after its bin and a bin of its generation holds its slot, and the shader must send nothing with a tag after its release.
* A slot without survivors is freed when its one word has left the slice, and a slot with survivors when its last word has left the slice and its release has arrived.

Depth-test pipeline model
-------------------------

The pipeline model is one word of one lane, clocked one edge per rule, with stamps or bubbles in any pattern, depths 0 to 2 with a clear depth of 3, two primitive indices, every depth function and both settings of the depth write enable.
A stamp that enters the address stage in cycle t occupies the following stages.

=====  ===================  ==================================================================
Cycle  Stage                Action
=====  ===================  ==================================================================
t      Address              Address to the macro
t+1    Macro read           The macro takes the read at the edge that ends the cycle
t+2    Read register        The word is captured at the edge that ends the cycle
t+3    Forward and compare  The youngest forwarded write, else the read word, is tested
t+4    Write                The macro takes the write at the edge that ends the cycle
=====  ===================  ==================================================================

A read and a write of the same word at one edge return the old word.
A stamp in the compare stage therefore misses the write of each of the three stamps ahead of it, and takes the youngest of these three entries:

* the write stage (the stamp one ahead, back to back),
* the write that landed at the previous edge (two ahead, one bubble between),
* the write that landed at the same edge as its own read (three ahead, two bubbles between).

A stamp whose test fails writes nothing, so it is not a forward entry.
There are no stalls in this pipeline.
Every compare result is checked against a sequential reference updated when the stamp enters the pipeline, and the stored word is checked against it whenever the pipeline is empty.
Covers confirm that the youngest entry is each of the three, and that no entry is in flight.

With only the write stage forwarded (the youngest write in flight), the model finds the stale-depth case.
The depth function is less, stamp A (depth 0, index 0) is followed by a bubble and stamp B (depth 0, index 1) on the same word.
B reads the word before A's write lands and compares after it has landed, so it sees the clear depth, passes and takes the word for index 1, while sequential testing leaves it with index 0.

The model leaves out other words and lanes (the address comparison of the forward entries), the resolve write-back at the end of a bin, and pass-two reads.

Results
-------

``make model`` builds and runs every variant with 8 verifier threads (``MODEL_THREADS``) and a limit of 300 seconds each.
A variant passes when its output contains the expected line, which is "No error found" for the rules of the design and the error that it exists to show for the others.
The figures below are from ``make model MODEL_THREADS=4`` on the release 1.2 model, with every variant run one after another.

=============================  ===================================  ============================  ==========  ========
Variant                        Change from the base model           Expected and found            States      Time (s)
=============================  ===================================  ============================  ==========  ========
lifecycle                      none (5 bins, 1 read)                No error found                31,753,557  186
lifecycle_reset                4 bins, 1 reset                      No error found                5,830,733   38
lifecycle_first_order          first-packet order, no reads         deadlock                      1,247       0
lifecycle_first_order_reads    3 bins, 2 reads, first-packet order  No error found                148,812     0.7
lifecycle_reads_in_bin         as above, reads not refused          deadlock                      169         0
lifecycle_reads_close_order    3 bins, 2 reads, reads not refused   No error found                388,729     1.8
lifecycle_keep_tags            3 bins, 1 reset, tags kept           answered by another bin       431         0
lifecycle_mask                 4 bins, no read, 2 mask writes       No error found                13,500,991  77
lifecycle_mask_reads           3 bins, 1 read, 2 mask writes        No error found                3,330,122   16
lifecycle_mask_reset           3 bins, no read, 2 mask writes,      No error found                1,849,627   12
                               1 reset
lifecycle_mask_open_limit      3 bins, 1 mask write, bins open up   deadlock                      320         0
                               to ``NUM_SLICES``
lifecycle_mask_empty           3 bins, 1 mask write, a write of     deadlock                      70          0
                               zero taken
lifecycle_mask_reset_offered   3 bins, 1 mask write, 1 reset, the   deadlock                      4,444       0
                               binner's mask all ones after it
rmw                            none                                 No error found                9,113,216   45
rmw_youngest_only              write stage forwarded alone          differs from sequential       130,445     0.2
=============================  ===================================  ============================  ==========  ========

The state counts of the failing variants change from run to run, because they depend on which thread finds the error first.
The whole target took about seven minutes on four threads, most of it in ``lifecycle``; the variants without mask writes reach the same state counts as in release 1.1.1.

Reference model
---------------

The reference model takes link packets one at a time and gives the survivor stream.
It has no clock, so a bin is tested and resolved when it closes and its words join the stream at once, in close order.
It keeps the configuration registers with their strobes, counters and saturation, the configuration that each bin takes when it opens, the link errors, the sequential depth test at every covered pixel, the survivor lists and their packing, and read responses.
Pass two is modelled for a bin named by its record rather than its tag, with masks, releases held until the list has been taken, zero-survivor bins freed when their word is taken, refusals counted in ``P2_ERRORS``, and a configuration write given with a request taking effect after the request's refusal, one of the orders that the interface specification allows (Registers).

An empty-bin packet whose identifier names an open bin is discarded and counted like a first primitive of an open bin.

Since release 1.2 the model keeps ``SLICE_MASK`` at address 6, reset to one bit a built slice, written by the same strobe rule as the other registers, with a write refused and counted when bits ``NUM_SLICES``-1:0 of the merged value are all zero, and read back without a count; reads and writes of addresses 7 to 15 are counted.
It deals each bin by the mask: the bin's ``slice`` is the first slice from the one after the previous bin's that is in the mask and holds no open bin.
That is the slice that the block gives it whenever every such slice has a free slot and room in its FIFO, which depend on timing that the model does not have, so the vectors still write tags as zero.
A packet that would open a bin while as many bins are open as the mask has slices (``NUM_SLICES`` with every bit set) raises an error in the model, because the binner must never send it.
``Block(num_slices=6)`` builds the model of a block with fewer slices, for the mask's built bits and ``BLOCK_ID``.
``Block(release="1.1.1")`` gives the register map of release 1.1.1, in which address 6 has no register.

Test vectors
------------

``python3 model/vru_model.py vectors tests/cases`` (``make vectors``) writes the files below, and the target fails unless they equal the committed ones.
The committed cases are written with the register map of release 1.2 (``--release 1.2``, its default), in which ``SLICE_MASK`` stands at address 6; ``--release 1.1.1`` gives the map of the earlier releases.
Only the strobe case touches address 6, and it is named ``config_strobes_mask`` since release 1.2: against release 1.1.1's ``config_strobes`` four of its 34 words differ (lines 10, 13, 17 and 27 of the expected file): the read of ``LINK_ERRORS`` after the refused writes and its read in the sweep of all 16 addresses give 18 instead of 19, because the write of ``0xFFFFFFFF`` to address 6 is now taken; the read of address 6 gives ``0x000000FF`` instead of zero; and the read of ``LINK_ERRORS`` after its byte 1 is written gives ``0x121B`` instead of ``0x121D``, because neither the write nor the read of address 6 is counted.
The files are plain hexadecimal and cannot carry a comment.
``NAME.link.hex`` has one 352-bit link packet a line as 88 hexadecimal digits, most significant first.
``NAME.expect.hex`` has one 64-bit stream word a line as 16 digits, in stream order.
The tag (bits 8:3) of a survivor word cannot be predicted and is written as zero, so the testbench must ignore those bits in words of kind 0.
Read responses are exact.

=======================  =====  =====  =================================================================================
Case                     Link   Words  Contents
=======================  =====  =====  =================================================================================
random_workload          178    48     40 bins with up to three open at once, five empty bins, random triangles under
                                       six depth functions (all but greater and greater or equal) and several clear
                                       depths, the depth write enable off once, and five reads, three of them refused
                                       inside open bins
config_strobes_mask      75     34     Every size and offset on ``SCRATCH``, every refused write, reads of all 16
                                       addresses, counter writes, and bins that keep the configuration they opened with
open_bin_holds_slots     47     38     One bin held open while 36 bins pass (``lifecycle_first_order``)
read_in_open_bin         6      3      Two reads inside an open bin, refused and counted (``lifecycle_reads_in_bin``)
stamps_then_repeat       92     31     A primitive over 1 to 8 stamps, then one on its first stamp at the same depth,
                                       under every depth function (``rmw_youngest_only``)
=======================  =====  =====  =================================================================================

The counterexample of ``lifecycle_keep_tags`` needs a reset and pass-two requests, which these files cannot express, so it stays for the testbench.
So do those of the mask variants, which need tags, a stalled ``pri_ready``, a reset or pass-two requests, and the vectors of release 1.2's register map, which the locked cases do not have.

Self-test
---------

``make model-test`` runs ``model/test_model.py``, which checks hand-worked cases: the written value for every size and offset and every refused write, counter saturation and clearing, coverage of pixels on edges shared by two triangles under the top-left rule, the eight depth functions and short sequences of them, plane depth and its limits, survivor packing and order, close order with reads, link errors, and pass-two masks, releases and refusals.
For the slice mask it checks the reset value at eight, six and one slices and after a reset, writes by size and offset (those whose strobes miss byte 0 taken without a change, illegal ones counted), the refused write that would leave no slice (``0xC0`` at six slices included), reads of address 6 uncounted and of 7 to 15 counted, writes to ``BLOCK_ID`` and 7 to 15 refused, the map of release 1.1.1, dealing by the mask from the slice after the previous bin's and past a slice with an open bin, a write followed by a bin, the open-bin limit, and a lowered mask whose open bins on cleared slices close and stream.
It was seen to fail on bad inputs: with the strobes shifted by the wrong offset one test failed, without the top-left rule three coverage tests failed, and with less tested as less or equal the depth-function test failed.
``make vectors`` was seen to fail when the generator's seed was changed.
