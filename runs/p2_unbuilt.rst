Pass-two refusals of unbuilt slices
===================================

A pass-two request or release whose tag names a slice that is not built names no slot that can answer, so the interface specification (Pass two) has it return zero and add one to ``P2_ERRORS``.
At four or six slices the block returned zero but did not count it.

Cause and fix
-------------

Each slice's pass-two test answered or refused only the requests whose slice field equals its own ``slice_id``, and the spine only ORs the slices' ``p2_error`` outputs on the way to the counter.
A slice field of ``NUM_SLICES`` or more therefore reached no unit that refuses it.
The slice whose ``slice_id`` is ``NUM_SLICES`` - 1 now also refuses every valid request with such a slice field, releases included, through the same fetch and compare registers as its other refusals, so the count arrives at the same latency.
The release of such a request frees nothing, since only a slice's own requests release a slot.
At eight slices the three-bit slice field is never 8 or more, so the new term is constant zero.

Test
----

``make p2-unbuilt`` builds the block at four and six slices from a copy of the package with only ``NUM_SLICES`` changed and runs a testbench written from the interface specification in the simulator.
It opens one bin on slice 0, sends eight requests with tag ``0x04``, and then requests and releases with every unbuilt slice field, both slots and all four generations, requests to the open bin that must return its mask or must not count, and a write that clears the counter.
Every mask is checked in its cycle, and ``P2_ERRORS``, ``LINK_ERRORS`` and ``BLOCK_ID`` are read back exactly.

=====================================================  ==================================================================
Pass-two test                                          Result at four slices
=====================================================  ==================================================================
Release 1.5 (commit ``8566523``)                       ``FAIL p2_unbuilt: P2_ERRORS read 0000000000000307, expected 0000000800000307 (3 errors)``
With the refusal                                       ``PASS p2_unbuilt: 4 slices, 78 requests, P2_ERRORS 56, then 6 after a clear``
With the refusal, six slices                           ``PASS p2_unbuilt: 6 slices, 56 requests, P2_ERRORS 38, then 6 after a clear``
=====================================================  ==================================================================

The release 1.5 run read 0, 7 and 1 where 8, 56 and 6 were expected, low by exactly the requests with unbuilt slice fields.
``make p2-unbuilt-selftest`` takes the refusal out of a copy of the pass-two test and requires the same failure.
Both simulations take under a second.
The testbench also passes in Verilator at four and six slices, built by hand, and fails there without the refusal.

Layout
------

The slice's synthesized netlist from the changed RTL is byte-identical to that of release 1.5, and so are the slice's routed layouts before and after its spare stage, its views and the top's routed layout, each compared with a rebuild of commit ``8566523`` on the same machine at the same thread count.
The layouts of release 1.5 therefore stand, and sign-off's ``equiv`` proves both routed netlists equal to the changed RTL (runs/release_1_6.rst).
The slice's GDS differs from the rebuild's only in the dates of its library and structure records, which hold the time at which it was written (record by record, with those dates left out, the two are equal).
