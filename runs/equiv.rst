Equivalence and reset checks
============================

``make slice-equiv`` proves the routed slice netlist equal to the slice RTL, and ``make top-equiv`` proves the placed top netlist equal to the top RTL with every ``vru_slice`` compared at its pins.
Both write the netlist from the last database of their level's flow (``SLICE_EQUIV_ODB``, ``TOP_EQUIV_ODB``), or take the Verilog named by ``SLICE_EQUIV_NETLIST`` or ``TOP_EQUIV_NETLIST``.
The top moves to its routed database by setting ``TOP_EQUIV_ODB``, and ``TOP_EQUIV_STAGE`` to the file whose rule builds it.
``make reset-xcheck`` simulates the whole block in four states from X.
CI runs all three, and a target passes only on a proof or, for the simulation, on a clean run.

Method
------

The reference is the RTL as word-level cells, without the ``scan_out`` ports.
The compared copy of the netlist has ``scan_out`` turned into internal wires, and at the top every slice's ``scan_in`` pins tied to 0.
The tie is sound because the slice proof holds with ``scan_in`` free, so a slice's function does not depend on it while ``scan_en`` is 0.
``scan_en`` is held at 0 in both proofs, so scan mode itself is not compared.
Registers are free (not paired by name), and every power-up state of the netlist must act as some power-up state of the RTL.
Tap, filler and decap cells have no function and are dropped.

The top's stitched netlist has scan lockup latches on ``clk`` that the RTL lacks, and the checker's guard against pulses on clocks and resets does not get past them.
The top proof therefore runs with that guard off, and glitches on the top's clocks and resets are unchecked.
The slice proof keeps the guard on.
The checker's own message is quoted in the Tools README, section Equivalence and reset checks.

Results
-------

The slice was synthesized, placed and routed with the committed flow into ``build/equiv/vru_slice`` (``SLICE_BUILD`` set there), on the RTL as it stands at commit ``3531ecf`` (last changed in ``8f10faa``).
The top was synthesized and placed into ``build/equiv/vru`` (``VRU_BUILD`` set there) against a copy of the placed slice's views, because the slice's own build folder was being rebuilt at the time.
A proof compares only the slice's pins, so the age of the view does not change it.

=====  ===============  ==========================  =====================  =========  ========  =========
Level  Netlist          Registers (RTL, netlist)    Outputs and box pins   Result     Proof     Target
=====  ===============  ==========================  =====================  =========  ========  =========
Slice  routed           11,458, 11,458              78, 1,846              proved     23.5 s    72.9 s
Top    placed           8,268, 8,362                74, 3,296              proved     9.3 s     11.6 s
=====  ===============  ==========================  =====================  =========  ========  =========

The slice target's time includes its clock tree, routing and finishing stages.
The top netlist holds 94 more storage cells than its RTL (the 96 lockup latches less two bits of ``order`` in pair 0's survivor station, which never load a 1 there and were dropped by synthesis).
The placed slice netlist of the same build and the routed slice netlist in ``build/vru_slice`` were also proved, in 22.8 s and 25.6 s.

Failing cases
-------------

Each target was run once on a copy of its own netlist with one gate changed, by turning the first ``AND2x2_ASAP7_75t_L`` instance into ``OR2x2_ASAP7_75t_L`` (same pins), for example::

  sed '107379s/^ AND2x2_ASAP7_75t_L / OR2x2_ASAP7_75t_L /' build/equiv/slice/netlist.v > build/equiv/slice/mutant.v
  make slice-equiv SLICE_EQUIV_NETLIST=build/equiv/slice/mutant.v

=====  ========================  =====================================================  ======
Level  Changed instance          First difference                                       Time
=====  ========================  =====================================================  ======
Slice  ``_42159_``, line 107379  ``ren_in`` of the tile-buffer macro of slot 1, lane 0  6.9 s
Top    ``_30105_``, line 46984   ``grant_tag[0]`` at the pins of slice 6                20.5 s
=====  ========================  =====================================================  ======

Both ended as a difference (exit code 1), and both targets failed.

Top settings that were tried
----------------------------

Before the guard was turned off, the top proof found no relation between the registers of the two designs.
The search ended without an answer after 46 s with the guard on, and again after its 1,256 s share with the reset held for 8 cycles.
The inner stages of synthesis, given as hints, did not help either.
A proof of the placed netlist against the synthesized one then named a lockup latch as the cause.
With the guard off, the top proved in each of the three jobs tried, in 4 to 9 s (hints with the RTL's unknowns free to take any value, and no hints with either treatment of them).
The committed job has no hints and no reset, and an unknown of the RTL must match both values.

Reset check
-----------

``tests/reset_xcheck_tb.sv`` starts every register at X, holds ``rst_n`` low for 16 cycles with ``pri_data`` unknown and the other inputs idle, then runs 400 cycles.
At cycle 60 after the release it sends one bin of one primitive over the whole tile.
It fails on any unknown on ``pri_ready``, ``sur_valid`` and ``p2_mask`` and on every slice's ``fifo_pop``, ``ready``, ``slot_freed``, ``sur_valid``, ``p2_mask`` and ``p2_error``, in every cycle after the release.
It also fails on an unknown ``sur_data`` while ``sur_valid`` is high, and if the bin is not taken or leaves no survivor word.
The kit has no simulation model of ``ICGx1_ASAP7_75t_L``, so ``tests/cell_models.sv`` gives one written from the cell's Liberty statetable (the enable latch is open while ``CLK`` is low and takes ``ENA`` or ``SE``, and ``GCLK`` is ``CLK`` and the latch).

=============================  ======  ==================================================================
Input                          Time    Result
=============================  ======  ==================================================================
RTL as above                   0.9 s   pass, no unknown in 400 cycles, one survivor word
Survivor buffer without reset  0.7 s   fail, ``sur_valid`` unknown from cycle 4 after the release, 23 errors
=============================  ======  ==================================================================

The failing input is a copy of the RTL in ``build/xcheck`` with ``count <= '0;`` taken out of the reset branch of ``vru_sur_buffer``.
It was run with ``make reset-xcheck XCHECK_BUILD=build/xcheck/bad XCHECK_RTL="..."``, the list naming the copied files.
Its bin was never taken either, because ``pri_ready`` stayed low.

Not checked
-----------

* The routed top, which did not exist when these runs were made.
* Scan mode at either level, and glitches on the top's clocks and resets.
* The inside of the slice's macros, which are compared at their pins.
* Any stimulus beyond the one bin of the reset check, and slice registers that no listed output shows.
* ``make ci`` as a whole was not run.
