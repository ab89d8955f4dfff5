Douro-VRU design specification
==============================

Douro-VRU resolves visibility for 16 by 16 pixel bins in a mobile GPU.
The binner sends the primitives of each bin, the block keeps the nearest depth and primitive index at every pixel, and it returns, in the order in which the bins close on the link, the sorted list of primitives that still own a pixel.
In pass two the shader rasterizer asks which pixels of a quad pair each surviving primitive owns, and receives an 8-bit shade mask after a fixed latency.
The GPU carries two of these blocks.

The block is built in ASAP7 for one clock of 1.4 GHz.
It has a spine and ``NUM_SLICES`` identical slices, eight as planned, each hardened once and placed in every position.
What is seen at the ports is specified in the interface specification; this document covers the structure, the floorplan, the clocking and the budgets.

Levels and names
----------------

=========================  ==============================================
Item                       Name
=========================  ==============================================
Top level                  ``vru``
Hardened partition         ``vru_slice``, instances ``g_slice[s].u_slice``
Spine                      ``vru_spine``, flat inside ``vru``
Clock                      ``clk``, 0.714 ns
Reset                      ``rst_n``, synchronous, active low
Modes                      ``func`` (0.714 ns) and ``shift`` (scan shift, 10 ns)
Sizing parameter           ``NUM_SLICES`` in ``vru_pkg``, even, 4 to 8
=========================  ==============================================

Slice ``s`` sits in pair ``s/2``, counted from the west.
Even slices lie south of the spine in orientation R0 and odd slices north of it in MX, so one abstract and one constraint set serve all of them.

Rate
----

Each slice depth-tests one 4 by 2 stamp, eight pixels, per clock.
Eight slices therefore test 64 pixels per clock, which at 1.4 GHz is 89.6 Gpixel/s.
The pixel rate scales with the slice count.

Full rate needs every slice busy, which holds when:

* the link delivers primitives at least as fast as the slices consume them: with one primitive a clock and eight slices, a primitive must walk eight stamps on average;
* the single pass-two link keeps up: each request costs one link clock, so a bin needs at least eight stamps of pass one for each request;
* a slot is turned around (resolve, compaction, streaming and release) in less time than the other slot's pass one.

The link interleaves up to one open bin for each slice in ``SLICE_MASK`` (``NUM_SLICES`` after a reset), so a bin of any length keeps only its own slice busy and the others are fed beside it.
The link is in order, so a primitive for a slice whose FIFO is full holds back the packets behind it for other slices.
Where the binner picks among its open bins at random, each slice's share of the link wanders, and its FIFO has to absorb that walk.
With 16 entries the slices idled about 6% of the time on the interleaved workload, most of it with an empty FIFO while the link waited on another slice's full one.
The rate follows the binner's random picks: over seeds 1 to 256 of the testbench the block reaches 57.32 to 60.55 pixels a clock on that workload, median 59.09, and no seed reaches 60.8 (runs/interleaved_rate.rst).
These figures describe that sample alone; a seed outside it can fall lower, so no rate is given as one that every seed reaches.
A FIFO of 40 entries reached 60.8 pixels a clock on seeds 1 to 4 of the testbench (61.2 to 62.1), at 44% more standard-cell area in the slice, and a dealer that prefers a slice whose FIFO has drained gained nothing (runs/interleaved_rate.rst).
The sustained workload of the testbench meets these conditions with bins of 16 primitives of 16 stamps, about 32 pass-two requests a bin, and bins of 32 primitives sent interleaved.

The interleaved workload follows the sustained one in the same run.
It sends 380 bins of 32 to 48 primitives (uniform), each primitive a triangle in a box 16 pixels wide and 8 high, so 16 stamps.
At most eight bins are open.
At each step the binner opens a new bin when none is open, and otherwise, while fewer than eight are open and bins remain, with probability 1/4; else it sends the next primitive of an open bin picked uniformly at random.
Each bin with survivors gets 32 pass-two requests, one a clock to the oldest such bin from the clock in which its first survivor word appears, and the last carries the release.
``sur_ready`` is always high, and the link carries no reads, writes or empty bins.
The rate is 8 pixel positions for every stamp of every box that the link takes, over the clocks from the transfer of the part's 257th packet to its last.

Slice
-----

A slice holds two bin slots.
A slot is owned by one bin from its deal to its release and goes through pass one, resolve, then compaction and streaming, with pass two open alongside them.
While one slot is in pass one the other can be in any later phase.

==================  ============================================================================
Unit                Function and pipeline
==================  ============================================================================
Port registers      Every input and output of the partition, next to its pin
Primitive FIFO      16 entries of flops, each tagged with its slot, with first and last flags and the bin's configuration
Rasterizer          Setup of the next primitive overlapped with the last stamp of the current one; walks the stamps that meet the bounding box, one a clock; evaluates the three edge functions and the depth plane at eight pixels in two stages
Depth test          Eight lanes of read-modify-write into the slot's eight macros: address, macro read, read register, forward and compare, write
Tile buffer         16 ``fakeregfile_32x46`` (one read and one write port), eight a slot, one a lane
Resolve scan        Reads the 32 words of every lane in 32 clocks, sets bitmap bit ``index`` for every valid word, and writes back owned = valid and valid = 0
Bitmap              1,024 flops a slot, eight set ports; each 32-bit word is cleared as the compactor loads it
Compactor           32 windows of 32 bits; the window loop takes the lowest four set bits and clears them in one cycle; a packer writes four ascending indices a word
Survivor list       One ``fakeram_256x64`` (single port) a slot
Survivor output     Reads the list one word a clock when the spine grants the bin
Pass-two test       Reads word ``w`` of the tagged slot and returns owned, index equal and covered, lane by lane
==================  ============================================================================

Tile-buffer word
^^^^^^^^^^^^^^^^

=====  ================================================
Bits   Field
=====  ================================================
23:0   Depth
33:24  Primitive index
34     Valid: written in the current pass one
35     Owned: set by the resolve scan
45:36  Tied to zero
=====  ================================================

The resolve scan leaves every word with valid = 0, which clears the slot for its next bin without a separate pass.
Depth and index are kept, because pass two compares the index.
The next bin's pass one writes owned = 0 in every word that it writes, and its resolve sets owned again, so pass two, which only starts after the resolve, never sees a stale owner.

Read-modify-write forwarding
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A stamp's read is issued in the macro read stage and its write lands three stages later.
The macro returns the old word when a read meets a write of the same word on one edge.
A stamp that follows another on the same word one, two or three clocks later would therefore read a depth that is about to be overwritten.
The compare stage takes the youngest value among the write stage and the two writes that landed after its own read was issued, which is every write that its read can have missed.
The protocol model of this pipeline (see the model notes) shows that forwarding from the write stage alone misses a stamp that follows another on the same word with one clock between them.

Compaction time
^^^^^^^^^^^^^^^

A window with ``n`` set bits takes ``max(1, ceil(n / 4))`` cycles.
The packer takes one more cycle when the indices that it holds and those of the last cycle fill more than one word.
A bin has at most 256 survivors, one a pixel, so compaction takes from 32 cycles (at most four survivors a window) to 88 cycles (eight full windows of 8 cycles and 24 empty ones).
The list macro has a single port, so a slot streams only after its own compaction has ended.
Compaction of one slot can run while the other slot streams.

Reset clearing
^^^^^^^^^^^^^^

After reset each slice writes every word of both slots to zero and clears one bitmap word a slot a clock, 32 clocks in all, before it reports ready.
Macro contents and bitmaps are unknown at power-up and after a reset in mid-bin, and a set bitmap bit would stream a primitive that owns no pixel.
The register clock gates are enabled while reset is asserted, so every flop with a reset sees clock edges.
The memories have no reset, and their gates follow their accesses in reset too: the clearing starts while reset is asserted and opens the write gates through the write enables.

Layout against the crosstalk bound
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The layout holds the bitmap's index registers and the compactor's read registers in a region at the bitmap's centre.
The index decode's nets, and the nets that the memories share along the tile row, have a repeater for each 25 um cluster of loads, and the clock gates' enables are buffered apart from the memory pins, so that the memories' hold cells stay off the enables.
The list memories' clock pins ask the hold repair for 28 ps of hold uncertainty, since the bound takes about 19 ps of wire delay from their write data.
Every level of the clock tree above the registers has a spacing rule, and long nets on near-critical paths have double spacing and drivers of at least x2 (runs/slice_1_3.rst).
After detailed routing the slice is extracted and timed as the bound times it, with the coupling counted twice on late paths and left out on early ones, and setup is repaired on every end that keeps less than 10 ps there, after which the router routes the nets that the repair touched.
The compactor's read, the depth test's compare and the bitmap's sets met plain timing by 50 to 90 ps and lost 77 to 111 ps under the bound, most of it on a few long data nets with weak drivers, which the repairs in plain timing do not see (Slice classes under the crosstalk bound, release 1.4).

Memory clock gating
-------------------

Each memory clock pin has a clock gate of its own inside its wrapper, 34 a slice.

==================  =========  ==========================  ==========================================
Memory              Pin        Gate                        Enable
==================  =========  ==========================  ==========================================
Tile-buffer macro   ``rclk``   ``u_ram.u_read_gate``       read enable (pass one, resolve, pass two)
Tile-buffer macro   ``wclk``   ``u_ram.u_write_gate``      write enable (clearing, pass one, resolve)
Survivor list       ``clk``    ``u_ram.u_gate``            chip enable (packer write, survivor read)
==================  =========  ==========================  ==========================================

A gate opens for exactly the cycles in which its port is accessed, and its test enable is ``scan_en``, as for the register gates.
The gate latches its enable while ``clk`` is low, so the enable must settle before the rising edge at the gate, which leads the macro's clock pin by the gate and its short output wire.
The enables come from the access stage itself: the list memory's chip enable is a register, and the tile buffer's enables are a few gates behind the depth-test, resolve and pass-two registers, which leaves more than 500 ps of the period for a register-to-gate path.
No enable is taken a cycle early; the list memory's chip enable is a register of the access stage itself and resets to 0, like the other registers that drive a gate.
Each wrapper asserts that every read or write has its gate open at that edge.

The macros' internal power in the kit's placeholder models is charged on every clock edge at their clock pins, about 1.35 pJ an edge and pin for a tile-buffer macro, whether the port is used or not.
The gates remove the edges of idle cycles, so the memories' clock power follows the share of clocks in which each port is used.
These figures rest on the placeholder models, to which the specification's estimates (1.2 mW a tile-buffer macro and 3.5 mW a list macro) are added by sign-off, so both the memories' power and the saving are estimates.

Each gate is placed in a region about 4 by 2 um just outside the pin mouth of the macro that it clocks, and the tree builder balances the gated macro pins with the flops on one tree.

Spine
-----

The spine registers the link, decodes its packets, deals bins, broadcasts primitives, keeps the bin order and runs the pass-two path.

==================  ============================================================================
Unit                Function
==================  ============================================================================
Link decoder        Packet kinds; open-bin table of up to ``NUM_SLICES`` bins by identifier; discards and counts stray primitives
Registers           Configuration registers and ``SLICE_MASK``, byte strobes from size and offset, error counters, reads in link order
Dealer              First slice from a round-robin pointer that is in ``SLICE_MASK``, ready, has a free slot and no open bin; tag = slice, slot, two-bit generation
Broadcast stations  One a pair, west to east, carrying the packet, the bin's configuration and its tag
FIFO credits        16 a slice, one spent a word, one back a ``fifo_pop``
Order queue         Tags in the order in which bins close, and read responses in link order; grants bins ahead of its head, one a slice at a time
Survivor chain      One station a pair, west to east, into a 16-entry buffer at the east port
Pass-two path       East port register, two stations out, two stations back, east output register; nearer slices padded to the far pair's latency
==================  ============================================================================

The order queue grants bins ahead of its head, one bin a slice at a time, and each grant travels west through the survivor stations as an event.
Every station records the order of the grants whose slices lie at or west of it, and forwards only words of the oldest bin that still has to pass it, from upstream or from its own pair.
Words of two bins therefore never pass each other, and the stream runs one word a clock across bins of different slices.
Two bins of one slice that close back to back still leave up to 2 x (``NUM_PAIRS`` - p) - 3 idle clocks between their lists for a slice of pair p, with ``NUM_PAIRS`` (``NUM_SLICES`` / 2, the number of slice pairs), and none for the last pair, because a slice holds one grant at a time.

Pass-two latency
^^^^^^^^^^^^^^^^

===============================  ======
Stage                            Cycles
===============================  ======
East input register              1
Two stations to the far pair     2
Slice input register             1
Macro read                       1
Read register                    1
Compare and slice output         1
Two stations back                2
East output register             1
Total                            10
===============================  ======

The statement of work allows 11 cycles.
A station hop is about 230 um of wire in the spine channel.

Configuration snapshot
^^^^^^^^^^^^^^^^^^^^^^

The registers that affect a bin (depth function, depth write enable and clear depth) travel with every broadcast word of the bin.
The slice keeps the copy that came with the bin's first word, so a later write cannot change a bin that is open.

Budgets
-------

Cells and area
^^^^^^^^^^^^^^

========================  =================================  =============================================
Item                      Estimate                           Measured at ``NUM_SLICES`` = 8
========================  =================================  =============================================
Slice                     36,000 cells, about 8,300 flops    40,480 synthesized, 49,173 placed
Spine                     26,000 cells                       27,437 synthesized, about 50,000 placed
Block                     314,000 cells at eight slices      about 351,000 synthesized, 443,000 placed
Macros                    18 a slice, 144 a block            16 of 6.08 x 16.80 um and 2 of 16.72 x 42.00 um, 3,039 um2 a slice
========================  =================================  =============================================

The planned size is the measured one.
The design was neither padded nor cut to meet the estimate, which left out scan, the clock tree and repair.
The specification's cell limit at each level is twice the estimate, as a ceiling on growth, and synthesis stays within it.

Outline
^^^^^^^

The slice outline follows from its cells and macros at the specified 62% utilization: about 6,400 um2 of cells after scan, clock tree and repair, plus 3,039 um2 of macros, over 0.62 gives 15,200 um2, which is about 196 by 78 um.
The first synthesis gave 6,540 um2 of cells before scan, tree and repair (40,480 cells with 11,378 registers), so the core was sized from that figure, with the 7 to 10 points that the tree and hold repair add, at 210.6 by 83.7 um inside a die of 212.76 by 85.86 um.
The block is four pairs of slices with 5 um channels between neighbours and a spine channel of 32 um between the rows: 2 x 78 + 32 = 188 um high, and 4 x 196 + 3 x 5 plus about 21 um at each end for the port registers and pins, 841 um long.
Its aspect ratio is 4.5.
With the measured slice, the same construction (5.016 um channels, a 32.13 um spine channel and 21.06 um end columns) gives a die of 908.1 by 203.9 um, an aspect ratio of 4.45.
The far pair's centre lies about 650 um east of the near pair's.

The spine channel carries about 540 east-west signal wires (the broadcast, the survivor chain and the pass-two path) on M4 and M6, since M7, which runs north-south, is the only signal layer above the slices.
At pitches of 0.048 um on M4 and 0.064 um on M6, 32 um holds about 1,160 tracks.

Timing
^^^^^^

=====================================  =====================================================
Item                                   Figure
=====================================  =====================================================
Period                                 714 ps
Setup uncertainty                      21 ps
Path budget after uncertainty          693 ps, less 5% derate on cells and nets
Macro clock to output                  218 ps typical, 240 ps with its 10% derate
Single-cycle loops                     Depth compare with forwarding; compactor window loop
=====================================  =====================================================

A macro read always ends in a register, since 240 ps of clock-to-output leaves too little of the period for logic behind it.

Port budgets of the top level count from the budget reference, the register whose clock arrival is nearest the mean over the top's registers, as the specification's port table gives: 250 ps on the west link and reset, 320 ps on the survivor stream, 355 ps on the pass-two link, and 2.0 ns of the 10 ns period on every port in ``shift``.
The ready signal of a valid/ready link takes its link's figure in the other direction.
Minimum delays are 0 ps.

The slice's port budgets are derived from the routed top and count from the slice's mean clock arrival.
The top is timed with the slice's views at the slow corner for the latest times and at the fast corner for the earliest, and the slice's mean register latency is added to the arrival at its clock pin.
For an input the top's use is the arrival at the slice's pin, and for an output it is the time the top spends between the pin and its capture register.
The slack through the pin shows how much the slice's side needs.
Each latest time is the top's worst use over every copy and bit plus 40% of the gap between the two sides, with 5 ps of margin, rounded out to 5 ps, so the slice keeps the larger share.
The slice's own timing, with its assumed drivers at the pins, needs more than the top's view of it shows, and half of the gap left it 0.1 ps short on ``bcast_data``.
Each earliest time of an input is the top's earliest use less 15 ps, in both modes, because the top drives the slice's inputs from the same registers in each.
The 15 ps cover the 8 ps to which the top's flow repairs hold beyond its budget views, so that the top pads no pin that already arrives late enough.
An earlier derivation capped every earliest time at 0 ps, which made the slice pad its inputs for the 20 to 55 ps of wire that the top already gives them, and the gated slice then missed hold on ``rst_n`` at sign-off.
An output's earliest time is what the slice can promise: its own earliest change after the mean clock arrival, at FF with no uncertainty, less the same 15 ps, and at most 0 ps. The top can then count on the slice's clock-to-output when it repairs hold at its survivor and pass-two stations.
``make slice-budgets`` writes the budgets into the slice's SDC and sign-off entries, and ``make budget-check`` holds a later routed top to them.
A slice port register sits within 10 um of its pin, so the slice needs well under 200 ps of the period at each boundary, and the spine keeps the rest for the wire from its station.
Every other port of the slice keeps a flat 400 ps in and out, and 2.0 ns in ``shift``.
The budgets in use are these:

================  =========  ==============  ==============
Port              Direction  Latest (ps)     Earliest (ps)
================  =========  ==============  ==============
bcast_data        in         460             10
bcast_valid       in         350             10
grant_tag         in         355             0
grant_valid       in         355             0
p2_req            in         380             5
rst_n             in         525             45
sur_ready         in         355             5
fifo_pop          out        340             -30
ready             out        335             -35
slot_freed        out        325             -35
slot_freed_slot   out        325             -35
sur_valid         out        490             -25
sur_data          out        440             -30
p2_mask           out        320             -40
p2_error          out        345             -50
================  =========  ==============  ==============

Clock
^^^^^

==========================================  ==========================  ======================
Item                                        Design target               Limit
==========================================  ==========================  ======================
Insertion delay, top tree                   400 ps                      650 ps in all
Insertion delay, slice tree                 200 ps
Skew within a slice                         40 ps                       60 ps
Skew between a station and its slice ports  25 ps at both corners       120 ps across levels
==========================================  ==========================  ======================

The clock enters at the west pin.
At the top a buffered trunk on M6 in the spine channel runs to the block centre and then splits symmetrically along the spine to a tap for each pair, so every slice clock pin sees the same arrival.
Spine stations hang on the nearest tap, delayed to the slices' internal latency so that they land in the skew window of the slice port registers.
In the slice, the clock pin is at the middle of the pin edge, and the 34 memory clock gates, each beside the macro clock pin that it drives (25 fF, against about 0.6 fF for a flop), are balanced with the flops on one tree.

The shader clusters balance their clocks to 650 ps, and aligning the block with them is a rule of integration, not a target of the block.
The block's port budgets count from the budget reference, as sign-off times them, and its insertion stays at most 650 ps, so the chip's clock tree can always align the block by delaying its ``clk`` pin.
The delay to add is 650 ps less the budget reference's arrival, at each corner, and the integration notes give the figures.

Trunk keep-out
~~~~~~~~~~~~~~

The trunk and its split are the clock wires that all the registers share, and the crosstalk bound times them late on the launch side and early on the capture side.
The split's west half runs back along the trunk, so up to three trunk nets lie side by side between x = 236 and 345 um.
No switching wire may run beside the trunk on M6 or under it on M4, from the buffer next to the clock pin through the split to each pair's tap.

The trunk's rule (``clock_trunk``) asks for twice the width and spacing on M6, but the router draws a wide rule on M6 at the layer's least width and without the rule's spacing.
The trunk of release 1.3 is therefore an M6 wire of 0.032 um with hop wires beside it, and per micron of M6 it extracts to 0.107 fF to ground and 0.061 fF of coupling.
Of the coupling, 0.048 fF goes to M6 wires beside the trunk, 0.006 fF to M4 wires under it, 0.004 fF to M5 wires that cross it and 0.002 fF each to M7 and to M2 and M3 (``make trunk-coupling`` on release 1.3's routed top).

The extraction rules give the capacitance of a least-width M6 wire over M3 by the distance to its neighbour on M6, for each side:

=======================  ================  ==============
Neighbour on M6          Coupling (fF/um)  Ground (fF/um)
=======================  ================  ==============
Signal wire at 0.096 um  0.047             0.018
VSS shield at 0.192 um                     0.050
None within 0.288 um                       0.046
=======================  ================  ==============

The rules give no coupling beyond 0.288 um, so a neighbour moved out of that distance turns 0.6 of its coupling into capacitance to ground, and a VSS shield at 0.192 um costs 0.004 fF/um a side more than no neighbour at all.
Under the trunk, M4's width table allows 0.024, 0.12, 0.216, 0.312 and 0.408 um, and a wide M4 wire needs 0.072 um from any other metal.
A VSS shield of 0.408 um centred on a VSS rail comes within 0.054 um of the VDD via pads of the grid's M2 to M5 stacks, and one of 0.312 um would cover the trunk's shadow only if the trunk lay over a VSS rail, which the router does not promise.
The trunk is therefore kept clear of other wires rather than shielded.

The delay is taken as for the station hops: each stage is the repeater's delay from the SS Liberty at its whole load, the split's first driver loaded by both halves, plus 0.38 RC of its wire and 0.69 times the wire's resistance into the next input, with M6 at 11.9 ohm/um.
From the pin to the farthest tap the trunk is 779 um in six stages of BUFx12f, three of about 150 um to the block's centre and three of 109 um in the split.
The bound's late wire counts the coupling twice and its early wire not at all:

=========================  ==========  =========  ==========  ====================
Trunk wire                 Delay (ps)  Late (ps)  Early (ps)  Late less early (ps)
=========================  ==========  =========  ==========  ====================
As routed in release 1.3   332.3       398.7      263.2       135.5
Keep-out                   311.2       326.6      295.8       30.8
VSS shields at 0.192 um    320.1       335.3      304.7       30.6
=========================  ==========  =========  ==========  ====================

BUFx16f and BUFx24 are 4 to 41 ps slower at every segment length, and segments of 110 or 220 um are 7 to 10 ps slower than 160 um, so the driver and the segment stay (BUFx12f, 160 um).
The keep-out takes about 21 ps off the insertion of 634.4 ps at SS by this derivation, and the trials took 49 to 50 ps off; the branches of the split did not move alike, since their neighbours differ (in the routed report of a keep-out trial, pair 0's stations came 32.4 ps earlier than in release 1.3 and pair 3's 49.3 ps), so the station pairs and the cross-level skew are measured again on every layout (``make clock-report``).
``make trunk-coupling trunk-plan``, with ``TRUNK_DEF`` and ``TRUNK_SPEF`` naming release 1.3's routed top, prints both tables.

The keep-out is laid after detailed routing, around the trunk's routed wires, so that it follows the trunk's jogs between tracks (``flow/vru/trunk_keepout.tcl``).
Obstructions cover M6 beside every M6 wire of the trunk, so that the nearest other M6 wire lies at least 0.288 um from the trunk, and M4 under the same wires and 0.288 um beyond each side.
Each pin of a trunk net leaves a gap of 1 um each side for the repeaters' via stacks and the taps' nets, and the trunk's own wires and vias keep 2.5 times M6's spacing and three times M4's from the obstructions, which leaves no room for another wire between them.
The router's check then lists the nets whose wires meet the obstructions, and these lose their wires and are routed again.
The trunk up to the split is cleared first, which moves the split's wires that run beside it, and the split after them, so that the trunk's nets are also kept apart from each other.
A third pass lays the same keep-out around the tree's nets below the taps that run 20 um or more on M6 (``VRU_TRUNK_TREE_LENGTH``), the branches that part between pairs along the spine, whose coupling the first two passes leave.
The obstructions stay in the database, so the repairs on extracted wires and the ECO route around them too.

On release 1.3's placement and tree the keep-out took the trunk's coupling from 79.9 to 0.6 fF, most of what is left on M5 crossings, and the latest clock arrival at SS from 634.4 to 585.0 ps, with no station pair beyond 25 ps; the third pass took the coupling of the tree's nets along the spine from 74.4 to 11.5 fF (runs/trunk_shield.rst).
The model foretold 21 ps of the 49 ps, since it kept the coupling to M4 and gave 0.6 of the removed coupling back as ground, where the extraction gave back less (0.134 fF/um in all, against 0.149).

Hold and power
^^^^^^^^^^^^^^

========================  ======================================  ==========
Item                      Design target                           Limit
========================  ======================================  ==========
Hold buffers              Under 5% of cell area at each level     7%
Static IR drop            Slice 0.5%, top 2.5%                    3% in all
SLVT share                As little as timing needs               32% of cells
========================  ======================================  ==========

The macro inputs need 50 ps of hold at every corner.
The upper data and mask bits are tied, and addresses and masks are shared across the lanes of a slot, so hold repair is done once a net with the kit's hold-buffer cells.
The macros alone dissipate 2.0 W/mm2 over a slice (1.2 mW a tile-buffer macro and 3.5 mW a list macro, as estimated), which is why the drop is shared out as above: the top's grid must carry the block's whole current to bumps 50 um apart, while a slice feeds its cells from its own M6 straps.

Floorplan
---------

The slice's pin edge faces the spine.
Port registers sit within 10 um of the pins, and the primitive FIFO and rasterizer along that edge.
The 16 tile-buffer macros form a row of eight lane pairs along the far edge.
In each pair the slot-0 macro is in MY and the slot-1 macro in R0, so both pin edges face the lane's depth-test logic between them.
The bitmaps and resolve logic fill the band between the tile row and the compactor, and the two survivor macros sit beside the compactor with their pins towards it.
Their position was chosen from a placement trial, since all macro pins lie on one edge on M4.

Routing layers are M1 to M6 in the slice and M1 to M7 at the top.
M8 and M9 carry only power.
Power enters through bumps at a 50 um pitch for each rail, modelled as feed points along the M9 straps under each 16 um pad.
The slice grid ends on M6 straps, which are its supply pins, and the top joins them from M7, under M8 and M9.

The top has no pins on its long edges.
The clock, reset, link and scan inputs enter at the west, and the survivor stream, the pass-two link and the scan outputs leave at the east.

Spine wiring
------------

From release 1.3 the spine's long connections are built as planned wires, and the top is judged on a crosstalk bound as well as on flat timing.
The bound times both levels with every parasitics file read twice, late with each coupling capacitance counted twice and early with it left out, on-chip variation with reconvergence credit, setup at SS and hold at SS and FF (hold at SS from release 1.4).
Coupling is about 40% of the wire capacitance of the top's nets, so a late wire carries 1.4 times and an early wire 0.6 times its extracted capacitance.
The bound's classes that this layout leaves open, with the changes that made some of them worse, are given in runs/crosstalk_classes_1_3.rst.

Station hops
^^^^^^^^^^^^

A station hop is the wire from a station register of one pair to the station logic of the next pair, about one pair pitch (217.8 um) along the spine channel.
The hops are the broadcast, survivor and grant chains, and the pass-two requests, masks and errors between the east port registers and the pairs.
On the layout they measure as follows:

===================  =====  ============  =========
Hops                 Count  Length (um)   Mean (um)
===================  =====  ============  =========
Broadcast            1,079  135 to 293    215
Survivor             296    95 to 260     162
Grant                35     68 to 272     144
Pass-two             146    61 to 464     233
===================  =====  ============  =========

The wire is planned from the per-micron values that every stage of the flow gives its estimates, the ``set_layer_rc`` lines of the platform's ``setRC.tcl``.
The extraction rules of sign-off give a similar wire: the hop wires of the routed top extract at 0.215 fF/um, 52% of it coupling, and 21.8 ohm/um over the layers that they take.

=======  ===========  ============  ============================
Layer    R (ohm/um)   C (fF/um)     Tracks in the spine channel
=======  ===========  ============  ============================
M4       20.3         0.189         669 (pitch 0.048 um)
M6       11.9         0.176         502 (pitch 0.064 um)
=======  ===========  ============  ============================

The repeaters are taken from the SS Liberty of the LVT cells.
The drive below is the growth of the mean of rise and fall delay with load, at 40 ps of input slew.

===========  ================  ==============  ============
Cell         Input cap (fF)    Drive (ps/fF)   Area (um2)
===========  ================  ==============  ============
INVx4        2.25              1.12            0.087
INVx6        3.35              0.78            0.117
INVx8        4.44              0.62            0.146
INVx11       6.09              0.50            0.190
INVx13       7.19              0.45            0.219
BUFx6f       1.16              0.77            0.146
BUFx12f      2.26              0.42            0.262
===========  ================  ==============  ============

A stage is the cell's delay from its Liberty tables at its input slew and its whole load, plus 0.38 RC of its wire segment and 0.69 times the segment's resistance into the next input.
The first repeater stands next to the launching register, so that the register drives only its own short wire.
Three INVx8 77 um apart carry a 230 um hop as follows:

=================  ==================  ==================
Wire               Coupling once (ps)  Coupling twice (ps)
=================  ==================  ==================
M4                 107.7               135.8
M6                 84.7                105.4
Extracted mean     120.9               154.2
=================  ==================  ==================

INVx11 gains 4 to 8 ps of this at a third more area and 37% more input load.
Two INVx13 115 um apart are 6 to 7 ps faster on M4, but reach the capture register with 99 ps of slew when the coupling counts twice, and most hops need an odd count.
The generic repair of release 1.2 had left the worst hop at 495.5 ps of data path, 699.0 ps with coupling twice.
The rule is therefore INVx8 every 77 um.
A hop gets the number of repeaters nearest its length over 77 um, raised or lowered by one where needed to keep the inversion count of the connection it replaces.
``make hop-plan`` prints both tables for hops of 160, 230 and 290 um.

``flow/vru/spine_hops.tcl`` builds the chains after the first global placement and the scan chains, before the placement's repair.
Placement then legalizes the repeaters with the rest, the clock tree and its hold repair see their loads, and the generic repair never buffers a hop first.
The script follows every connection of a station register (and of the east end's pass-two request register) through buffers and inverters, and replaces each that runs 60 um or more with a chain, removing the buffers left without a load.
Far loads within 30 um of each other share one chain, and a register with more than four chains is left to repair as a tree, which keeps the resets out.
The repeaters and the wires between them are held against repair, and the last wire of each chain is not, so that hold repair can still pad the capture side.
The chains are not held to M4 and M6.
Held there, they pushed the clock trunk off M6 onto M2, where each trunk stage took about twice as long, and held to M4 alone they left 15,504 shorts for the extraction to refuse.

Spine channel tracks
^^^^^^^^^^^^^^^^^^^^

The channel between the slice rows is 32.13 um high and holds 1,171 tracks on M4 and M6, for about 540 east-west wires.
The budget is taken from release 1.3's routed top at the survivor station of pair 1 (x = 390 um) and at a cut between two pairs' stations (x = 550 um), with the clock's keep-out (Trunk keep-out) as its trial laid it (runs/trunk_shield.rst).
A via landing takes about 0.1 um of its track, and the via stacks are counted over 4 um of the channel's length.

==============================================  ============  ============
Item (tracks of M4 and M6)                      Station       Mid-hop
==============================================  ============  ============
Tracks                                          1,171         1,171
Fill limit of 85%                               995           995
Routed signal wires, local ones included        545           466
Supply                                          14            14
Clock wires                                     9             4
Twice the spacing, two tracks a ruled wire      72            128
Clock keep-out                                  56            19
Via stacks                                      40            19
Free                                            259           345
==============================================  ============  ============

Release 1.4's routed top, with its own keep-out, gives at the same cuts, beside the trunk and its split (x = 295 um) and at the cut with the fewest free tracks (x = 625 um):

==============================================  ============  ============  ============  ============
Item (tracks of M4 and M6), release 1.4         Station       Mid-hop       x = 295 um    x = 625 um
==============================================  ============  ============  ============  ============
Tracks                                          1,171         1,171         1,171         1,171
Fill limit of 85%                               995           995           995           995
Routed signal wires, local ones included        515           455           562           479
Supply                                          14            14            14            14
Clock wires                                     10            6             7             12
Twice the spacing, two tracks a ruled wire      76            130           64            130
Clock keep-out                                  75            19            75            102
Via stacks                                      45            22            27            56
Free                                            260           349           246           202
==============================================  ============  ============  ============  ============

A wire with twice the spacing takes one track more where rule wires lie side by side, and two where it lies between plain wires, so the budget reckons two.
Twice the spacing for every east-west wire would need at least 540 tracks more than the busiest cut has free.
The rule goes to the 200 hop chains with the least slack under the bound, every wire of a chain included, which release 1.2's station cut allowed at two tracks a wire (400 tracks free); 30 of their wires and 6 clock branches cross the station cut of release 1.3.
``flow/vru/hop_spacing.tcl`` ranks the chains after the first global route, with each layer's capacitance at 1.4 times the platform's value, and gives the rule (``station_hop``, twice the spacing on M2 to M7) before the second global route.
Along the whole channel release 1.3's wires fill at most 587 tracks (x = 405 um), and with the keep-out at most 725 (x = 295 um, where three trunk nets and the tree's branches run side by side and the keep-out closes 153 tracks), 62% of the tracks and under the fill limit.
On release 1.4 the wires fill at most 595 tracks (x = 290 um), and every cut of a sweep in steps of 5 um keeps at least 202 tracks free (runs/track_budget.rst).
``make channel-tracks`` counts a routed top's wires, ruled wires and via stacks at the cuts of these tables, with the tracks that the keep-out closes there, and prints the tracks left free at each cut.
``make trunk-tracks`` prints the closed tracks alone.

Clock branches
^^^^^^^^^^^^^^

Under the bound the launch and capture branches of two pairs part below the trunk, and each carries its own coupling, late on one side and early on the other.
The trunk is kept clear of other wires (Trunk keep-out), and the tree builder gives twice the spacing on every layer to the upper half of the levels below each tap.
Every net from a tap down to a station register, the leaves at the registers included, gets the rule ``clock_branch``: twice the spacing on M2 to M7 at the least width, since the layers' width tables have no width of twice the least.
``flow/vru/cts.tcl`` gives it after the tree is built, to 421 nets.
The insertion limit of 650 ps and the 25 ps station target hold with the rule (runs/spine_clock.rst).

Hold under the bound
^^^^^^^^^^^^^^^^^^^^

The top's ECO on the routed layout repairs slew, then hold in plain timing at both corners, and last repairs setup and pads hold against the bound (``flow/vru/bound_hold.tcl``).
That step times the top as the bound does, with the slices by their budget views and each corner's port budgets held at its plain reference.
It first repairs setup under the bound at SS to a margin of 10 ps and routes the touched nets, since spine paths with a few picoseconds of plain slack, such as the reset fan-out into the pass-two stations and the order queue's pointers, miss the bound on long wires.
It then pads the ends of the station hops and the spine returns to 3 ps of hold at SS and at FF, only where 10 ps of setup under the bound is left.
On these paths the launch and capture clocks part below the trunk and the clock takes most of the miss, while most ends keep ample setup, so hold cells can cover it; on release 1.3's layout three of the padded classes' hold ends also missed setup, and those were left to the setup repair.
The port classes, the lockup latches and the scan inputs are not padded, because the same ports miss setup or lack the setup that the padding would take at SS (runs/bound_hold_eco.rst).
Only ends that miss the margin are padded, and they are padded again on the routed wires, since the repair prices its new wires without the bound's coupling; before that second repair the ends are classed again, so that ends of other classes that the routed wires took under the margin stay unpadded.
Then hold cells come out again on the worst setup path of every end that misses setup under the bound, wherever hold under the bound keeps its margin and a guard of 4 ps at both corners.
On release 1.3's layout, before the trunk's keep-out, the hold part alone added 470 hold cells and took 69 of the plain repair's out.
On this release's layout, with the keep-out, the setup repair resized 30 cells and added 2, which took the spine returns from -60.8 to -17.0 ps and the west inputs from -36.5 to -8.5 ps under the bound in the step's own timing, and the hold part padded the 4 ends left under its margin with 4 cells (runs/bound_hold_eco.rst, section Release 1.4).

Scan
----

Every flop is a scan flop (``SDFH``, which has only QN, so chains invert), and every clock gate is an ICG cell with its test enable on ``scan_en``.
Each slice has eight chains.
Top chain ``k`` runs from ``scan_in[k]`` at the west through chain ``k`` of slices 0 to 7 in pair order, then through an eighth of the spine's flops, to ``scan_out[k]`` at the east.
The slices' part of each chain is connected in the top's RTL, with a lockup latch (``DLLx1``, open while the clock is low) behind every slice, the last one included, because the next slice or the spine flops can be clocked after the slice that feeds them, and the latch holds the word until the falling edge.
The layout places each latch next to the scan input that it feeds, so that the long hop between pairs lies ahead of the latch, where it can borrow into the low phase.
The layout stitches only the spine's flops, after a first global placement, between the last latch and ``scan_out[k]``, and places that latch next to the chain's first spine flop.
Chains 4 to 7 run out west from the east end along a lower lane and back east along an upper lane to their ports, nested: chain 4 turns furthest west and each inner chain turns as soon as it has its 1,033 or 1,034 flops.
Chains 0 to 3, which serve the west half of the spine, run one way, east from their west end to their ports along the upper lanes, and their last latch stands next to their first flop there, so that the long wire from slice 7 lies ahead of the latch.
Out and back, these four chains would cross the sparse stretch east of the third pair's stations (about 15 flops in 83 um) eight times, which its flops do not allow on hops of 50 um; one way, they cross it four times.
East of its turn or start a chain takes at least one flop in every 20 um window on each leg, so that it crosses the sparse stretches between the stations on short hops, and each window's part of a leg starts from the end of the lane nearer the leg's last flop.
The few flops that placement leaves well outside the spine channel start chain 4, behind its latch.
The design target is no hop over 50 um between spine flops and on to ``scan_out``, the hop from the last latch aside (runs/top_scan_order.rst).
Only ``scan_out`` is rewired after synthesis, so the sign-off equivalence compares every slice's scan connection with the RTL.
``scan_en`` drives a buffer tree straight from its pin, and is held at 0 in ``func`` and 1 in ``shift`` by case analysis.
From release 1.3 the tree has a trunk of BUFx12f repeaters on M6, at most 135 um apart from the wire's RC and the repeater's drive at SS, with one BUFx24 branch for each pair feeding the pair's two slice pins and the spine's flops and clock gates near it through leaves of at most 64 pins; the driver, the trunk and the branches are kept from later repair, while the repairs may rebuild the leaves (runs/scan_enable_tree.rst).
The stitch orders the spine's flops after their station regions are legalized, and after the placement's repairs a flop that lies between the ends of a hop over 44 um is moved into it, from another chain, which takes one back, or from further along the same chain.
The scan ports have no port registers, since a registered ``scan_en`` would sit on a chain and take chain data as its own enable.

Since ``scan_en`` is held at 0 in ``func``, no scan flop takes its SI pin in that mode, and the lockup latches feed only the next slice's ``scan_in`` and the spine's first SI.
Both constraint sets therefore make every path into an SI pin, and at the top every path into or out of a lockup latch, a setup-only false path in ``func``.
``shift`` times all of these paths at 10 ns, and hold stays timed in both modes, because the flows repair hold in ``func`` alone.
The exception is proved at both levels (``make slice-scan-proof top-scan-proof``): with ``scan_en`` at 0, each routed netlist is equal, register by register, to a copy in which every SI pin, every bit of ``scan_in`` and the output of every lockup latch is tied to 0.
The top takes each slice at its pins, with the slice's ``scan_in`` tied in both copies, which the slice's own proof allows.
``scan_out`` is compared with the other outputs, since a flop drives every bit of it (run record of the scan exceptions).

Slice mask ECO
--------------

Release 1.2 (commit ``75af3fe``) added ``SLICE_MASK`` to the spine as an ECO on the routed top of release 1.1.1, which has no spare cells, so every new cell took free sites and no placed cell moved.
From release 1.3 the mask is part of ``rtl/`` and both levels are laid out again, so this section describes release 1.2's layout, which its commit builds.
The RTL change was a patch that make applied to a copy, as was the testbench's, and the ECO's scripts lay in ``flow/eco``.
The patched RTL, synthesized as the base was, is the reference of the ECO's equivalence and sign-off.
The ECO script (``flow/eco/insert.tcl``) builds the same function on the base's routed netlist, gate by gate and by name:

* the register, eight scan flops that a reset sets and a taken write at address 6 loads from data byte 0;
* the decode of address 6, of a legal size and offset, of a strobe on byte 0 and of a refused write, from the fields of the packet in the link register;
* a hold on ``LINK_ERRORS`` where the base counts a packet at address 6 that the mask takes (a read with no bin open, or a legal write that is not refused), behind the counter's reset;
* the read data, ORed into data bits 39:32 of the first broadcast station, since the base reads zero at address 6;
* each slice's eligibility, at the gate that combines the slice's two busy bits: an AND with the mask where the gate takes the inverted bits, an OR with the inverted mask where it takes them true.

The last item keeps the mask off the slice status that arrives late from the far pairs, since the ECO can repair timing only by sizes and buffers.
The mask's path through the dealer's pick to the link register is a single cycle, because a write and a bin's first packet in the next link clock must deal the bin by the new mask.
Each flop of the register is placed at its slice's gate in the dealer and clocked from the nearest leaf of the tree, so that it launches with the dealer's own registers; the script walks each leaf's path to the clock root and takes no leaf that a clock gate lies above.
The register joins the spine's scan chain at the hop that passes nearest to it, in order of x.
Only the touched nets are routed again, after which hold is repaired by buffers and setup by sizes and buffers where a flop misses.

The ECO's own targets are at most 500 cells added and no start cell moved or removed, with pins and outline kept (the ``[frozen]`` table of its sign-off configuration), and every target of release 1.1.1.
The script adds 133 cells (8 flops and 125 gates) and the hold repair 18 buffers; runs/eco.rst gives the cells, nets and timing of the run.

Spare cells
-----------

From release 1.5 both levels carry spare cells, placed and tied in the base layers, so that a later change of a few dozen gates and a byte register can be made in the metal and via layers alone.
The spares change no logic.
They stand in groups, and every group holds the same mix of LVT cells (``flow/spares/mix.tsv``):

=====  ========  =========
Kind   Cell      Per group
=====  ========  =========
flop   SDFHx4    1
nand2  NAND2x2   1
nor2   NOR2x2    1
inv    INVx2     3
ao21   AO21x2    1
ao22   AO22x2    2
oa211  OA211x2   1
xor2   XOR2x2    1
buf    BUFx4     1
hold   HB1xp67   1
tielo  TIELOx1   1
tiehi  TIEHIx1   1
=====  ========  =========

The kit's LVT and SLVT libraries have no two-input multiplexer, so a multiplexer is built from an AO22 and an inverter on its select.
OA211 exists only as OA211x2.
The XOR2 serves counters and the BUFx4 drives a wire of 50 um.
The hold cell is there because after a metal-only change timing can be repaired with spares alone.

Mix
^^^

The mix is compared with the control logic of both levels and with release 1.2's change.
``make cell-kinds`` counts each logic cell of a routed level with the registers that its output reaches first, since a change to a register edits the logic in front of it.
Where registers of several modules lie at the same depth, the cell goes to the module with the most paths to them, and the classes of ``flow/spares/classes.toml`` tell control registers from datapath.
The figures below are the cells of synthesis in the control logic of the spine's link decoder, configuration registers, dealer, credits, order queue, survivor buffer and stations, and of the slice's slot control, compactor and resolve scan, on release 1.4's routed layouts (``make cell-kinds`` with ``VRU_BUILD`` and ``SLICE_BUILD`` naming release 1.4's build).
The slice's depth test and rasterizer have control registers by their classes, but their logic is mostly arithmetic (AO32 and full adders), so they are left out.
Complex cells are counted by function (AO32 as AND-OR, AND3 as AND), and each figure is scaled to the ten logic gates of a group, without the buffer and the hold cell.

===================  ===  =====  =====  ===========
Function             Mix  Spine  Slice  Release 1.2
===================  ===  =====  =====  ===========
AND-OR (AO21, AO22)  3    3.1    2.2    2.7
OR-AND (OA211)       1    1.0    2.2    0
NAND and AND         1    1.3    1.7    2.6
NOR and OR           1    1.1    0.9    1.4
XOR and adders       1    0.4    1.0    0
Inverter             3    3.0    2.1    3.3
Cells counted        10   1,913  283    125
===================  ===  =====  =====  ===========

Release 1.2's 125 gates are those of its ECO script (Slice mask ECO): 41 INV, 17 AND2, 16 AO22, 15 OR2, 9 AOI22, 8 AO21, 7 AND3, 7 AND4, 2 NOR2 and one each of NAND2, OR3 and AO221.
Of its inverters, 32 give the true value of a flop's QN, which is the only output of a spare flop too.
The layout added 118 buffers and 70 hold cells to the 1,924 cells of synthesis in the spine's control logic, and release 1.2's repair added 18 hold cells to its 133, so a group holds one buffer and one hold cell.
The mix follows these shares. It holds three inverters, because the spine's control logic and release 1.2's change have about three in ten gates, and a multiplexer takes one of them for its select.

Sizes
^^^^^

A metal-only change can resize nothing, so every size is chosen for the wire of its reach and not by synthesis.
Release 1.2's ECO closed only after its flops went from SDFHx1 (-18.8 ps, with 165 ps of slew on QN into 12.7 fF) to SDFHx3, and the counter hold's AO22x1 (-12.0 ps) to AO22x2 (runs/eco.rst).

The wire is the mean of the platform's per-micron values for M2 and M3 (41.3 ohm/um and 0.169 fF/um), with its coupling, 40% of it, counted twice as the crosstalk bound counts it.
The extraction's mean of the hop wires, 0.215 fF/um with 52% coupling (Station hops), gives a heavier case with the same resistance.
Each load adds 0.6 fF for the input at the far end.

==========================  ======  ======
Wire, coupling twice (fF)   30 um   50 um
==========================  ======  ======
M2 and M3                   7.1     11.9
Extracted hop wire          9.8     16.3
==========================  ======  ======

A delay is the cell's worst arc in the SS Liberty at 40 ps of input slew into the whole load, plus 0.38 RC of the wire and 0.69 times its resistance into the far input.
The slew is taken at the cell's output pin.

=========  =================  =================  =====================
Cell       30 um (ps)         50 um (ps)         50 um extracted (ps)
           delay / slew       delay / slew       delay / slew
=========  =================  =================  =====================
SDFHx1     108.4 / 100.7      139.4 / 153.1      165.8 / 203.5
SDFHx3     103.6 / 57.0       120.9 / 73.0       132.8 / 89.4
SDFHx4     73.5 / 36.8        87.4 / 50.1        97.3 / 62.5
NAND2x1    62.7 / 100.8       93.0 / 154.0       119.3 / 205.6
NAND2x2    43.2 / 58.6        61.5 / 84.5        76.4 / 109.8
NOR2x1     56.7 / 94.5        86.1 / 145.2       111.4 / 194.5
NOR2x2     38.0 / 54.7        56.1 / 79.3        70.6 / 103.5
INVx1      58.2 / 94.5        88.3 / 147.2       114.7 / 198.4
INVx2      38.2 / 52.0        56.6 / 77.3        71.5 / 102.2
AO21x1     66.1 / 93.3        96.5 / 147.3       122.8 / 198.8
AO21x2     55.5 / 50.8        71.7 / 77.4        85.4 / 103.1
AO22x1     73.6 / 94.5        104.1 / 148.2      130.4 / 199.6
AO22x2     57.9 / 51.4        74.2 / 77.9        88.9 / 103.6
OA211x2    74.6 / 53.5        91.6 / 79.7        104.4 / 105.0
XOR2x1     65.6 / 97.8        95.0 / 148.9       120.3 / 198.0
XOR2x2     67.9 / 51.5        86.6 / 78.0        101.6 / 103.5
BUFx2      48.8 / 49.4        67.2 / 76.2        82.1 / 102.0
BUFx4      51.4 / 31.3        63.4 / 44.3        71.7 / 57.0
HB1xp67    86.4 / 137.3       128.7 / 218.6      166.4 / 295.8
=========  =================  =================  =====================

SDFHx4 is 30 to 36 ps faster than SDFHx3 and 35 to 69 ps faster than SDFHx1 at these loads, and its slew stays under 65 ps, so the spare flop is SDFHx4.
The same model gives SDFHx1 156 ps of slew into 12.7 fF, against the 165 ps of release 1.2's timing.
At 50 um each x2 gate is 25 to 43 ps faster than its x1, XOR2 aside (8 to 19 ps), and keeps its slew at 77 to 85 ps (102 to 110 ps on the extracted wire) where the x1 reaches 145 to 206 ps, so every gate that drives out of its group is x2.
BUFx4 keeps 44 to 57 ps of slew at 50 um, against 76 to 102 ps for BUFx2.
HB1xp67 reaches 219 to 296 ps at 50 um, close to sign-off's slew limit of 320 ps at SS, so a spare hold cell is best taken near the flop that it pads.
``make spare-sizes`` prints both tables (``flow/spares/sizes.py``).

Names and ties
^^^^^^^^^^^^^^

=========  ==========================================
Item       Name
=========  ==========================================
Spare      ``spare_g<group>_<kind>_<index>``
Tie net    ``spare_g<group>_tielo``
=========  ==========================================

The kinds are those of the mix table.
Every input of a spare is tied through the tie-low cell of its own group, the flop's D, SI and SE included, and every output is left open, the tie-high cell's too, which is a constant one for the change.
The spare flop is clocked from the nearest leaf of the tree that no clock gate lies above, as release 1.2's register was.
Since its D, SI and SE are tied, it is on no scan chain.
Every spare and its tie net are ``dont_touch`` in the routed databases, so no repair resizes, moves or takes a spare as its buffer.
A metal-only change clears the flag on the spares and the tie net that it takes, and sets it again, and after it timing is repaired with spares alone.

Placement
^^^^^^^^^

The placement is generic and keeps no group for a change already known (``flow/spares/spares.py``).
Groups stand on a lattice of 4 um pitch over each level's standard-cell rows, chosen by a greedy cover of the classes' demand.
Every register of a class needs max(flops, ceil(gates / 12)) groups within its radius less 3 um, which allows for the group's own extent.
The lattice point that covers the most unmet demand is taken first, and points are taken until all demand is met.
A group that later groups have made redundant is then taken out again, the last taken first.
Datapath registers ask for one group within the same radius, so groups stand denser over control logic than over datapath.
No group is placed:

* in the channels between slices (any gap of up to 6 um between two blocks);
* on the clock trunk's row or within 1 um of its keep-out, or of any other routing obstruction;
* within 2 um of a memory;
* within 5 um of an edge that carries pins.

Reach
^^^^^

Within the radius (Manhattan) of every register of a class, the spares that no change has taken must hold the flops and gates below, measured on the routed DEF of each level.
The gates are counted by kind against the mix, and for G gates a kind with n cells in a group needs ceil(G n / 12) spares; the gates include the buffer and the hold cell, so 48 gates are 40 logic gates with 4 buffers and 4 hold cells.
The link class holds the registers of the dealer, the configuration registers and the link decoder's control, and the spine's control class every other control register of the spine.

=========  =======  ======  =====  =====  =====  ====  ===  ====  ====  =====  ====  ===  ==  ======
Level      Class    Radius  Flops  Gates  NAND2  NOR2  INV  AO21  AO22  OA211  XOR2  BUF  HB  Groups
=========  =======  ======  =====  =====  =====  ====  ===  ====  ====  =====  ====  ===  ==  ======
vru        link     50 um   8      48     4      4     12   4     8     4      4     4    4   8
vru        control  50 um   4      40     4      4     10   4     7     4      4     4    4   4
vru_slice  control  30 um   2      20     2      2     5    2     4     2      2     2    2   2
=========  =======  ======  =====  =====  =====  ====  ===  ====  ====  =====  ====  ===  ==  ======

The last column is the demand of each register in the cover.
In the link class the flops set it, so every register there has at least eight groups, 96 gates, within reach.
The reach has these limits:

* Release 1.2's change as its ECO built it took 125 gates, 41 of them inverters, and 18 hold cells, which in spares is about 14 groups for its inverters and 18 for its hold cells, more than the eight groups that a link register reaches; a change of that size takes spares from beyond 50 um, or builds its inverters from NAND2 and NOR2 spares.
* The spares that a change takes can lie on opposite sides of its register, up to twice the radius apart, so a net between them may need a group's BUFx4 on the way; the sizes table stops at 50 um.
* The reach holds on release 1.5's layouts with no margin at the registers with the least of it, so a change that takes spares beside them leaves fewer than the table's counts there, and its own run gives the reach that is left.

In the spine the control registers stand along the whole channel, most of them in the station band on either side of its middle, and the middle rows, which hold little but the hop repeaters, take most groups.
A register at the channel's edge is about 15 um from them, so it reaches groups within 35 um either side, and four groups in 70 um need one every 17.5 um: about 50 groups over the 870 um of the channel, and about 8 more where the link class's registers ask for eight groups in the west column and the channel's west end.
That is about 58 groups of 15 cells, 870 cells or 2.4% of the top's 36,045 logic cells before the spares and 1.8% of their area.
The estimate of 0.48 cells a micron (1.5% of the cells, 1% of the area) counted 44 spares without ties in a window of 92 um, as for groups beside a register at the channel's edge, where the rows are full.
In the slice the control registers stand everywhere but in the memories, and two groups within 30 um of each, with one group within 30 um of every datapath register, come to about 30 to 35 groups, 0.3% of its core.

The shares in the table are of the logic cells with the spares (49,031 in the slice and 36,915 at the top).

=========  ======  =====  ============  =======================  ========================
Level      Groups  Cells  Area (um2)    Share of logic cells     Utilization without/with
=========  ======  =====  ============  =======================  ========================
vru_slice  34      510    62.5          1.04% (0.76% of area)    63.71% / 64.06%
vru        58      870    106.6         2.36% (1.80% of area)    (not judged at the top)
=========  ======  =====  ============  =======================  ========================

The table gives the groups placed on release 1.5's layouts, which are those that the planner drew (``make layout-metrics``, runs/spare_stage.rst).
The slice's spares take 0.35% of its core of 17,627 um2.

Stage
^^^^^

The spares go into free sites of each level's routed database, as a stage that make runs after routing and, at the top, after the ECO (``flow/spares/stage.tcl``).
The planner reads the routed DEF before the stage, and the stage finds the rows, the placed cells, the blockages, the routing obstructions, the trunk's cells and the pin edges by query of the database.
It takes the fillers out, puts every cell of a group in the nearest free sites within 12 um of its point, ties the inputs, connects each spare flop to its leaf, and routes only the tie nets and those leaves, each leaf again whole with its own rule.
The router moves the wires beside its own to make way, so while it works every other net whose wires or pins come within 10 um of a touched net's pins is made special, with its shapes as special wiring, which the router neither routes nor moves.
A spare therefore goes only where its own M2 shapes and two M2 tracks over each of its pins are clear of the start's wires, with a free site on either side, and a spare whose pin the router still finds shut in is moved to the next free place of its group (one flop at the top).
The fillers then go back, and the stage stops if any cell of the start has moved, changed or gone, or if any net but the tie nets, the spare flops' leaves and the nets of a swapped buffer has other wiring than at the start.
Pair 1's stations were clocked about 18 ps after the registers of slices 2 and 3 on the same tap, because the BUFx4 at the root of the tree below the tap drives a root net of about 135 um to its two branches, where the other taps' roots reach theirs within about 25 um; 67 station pairs were beyond the 25 ps target at SS.
The stage gives that buffer a BUFx5 in its place and routes its two nets again, which in a trial on release 1.4's top put every station pair within 25 ps, closed the broadcast hop's setup under the crosstalk bound and opened no key that was met; a BUFx8 made pair 1 early enough that two survivor hop ends missed.
The slice's stage reads the flow's base variant and writes its spares variant, which the flow finishes as it finishes the base; the top's flow is laid out against the views of the slice before its spares, and is signed off with those of the final slice.
Each level's sign-off configuration has a ``[frozen]`` table whose start is that level's routed database before the stage, and which keeps placement, pins and outline.

Verification
------------

The reference model in ``model/`` computes survivor lists, masks and register values from link packets, and writes the vector cases in ``tests/cases``.
Two protocol models check the bin lifecycle and the read-modify-write pipeline; the model notes say what they cover and leave out.
The top-level testbench in ``tb/`` is written from the interface specification and checks every output against its own model; its runs are listed in the testbench notes.
