Release 1.3: the slice mask folded into the RTL
===============================================

Release 1.2 (commit ``75af3fe``) kept ``rtl/`` as release 1.1.1 froze it and carried the slice mask as two patches, one for the RTL and one for the testbench, which make applied to a copy, while the layout was an ECO on the routed top of release 1.1.1 (the run record Slice mask ECO on the routed top).
Release 1.3 lays both levels out again, so the patches are applied to the tree itself, as they stood at ``75af3fe``, and the ECO's stage leaves the tree.

What changed
------------

* ``rtl/``: ``vru_config_regs.sv``, ``vru_dealer.sv``, ``vru_pkg.sv`` and ``vru_spine.sv`` take the RTL patch whole.
* ``tb/``: ``vru_tb.sv``, ``vru_tb_pkg.sv``, ``vru_tb_tests.svh``, ``bench.json`` and ``README.rst`` take the testbench patch; ``design.json`` takes its run list, which is release 1.2's patched list (the two ``reset_random`` seeds joined into one run, the ``mask`` run added, the vector run with ``config_strobes_mask``).
* The vector run reads its cases from ``tests/cases``, the bench's default folder: the ``+cases=`` path into the ECO's build folder is gone.
* ``tests/cases`` holds ``config_strobes_mask`` in place of ``config_strobes``, which nothing uses any more.
* The reference model's default register map is release 1.2's (``SLICE_MASK`` at address 6) for ``run`` and ``vectors`` alike, and the strobe case is written as ``config_strobes_mask``; ``make vectors`` writes the committed cases again, byte for byte.
* The ECO's patches, scripts and sign-off configuration leave the tree (``eco/``, ``flow/eco/``, ``signoff/vru_eco.toml``, and their rows in ``signoff/pending``); the top's sign-off configuration takes the ECO's masked-rate goal and its power window.
* ``make signoff`` again builds and signs off the slice and the top, with the project's own checks on the top; ``top-final-check`` holds the routed top's spine scan hops and floorplan targets, as the ECO's check did.

Release 1.2 and the earlier releases build from their commits (README, Status).

Run
---

``signoff run signoff/vru.toml --only lock,design,bench`` in the working tree after the fold (sign-off 1.6d):

=====================================  =========
Item                                   Result
=====================================  =========
``lock`` (50 locked files)             pass
``design``                             pass, 14 items
``bench``                              pass, 15 items, 66 s
Sustained depth-test rate              63.97 pixels a clock
Masked rate                            56.01
Interleaved rate                       59.93
Pass-two round trip                    10 cycles
=====================================  =========

These equal the figures of the patched bench on the patched copy in release 1.2.
``make vectors`` leaves ``tests/cases`` unchanged.
