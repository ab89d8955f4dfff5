Flat timing of both levels
==========================

The routed top is timed with the routed slice netlist in all eight places, so that paths inside the slices and paths between the levels are timed on extracted wires rather than on the slice's timing views.
``make flat-timing`` runs ``flow/flat/timing.tcl`` in the layout tool once for each corner and mode, and ``flow/flat/check_flat.py`` judges the four sessions.

Each session links the top's routed netlist (``build/vru/final.v``) with the slice's (``6_final.v`` of the slice flow) as a module, reads the top's SPEF and then the slice's SPEF once for each copy with ``read_spef -path g_slice[i].u_slice``, and reads ``constraints/vru.sdc`` with ``::clock_tree_built`` set, so that every clock is propagated.
A slow session reads the SS libraries alone (LVT and SLVT, the flavours of both netlists) and a fast session the FF libraries alone, because a session with both corners loaded gives the fast corner slow delays.
The memories have a typical view only, which is read at both corners, so paths into and out of them are estimates.
About 441,000 standard cells and 144 memories are timed, and a session takes 15 to 20 s on 8 threads.

Hold must be met at both corners in both modes, and setup is judged at SS.
Every loaded net must carry parasitics.
The 2,107 driver pins without them are unconnected outputs (unread memory bits, and unused outputs of half adders and tie cells), and no loaded driver is left out.

Final layouts
-------------

The final layouts are the slice of commit cfb9e6b (on its derived port budgets) and the top of commit 10a8108, with the scan chains through the slices in the RTL, a clock tree bound of 12 ps, 12 ps of hold margin and the ECO stage.

=============  ==========  ==========  =================  ==========  ==========  ================
Session        Setup WNS   Setup TNS   Setup ends missed  Hold WNS    Hold TNS    Hold ends missed
=============  ==========  ==========  =================  ==========  ==========  ================
SS, func       +0.0 ps     0           0                  +18.9 ps    0           0
SS, shift      +4,614 ps   0           0                  +18.9 ps    0           0
FF, func       +143.7 ps   0           0                  +5.6 ps     0           0
FF, shift      +4,787 ps   0           0                  +5.6 ps     0           0
=============  ==========  ==========  =================  ==========  ==========  ================

==========================================  ==============  ==============
Paths, worst of the eight slices            Setup at SS     Hold at FF
==========================================  ==============  ==============
Station to slice port register              +149.1 ps       +54.5 ps
Slice port register to station              +95.8 ps        +64.2 ps
Any path into a slice                       +32.9 ps        +30.1 ps
Any path out of a slice                     +0.0 ps         +27.0 ps
==========================================  ==============  ==============

The worst setup figure, 0.0 ps, is a lockup latch that borrows into its low phase (from slice 3's chain 1 into ``g_slice[3].g_chain[1].u_scan_lockup.u_latch/D``), where a latch's slack ends at zero and the borrowed time is checked at the next slice's scan input; the worst path that ends at a flop has +5.4 ps (pair 1's survivor station).
The earlier final layouts (the top of commit 130123c) gave +8.9 ps setup and +5.6 ps hold.

The two worst setup paths::

    setup  0.0 ps  g_slice[3].u_slice/u_fifo.g_entry[8].stored[103]$_DFF_P_/QN (slice 3) -> g_slice[3].g_chain[1].u_scan_lockup.u_latch/D (top)
    setup  5.4 ps  u_spine.g_pair[1].u_sur_station.order_write[0]$_DFFE_PP_/QN (top) -> u_spine.g_pair[1].u_sur_station.out_data[16]$_DFFE_PP_/D (top)

Three tops came before it on the same slice, each timed by the slice's own views.
The one with 5 ps of hold margin (commit cfb9e6b) missed flat hold at FF by 1.5 ps on 37 ends, all of them ``pri_data`` into the link decoder, where the top timed with the slice's views had +5.3 ps.
The SDC counts the port budgets from the register nearest the mean clock arrival, and in a flat session that mean takes in the slices' registers as well, so the reference moves by a few picoseconds.
The top's hold margin was raised from 5 to 12 ps, which met flat timing (+7.5 ps setup, +4.1 ps hold) but not the top's sign-off, whose own extraction put those inputs 2.4 ps short of hold.
The ECO stage then repaired the inputs against a 15 ps earlier change (commit 8fd5880, flat +5.7 ps setup and +5.6 ps hold).

Run on the second layouts
-------------------------

The figures are from the layouts built from commit fb21372, where the slice was rebuilt with its derived port budgets and the top with its 5 ps setup margin in routing repair.
The top's netlist has the checksum ``cf631c5d`` and the slice's ``c4b4584b`` (MD5, as the run writes them into ``build/flat/inputs.txt``).

=============  ==========  ==========  =================  ==========  ==========  ================
Session        Setup WNS   Setup TNS   Setup ends missed  Hold WNS    Hold TNS    Hold ends missed
=============  ==========  ==========  =================  ==========  ==========  ================
SS, func       +9.1 ps     0           0                  +21.0 ps    0           0
SS, shift      +4,668 ps   0           0                  +21.0 ps    0           0
FF, func       +159.5 ps   0           0                  +5.6 ps     0           0
FF, shift      +4,802 ps   0           0                  +5.6 ps     0           0
=============  ==========  ==========  =================  ==========  ==========  ================

The worst setup path at SS lies in the top's link decoder, and the next ones in the slices' rasterizer::

    setup  9.1 ps  u_spine.u_link_decode.main_data[8]$_DFFE_PP_/QN (top) -> u_spine.u_link_decode.main_data[168]$_DFFE_PP_/D (top)
    setup 10.8 ps  g_slice[0].u_slice/u_rasterizer.g_function[3].walk_a[0]$_DFFE_PP_/QN (slice 0) -> g_slice[0].u_slice/u_rasterizer.eval_plane[44]$_DFFE_PP_/D (slice 0)

The worst hold paths are scan shifts between neighbouring flops, at SS inside the slices' bitmaps and at FF in the link decoder::

    hold 21.0 ps  g_slice[0].u_slice/u_survivor_path.u_bitmap.g_slot[0].g_window[20].word[14]$_DFF_P_/QN (slice 0) -> g_slice[0].u_slice/u_survivor_path.u_bitmap.g_slot[0].g_window[5].word[14]$_DFF_P_/SI (slice 0)
    hold  5.6 ps  u_spine.u_link_decode.main_data[196]$_DFFE_PP_/QN (top) -> u_spine.u_link_decode.main_data[90]$_DFFE_PP_/SI (top)
    hold  6.5 ps  pri_data[311] (port) -> u_spine.u_link_decode.skid_data[311]$_DFFE_PP_/D (top)

Paths between the levels
------------------------

Each slice is timed apart in both directions, once for every path through its pins (scan included) and once for the paths between the spine stations and its port registers.
The table gives the worst of the eight slices.

==========================================  ==============  ==============
Paths                                       Setup at SS     Hold at FF
==========================================  ==============  ==============
Station to slice port register              +105.4 ps       +60.4 ps
Slice port register to station              +90.5 ps        +37.9 ps
Any path into a slice                       +24.9 ps        +60.4 ps
Any path out of a slice                     +90.5 ps        +29.2 ps
==========================================  ==============  ==============

The tightest crossing at SS is a scan path, from a lockup latch into the first flop of a slice chain, which is timed at the functional period.
The tightest station paths are::

    setup 105.4 ps  u_spine.g_pair[3].u_bcast_station.out_data[354]$_DFF_P_/QN (top) -> g_slice[7].u_slice/u_ports.bcast_data_q[354]$_DFF_P_/D (slice 7)
    setup  90.5 ps  g_slice[0].u_slice/u_ports.sur_valid$_DFF_P_/QN (slice 0) -> u_spine.g_pair[0].u_sur_station.g_source[1].g_buffer.entry[29]$_DFFE_PP_/D (top)
    hold   37.9 ps  g_slice[2].u_slice/u_ports.sur_data[29]$_DFFE_PP_/QN (slice 2) -> u_spine.g_pair[1].u_sur_station.g_source[1].g_buffer.entry[285]$_DFFE_PP_/D (top)

Against the flow's figures
--------------------------

The top's own routing report times the slices by their views.
Flat timing agrees with it to within 4 ps.

======================  ===========================  ==============
Figure                  Top flow, slices by views    Flat
======================  ===========================  ==============
Setup slack at SS       +5.6 ps                      +9.1 ps
Hold slack at FF        +5.3 ps                      +5.6 ps
Hold slack at SS        +21.0 ps                     +21.0 ps
======================  ===========================  ==============

First run, on the layouts of commit 94ac53d
-------------------------------------------

The script was first run on the layouts of commit 94ac53d, before both levels were rebuilt.
Hold was met there too, but setup at SS in func mode missed at two ends of the survivor buffer, which take ``sur_ready`` from its port::

    setup -5.65 ps  sur_ready (port) -> u_spine.u_sur_buffer.read_pointer[3]$_DFFE_PP_/D (top)
    setup -1.14 ps  sur_ready (port) -> u_spine.u_sur_buffer.read_pointer[0]$_DFFE_PP_/D (top)

The constraints count the port budgets from the register whose clock arrival is nearest the mean arrival of all registers.
The flat session sees the slices' 91,000 registers as well as the top's, and took ``g_slice[1].u_slice/u_survivor_path.u_bitmap.g_slot[1].g_window[6].word[0]$_DFF_P_`` (522.6 to 600.7 ps at SS), about 9.7 ps later than the spine register that the top flow takes while it sees each slice as one cell.
The input path itself was the same, and the flow's report gave it +4.3 ps.
On the rebuilt layouts the reference is another slice register (``g_slice[6].u_slice/u_fifo.g_entry[8].stored[20]$_DFF_P_``, 506.3 to 581.4 ps) and the same input meets by +11.3 ps, but the port budgets of flat timing still rest on a different reference from those of the flow and of sign-off.

==================  ==========================  ==========================
Figure              Layouts of 94ac53d          Layouts of fb21372
==================  ==========================  ==========================
Setup at SS, func   -5.65 ps, 2 ends, -6.8 ps   +9.13 ps
Setup at SS, shift  +4,682 ps                   +4,668 ps
Hold at SS          +18.7 ps                    +21.0 ps
Hold at FF          +5.2 ps                     +5.6 ps
==================  ==========================  ==========================

What failed or was not checked
------------------------------

The slice of commit 94ac53d was replaced in its build folder while this work ran, so only the slack figures above exist for it, and its paths between the levels were not recorded.
The typical corner was not timed.
The timer counts coupling capacitance as ground, so crosstalk is not covered, and path-based analysis is not available in the tool, so every slack is graph-based.
The memories are timed by their typical view at both corners.
``make clock-report-selftest`` shows the check failing on a session whose hold slack was set to -3 ps, and refusing a summary without its hold figure.
