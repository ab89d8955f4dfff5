Integration notes
=================

Douro-VRU is delivered as a hardened block for the strip between the north and south shader clusters.
The GPU places two copies.
This page lists what the chip needs to connect and time the block; the port behaviour is in the interface specification.

Views
-----

``make handoff`` builds the views of both levels from a clean checkout.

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
Its insertion delay from the pin to any flop or macro is at most 650 ps at the slow corner.
The shader clusters balance their clocks to 650 ps, and the block's port registers are clocked in a window matched to that figure, so the port budgets of the interface hold on both sides without extra hold margin.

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
