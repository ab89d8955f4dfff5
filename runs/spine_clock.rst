Spine clock branches
====================

The crosstalk bound counts the coupling of the clock wires too, and in release 1.2 it put the launch clock of the worst hop 91.5 ps after its capture clock instead of 77.2 ps.
The trunk already has its rule (twice the width and spacing on M6), and the tree builder gives twice the spacing (``CTS_NDR_0``, on M1 to M9) to the upper half of the levels below each tap, but never to the nets at the registers.
Three ways of extending the rule to the branches that feed the stations were tried on the layout with the station hops and their spacing rule, and none is kept: each either cost more under the bound than it saved or broke a clock target.

What was run
------------

Each attempt is ``make top-layout NUM_CORES=4 SLICE_CORES=4`` with a change to ``flow/vru/cts.tcl`` on top of commit ``6a54495``, timed as the other trials were (runs/spine_hops.rst).
The change, after the tree and before its repair, walks each tap's tree down to the registers and gives the rule ``clock_branch`` (twice the spacing on M2 to M7, the width as drawn, since the layers' width tables have no width of twice the least) to every net that leads to a chosen set of registers.
The reference is the same commit without the change (``build/vru_ndr``).

==================================  ==============  ==============  ==============  ==============
Figure                              No branch rule  1: stations     2: upper levels 3: every spine
                                                                                    register
==================================  ==============  ==============  ==============  ==============
Nets given the rule                 none            426             96              528
Bound, spine classes: ends missed   7               45              as reference    27
Bound, spine classes: worst, TNS    -30.2, -134.0   -61.9, -648.5                   -54.3, -264.1
Bound, every end: WNS, ends         -59.1, 78       -61.9, 97                       -54.3, 94
Latest clock arrival, SS            645.4 ps        632.5 ps                        658.7 ps
Stations of each pair, SS mean      587 to 599 ps   564 to 584 ps                   591 to 613 ps
Station pairs beyond 25 ps, SS      0               1 (-26.3 ps)                    0
Flat timing, hold FF                +7.9 ps         +7.9 ps                         +7.9 ps
Hold buffers of the top             1.46%           1.46%                           1.47%
Router violations                   0               0                               0
==================================  ==============  ==============  ==============  ==============

Attempt 1 gave the rule to every net from a tap to a station register, the leaves at the stations included.
The stations of pair 1 then spread over 23 ps at SS (12 ps without the rule), one station pair missed the 25 ps target, and the bound lost on station logic between differently clocked registers (``mask_out`` behind the reset chain at -61.9 ps, ``order_read`` at -42.1 ps).
The same run with ``-apply_ndr full`` on the tree gave the same clock arrivals to the tenth of a ps on the global and detailed routes and was stopped before its ECO.

Attempt 2 left the leaves plain and ruled only the 96 nets above them.
Those nets already carried the tree builder's rule of the same spacing, and the routed arrivals came out as in the reference (slices 394.9 ps, stations 593.2 ps at SS), so that run was stopped before its ECO as well.

Attempt 3 ruled the leaves of every spine register, so that the stations and the spine registers they talk to kept the balance that the tree builder gave them.
The bound's spine classes came out better than in attempt 1, but worse than without the rule, and the wider leaves put a status return register at 658.7 ps, over the 650 ps insertion limit, so ``make clock-report`` fails::

  Latest clock arrival at SS: 658.7 ps (late), at u_spine.g_pair[3].u_status_return.stage[30]$_DFF_P_/CLK

What was not checked
--------------------

The bound writes no table of clock arrivals, so the launch and capture clocks of the hops under the bound were not compared directly.
A repair of the tree on the routed top, after the rule, was not tried.
