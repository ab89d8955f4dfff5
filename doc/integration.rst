Integration notes
=================

Douro-VRU is delivered as a hardened block for the strip between the north and south shader clusters, and the GPU places two copies.
This page gives what the chip needs to connect, time, clock, reset, test and power the block.
The port behaviour is in the interface specification.
The figures come from release 1.5, release 1.4's layouts with spare cells added and pair 1's tap root made stronger (runs/spare_stage.rst, runs/release_1_5.rst), through the runs named with each table; a figure of an earlier release names it.

Views
-----

``make handoff`` builds the views of the routed top into ``build/handoff``, from committed files and the installed tools.
``manifest.sha256`` gives the commit that built them and the SHA-256 sum of each file.

===========  ==================================================================================================
View         Contents
===========  ==================================================================================================
GDS          ``vru.gds``: ``vru`` with the slice layout placed in all eight positions
LEF          ``vru.lef``: outline, signal pins on the west and east edges on M4, obstructions on M1 to M7, supply pins on M9
Liberty      ``vru_slow.lib`` (SS), ``vru_typical.lib`` (TT), ``vru_fast.lib`` (FF)
Netlists     ``vru.v`` and ``vru_slice.v``, routed, with scan
SPEF         ``vru_ss.spef`` and ``vru_ff.spef`` for the top, ``vru_slice_ss.spef`` and ``vru_slice_ff.spef`` for one
             slice, read with ``read_spef -path`` for each slice instance
SDC          ``vru_func.sdc`` and ``vru_shift.sdc``, one for each mode
===========  ==================================================================================================

The kit has one set of extraction rules, so the SS and FF parasitics are one extraction, given under both names (their sums in the manifest are equal).
Each SDC is written from the project's constraints on the routed top, with its clock tree built: every port budget counts from the register clock pin that the constraints chose as the budget reference (``-reference_pin``), so the file needs no other script.
The SDCs keep the drivers on the inputs (``BUFx4_ASAP7_75t_L``) and the 10 fF loads, which the Liberty views leave out.


Ports
-----

Every budget is a share of the 714 ps period taken by the block, counted from the clock arrival at the budget reference, the register whose arrival is nearest the mean over the top's registers (see Clocking), as the sign-off times them.
A budget on an input is the latest arrival after the clock edge that the block accepts, and on an output the latest time after the edge at which the block's value is valid.

==================  ==========  =====  ====  =====  ===========  ============
Interface           Ports       Dir    Edge  Layer  ``func``     ``shift``
==================  ==========  =====  ====  =====  ===========  ============
Clock               clk         in     west  M4     (clock)      (clock)
Reset               rst_n       in     west  M4     250 ps       2,000 ps
Primitive link      pri_valid   in     west  M4     250 ps       2,000 ps
                    pri_data    in     west  M4     250 ps       2,000 ps
                    pri_ready   out    west  M4     250 ps       2,000 ps
Survivor stream     sur_valid   out    east  M4     320 ps       2,000 ps
                    sur_data    out    east  M4     320 ps       2,000 ps
                    sur_ready   in     east  M4     320 ps       2,000 ps
Pass two            p2_req      in     east  M4     355 ps       2,000 ps
                    p2_mask     out    east  M4     355 ps       2,000 ps
Scan                scan_en     in     west  M4     held low     held high
                    scan_in     in     west  M4     250 ps       2,000 ps
                    scan_out    out    east  M4     250 ps       2,000 ps
==================  ==========  =====  ====  =====  ===========  ============

The widths are in the interface specification (``pri_data`` 352, ``sur_data`` 64, ``p2_req`` 64, ``p2_mask`` 8, the scan ports 8).
The inputs are driven as by a ``BUFx4_ASAP7_75t_L`` and the outputs see 10 fF.

Clocking
--------

The block has one clock pin, ``clk``, at the middle of its west edge, and no asynchronous input.
The figures are arrivals from the ``clk`` pin, midway between early and late, from the hand-off views' sessions at each corner (``build/handoff/clocks_*.txt``) and, for the registers inside the slices, from the clock report of both levels at SS and FF (``make flat-timing clock-report``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrival from ``clk``
     - SS
     - TT
     - FF
   * - Budget reference (the flop nearest the mean over the top's flops)
     - 505.9 ps
     - 392.9 ps
     - 329.0 ps
   * - West port registers, mean (min to max)
     - 509.8 (500.7 to 513.7) ps
     - 396.7 (389.8 to 400.0) ps
     - 332.7 (327.1 to 335.7) ps
   * - East port registers, mean (min to max)
     - 497.1 (495.3 to 498.9) ps
     - 386.4 (384.7 to 388.3) ps
     - 323.8 (322.1 to 325.7) ps
   * - Latest register of the top
     - 560.2 ps
     - 432.2 ps
     - 361.2 ps
   * - Latest register or memory of both levels
     - 576.3 ps
     - not measured
     - 374.9 ps

The shader clusters balance their clocks to 650 ps at SS.
Aligning the block with them is a task of the chip's clock tree, which delays the block's ``clk`` pin by the clusters' insertion less the arrival at the budget reference: 650 - 505.9 = 144.1 ps at SS.
At TT and FF it is the clusters' insertion at that corner less 392.9 ps and 329.0 ps; if their tree scales as the block's does (0.78 and 0.65 of SS), that is about 112 ps and 94 ps, which is an estimate.
The block's insertion is at most 650 ps at SS by the specification, so the delay is never negative.

Reset
-----

``rst_n`` is synchronous, active low, and must stay low for at least 16 cycles, which covers the link registers, the stations' three cycles to the east end and the spine's pipelines.
The slices then clear their macros and bitmaps for 32 cycles before they report ready, and the block takes no packet (``pri_ready`` stays low) until then.
A reset of the block alone drops every bin in flight, every queued survivor word and every pass-two request, and restarts the tag generations.
Around it the shader rasterizer must forget every tag received before the reset and have no pass-two request in flight that it still waits for, and shader dispatch must drop a partial survivor list.
The binner may send the rest of a bin that the reset cut, and the block discards it and counts it in ``LINK_ERRORS``.

Slice mask
----------

New in release 1.2: a block with a defective slice can ship with that slice left out by ``SLICE_MASK`` (address 6), one bit a slice, which the interface specification describes.

* A reset sets every bit, so after each reset of the block the binner must send the ``SLICE_MASK`` write before any packet that opens a bin, and the chip can read the mask back to confirm the write.
  A write that would leave no slice in the mask is refused and counted in ``LINK_ERRORS``.
  A packet that opens a bin and was offered when the reset began must be withdrawn (``pri_valid`` may fall while ``pri_ready`` is low) or held back behind the write.
  The chip resets the block, so it knows when this applies.
* With k slices in the mask the binner keeps at most k bins open, and opens a bin only while fewer than k are open, because a bin beyond that may find no slice and stop the link for good.
  After a write that lowers k below the number of open bins, it opens no bin until the count has fallen below k.
* The block then depth-tests 8k pixel positions a clock instead of 64; the tag format, the stream order and the pass-two latency are unchanged, and no bin is dealt to a slice out of the mask.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Defect in a slice
     - Left out by the mask
   * - In its memory arrays (tile buffers and survivor lists), when the reset clearing still ends
     - Yes
   * - In logic that a slice without bins leaves idle, such as its rasterizer, depth test or resolve, when every scan chain still shifts
     - Yes
   * - Reset clearing that never ends
     - No: ``pri_ready`` waits for every slice's clearing, so the write that would mask it is never taken
   * - Broken scan chain, including a fault on a flop's output or scan path
     - No: a flop's output is also its scan path, and each of the top's chains runs through every slice
   * - Outputs that disturb the spine while the slice holds no bin, such as wrong slice status, survivor words or pass-two answers
     - No

The reset behaviour is that of release 1.1.1.

Scan
----

``scan_en`` selects shift for every scan flop and opens every clock gate; it must be held low in functional operation, and it has a buffer tree of its own straight from the pin.
Shift runs at up to 100 MHz (the ``shift`` mode's 10 ns period), with 2,000 ps budgets on the scan ports.

Both modes hold ``scan_en`` by case analysis, so sign-off does not time it.
``make scan-enable-timing`` times it flat, both levels, as an input that changes at the budget reference, to the 100,210 scan-flop and clock-gate pins that it reaches:

=====================================================  ==========  ==========
``scan_en`` from the budget reference                  SS          FF
=====================================================  ==========  ==========
Time it needs before the next clock edge               1,705 ps    1,187 ps
Time it must stay unchanged after the reference edge   0 ps        0 ps
=====================================================  ==========  ==========

Its tree runs from a driver at the pin along a trunk of repeaters on M6, with a branch for each slice pair, and on through each slice's own tree, so a change of ``scan_en`` needs about 1.7 ns at SS before the next edge (1.6 ns in release 1.3, whose clock came about 50 ps later; 3.4 ns in release 1.2 and 2.1 ns in release 1.1, through a chain of small repeaters); the latest pin is a memory read gate's test enable in slice 7.
Its hold is met with 60.8 ps at SS and 59.4 ps at FF to spare when it changes at the reference edge itself.
The supported capture scheme is launch-on-capture: after the last shift edge ``scan_en`` falls and settles for at least the time in the table before the launch edge (one shift period of 10 ns is enough), and the launch and capture edges may then come at the functional period of 714 ps with ``scan_en`` held low.
Launch-on-shift, in which ``scan_en`` falls between the last shift edge and a capture edge at 714 ps, is not supported.
The earliest pin is in slice 0's survivor output queue.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Chain
     - Flops
     - Order
   * - 0 to 7
     - 12,410 to 12,419
     - ``scan_in[k]``, chain ``k`` of slices 0 to 7 with a lockup latch behind each slice, an eighth of the spine's flops, ``scan_out[k]``

Each slice chain holds 1,422 or 1,423 flops, and the spine adds 1,034 or 1,035, the eight flops of ``SLICE_MASK`` among them.
The lockup latches (``DLLx1``, open while ``clk`` is low) hold each word until the falling edge, because the next slice or the spine flops can be clocked after the slice that feeds them.
Chains 3 and 7 invert from ``scan_in`` to ``scan_out`` and the other six do not, since the scan flops have only an inverted output and the chains' lengths differ (``make scan-shift`` reports each chain's length and inversion).
``make scan-shift`` shifts a pattern through every chain of the routed netlists.
The spare flops (below) are on no chain, since their D, SI and SE are tied, and the scan checks name them with that reason.

Spare cells
-----------

From release 1.5 both levels hold spare cells in their base layers, for a change of logic that is made in the metal and via layers alone.
They stand in groups of 15 LVT cells: a scan flop ``SDFHx4``, the gates ``NAND2x2``, ``NOR2x2``, three ``INVx2``, ``AO21x2``, two ``AO22x2``, ``OA211x2``, ``XOR2x2``, ``BUFx4`` and ``HB1xp67``, and a ``TIELOx1`` and a ``TIEHIx1`` (design specification, Spare cells).
A multiplexer is an ``AO22x2`` with an ``INVx2`` on its select.

=========  ======  =====  ===========================================================================
Level      Groups  Cells  Where
=========  ======  =====  ===========================================================================
vru        58      870    along the spine channel, most in its middle rows, and in the west column
vru_slice  34      510    over the logic of each slice, denser over the control registers
=========  ======  =====  ===========================================================================

Each spare is named ``spare_g<group>_<kind>_<index>`` (for example ``spare_g012_ao22_1``), so the routed netlist and DEF list them by kind and group.
Every input of a group is on its tie net ``spare_g<group>_tielo``, the flop's D, SI and SE included, and every output is open; the tie-high cell's output is open too, as a constant one for the change.
Each spare flop is clocked from the nearest leaf of the clock tree that no clock gate lies above, so a change that uses it adds no sink and no gate to the tree.
Spares and their tie nets are ``dont_touch`` in the routed databases, so no repair resizes, moves or takes them.
The flag lives in the layout database alone: the hand-off netlist and DEF carry the spares as plain cells with open outputs, so the chip's flow must keep every instance named ``spare_*`` (``set_dont_touch``) and never remove one as logic without a load.

Within 50 um of every register of the dealer, the configuration registers and the link decoder's control, the free spares hold 8 flops and 96 gates, within 50 um of every other control register of the spine 4 flops and 48 gates, and within 30 um of every control register of the slice 2 flops and 24 gates (``make spare-reach`` measures it on the routed DEF).
A change takes the spares nearest its logic: it clears ``dont_touch`` on them and on their tie net, cuts an input from the tie net and joins it to its signal, joins the output to its loads, on metal and vias alone, and sets the flag again.
A spare flop that joins the scan chains must be stitched by metal between two flops of its neighbourhood; one that stays off them is listed with its reason.
Timing after the change is repaired with spares alone, a ``BUFx4`` for a long wire and an ``HB1xp67`` for hold, since no cell can be resized or added.
``make spare-reach`` counts a spare whose output drives a net as used, and the reach of what is left is then measured again; a used spare keeps its name, so the layout metrics still count it among the spares.

Power
-----

The block takes ``VDD`` (0.7 V) and ``VSS`` from bumps at a 50 um pitch for each rail, the rails taking turns every 25 um in x, with rows every 50 um in y.
The top expects each 16 um pad over two M9 straps of its own rail, which are 2.0 um wide every 6.25 um, and the feed points are listed in ``signoff/vru.bumps.toml``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Share or limit
   * - Power of the block over the sustained window of the workload, 714 ps, TT, as sign-off measures it (signed off)
     - 585.1 mW (each slice 69.0 mW, of which 50.0 mW in its memories; top cells 32.7 mW), an estimate
     - none
   * - Power of the block over the whole workload run, as release 1.1.1 signed it off
     - 511.3 mW (each slice 60.3 mW, of which 42.7 mW in its memories; top cells 28.7 mW), an estimate
     - none
   * - Power of the block with each memory at the specification's estimate alone (``make memory-estimate`` on release 1.2's runs), window and whole run
     - 388.1 mW and 379.4 mW (each slice 44.7 and 43.8 mW), estimates
     - none
   * - IR drop in a slice over the window (signed off), and over the whole run in release 1.1.1
     - 0.16% (1.11 mV) on the worse rail in release 1.5, as in release 1.4 (0.15% VDD and 0.10% VSS in release 1.3); 0.15% and 0.14%
     - 0.5%
   * - IR drop at the top, sign-off's model over the window (signed off), and over the whole run in release 1.1.1
     - 2.03% (14.2 mV) on the worse rail in release 1.5 (2.02% in release 1.4; 2.02% VDD and 1.94% VSS in release 1.3); 1.77% and 1.71%
     - 2.5%
   * - IR drop at the top, each slice's window power spread by its window map (``make top-ir-spread``)
     - 0.60% VDD and 0.67% VSS
     - 2.5%

The window is the stretch over which the sustained rate is measured, 2,303 clocks of the workload run, and it draws more than the whole run's average (runs/memory_shares.rst).
Both levels' sign-off count the same window: the slice's own run measures its power over it (69.0 mW), and ``make slice-power`` takes that figure from the slice's report into the top's run, which charges each slice with it.
The whole-run figures are those of release 1.1.1 (runs/memory_shares.rst).
The rails' shares are the specification's 3% split as 0.5% in a slice and 2.5% at the top.

Sign-off counts each memory as its placeholder Liberty power, mostly charged on the clock pins at every edge they see, plus the specification's estimate (1.2 mW a tile-buffer macro and 3.5 mW a list macro).
Each memory clock pin has a clock gate of its own, so the pins see only the edges of their accesses, and the memories' share of a slice fell from 156.7 mW in release 1.0 to 42.7 mW.
The second row takes the placeholder share out and keeps the specification's estimate alone.
Both figures are estimates, since the memories have no power model of their own.

Abstracts
---------

The LEF gives the outline, the 511 signal pins (M4, on the west and east edges only), and ``VDD`` and ``VSS`` as pins made of the block's supply straps: 2.0 um wide every 6.25 um on M9 (the layer the chip feeds), with the M8 straps under them in the same pins.
It covers the whole block with obstructions on M1 to M7 and on the threshold-voltage layers, and leaves out all the wiring under them; above M7 the block has only its supply straps, so M8 and M9 carry no obstruction.
The pin slivers that the layout leaves where the supply rails meet the die's edge are not in it.

Each Liberty view is written in a session of its own corner, from the SDC without the drivers on the inputs, so no arc carries another corner's clock-to-output or a driving cell's delay.
The views give each input's setup and hold and each output's clock-to-output against ``clk``, with the clock insertion inside, and the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``; they leave out every register-to-register path inside the block, and give no power.

These figures are estimates:

* every timing of a path through a memory, at every corner, since the memories have typical-only timing models;
* the memories' power and so the block's power and IR drop, from the memories' placeholder models;
* the chip's clock delay at TT and FF, which assumes that the clusters' tree scales as the block's does.
