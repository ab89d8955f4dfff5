Spine clock branches
====================

The crosstalk bound counts the coupling of the clock wires too.
In the two-read bound each branch below the trunk is read late with its coupling doubled and early with it left out, so the branches of two pairs part by about 70 ps each way on a station hop, of which the reconvergence credit returns 85 ps.
The trunk already has its rule (twice the width and spacing on M6), and the tree builder gives twice the spacing (``CTS_NDR_0``, on M1 to M9) to the upper half of the levels below each tap, but never to the nets at the registers.
``flow/vru/cts.tcl`` now gives every net from a tap down to a station register, the leaves included, the rule ``clock_branch``: twice the spacing on M2 to M7 at the least width, since the layers' width tables have no width of twice the least.

What was run
------------

Both tops were built by ``make top-layout NUM_CORES=4 SLICE_CORES=4`` from the merge with the two-read bound, without the rule at commit ``a68eafd`` (kept as ``build/vru_merged``) and with it at commit ``d0ddd7c`` (``build/vru_final``), and timed by ``make crosstalk-bound crosstalk-classes``, ``make flat-timing clock-report FLAT_CORES=4``, ``make layout-metrics``, ``make top-final-check`` and ``make top-check``.
The rule went to 421 nets::

  clock branches: 421 nets from the taps to the stations

Results
-------

====================================  ======================  ======================
Figure                                Without the rule        With the rule
                                      (a68eafd)               (d0ddd7c)
====================================  ======================  ======================
Bound, setup SS: WNS, ends, TNS       -190.9, 630, -18,468    -172.2, 576, -16,766
Bound, hold FF: WNS, ends, TNS        -61.9, 1,450, -36,908   -53.4, 1,060, -20,960
Broadcast station hops, hold          346 ends, -43.7 ps      66 ends, -11.4 ps
Survivor station hops, hold           101 ends, -40.8 ps      33 ends, -15.4 ps
Pass-two station hops, hold           42 ends, -53.8 ps       28 ends, -42.4 ps
Spine returns and crossings, hold     35 ends, -52.8 ps       25 ends, -43.7 ps
Survivor station hops, setup          149 ends, -81.1 ps      96 ends, -89.7 ps
Spine returns and crossings, setup    19 ends, -60.1 ps       23 ends, -93.2 ps
Lockup latches, setup                 61 ends, -190.9 ps      60 ends, -172.1 ps
Broadcast and pass-two hops, setup    none                    none
Latest clock arrival, SS              656.0 ps (over 650)     634.1 ps
Station pairs beyond 25 ps, SS / FF   0 / 0                   0 / 0
Flat timing, setup SS / hold FF       0.0 / +5.7 ps           0.0 / +7.9 ps
Hold buffers of the top               1.47%                   1.46%
Spine scan hops, longest              46.2 um                 46.2 um
Router violations                     0                       0
====================================  ======================  ======================

Without the rule the latest register (``g_pair[2].u_p2_station.req_out[19]``) was clocked at 656.0 ps, and ``make clock-report`` failed; with it every clock limit is met::

  Latest clock arrival at SS: 634.1 ps (late), at u_spine.g_pair[2].u_sur_station.g_source[0].g_buffer.entry[93]$_DFFE_PP_/CLK

The bound still misses.
Its worst setup ends are the lockup latches' scan paths and the west inputs, and its worst hold ends the west inputs (``skid_data`` at -53.4 ps), none of them spine hops; the survivor hops and the spine returns are the spine's classes left open.

Attempts on the single-factor bound
-----------------------------------

Before the two-read bound landed, three forms of the rule were tried on commit ``6a54495`` (the hops and their spacing rule, ``build/vru_ndr``) and judged on the bound that read every SPEF once, at factor 2 at SS and 0 at FF.
None was kept then, since that bound took the same factor on the launch and capture branches and saw little of the split.

==================================  ==============  ==============  ==============  ==============
Figure                              No branch rule  1: stations     2: upper levels 3: every spine
                                                                                    register
==================================  ==============  ==============  ==============  ==============
Nets given the rule                 none            426             96              528
Bound, spine classes: ends missed   7               45              as reference    27
Bound, spine classes: worst, TNS    -30.2, -134.0   -61.9, -648.5                   -54.3, -264.1
Latest clock arrival, SS            645.4 ps        632.5 ps                        658.7 ps
Station pairs beyond 25 ps, SS      0               1 (-26.3 ps)                    0
==================================  ==============  ==============  ==============  ==============

Attempt 1 is the rule now kept; there the stations of pair 1 spread over 23 ps at SS and one station pair missed the 25 ps target by 1.3 ps, which the merged top with the same rule does not.
The same run with ``-apply_ndr full`` on the tree gave the same clock arrivals to the tenth of a ps and was stopped before its ECO.
Attempt 2 ruled only the 96 nets above the leaves, which already had the tree builder's rule of the same spacing; the routed arrivals came out as in the reference and the run was stopped before its ECO.
Attempt 3 ruled the leaves of every spine register and put a status return register at 658.7 ps, over the insertion limit.

The trunk and its split
-----------------------

On the worst station hop of release 1.2 the bound's early and late clocks part at the trunk's split at the block's centre, and of the 159.5 ps between the launch branch timed late and the capture branch timed early, 112.5 ps lay on the split's own wires (from ``clk_split`` to the pair's tap), and 47 ps in the trees below the taps.
The split's wires carry the trunk's rule, but their extracted coupling is as large as their capacitance to ground (``clk_trunk_1_out``: 8.4 fF of coupling, 6.3 fF to ground), and most of it is to the hop buses on M4 below the M6 trunk and to the M5 and M7 wires that cross it, which a wider spacing on M6 does not reach.
Two changes to the trunk were tried on commit ``f7c18ab`` without the hops' and branches' rules, at 4 threads, each timed by ``make crosstalk-bound`` against that commit's own top (``build/crosstalk/fold``):

==========================================  ==================  ==================  ==================
Figure                                      Trunk as committed  A: M6 spacing x4,   B: as A, width x3,
                                                                80 um segments,     BUFx24 repeaters
                                                                rule on every tree
                                                                level
==========================================  ==================  ==================  ==================
Budget reference at SS, early / late        -100 / +103 ps      -85 / +86 ps        -131 / +130 ps
Bound, setup at SS, every end               -200.9 ps           -179.5 ps           -348.5 ps
Bound, hold at FF, every end                -62.2 ps            -54.2 ps            -116.3 ps
West inputs ``main_data``, setup            -131.8 ps           -116.9 ps           not classed
Latest clock arrival, SS                    636.6 ps            682.3 ps            not timed
Flow's routed setup at SS                   met                 met                 -28.1 ps
==========================================  ==================  ==================  ==================

A took 15 to 20 ps from the classes that the reference's clock carries, but its shorter segments put two more repeaters on every branch and a survivor station register at 682.3 ps, over the 650 ps insertion limit, so it is not kept.
B's BUFx24 repeaters and wider wire made the clock later and its early and late arrivals further apart, and the layout missed the flow's own setup check.
Neither touches the coupling across the layers, which only a keep-out of the hop buses under the trunk or a grounded neighbour would cut; neither was tried.
A keep-out of every other wire beside the trunk on M6 and under it on M4 was tried later on release 1.3's layout, where most of the trunk's coupling turned out to be on M6, since the router drops the wide rule's spacing (runs/trunk_shield.rst).

What was not checked
--------------------

The bound writes no table of clock arrivals, so the branches' split was read from its classes' worst paths only.
A repair of the tree on the routed top, after the rule, was not tried, and attempt 3 was not repeated on the two-read bound.
