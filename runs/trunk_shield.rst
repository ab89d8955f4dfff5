Clock trunk keep-out
====================

Under the crosstalk bound the clock's trunk and split carried most of the spread between the launch clock timed late and the capture clock timed early, on which most of the classes that release 1.3 misses lie (runs/crosstalk_classes_1_3.rst).
The trunk's rule asks for twice the width and spacing on M6, but the router draws a wide rule on M6 at the least width and drops its spacing, so the trunk of release 1.3 is a plain M6 wire with hop wires as close as 0.096 um beside it.
Its coupling is 0.061 fF per um of M6, against 0.107 fF to ground, and 78% of it is to M6 wires beside it, not to the M4 hop buses under it or to the M5 and M7 wires that cross it.
The release 1.2 figure of 8.4 fF of coupling against 6.3 fF to ground on ``clk_trunk_1_out`` (runs/spine_clock.rst) is 6.9 against 14.4 fF on release 1.3.

The design specification (Trunk keep-out) derives the fix from the extraction rules and the SS Liberty: no other wire within 0.288 um of the trunk on M6 and none under it on M4, which the rules give as about 21 ps less insertion and 31 ps between the trunk's late and early wires, against 136 ps.
Supply shields on M6 cost 9 ps more than the keep-out for the same coupling, and a VSS shield on M4 has no legal width clear of the grid's VDD via pads.
The driver and the segment stay (BUFx12f every 160 um).
``flow/vru/trunk_keepout.tcl`` now lays the keep-out after detailed routing, around the trunk's routed wires, first for the trunk up to the split and then for the split, and routes again every net that its obstructions hit.
A third pass lays the same keep-out around the tree's nets below the taps that run 20 um or more on M6, where most of the clock's coupling was left after the first two.

What was run
------------

Release 1.3's build (``build14``: top, slice, budget views) was copied into the build folder, and each trial was laid out from the clock tree to GDS on release 1.3's placement by ``make top-layout -o build/vru/placed.def NUM_CORES=8`` and kept as ``build/<trial>``.
The clock tree stage of every trial reported the same figures as release 1.3's.
Each trial was measured by ``make trunk-coupling`` (``flow/vru/trunk_coupling.py``), which takes each coupling capacitance of a trunk net from the SPEF and gives it to the layers on which the neighbour's wires come within 0.3 um of the trunk's wires in the DEF, shared by their area there over the count of layers between.
Trials 3, 4 and 5 were then judged by ``make flat-timing clock-report FLAT_BUILD=build/flat/<trial> FLAT_CORES=4``, ``make top-final-check`` and ``make crosstalk-bound CROSSTALK_BUILD=build/crosstalk/<trial> CROSSTALK_CORES=4``, each with ``VRU_BUILD=build/<trial>``, one at a time, against release 1.3's own runs in ``build14``.

====  =================================================================================  ================  =========================
No.   Keep-out                                                                           Build             Script
====  =================================================================================  ================  =========================
1     Obstructions before global routing, M4 under and M6 beside one M6 lane over the    ``t1_one_lane``   working tree, not kept
      repeaters
2     As 1, a lane for each trunk net that runs beside another (three lanes)             ``t2_lanes``      working tree, not kept
2b    The trunk's rule as 0.288 um of spacing on M6 and M4 obstructions under its        none              working tree, not kept
      global route
3     After detailed routing, around all trunk nets at once                              ``t3_keepout``    working tree, not kept
4     As 3, the trunk up to the split first and the split after it                       ``t4_two_pass``   commit ``4d8a9ad``
5     As 4, and a third pass around the tree's nets below the taps with 20 um or more    ``t5_tree``       commit ``60da73d``
      of M6
====  =================================================================================  ================  =========================

Trials 1 and 2 failed because the routers did not keep the trunk's nets to their lanes: in trial 1 only the entry net and the trunk's second net ran in the lane, in trial 2 only the entry net ran in its own, and the others ran outside the obstructions, in trial 2 with more coupling than release 1.3.
In trial 2b the global router routed the trunk with its 0.288 um spacing on M2 to M5, with no guide on M6, and the keep-out script stopped the run there.
Trial 3 left the trunk's own nets side by side, and 6.2 of its 9.5 fF of coupling were between the trunk and the split's west half.
In trial 4 the first pass moved 599 nets, the split's among them, and the second 1,731::

  trunk keep-out: 3 nets guarded, 3 kept, 970 obstructions, 599 nets routed again
  trunk keep-out: 5 nets guarded, 8 kept, 2148 obstructions, 1731 nets routed again

Trial 5 made the same two passes and a third around 50 nets of the tree::

  trunk keep-out: 50 nets guarded, 58 kept, 2948 obstructions, 2572 nets routed again

Coupling by layer
-----------------

Coupling of the eight trunk and split nets, in fF, by the layer of the neighbour's wire (``make trunk-coupling``), over 1,303 um of M6:

==================  ======  ========  =====  =====  =====  =====  =====  =====  ==============
Layout              Ground  Coupling  M2     M3     M4     M5     M6     M7     Trunk to trunk
==================  ======  ========  =====  =====  =====  =====  =====  =====  ==============
Release 1.3         139.2   79.9      1.26   0.82   8.31   5.43   61.97  2.06   7.20
Trial 1             149.7   55.5      0.82   0.63   6.65   5.86   39.37  2.10
Trial 2             142.5   98.6      1.16   0.47   9.02   6.47   77.92  3.52
Trial 3             165.7   9.5       0.21   0.06   0.04   0.78   8.23   0.19   6.22
Trial 4             173.3   0.8       0.04   0.04   0.03   0.50   0.21   0.01   0.23
Trial 5             173.6   0.6       0.03   0.03   0.01   0.36   0.15   0.00   0.23
==================  ======  ========  =====  =====  =====  =====  =====  =====  ==============

Trunk to trunk counts each coupling between two trunk nets on both of them; it is part of the M6 column.
On ``clk_trunk_1_out`` trial 4 leaves 0.13 fF of coupling against 18.0 fF to ground.
The M5 and M7 columns fell from 7.5 to 0.5 fF although wires still cross the trunk on both layers, so most of release 1.3's figure came from neighbours that also ran beside or under the trunk and were moved.
The 0.5 fF left on M5 are worth about 1 ps between the trunk's late and early wires by the design specification's model, so no trial went after the crossings.

Results
-------

=======================================  ===================  ===================  ===================  ===================
Figure                                   Release 1.3          Trial 3              Trial 4              Trial 5
=======================================  ===================  ===================  ===================  ===================
Flow, routed setup at SS                 -0.00 ps             -0.00 ps             -0.00 ps             -0.00 ps
Flow, routed hold at SS / FF             +17.9 / +8.2 ps      +16.3 / +8.2 ps      +17.7 / +8.2 ps      +18.3 / +8.1 ps
Flow, setup at FF                        +43.9 ps             +48.9 ps             +48.4 ps             +43.4 ps
Router violations                        0                    0                    0                    0
Hold buffers of the top, routed          1.83%                1.83%                1.83%                1.84%
Latest clock arrival, SS / FF            634.4 / 421.6 ps     585.8 / 386.5 ps     584.0 / 385.0 ps     585.0 / 385.8 ps
Station pairs, least and most at SS      -14.5 to +11.7 ps    -14.4 to +11.0 ps    -16.6 to +9.5 ps     -12.1 to +12.0 ps
Station pairs beyond 25 ps, SS / FF      0 / 0                0 / 0                0 / 0                0 / 0
Skew within a slice, SS                  16.1 ps              16.1 ps              16.1 ps              16.1 ps
Flat timing, setup SS, input paths       +28.7 ps             +16.8 ps             +27.9 ps             +27.1 ps
Flat timing, hold SS / FF                +18.0 / +7.7 ps      +16.4 / +7.7 ps      +17.7 / +7.7 ps      +18.4 / +7.7 ps
Bound, setup SS: WNS, ends               -175.3 ps, 630       -44.4 ps, 83         -26.2 ps, 77         -26.2 ps, 69
Bound, hold FF: WNS, ends                -54.5 ps, 1,292      -15.3 ps, 190        -10.8 ps, 79         -2.9 ps, 18
Bound's budget reference, early / late   457.3 / 689.7 ps     481.2 / 585.9 ps     486.7 / 578.5 ps     491.0 / 574.3 ps
Bound, classes that miss                 24                   11                   13                   7
top-final-check                          11 passed            11 passed            11 passed            11 passed
Sign-off hold slack                      +2.5 ps              not run              +7.6 ps              +7.7 ps
=======================================  ===================  ===================  ===================  ===================

The flow's setup at SS is 0.0 ps at the lockup latches that borrow into their low phase, as in release 1.3, and flat timing meets every limit in all three trials.
Sign-off's routing, slack, clocks and electrical checks passed on trials 4 and 5, and the table gives the hold slack that its slack check reported; release 1.3's figure is that of its whole sign-off run.
The flow's estimates after routing put the stations at 547.2 ps at SS in trial 1 and 589.5 ps in trial 2, against 573.8 ps in release 1.3; these were not timed flat.
The bound's budget reference is the clock arrival at the register that the port budgets count from, early and late on the bound's wires; its spread fell from 232 to 92 ps in trial 4 and 83 ps in trial 5.

The bound's classes, worst slack in ps with the failing ends in brackets (``crosstalk_bound.txt`` of each run):

==================================  ================  ================  ================  ================
Class and check                     Release 1.3       Trial 3           Trial 4           Trial 5
==================================  ================  ================  ================  ================
``main_data_setup``                 -89.5 (130)       -32.8 (4)         -2.2 (2)          -11.3 (2)
``main_data_hold``                  -51.9 (324)       -14.2 (82)        -8.0 (38)         -2.5 (12)
``skid_data_setup``                 -51.6 (52)        met               met               met
``skid_data_hold``                  -52.3 (324)       -15.3 (104)       -10.8 (37)        -2.9 (6)
``link_control_setup``              -75.8 (2)         -44.4 (1)         -0.5 (1)          met
``link_control_hold``               -44.5 (4)         met               -3.3 (1)          met
``p2_req_q_setup``                  -49.8 (31)        met               met               met
``p2_req_q_hold``                   -52.9 (31)        met               met               met
``sur_data_setup``                  -61.8 (74)        met               met               met
``sur_data_hold``                   -54.5 (74)        met               met               met
``outputs_hold``                    -38.6 (82)        met               met               met
``broadcast_hops_hold``             -42.5 (322)       met               met               met
``survivor_hops_setup``             -57.8 (210)       met               -0.2 (1)          met
``survivor_hops_hold``              -37.5 (78)        met               met               met
``pass_two_hops_hold``              -45.2 (14)        -2.9 (2)          -1.0 (2)          met
``spine_returns_setup``             -18.0 (4)         -17.3 (1)         -11.9 (1)         met
``spine_returns_hold``              -39.4 (24)        -0.8 (2)          -0.9 (1)          met
``survivor_bitmap_setup``           -12.1 (16)        -12.1 (16)        -12.1 (16)        -12.1 (16)
``compactor_read_setup``            -26.1 (40)        -26.1 (40)        -26.1 (40)        -26.1 (40)
``depth_test_setup``                -22.0 (8)         -22.0 (8)         -22.0 (8)         -22.0 (8)
``lockup_latches_setup``            -175.2 (60)       -37.2 (13)        -22.9 (8)         -9.5 (3)
``lockup_latches_hold``             -25.3 (7)         met               met               met
``scan_inputs_setup``               -48.3 (3)         met               met               met
``scan_inputs_hold``                -29.4 (8)         met               met               met
==================================  ================  ================  ================  ================

Every other class is met in all four.
The three slice classes (survivor bitmap, compactor read, depth test) do not change, since the slice and its clock are the same, and the worst setup end of trials 4 and 5 is the compactor's read.
Trial 4 misses four classes that trial 3 met, each at one end and by 3.3 ps or less; the class figures move by that much between layouts of the same scripts (runs/crosstalk_classes_1_3.rst).
After trial 4 the spread of the bound's clocks lay below the taps, on the tree's nets along the spine and on the 413 branch nets to the stations, which carried 106.5 fF of coupling, 54% of it to M6 and 22% to M4 (``flow/vru/trunk_coupling.py --rule clock_branch``).
Trial 5 went after the tree's nets, and its branch nets carry 54.3 fF, 13.0 fF of it on M6.
The tree nets' coupling was estimated on release 1.3's trial layouts at 74.4 fF on 36 nets in trial 4, against 76.3 fF in release 1.3, and 11.5 fF on the same nets in trial 5.
No committed script reproduces these estimates, since the trials were not kept and the 36 nets were chosen by another measure than the third pass, which guarded 50 nets in trial 5.
``make trunk-coupling`` now takes the tree's nets as the third pass does, the clock nets outside the trunk with ``VRU_TRUNK_TREE_LENGTH`` (20 um) or more of M6, and prints their count and coupling.
On release 1.3's routed top (commit ``0a4655b``) it finds 50 such nets with 93.4 fF of coupling, 71.2 fF of it to M6.
Its bound misses hold by 2.9 ps at 18 ends, where trial 4 missed by 10.8 ps at 79, and the classes that still miss are the west link's inputs (``main_data`` and ``skid_data``, 12 ends or fewer), three lockup latch paths (-9.5 ps) and the three slice classes.

On release 1.4
--------------

``make trunk-coupling`` with ``TRUNK_DEF`` and ``TRUNK_SPEF`` naming release 1.4's routed top (commit ``baaae57``) gives, in fF:

=====================================  =====  ======  ========  =====  =====  =====  =====  =====  =====
Nets                                   Count  Ground  Coupling  M2     M3     M4     M5     M6     M7
=====================================  =====  ======  ========  =====  =====  =====  =====  =====  =====
Trunk and split                        8      160.2   10.6      0.67   0.46   0.12   0.65   8.03   0.53
Tree, 20 um or more of M6              45     417.9   21.7      1.24   0.78   6.28   2.18   6.64   4.53
=====================================  =====  ======  ========  =====  =====  =====  =====  =====  =====

::

  all     1302.2  160.23  10.55   0.67    0.46    0.12    0.65    8.03    0.53    0.09
  all     1756.7  417.88  21.68   1.24    0.78    6.28    2.18    6.64    4.53    0.02
  tree nets with 20 um or more of M6: 45 nets, 417.88 fF to ground, 21.68 fF of coupling, 6.64 fF of it to M6

All of the trunk's coupling lies on two nets of the split, ``clk_split_1_out`` (5.43 fF) and ``clk_split_1_wire_1_out`` (5.12 fF), most of it to M6, where trial 5 left 0.6 fF on the whole trunk.
The cause was not looked into.

Cost
----

In trial 4 the keep-out closes 38 tracks of M4 and M6 at the station cut, 19 at the mid-hop cut, and 76 at most, at x = 270 um, where three trunk nets run side by side (``make trunk-tracks``).
In trial 5 it closes 56 at the station cut, 19 at the mid-hop cut and 153 at most, at x = 295 um; the design specification's track budget counts trial 5's (Spine channel tracks).
On release 1.4's routed top it closes 75 at the station cut, 19 at the mid-hop cut, 75 at x = 295 um and 112 at most, at x = 520 um (runs/track_budget.rst).
The router's commands in the routing step took 220 s in trial 4 and 209 s in trial 5, against 58 s in release 1.3, for the router's checks and the rounds of routing again.
Flat timing's input setup at SS fell to +16.8 ps in trial 3, with the west link's wires moved off the trunk near the entry buffer, and is +27.9 ps in trial 4 and +27.1 ps in trial 5.

What was not checked
--------------------

The bound reports 11 of its rows in ``signoff/pending`` as failed in trial 4 (13 in trial 3, 17 in trial 5), since their classes no longer miss; the rows were not changed, so the bound's verdict on these trials is a failure.
Sign-off ran only its routing, slack, clocks and electrical checks, on trials 4 and 5 (``signoff run signoff/vru.toml --only routing,slack,clocks,electrical -D build=build/<trial>``); its other checks, the deck's DRC and LVS among them, were not run on any trial.
The clock delay that chip integration adds to align the block with the clusters (94.0 ps at SS on release 1.3, integration notes) changes with the insertion and was not worked out again.
The model of the design specification foretold 21 ps less insertion and the trials gave 49 to 50 ps; the model kept the coupling to M4 and gave 0.6 of the removed M6 coupling back as ground, where the extraction gave less back.
The coupling script shares a neighbour that runs near the trunk on several layers by area and layer distance, which is an estimate; in release 1.3, 0.03 fF had no wire of the neighbour within reach.
The coupling script refuses a DEF without the trunk's rule and a SPEF cut short, each with exit 2, and ``make track-scripts-selftest`` shows it refusing a missing SPEF, a stray line in a trunk net's ``*CAP`` section and a tree length that no net reaches.
``make trunk-tracks`` refuses release 1.3's DEF, which has no obstructions.
The M6 length in the coupling table is that of the nets' wires with their ends, a little more than the length by which the tree's nets are chosen.
Each trial was run once at 8 threads, so the spread between runs of the same scripts was not measured.
