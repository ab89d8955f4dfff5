Scan shift simulation
=====================

``make scan-shift-slice`` and ``make scan-shift-top`` simulate the routed netlists with ``scan_en`` high, load every chain with a random stream, read every stage of every chain and unload the stream again.
``make scan-shift`` runs both, one after the other, and ``make scan-shift-selftest`` runs the check on damaged copies of the netlists.
The targets read the netlists as the layout left them (``6_final.v`` of the slice flow, ``final.v`` of the top) and never start the layout flow, and a missing netlist fails them.

Method
------

``tests/scan/chains.py`` traces each chain in the netlist from ``scan_in[k]`` to ``scan_out[k]``.
From each net it follows buffers and inverters to the next ``SI`` pin of a scan flop, ``D`` pin of a latch or ``scan_in`` pin of a slice, whose chain it traces in the slice netlist.
The trace fails if a chain stops, forks, or ends at another ``scan_out`` bit, and if any flop of the top or of a slice sits on no chain or on two.
It writes the number of flops and latches of each chain, whether the chain inverts, and one check for every stage into an include file of the testbench.

The testbench (``tests/scan/scan_shift_tb.sv``) runs the netlist from X in four states and zero delay, with the kit's cell models, the macros' models and the clock gate model of the reset check.
The kit models only its RVT cells, so ``tests/scan/cell_models.py`` writes renamed copies for the LVT and SLVT cells into the build folder.
Reset is held, the functional inputs are 0, and ``scan_en`` is 1 from the start.
The clock period is 10 ns, ``scan_in`` changes while the clock is low, and ``scan_out`` is read 3 ns after the falling edge.

Each chain gets its own random stream of 2 L + 16 bits, where L is the flop count of the longest chain.

* The length of a chain is the number of shifts until ``scan_out`` is first known, since every stage starts at X. It must equal the chain's flop count.
* Every bit unloaded after that must equal the bit shifted in that many shifts earlier, inverted where the chain inverts.
* After L shifts, and after each of the seven shifts that follow, every flop (at ``QN``) and every lockup latch (at ``Q``) is compared with the bit that the trace puts there. Two exchanged stages give the same stream at ``scan_out``, and only these looks find them.

A lockup latch adds no shift, because it is open while the clock is low and passes the word on in the same cycle.
The length of a top chain in shifts is therefore its flop count, and its 12 latches are checked by the looks alone.
The SDFH flop drives only ``QN``, so each flop inverts.
No chain has an inverter, and a chain inverts exactly when its flop count is odd.

Final layouts
-------------

On the final layouts (the slice of commit cfb9e6b, the top of commit 130123c) both levels pass again.
The slice's chains are unchanged (1,422 flops, 1,423 on chains 3 and 7), and the top's chains hold 12,407 to 12,419 flops, since the top's placement differs::

  PASS scan_shift: 8 chains, 24854 shifts, 795088 stage values checked

The self-test caught all six damaged chains again.
The damaged slice chain whose flop captures in shift showed as an output that never becomes known rather than as wrong bits on this netlist, and the self-test now accepts either.

Results on the first layouts
----------------------------

The run used ``build/vru_slice/orfs/results/asap7/vru_slice/base/6_final.v`` (49,148 cells) and ``build/vru/final.v`` (48,936 cells and 128,850 tap, filler and decap cells), with commit ``8e0dd7d`` of the check.
The flat top holds about 442,000 logic cells with its eight slices.
The simulator ran on 8 threads.

=====  ======  =========================  =======  ==========  =======  ========================  ==============  ==========
Level  Chains  Flops a chain              Latches  Inverting   Shifts   Stage values checked      Simulation      Peak memory
=====  ======  =========================  =======  ==========  =======  ========================  ==============  ==========
Slice  8       1,422 (chains 3, 7 1,423)  0        3, 7        2,862    91,024                    2 s             0.49 GB
Top    8       12,407 to 12,419           12 each  0, 2, 5, 7  24,854   795,088                   18.5 to 21 s    1.81 GB
=====  ======  =========================  =======  ==========  =======  ========================  ==============  ==========

Both passed, with every measured length equal to the flop count and no bit or stage wrong::

  chain 7: 12419 flops, 12 latches, inverting, length 12419, 12436 bits unloaded, 0 wrong
  PASS scan_shift: 8 chains, 24854 shifts, 795088 stage values checked

The slice's 8 chains hold all 11,378 scan flops of the slice.
Top chain k runs through 1,031 to 1,035 spine flops, chain k of all eight slices and 12 lockup latches.

=====  ======  ============  ============  ========
Chain  Flops   Spine flops   Slice flops   Inverts
=====  ======  ============  ============  ========
0      12,407  1,031         11,376        yes
1      12,410  1,034         11,376        no
2      12,409  1,033         11,376        yes
3      12,418  1,034         11,384        no
4      12,408  1,032         11,376        no
5      12,411  1,035         11,376        yes
6      12,408  1,032         11,376        no
7      12,419  1,035         11,384        yes
=====  ======  ============  ============  ========

The spine flops add up to 8,266 and the latches to 96, which are all the scan flops and lockup latches of the top netlist.
``make scan-shift`` took 30 s, and ``make scan-shift-selftest`` 40 s, each including the traces and the model files.

Self-test
---------

``tests/scan/break_chain.py`` damages one chain of a copy of a netlist, and the bench then runs against the chain description of the intact netlist.
Every fault must end the run with a failure and the line named in ``tests/scan/rules.mk``.

=============  ===============================================  ===================================================================
Fault          Change                                           What the bench reported
=============  ===============================================  ===================================================================
slice_cut      ``SI`` of chain 3, stage 700 left open           ``scan_out`` never known in 2,862 shifts
slice_stuck    ``SI`` of chain 6, stage 300 tied high           first known bit after 1,122 shifts, 717 of 1,441 bits wrong
slice_capture  ``SE`` of chain 1, stage 200 tied low            first known bit after 2,428 shifts, 1,257 of 1,441 bits wrong
slice_swap     ``SI`` of chain 2, stage 500 and chain 5,        chain 2 first known after 1,822 shifts, chain 5 after 1,022
               stage 900 exchanged
slice_reorder  chain 0, stages 600 and 601 exchanged            every unloaded bit right, 6 stage values wrong (stages 600, 601)
top_skip       chain 4, spine stage 11 fed from stage 10's      first known bit after 12,407 shifts against 12,408 flops
               input
=============  ===============================================  ===================================================================

All six were caught.
The trace itself also refused the cut slice netlist::

  chains: vru_slice chain 3: net _06673_ after 700 stages reaches no scan pin and no scan output

What failed on the way
----------------------

The first run of the bench failed chains 1 to 7 of the slice with lengths of 1,423 to 1,429.
Its counters for each chain were static and kept their values from one chain to the next, and they are now automatic.

The first self-test piped its message check into ``head``, which hid a missing line.
The swap fault expected the length of the wrong chain and still showed as caught.
The check now takes ``grep``'s own status, and the expected lines no longer name a length.

The first version of the targets listed the slice netlist as a prerequisite, and make re-ran the slice flow from synthesis to ``6_final.v``, because the slice constraints had been changed by the port budgets.
The targets now read the netlists without rebuilding them.
The top netlist of this run was therefore routed against the views of the earlier slice, while the flat top simulation used the rebuilt slice netlist.
The chains of both slice netlists traced to the same lengths.

Not checked
-----------

* Timing of the shift. The simulation has no delays, so hold on the chain hops, the lockup latches and the 10 ns shift period are left to timing analysis in the shift mode of the constraints. No race between the buffered clock and the chain data showed.
* Capture. ``scan_en`` never falls, so the capture cycle between loads and the switching of ``scan_en`` are not simulated.
* Other seeds. The run uses seed 1 alone. An exchange of two stages escapes only if their bits agree in all eight looks.
* Other simulators. The bench has run only in the team's simulator.
