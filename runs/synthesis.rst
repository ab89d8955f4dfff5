Slice synthesis
===============

``vru_slice`` was synthesized flat at the slow corner (SS, 0.63 V, 100 C) with LVT and SLVT cells against ``constraints/vru_slice.sdc`` in the ``func`` mode (``make slice-synth``).
Every register keeps its name and polarity, flops map only to DFFHQN, and the 80 instantiated clock gates stay.
The cell counts include the 18 macros.

Results
-------

========================  ============  ============
Figure                    First run     RTL e541a20
========================  ============  ============
Cells                     41,530        40,480
Registers                 11,002        11,378
Clock gates               80            80
SLVT cells                4,810 (12%)   2,506 (6%)
Standard-cell area        6,542 um2     6,531 um2
Macro area                2,695 um2     2,695 um2
Estimated miss at 714 ps  3 ps          2 ps
========================  ============  ============

The slice is about 13% above the planned 36,000 cells, and its registers are about 37% above the planned 8,300.
Eight slices and the spine give about 346,000 cells, against the planned 314,000.
The estimate counts the layout's wires, tree and port buffers, and its worst paths were:

* first run: ``u_ports.p2_req_q`` through the pass-two tag compare to the read address of the tile-buffer macros (``raddr_in``) and ``u_tile_buffer.g_slot[1].read_pending``, 25 ps short;
* RTL e541a20: ``u_survivor_path.u_packer.held_count`` to ``held`` and ``written`` (27 ps short), and the rasterizer's ``walk_a`` to ``eval_plane`` and ``eval_negative`` (24 ps short).

The pass-two path runs from the pin edge to the tile-buffer row on the far edge (about 70 um), so it should be cut by a register before the read-address select.
