Integration notes
=================

Douro-VRU is delivered as a hardened block for the strip between the north and south shader clusters.
The GPU places two copies.
This page lists what the chip needs to connect and time the block; the port behaviour is in the interface specification.

Views
-----

The hand-off views of the top level are planned as below.
Of these, the build makes the routed layout and its GDS (``make top-layout``), the routed netlists and parasitics of both levels, and the constraints; the top's abstract and timing views, and a target that gathers all of them, are still to be written.

===========  ===================================================
View         Contents
===========  ===================================================
GDS          ``vru`` with the slice layout placed in all eight positions
LEF          Abstract of ``vru``: outline, pins on the east and west edges, M1 to M7 obstructions, supply pins on M9
Liberty      Timing views of ``vru`` at the slow, typical and fast corners, each written in a session of its own
Netlist      Verilog of ``vru`` and of ``vru_slice``, with scan
SPEF         Extracted parasitics of both levels, for flat timing
SDC          The block's constraints by mode (``func`` and ``shift``)
===========  ===================================================

Clock
-----

The block has one clock pin, ``clk``, at the west edge, and no asynchronous input.
Its insertion delay from the pin to any flop or macro is at most 650 ps at the slow corner (about 570 ps in the routed layout).
The shader clusters balance their clocks to 650 ps, and the block's east port registers are meant to be clocked in a window matched to that figure.
In the routed layout they are clocked at about 544 ps at the slow corner, so until that is closed the clusters must allow for about 100 ps of clock offset at the east ports, in hold towards the block's outputs and in setup towards its inputs.

Reset
-----

``rst_n`` is synchronous and must stay low for at least 16 cycles.
A reset of the block alone drops every bin in flight and restarts tag generations.
The shader rasterizer must forget every tag received before the reset, and shader dispatch must drop a partial survivor list.
The binner may send the rest of a bin that the reset cut, and the block discards it and counts it in ``LINK_ERRORS``.

Scan
----

Eight chains run from ``scan_in[k]`` at the west through every slice to ``scan_out[k]`` at the east.
Chains invert, because the scan flops have only an inverted output.
``scan_en`` must be held low in functional operation.

Power
-----

The block needs ``VDD`` and ``VSS`` from bumps at a 50 um pitch for each rail, over its M9 straps.
The estimates behind the IR-drop budget are 1.2 mW for each of the 128 tile-buffer macros and 3.5 mW for each of the 16 list macros.
