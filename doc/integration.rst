Integration notes
=================

Douro-VRU is delivered as a hardened block for the strip between the north and south shader clusters.
The GPU places two copies.
This page lists what the chip needs to connect and time the block; the port behaviour is in the interface specification.

Views
-----

``make handoff`` gathers the views of the routed top into ``build/handoff``, with a list of their SHA-256 sums.
The timing views are written one corner a session, from the SDC without the drivers on the inputs, so that no arc carries a driving cell's delay.
Their clock tree paths give the block's insertion from ``clk`` (about 561 to 590 ps at the slow corner, 371 to 383 ps at the fast one).

===========  ===================================================
View         Contents
===========  ===================================================
GDS          ``vru.gds``: ``vru`` with the slice layout placed in all eight positions
LEF          ``vru.lef``: outline, pins on the east and west edges, obstructions, supply pins
Liberty      ``vru_slow.lib``, ``vru_typical.lib``, ``vru_fast.lib``
Netlist      ``vru.v`` and ``vru_slice.v``, with scan
SPEF         ``vru.spef`` and ``vru_slice.spef``, for flat timing (``read_spef -path`` for each slice)
SDC          ``vru.sdc``, the block's constraints by mode (``func`` and ``shift``, chosen by ``SIGNOFF_MODE``)
===========  ===================================================

Clock
-----

The block has one clock pin, ``clk``, at the west edge, and no asynchronous input.
Its insertion delay from the pin to any flop or macro is at most 650 ps at the slow corner (609.5 ps at the latest register in the routed layout, by the clock report of both levels).
The shader clusters balance their clocks to 650 ps, and the block's east port registers are meant to be clocked in a window matched to that figure.
In the routed layout they are clocked at about 541 ps at the slow corner, so until that is closed the clusters must allow for about 110 ps of clock offset at the east ports, in hold towards the block's outputs and in setup towards its inputs.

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
