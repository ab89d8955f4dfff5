Repair buffers, hold buffers and station skew at the top
=======================================================

The top of commit 130123c placed 49,106 standard cells from 27,437 synthesized, and design repair on the global routes alone added 13,415 buffers.
Its stations were clocked up to 34 ps after the slice port registers they drive, so 306 station pairs at SS and 129 at FF lay beyond the plan's 25 ps design target.

Classification
--------------

Each repair buffer of that routed top was traced back to the net it sits on in the synthesized netlist (``make cell-kinds`` counts cells by kind and stage; the trace itself was a one-off script on the database):

==========================================  ======  =========  ========  ============  =====  =====  ======
Net                                         Nets    Placement  Post-CTS  Global route  Route  ECO    Total
==========================================  ======  =========  ========  ============  =====  =====  ======
Station to its two slices and next station  1,426   3,068      0         5,365         3      0      8,436
Survivor chain                              1,691   1,516      29        3,443         4      0      4,992
Broadcast inside a station                  1,380   157        1         1,609         0      0      1,767
Pass two                                    272     284        0         573           12     0      869
Slice status returns                        256     185        2         407           1      0      595
``scan_en``                                 1       493        0         64            1      52     610
Scan chain, reset, configuration, other     632     182        2         792           1      0      977
Total                                       5,658   5,885      34        12,253        22     52     18,246
==========================================  ======  =========  ========  ============  =====  =====  ======

A station's broadcast register drives, through one small inverter, the inputs of both slices of its pair and the next pair's station about 190 um east; the farthest load lay a median 177 um away, with a median of six buffers a net.
Before the repair on the global routes no net broke a slew or load limit, and the repair reported 11,504 nets "into or over blocks that need sharper edges".
Routing the spine's nets on M4 to M7 alone changed the count by less than the 10% that runs differ by, so layer assignment is not the cause.

Attempts
--------

================================================  ===========  ============  ==============  =================  ======================
Top (trial layouts on the RTL with scan through   Cells at     Hold buffers  Hold buffers    Setup after ECO    Station pairs beyond
the slices)                                       global route at global     after routing                      25 ps
                                                               route
================================================  ===========  ============  ==============  =================  ======================
Tree bound 25 ps, no design repair on global      41,930       8.2%          9.4%            met                not measured
routes
Tree bound 12 ps, no design repair                41,328       6.7%          8.1%            -7.9 ps            not measured
Tree bound 12 ps, with design repair              49,894       4.2%          5.7%            met                not measured
Committed: 12 ps, design repair, hold on the      49,901       3.9%          6.3% (metrics)  met (+0.0 ps flow) 0 at SS and FF
global routes only beyond -9 ps, new grid
================================================  ===========  ============  ==============  =================  ======================

Leaving out the design repair on the global routes saved about 8,500 buffers, but the hold buffers rose past the 7% limit and the ECO's slew repair then cost setup.
The repair buffers on the slices' outputs had been standing in for hold delay, because the stations were clocked after the slices' port registers: each pair's tree came out 29 to 41 ps wide at a bound of 25 ps, of which about 18 ps is what the tree builder holds back for routing.
A bound of 12 ps narrowed the stations' spread and took every station pair within the 25 ps target (runs/clock_report.rst), so that cause is fixed.
The global routes still put the stations about 9 ps later against the slices at FF than the routed design does (stations 13.3 ps after the slices' mean register at FF on the global routes, 4.3 ps after routing), so hold is repaired there only where it fails by more than that, and the ECO's hold step on extracted routes finishes it.
The design repair on the global routes stays; its 12,000 buffers are the remaining cost, with the hop from a station's single register to three loads 190 um apart as their cause, which an RTL change (a register for each load) would remove.

Cells by kind
-------------

From ``make cell-kinds`` on the final layouts (the slice of commit cfb9e6b, the committed top):

======================  ===============  ===============  ===============  ===============
Kind                    Slice placed     Slice synth.     Top placed       Top synth.
======================  ===============  ===============  ===============  ===============
Logic                   29,248           29,508           19,129           19,129
Registers               11,378           11,378           8,330            8,330
Clock tree              824              80               685              0
Hold buffers            3,750            0                6,998            0
Repair buffers          2,529            0                18,628           0
Port buffers            496              0                448              0
Taps, end caps, ties    3,394            2                4,856            2
======================  ===============  ===============  ===============  ===============

Fill and decap cells are left out.
The top's 8,330 registers include the 64 lockup latches.

Power
-----

The block's power at the sign-off workload was 1,434.9 mW on the top of commit 130123c (8 x 175.5 mW of slices and 30.9 mW of top cells) and 1,435.5 mW on the committed top (31.8 mW of top cells), from the top's sign-off run; the top's cells, its repair and hold buffers among them, are 2.2% of the block's power, so the repair buffers that stay cost well under 1%.
