Slices' scan chains in the top's RTL
====================================

Cause
-----

The top's whole sign-off run of commit 130123c left ``equiv:macros`` and ``rtl:macros`` open.
The layout stitched each top chain after placement through the spine's flops and the 64 ``scan_in`` pins of the slices, with lockup latches that the layout inserted.
The RTL left those pins tied low, so the final netlist drove 64 slice inputs that the RTL did not, and the sign-off configuration can declare only top ports as rewired after synthesis::

    fail macros: g_slice[*].u_slice/scan_in* matches no port of the final netlist

The change was made after RTL freeze for this reason alone.

Change
------

``rtl/vru.sv`` now connects chain ``k`` from ``scan_in[k]`` through chain ``k`` of slices 0 to 7 in pair order, with a lockup latch (``rtl/vru_scan_lockup.sv``, a ``DLLx1`` cell) behind every slice, the last one included.
The last latch drives ``scan_out[k]`` in the RTL.
``flow/vru/scan_stitch.tcl`` now stitches only the spine's 8,266 flops, between the last latch and ``scan_out[k]``, in one band a chain by height, west along the lower half and back east along the upper half.
It places each latch between slices next to the scan input that it feeds, so that the long hop between pairs lies ahead of the latch and can borrow into the low phase.
The first placement without that step missed functional setup by 50.5 ps at the clock tree stage on latch-to-slice paths (``g_slice[6].u_slice/scan_in[1]``), since the placer had put the latches next to the slice that drives them; with it the same stage met setup (+11.9 ps).
Only ``scan_out`` is listed under ``[[inserted]]``, and the latches under ``[[allow]]``.
The top's own scan swap now uses the slice's script (``flow/common/scan_swap.tcl``), and the top's copy was removed.

Results
-------

On a routed top built from this RTL (trial layout ``vru_e3``, the slices of commit cfb9e6b), ``signoff run --only equiv,rtl,structure,crossings``:

.. code-block:: text

    PASS  structure    7 of 7 items passed, 20 s   (latches that are listed: 64)
    PASS  equiv        6 of 6 items passed, 35 s
    PASS  rtl          6 of 6 items passed, 38 s
    PASS  crossings    2 of 2 items passed, 42 s

The two ``tool:`` rows of ``signoff/pending`` were removed.
The project's own top equivalence (``make top-equiv``) now compares the slices' scan inputs as connected, with no tie-off.
With its control rule on it ends INCONCLUSIVE: the latches behind slice 7 feed only ``scan_out``, which is taken off the reference, so they have no partner, and the checker then asks for the reset to be named.
With the rule off it gives EQUIVALENT, so the top's job keeps the rule off; the slice's job keeps it on.

Review
------

The change was reviewed from the requirements and the changed part of the plan by a reviewer who had no part in it; the findings are rows T1 to T4 of the design review (L1 to L4 until release 1.3).
The reviewer timed the crossings on the trial layout: latch to slice +25.6 ps setup at SS, +26.8 ps hold at FF at the latches' D pins.
