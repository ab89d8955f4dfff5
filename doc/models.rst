Models
======

The bin lifecycle and the depth-test read-modify-write pipeline are checked with two Murphi models before their RTL is written, and the block as a whole is described by a Python reference model that also writes the directed test vectors.
The Murphi models are in ``model/lifecycle.m`` and ``model/rmw.m``, and the reference model is ``model/vru_model.py`` with its cases in ``model/cases.py``.

Bin lifecycle model
-------------------

The lifecycle model is the block at two slices of two slots, with five bins, one more than there are slots, so that a bin must wait for a slot and a slot is dealt a second time.
Every agent is a set of rules, and every message between them either goes through a queue or is handled by a procedure that raises an error when the receiving state does not expect it.

======================  ===============================================================================
Agent                   Messages
======================  ===============================================================================
Binner                  First primitive (with or without last), last primitive, configuration read.
                        A packet is held on the link until the spine takes it.
Spine                   Deal with tag and generation, last primitive to the slot, order queue of tags
                        and read responses, grant to the slot at the head of the queue
Slice slot              Resolve end with 0, 1 or 2 survivor words, survivor words and list end,
                        slot freeing after list end and release, or after list end alone without survivors
East buffer, dispatch   Two-word buffer, checked against the link order
Shader rasterizer       Release carrying a request (early or after the whole list), one late message
                        (request or release) for a bin that it has finished with, two-entry pass-two link
Block reset             Drops every bin, restarts generations, the shader forgets its tags
======================  ===============================================================================

The checks are the following.

=========  ==================================================================================================
Property   Check
=========  ==================================================================================================
Ownership  A deal finds its slot free in the slice, and the spine never sees a slot free that a slice holds.
           A pass-two request is answered only by the bin that sent the tag, and a request of a live bin is
           never refused.
Data       Dispatch receives each bin's words once, numbered from zero, with first and last on the right
           words, and at the end of the run every bin not dropped by a reset has arrived whole and every slot
           is free.
Order      Bins and read responses reach dispatch in the order that the spine fixed on the link.
Deadlock   A state without an enabled rule is an error (stuck detection), because every agent has a bounded
           amount of work and the only state that ends a run is the one in which all of it is done.
=========  ==================================================================================================

Covers confirm that every passing run reaches a second bin opened inside an open one, a slot dealt a second time, a release held while the list streams, a late message refused, and a late message arriving at a slot that has since been dealt again.

An empty bin is a bin that closes at its first packet and resolves with no survivors.
The model leaves out primitives between the first and the last of a bin, the primitive FIFO and its credits, configuration writes, plain pass-two requests (a release carries one), and the delay of ``slot_freed``, which can only hold the dealer back.
Resets are checked at four bins, because five bins with a reset take longer than the five-minute limit.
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

The other decisions taken while writing the model are these.

* The dealer gives a bin to the first slice from the round-robin pointer that has a free slot and no open bin. A second bin may be dealt to a slice as soon as the first has closed on the link, and its primitives queue behind in the FIFO.
* A release that arrives while the bin's release is already held is answered like any request and changes nothing. It is not counted, because the bin can still answer.
* The two-bit generation catches a late message only until its slot has been dealt three more bins. The model sends late messages only for the most recent bins, and the shader must send nothing with a tag after its release.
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

``make model`` builds and runs every variant with 8 verifier threads and a limit of 300 seconds each.
A variant passes when its output contains the expected line, which is "No error found" for the rules of the design and the error that it exists to show for the others.

=============================  ===================================  ============================  ==========  ========
Variant                        Change from the base model           Expected and found            States      Time (s)
=============================  ===================================  ============================  ==========  ========
lifecycle                      none (5 bins, 1 read)                No error found                31,753,557  89
lifecycle_reset                4 bins, 1 reset                      No error found                5,830,733   17
lifecycle_first_order          first-packet order, no reads         deadlock                      884         0
lifecycle_first_order_reads    3 bins, 2 reads, first-packet order  No error found                148,812     0.3
lifecycle_reads_in_bin         as above, reads not refused          deadlock                      259         0
lifecycle_reads_close_order    3 bins, 2 reads, reads not refused   No error found                388,729     0.8
lifecycle_keep_tags            3 bins, 1 reset, tags kept           answered by another bin       3,950       0
rmw                            none                                 No error found                9,113,216   24
rmw_youngest_only              write stage forwarded alone          differs from sequential       97,573      0.1
=============================  ===================================  ============================  ==========  ========

The state counts of the failing variants change from run to run, because they depend on which thread finds the error first.
The whole target took under three minutes, and the times doubled when the machine was busy with other work.

Reference model
---------------

The reference model takes link packets one at a time and gives the survivor stream.
It has no clock, so a bin is tested and resolved when it closes and its words join the stream at once, in close order.
It keeps the configuration registers with their strobes, counters and saturation, the configuration that each bin takes when it opens, the link errors, the sequential depth test at every covered pixel, the survivor lists and their packing, and read responses.
Pass two is modelled for a bin named by its record rather than its tag, with masks, releases held until the list has been taken, zero-survivor bins freed when their word is taken, refusals counted in ``P2_ERRORS``, and a configuration write given with a request winning over the count.

An empty-bin packet whose identifier names an open bin is discarded and counted like a first primitive of an open bin.
A packet that would open more than ``NUM_SLICES`` bins raises an error in the model, because the binner must never send it.

Test vectors
------------

``python3 model/vru_model.py vectors tests/cases`` (``make vectors``) writes the files below, and the target fails unless they equal the committed ones.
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
config_strobes           75     34     Every size and offset on ``SCRATCH``, every refused write, reads of all 16
                                       addresses, counter writes, and bins that keep the configuration they opened with
open_bin_holds_slots     47     38     One bin held open while 36 bins pass (``lifecycle_first_order``)
read_in_open_bin         6      3      Two reads inside an open bin, refused and counted (``lifecycle_reads_in_bin``)
stamps_then_repeat       92     31     A primitive over 1 to 8 stamps, then one on its first stamp at the same depth,
                                       under every depth function (``rmw_youngest_only``)
=======================  =====  =====  =================================================================================

The counterexample of ``lifecycle_keep_tags`` needs a reset and pass-two requests, which these files cannot express, so it stays for the testbench.

Self-test
---------

``make model-test`` runs ``model/test_model.py``, which checks hand-worked cases: the written value for every size and offset and every refused write, counter saturation and clearing, coverage of pixels on edges shared by two triangles under the top-left rule, the eight depth functions and short sequences of them, plane depth and its limits, survivor packing and order, close order with reads, link errors, and pass-two masks, releases and refusals.
It was seen to fail on bad inputs: with the strobes shifted by the wrong offset one test failed, without the top-left rule three coverage tests failed, and with less tested as less or equal the depth-function test failed.
``make vectors`` was seen to fail when the generator's seed was changed.
