Hold cells against the crosstalk bound
======================================

Release 1.3 misses hold under the crosstalk bound in the station hops, the spine returns, the port classes, the lockup latches and the scan inputs (runs/crosstalk_classes_1_3.rst).
This record traces the worst ends of each class to the clock and the data path, and gives the ECO stage that pads the classes whose ends keep setup slack under the bound, with its trial on release 1.3's routed top.

Where the misses come from
--------------------------

The worst three hold ends of each class, at FF and at SS, were timed again in the bound's flat sessions and in plain flat timing, by ``flow/flat/ends.tcl`` in the sessions that ``make crosstalk-classes`` runs, with the list that ``flow/vru/bound_trace.py ends`` picks from the bound's run on release 1.3 (``make crosstalk-bound CROSSTALK_BUILD=build/crosstalk/r13 CROSSTALK_CORES=3``, which gave the figures of the release record to the last digit).
``bound_trace.py table`` compares the two paths of each end, and stops with status 2 where a path report is missing (seen on a copy of the sessions with one report deleted).
Each column below is the bound's figure less plain timing's, in ps, so the change of hold slack is launch plus data less capture plus credit.
The credit is the reconvergence credit of the common clock path.
The last column is the setup slack under the bound at SS of the same end.

The worst end of each class at FF:

==================  ===============================================  ======  ======  ======  =====  =======  ======  =========
Class               End                                              Bound   Plain   Launch  Data   Capture  Credit  Setup at
                                                                                                                     the end
==================  ===============================================  ======  ======  ======  =====  =======  ======  =========
broadcast_hops      ``g_pair[2].u_bcast_station.out_data[321]``      -42.5   +40.7   -53.0   -23.7  +63.6    +57.8   +297.6
survivor_hops       ``g_pair[2].u_sur_station.g_source[0]...[138]``  -37.5   +28.6   -70.7   +40.5  +61.7    +26.0   +200.1
pass_two_hops       ``g_pair[1].u_p2_station.mask_out[6]``           -45.2   +22.5   -51.7   -10.9  +62.2    +57.8   +31.0
spine_returns       ``u_event_return.stage[4]``                      -39.4   +21.2   -58.5   -4.0   +55.3    +57.8   +405.6
lockup_latches      ``g_slice[3].g_chain[3].u_scan_lockup.u_latch``  -25.3   +52.1   -50.7   -19.0  +63.8    +57.8   0.0
main_data           ``u_link_decode.main_data[56]``                  -51.9   +20.8   +1.7    -22.0  +52.3    0.0     +16.2
skid_data           ``u_link_decode.skid_data[89]``                  -52.3   +24.0   +1.8    -25.7  +52.4    0.0     +21.2
link_control        ``u_link_decode.pri_ready_q``                    -44.5   +23.7   +2.4    -17.4  +52.8    0.0     -75.8
p2_req_q            ``p2_req_q[15]``                                 -52.9   +16.6   +1.1    -10.8  +59.7    0.0     -29.0
sur_data            ``u_sur_buffer.sur_data[44]``                    -54.5   +8.9    +2.1    -5.9   +59.7    0.0     -31.2
outputs             ``scan_out[0]``                                  -38.6   +17.5   -56.1   0.0    held     -18.3   +171.1
scan_inputs         ``g_slice[0]`` ``u_ports.rst_n_q``, scan input   -29.4   +27.4   +2.4    -8.1   +51.0    0.0     +71.0
==================  ===============================================  ======  ======  ======  =====  =======  ======  =========

And at SS, where hold is judged from release 1.4:

==================  ===============================================  ======  ======  ======  =====  =======  ======  =========
Class               End                                              Bound   Plain   Launch  Data   Capture  Credit  Setup at
                                                                                                                     the end
==================  ===============================================  ======  ======  ======  =====  =======  ======  =========
pass_two_hops       ``g_pair[1].u_p2_station.req_out[27]``           -52.0   +39.4   -83.7   -10.7  +77.6    +81.3   +402.5
spine_returns       ``u_event_return.stage[4]``                      -50.7   +37.4   -83.7   -7.5   +77.6    +81.3   +405.6
broadcast_hops      ``g_pair[2].u_bcast_station.out_data[321]``      -36.3   +89.9   -79.7   -38.5  +87.9    +81.3   +297.6
survivor_hops       ``g_pair[2].u_sur_station.g_source[0]...[138]``  -26.6   +66.1   -93.9   +57.6  +86.4    +30.2   +200.1
sur_data            ``u_sur_buffer.sur_data[44]``                    -63.6   +28.2   +4.4    -12.1  +83.9    0.0     -31.2
main_data           ``u_link_decode.main_data[56]``                  -57.7   +56.6   +3.4    -42.2  +75.4    0.0     +16.2
==================  ===============================================  ======  ======  ======  =====  =======  ======  =========

Every register-to-register end of the table parts its launch and capture clock paths at ``clk_split/Y``, the trunk's split, with 8 to 10 cells on each side below it.
The worst hops all cross between pairs 1 and 2, which hang from the two halves of the trunk, so nearly the whole insertion splits.
The bound moves the launch clock 51 to 71 ps early and the capture clock 55 to 64 ps late at FF (80 to 96 ps and 78 to 88 ps at SS), and the credit returns the spread of the trunk above the split, 58 ps at FF and 81 ps at SS (26 and 30 ps on the survivor hops' worst paths).
The clock thus takes 56 to 106 ps of each hop's hold slack at FF, and the data path only 4 to 24 ps.
On the survivor hops the bound's worst path starts at another register than plain timing's, so their data column compares two paths.
The port classes miss on the capture clock, 52 to 60 ps late at FF and 75 to 84 ps at SS against the reference held at plain timing, and their input paths shrink by 6 to 26 ps at FF (12 to 42 ps at SS).
The outputs miss on the launch clock, 56 ps early at FF, with a data path that does not move.

Whether hold cells can help depends on the setup slack under the bound of the same ends and of their starts, counted over every failing hold end of release 1.3's bound (``bound_trace.py classes``):

==================  ==================  ==================  ==================  ==================
Class               Hold ends, worst,   Of them, end also   Of them, start      Hold ends, worst,
                    FF                  misses setup        misses setup        SS
==================  ==================  ==================  ==================  ==================
broadcast_hops      322, -42.5          0                   0                   28, -36.3
survivor_hops       78, -37.5           1                   5                   15, -26.6
pass_two_hops       14, -45.2           2                   0                   8, -52.0
spine_returns       24, -39.4           0                   0                   13, -50.7
outputs             82, -38.6           0                   0                   72, -27.3
main_data           324, -51.9          130                 136                 319, -57.7
skid_data           324, -52.3          52                  136                 316, -57.4
link_control        4, -44.5            2                   4                   3, -40.8
p2_req_q            31, -52.9           31                  31                  31, -50.8
sur_data            74, -54.5           74                  74                  73, -63.6
scan_inputs         8, -29.4            3                   3                   3, -8.1
lockup_latches      7, -25.3            7                   7                   none
==================  ==================  ==================  ==================  ==================

The hops and the spine returns have 26 to 406 ps of setup at their worst ends, so they can take the 40 to 55 ps of padding that they need at FF, which costs about 1.5 times as much at SS.
Every ``sur_data`` and ``p2_req_q`` end, and the link control's, also misses setup, so hold cells there only move the miss.
The west inputs need about 55 ps at FF, which costs some 80 ps at SS, while their worst ends have 6 to 57 ps of setup, and 130 ``main_data`` ends miss setup outright.
A lockup latch borrows into its low phase, so padding its input delays the next path, the long hop into the next slice, which misses setup by up to 175 ps.
``scan_out`` has 150 ps of setup and more, but the other outputs (``sur_data``, ``p2_mask``) have only 4 ps under the bound.

The stage
---------

``flow/vru/bound_hold.tcl`` runs on the routed top after the ECO's hold step and writes ``final.*``.
It reads both corners, each a scene with a mode of its own, so that each corner's port budgets are pinned to that corner's plain reference as the bound pins them in its sessions of one corner.
It extracts the routed top, reads the parasitics plainly to pin the budgets, and then reads them late with the coupling counted twice and early with it left out.
The slices are timed by their budget views at each corner, as in the ECO's other steps.
Every end under the hold margin is classed by the bound's rules (``flow/flat/crosstalk_classes.tsv``), and the ends of classes not in ``VRU_BOUND_HOLD_CLASSES`` are taken out of hold in this session only.
The hold repair then pads those of the rest that miss the margin (the hook ``vru_repair_missed_hold``) at both corners with a setup margin under the bound, and the touched nets are routed again by an incremental global route and the detailed router.

The repair prices its new wires without the bound's coupling.
Routed, the new cells left some ends up to 8 ps short of hold, and took up to 15 ps more setup than the margin had left.
The stage therefore extracts the routed top again, repairs the ends once more on these wires, and then, on every end that misses setup under the bound, takes hold cells out of its worst setup path, the slowest first, wherever the worst hold path through the cell keeps the hold margin and the flow's recovery guard (``VRU_HOLD_RECOVERY_GUARD``, 4 ps) at both corners without the cell.
This is the procedure of ``flow/vru/hold_recovery.tcl``, and it also takes out the plain ECO's own hold cells where the bound's hold allows it.
The touched nets are then routed again.
The stage writes ``reports/eco_bound.txt`` with the cells added and taken out, the ends fixed, the setup ends under the bound that newly miss, and every class before and after at SS and FF, and the router's check to ``reports/eco_bound_drc.rpt``, which ``make top-route`` reads with the other steps' reports.

==========================  ===================================================================  =======
Variable                    Use                                                                  Value
==========================  ===================================================================  =======
``VRU_BOUND_HOLD_CLASSES``  classes whose ends take hold cells                                   broadcast_hops survivor_hops pass_two_hops spine_returns
``VRU_BOUND_HOLD_MARGIN``   hold slack aimed at under the bound, ps                              3
``VRU_BOUND_SETUP_MARGIN``  setup slack under the bound that a hold cell must leave, ps          10
``VRU_BOUND_CLASS_RULES``   the bound's class rules                                              ``flow/flat/crosstalk_classes.tsv``
==========================  ===================================================================  =======

The coupling factors are the bound's own (``CROSSTALK_LATE_FACTOR``, ``CROSSTALK_EARLY_FACTOR``).
Given a class that the rules do not name, the stage stops before it changes anything (seen with ``station_hops``, exit 1).

Trial on release 1.3's routed top
---------------------------------

A copy of release 1.3's build (``build/vru``, ``build/vru_slice``, ``build/budgets``) had its ECO redone by ``make -o build/vru/route.odb build/vru/final.def NUM_CORES=3``, which ran only the ECO's five sessions (``make -n`` listed no other step; without ``-o`` the change to ``flow/vru/rules.mk`` would redo the top from placement, whose steps depend on that file).
It was judged by ``make -o build/vru/route.odb top-route top-final-check``, ``make layout-metrics``, ``make crosstalk-bound CROSSTALK_BUILD=build/crosstalk/trial CROSSTALK_CORES=3``, ``bound_trace.py classes`` on that folder, and ``make flat-timing clock-report FLAT_BUILD=build/flat FLAT_CORES=3``.
The stage took two minutes at 3 threads.
From its report, at commit ``aa9b4e6``::

  bound_hold_reference_slow u_spine.g_pair[2].u_bcast_station.out_data[118]$_DFF_P_/CLK 538.375183 615.2490230000001
  bound_hold_reference_fast u_spine.g_pair[2].u_bcast_station.out_data[118]$_DFF_P_/CLK 358.631317 407.991058
  bound_hold_targets 475
  bound_hold_excluded 853
  bound_hold_cells_added 470
  bound_hold_cells_removed 69
  bound_hold_setup_ends_new 3
  bound_hold_targets_fixed 475

The reference of the port budgets is the register nearest the mean clock arrival in this session, a broadcast station register, whose plain arrival lies within 7 ps of the flat bound's reference at each corner.
The first repair put in 452 hold cells and the second 18 (161 HB1, 144 HB2, 129 HB3 and 36 HB4 in all), and every one of the 475 ends was clear at both corners after the last route.
The recovery took 69 hold cells out on the 592 ends under 0 ps of setup, all of them cells of the plain ECO (names of ``final.def`` against release 1.3's).

The stage came to this form in three trials of the same command, each judged as above:

* Commit ``6b4939d``, one repair as the tool does it by default: 2,401 cells, because the repair also padded ends that met the margin (a survivor entry with 22 ps of hold at FF took a cell), and no recovery.
* Commit ``cda5d1c``, the same with the recovery: 2,401 cells added and 82 taken out.
* Commit ``aa9b4e6``, the repair only where an end misses the margin, a second repair on the routed wires, and the recovery.

====================================================  ======================  ======================  ======================
Figure                                                Release 1.3             ``6b4939d``             ``aa9b4e6``
====================================================  ======================  ======================  ======================
Bound, setup SS: WNS, ends, TNS                       -175.25, 630, -19,018   -176.60, 619, -18,690   -175.21, 554, -17,249
Bound, hold FF: WNS, ends, TNS                        -54.54, 1,292, -35,886  -54.99, 854, -30,445    -55.13, 854, -30,722
Bound, hold SS: WNS, TNS                              -63.62, -22,485         -61.87, -19,292         -63.63, -21,880
Broadcast hops, hold FF / SS                          322, -42.5 / 28, -36.3  met / met               met / met
Survivor hops, hold FF / SS                           78, -37.5 / 15, -26.6   met / met               met / met
Pass-two hops, hold FF / SS                           14, -45.2 / 8, -52.0    met / met               met / met
Spine returns, hold FF / SS                           24, -39.4 / 13, -50.7   met / met               met / met
Survivor hops, setup SS                               210, -57.8              212, -58.1              132, -22.8
Spine returns, setup SS                               4, -18.0                4, -18.1                4, -18.1
Lockup latches, setup SS                              60, -175.2              60, -176.6              60, -175.2
Outputs, hold FF / SS                                 82, -38.6 / 72, -27.3   82, -39.0 / 1, -2.1     82, -39.2 / 72, -27.3
``main_data``, ``skid_data``, ``sur_data``,           -51.9 to -54.5          -52.2 to -55.0          -52.6 to -55.1
``p2_req_q``, hold FF
The same classes, setup SS                            -49.8 to -89.5          -47.9 to -87.7          -49.9 to -89.6
Flow's check: setup SS, hold SS, setup FF, hold FF    -0.00, 17.93, 43.92,    -0.00, 27.48, 43.86,    -0.00, 24.98, 43.93,
                                                      8.17                    8.41                    8.21
Router violations (``make top-route``)                0                       0                       0
Flat timing: setup SS, input setup SS, hold SS,       0.0, 28.7, 18.0, 7.7    0.0, 31.2, 21.3, 7.7    0.0, 28.7, 21.3, 7.7
hold FF
Latest clock arrival SS / FF                          634.4 / 421.6 ps        635.1 / 422.1 ps        634.4 / 421.6 ps
Station pairs beyond 25 ps                            0                       0                       0
Longest spine scan hop (``make top-final-check``)     42.3 um                 not run                 42.3 um
Hold cells of the top (``make layout-metrics``)       1,224, 1.44%            3,625, 4.04%            1,625, 1.95%
====================================================  ======================  ======================  ======================

Release 1.3's flat timing and clock figures are those of the release build's ``make flat-timing clock-report``, and its hold cells those of ``make layout-metrics`` on its ``final.def``.
Commit ``cda5d1c`` gave 140 survivor-hop setup ends at -26.1 ps, 547 setup ends in all and 3,543 hold cells (3.95%), with the other figures of ``6b4939d``.

The four padded classes are met at both corners, and the bound's hold ends at FF fell from 1,292 to 854.
The recovery brought the survivor hops' setup under the bound from 210 ends at -57.8 ps to 132 at -22.8 ps, and the bound's setup ends from 630 to 554.
The hold cells of the top went from 1.44% to 1.95% of its cell area, against 4.04% without the repair's limit to ends that miss.
The other classes moved by under 0.8 ps, and the flat bound's budget reference stayed on a slice register within 0.6 ps of release 1.3's arrivals at both corners.
Three ends newly miss setup under the bound, all west inputs: ``main_data[209]`` (-4.4 ps), ``skid_data[217]`` (-3.2 ps) and ``skid_data[255]`` (-1.9 ps), which had 0.1 to 2.7 ps before.
Their paths carry no new cell, and grew by 3 to 6 ps, most of it at the input buffers (``input153``, ``input204``) and the plain ECO's hold cells, whose wires have rerouted neighbours.
The recovery can't take a cell out of them, since their hold under the bound fails.
Nine ends that missed setup before lost more than 0.5 ps, at most 4.8 ps (the scan input of a survivor entry of pair 1).

What the stage can't fix
------------------------

The port classes, the lockup latches and the scan inputs stay open under their pending rows.
Their misses come from the clock, and where the same ends have setup, it is less than the padding would take at SS.
Under the bound, the ports need the spread of the capture clock to shrink, which the clock trunk's layout must give, and the latches need their shift-only path taken out of ``func`` with its proof.
The scan inputs end inside the slices, which the stage sees by their views, so it can't judge their setup under the bound.

A trial before ``6b4939d`` also let the repair pad the outputs.
In the stage's own timing it fixed all but 3 of their 82 ends at FF, but ``p2_mask`` went from met to -118.5 ps of setup under the bound at SS, and to -4.7 ps in the flow's own check at SS, so the repair's setup margin did not hold at the output ports, and the outputs were left out (``VRU_BOUND_HOLD_CLASSES`` with ``outputs``, the same command).
That trial came before the later forms of the stage, and the outputs were not tried with them.

Open and not run
----------------

* The four hold rows of the padded classes (``crosstalk_broadcast_hops_hold``, ``crosstalk_survivor_hops_hold``, ``crosstalk_pass_two_hops_hold``, ``crosstalk_spine_returns_hold``) no longer match, so ``make crosstalk-bound`` fails on the trial (4 FAIL, 20 OPEN) until they leave ``signoff/pending``, which this change does not touch.
* The stage was tried on release 1.3's layout alone, at 3 threads. A top with another clock trunk will have other targets and counts, and the class figures move by up to 30 ps between layouts.
* Sign-off was not run on the trial, nor the hand-off views, the GDS or the equivalence check of its netlist.
* The stage's figures for the classes it leaves alone are those of the top with the slices' budget views, and the bound's flat figures are the ones to judge by.

Release 1.4
-----------

On the layout of this release the trunk is kept clear of other wires (runs/trunk_shield.rst), the scan paths are false for setup in ``func`` (runs/scan_exceptions.rst), and the slice is repaired under the bound after routing (runs/slice_1_4.rst).
With both levels built together, the flat bound before the step's setup repair missed setup in the spine by up to -62.4 ps at 25 ends, on paths that had 13.8 ps and more of plain slack: the reset fan-out from the broadcast stations into the pass-two stations' mask registers, the order queue's next pointers and the survivor buffer's read multiplexer.
The step now repairs setup under the bound first, to its 10 ps margin, and routes the touched nets before it chooses its hold targets.
Before the second hold repair it classes the ends again on the routed wires and keeps those of other classes out of it, so that no port or output end is padded when the rerouted wires take it under the margin.

From ``reports/eco_bound.txt`` of the working tree's top at the commit that adds the setup repair (the stage's own timing, with the slices by their views)::

  bound_hold_setup_cells 2
  bound_hold_targets 4
  bound_hold_excluded 5
  bound_hold_cells_added 4
  bound_hold_cells_removed 0
  bound_hold_targets_fixed 4

  scene  check class             ends_before worst_before   ends_after  worst_after
  fast   hold  main_data                   2        -3.01            2        -2.88
  fast   hold  survivor_hops               1        -2.15            0          met
  slow   setup broadcast_hops              1        -2.00            1        -2.35
  slow   setup main_data                   3       -36.46            2        -8.54
  slow   setup skid_data                   1        -2.32            0          met
  slow   setup spine_returns              20       -60.84           13       -17.00
  slow   setup survivor_hops               1       -62.00            1        -1.29
  slow   setup unclassed                   3       -12.43            3        -8.92

The repair resized 30 cells and added 2, and stopped short of its margin on the order queue's pointers, whose logic it does not rebuild.
The flat bound on the same layout (``make crosstalk-bound``) gave setup -17.00 ps at 17 ends and hold -2.70 ps at 2 ends, against -62.35 ps at 25 ends and -4.37 ps at 2 ends before the setup repair; the flat bound puts each of its 17 setup ends into a class, and the three that the stage's own timing leaves unclassed are not among them.
Two changes to the setup repair were tried on the same layout and not kept: a lower price of area in the repair gave -16.96 ps, and a second round on the routed wires -42.3 ps in the stage's own timing, since the rerouted neighbours took more than the round gained.
