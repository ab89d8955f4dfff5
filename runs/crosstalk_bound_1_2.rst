Crosstalk bound on the layouts of release 1.2
=============================================

The timer counts every coupling capacitance as a capacitance to ground, so flat timing (Flat timing of both levels) says nothing about crosstalk.
The crosstalk bound times the flat sessions again with each wire taken at its worst for the check: for setup the launch clock and the data are timed with the coupling counted twice and the capture clock with the coupling left out, and for hold the reverse.
It is a sign-off target, and ``make crosstalk-bound`` fails when any check misses.

The bound
---------

Each corner and mode (SS func, SS shift, FF func, FF shift) is one session of the layout tool's timer on on-chip variation (``set_operating_conditions -analysis_type on_chip_variation``), flat across both levels as flat timing reads them: the top's netlist and SPEF, and the slice's SPEF once for each of the eight copies with ``read_spef -path``.
Every SPEF is read twice, with ``-max -coupling_reduction_factor 2`` for late paths and with ``-min -coupling_reduction_factor 0`` for early paths, after a plain read that sets the port budgets' reference (below).
The clock reconvergence pessimism is removed, so the part of the clock tree that launch and capture share is credited back.
The SDC's 5% derates stay as they are.

Setup is judged at SS and hold at FF, in both modes and at both levels.
A miss anywhere fails the target, as does a session that can't be read, a loaded net without parasitics, a missing figure, or a session whose clock arrivals disagree with the sessions read on one side alone.
The other two figures of each session (hold at SS, setup at FF) are reported and not judged.

The bound leaves out:

* glitches on quiet nets, since no noise analysis is run;
* timing windows, so every neighbour is taken to switch against the victim at the worst moment, on every net at once, clock nets included;
* couplings between the top's wires over a slice and the slice's own wires, which are in neither SPEF because the top is extracted with the slice as its abstract;
* a neighbour faster than the victim, which can couple more than twice its capacitance against a transition or speed it up beyond a factor of 0, so neither factor is a strict limit;
* the typical corner, and memories other than by their typical view.

Running it
----------

The bound runs on any top and slice::

  make crosstalk-bound CROSSTALK_TOP_BUILD=TOP CROSSTALK_SLICE_RESULTS=SLICE CROSSTALK_BUILD=build/crosstalk/NAME

``TOP`` holds ``final.v``, ``final.spef`` and ``final.odb`` (the database is only listed among the checksums), and ``SLICE`` holds ``6_final.v`` and ``6_final.spef``.
``CROSSTALK_PLAIN`` may name a folder of plain flat timing of the same layouts, whose reference the bound must then match.
Six sessions run on 4 threads each, about 40 s apiece: the four of the bound and the SS func session again with each factor alone.
``make crosstalk-judge`` judges the sessions that are there and prints the same table, and ``make crosstalk-classes`` sorts the failing ends into classes.
The result is written to ``crosstalk_bound.txt`` in the run folder, with the classes in ``classes/classes.txt``.

For this record the top was release 1.2's ECO top and the slice release 1.2's slice, as the release run built them, with ``constraints/vru.sdc`` unchanged and the libraries of flat timing.
``make crosstalk-bound``, then ``make crosstalk-classes``, each with::

  CROSSTALK_TOP_BUILD=/var/cache/douro-vru/build13/eco
  CROSSTALK_SLICE_RESULTS=/var/cache/douro-vru/build13/vru_slice/orfs/results/asap7/vru_slice/base
  CROSSTALK_BUILD=build/crosstalk/eco_1_2 CROSSTALK_PLAIN=build/flat_1_2

Plain flat timing of the same layouts ran as ``make flat-timing clock-report FLAT_BUILD=build/flat_1_2 FLAT_CORES=4`` with ``VRU_BUILD`` and ``SLICE_RESULTS`` set to the same folders, and met every limit.
The MD5 checksums, as ``inputs.txt`` lists them:

===================  ==========================================
Input                MD5
===================  ==========================================
Top netlist          ``60c07a46ad3c78993ae5459095173a6c``
Top SPEF             ``78008371be2fd413d48f9cadfa96fc97``
Top database         ``1ed56230dd70984dc86a290ea1846109``
Slice netlist        ``ed58275743ac004fce6b4cea32aa4dc8``
Slice SPEF           ``39103b2bacd7e37ad532b3aa34f3825b``
Constraints          ``7115ff4b6c10571d73280cdf619ede26``
===================  ==========================================

The sessions and the classes are those of commit ``9c28f59``, whose scripts have not changed since, and the self-test that of the commit that adds this record.

Early and late parasitics in one session
----------------------------------------

``read_spef`` takes ``-min`` and ``-max``, and the timer keeps both in one session.
On the worst setup path between flops at SS, from pair 1's broadcast station to pair 2's, the launch and capture clocks share the trunk down to ``clk_split`` and then take its two branches::

  launch   clk_split/Y      263.15 ps   (late, coupling x2)
  capture  clk_split/Y      152.56 ps   (early, coupling x0, after the 714 ps edge)
           clock reconvergence pessimism   110.59 ps

The same net is timed 110.59 ps apart on the two sides, and the credit takes exactly that difference back.
At the clock pins of the two flops the bound's arrivals equal those of the sessions read with one factor alone, to the last digit that the timer prints (a session with the two reads swapped gave the same figures):

============================================================  ==========  ==================  ==================
Clock pin                                                     Bound       Coupling x2 alone   Coupling x0 alone
============================================================  ==========  ==================  ==================
Launch, ``g_pair[1].u_bcast_station.out_data[310]``, late     702.777     702.777
Capture, ``g_pair[2].u_bcast_station.out_data[310]``, early   432.707                         432.707
============================================================  ==========  ==================  ==================

The target repeats this comparison on each run (the sessions ``probe_late`` and ``probe_early``) and refuses to judge if the arrivals differ by more than 0.01 ps.

The port budgets' reference
---------------------------

The constraints count the port budgets from the register clock pin nearest the mean clock arrival (``at_mean_arrival clk``), given to the timer as ``-reference_pin``.
Such a pin follows the block's clock wires into the bound, which the clocks outside the block do not see: read after the split, the reference of the SS sessions would move from 521.85 to 423.75 ps early and from 596.82 to 695.90 ps late.
Reading plain parasitics first, then the SDC, then the split parasitics is therefore not enough, since the timer keeps the pin and not its arrival: tried in a session of its own, the input ``pri_data[221]`` then counted from 695.90 ps and had -229.7 ps of setup slack into ``main_data[221]``, against +38.0 ps in plain timing and -130.6 ps with the reference held.

The bound reads the SDC with plain parasitics, records each port delay that names a reference pin, and sets it again as a plain number: the budget plus the pin's plain late arrival for an input's setup delay and its early arrival for hold, and the reverse for outputs.
With the pin, the timer also credits the clock path that an output's register shares with it (up to 45.0 ps at SS and 25.4 ps at FF), which a number can't carry, so each port's delay is corrected by the difference of its plain slack before and after.
Every one of the 896 port paths, each port at each side, then has the slack that it has with the reference pin, to within 0.01 ps, and the target refuses to judge otherwise.
Only then is the split read.

==========  ===========================================================  ==========  ==========  =========================
Session     Reference pin                                                Early (ps)  Late (ps)   Plain flat timing
==========  ===========================================================  ==========  ==========  =========================
SS          ``g_slice[1].u_slice/u_fifo.occupied[10]``                   521.85      596.82      same pin, 521.85, 596.82
FF          ``g_slice[3].u_slice/u_fifo.g_entry[10].stored[214]``        336.18      385.01      same pin, 336.18, 385.01
==========  ===========================================================  ==========  ==========  =========================

The old bound read every SPEF at one factor, which moved the reference with the clock (521.2 to 597.4 ps in flat timing, 607.1 to 692.4 ps at factor 2 on the base top).

Kinds of check
--------------

Every timing check of the layout is held, and each kind is reported with its worst slack:

============================  ======  ===========  ============  ===========  ============
Kind                          Pins    Setup SS     Setup SS      Hold FF      Hold FF
                                      func (ps)    shift (ps)    func (ps)    shift (ps)
============================  ======  ===========  ============  ===========  ============
Flops (D, SI, SE)             297894  -218.3       +4453.0       -68.0        -68.0
Lockup latches                64      0.0          +4251.3       -18.6        -18.6
Clock gate enables (ENA, SE)  1824    +54.8        +9340.8       +73.4        +73.4
Memory pins                   14496   +62.6        +9348.6       -6.4         -6.4
Paths from input ports        429     -130.6       +7405.4       -57.3        -57.3
Output ports                  82      -10.6        +7595.4       -47.6        -47.6
============================  ======  ===========  ============  ===========  ============

The clock gate enables are those of the 114 gates of each slice, the 34 memory gates among them, and none fails.
A scan lockup latch (``*u_scan_lockup.u_latch``) borrows into its low phase, so its setup slack ends at zero, as in flat timing; the bound judges it as flat timing does, failing it only when the slack is negative, which happens when the data arrives after the latch closes.
The borrowed time goes on to the first scan flop of the next slice, whose check is held with the flops.

Results
-------

========================  ==============  ===================  ===================
Figure                    Plain flat      Old bound            This bound
                          timing          (coupling x2 at SS,
                                          x0 at FF)
========================  ==============  ===================  ===================
Setup at SS, func         0.0 ps          -120.1 ps, 167 ends  -218.3 ps, 1,465 ends
Setup at SS, shift        +4,515 ps       not recorded         +4,251 ps
Hold at FF, func, shift   +7.9 ps         +0.7 ps              -68.0 ps, 1,182 ends
Hold at SS (not judged)   +21.3 ps        +20.4 ps             -69.0 ps
========================  ==============  ===================  ===================

The old bound's figures are those of the ECO's top in Crosstalk bound of flat timing, section The ECO's top of release 1.2.
Of the 1,465 setup ends 1,323 are in the top and 142 in the slices; of the 1,182 hold ends, 1,102 and 80.
``make crosstalk-bound`` fails, its judge ending with status 1 on three lines::

  MISS setup slow func: WNS -218.28 ps at u_spine.g_pair[2].u_bcast_station.out_data[310]$_DFF_P_/D, 1465 ends (1323 in the top, 142 in the slices)
  MISS hold fast func: WNS -67.98 ps at u_spine.g_pair[1].u_sur_station.grant_tag[2]$_DFF_P_/D, 1182 ends (1102 in the top, 80 in the slices)
  MISS hold fast shift: WNS -67.98 ps at u_spine.g_pair[1].u_sur_station.grant_tag[2]$_DFF_P_/D, 1182 ends (1102 in the top, 80 in the slices)

Classes of the failing ends
---------------------------

``flow/flat/crosstalk_classes.py`` puts each failing end into the first class of ``flow/flat/crosstalk_classes.tsv`` whose end and start patterns match, and fails on an end that no class takes.
For the worst end of each class it compares the path with the same end in plain flat timing, split into the launch clock, the data path, the capture clock, the credit of the shared clock path and the check time (changes in ps; a negative capture clock is an earlier edge).
FF shift fails at the same ends as FF func, and SS shift at none.

=====================================  =====  =====  ==========  ==========  ======  ======  =======  ======
Class                                  Check  Ends   Bound (ps)  Plain (ps)  Launch  Data    Capture  Credit
=====================================  =====  =====  ==========  ==========  ======  ======  =======  ======
Broadcast station hops                 setup  117    -218.3      +102.4      +99.8   +204.2  -93.1    +84.8
Survivor station hops                  setup  460    -128.8      +32.0       +94.9   +81.1   -93.9    +48.6
Pass-two station hops                  setup  43     -155.4      +123.7      +98.8   +167.2  -93.1    +84.8
Spine returns and crossings            setup  11     -67.9       +17.4       +98.0   +119.0  -85.6    +84.8
Spine clock branches, lockup latches   setup  60     -190.0      +15.3       +98.1   +0.9    -98.4    -9.4
West inputs, ``main_data``             setup  311    -130.6      +8.6        +3.0    +69.0   -95.9    0
West inputs, ``skid_data``             setup  268    -93.4       +28.7       +3.0    +65.0   -95.7    0
``pri_ready_q`` and link control       setup  3      -123.8      +18.8       +3.1    +38.9   -96.0    0
``p2_req_q``                           setup  31     -76.1       +17.0       +2.6    +4.4    -85.8    0
``sur_data``                           setup  73     -80.9       +12.9       +1.2    +5.8    -85.6    0
Scan inputs                            setup  6      -49.8       +95.5       +1.5    +46.5   -97.8    0
Outputs                                setup  1      -10.6       +116.0      +86.2   +40.4   held     held
Survivor bitmap (slices)               setup  80     -43.6       +54.1       +89.4   +91.6   -87.5    +171.2
Slice-mask ECO                         setup  1      -0.2        +17.0       +95.5   +15.5   -95.5    +188.8
Memory gate enables (slices)           setup  0      +54.8
Memory gate enables (slices)           hold   0      +73.4
Broadcast station hops                 hold   75     -13.0       +73.0       -64.0   -53.8   +63.9    +57.4
Survivor station hops                  hold   146    -68.0       +22.2       -61.0   -16.9   +67.1    +57.4
Pass-two station hops                  hold   13     -28.7       +46.9       -60.5   -8.8    +67.4    +57.4
Spine returns and crossings            hold   27     -52.6       +27.5       -62.0   -39.9   +67.4    +57.4
Spine clock branches, lockup latches   hold   7      -18.6       +73.4       -64.5   -15.9   +64.9    +57.4
West inputs, ``main_data``             hold   322    -54.4       +26.4       -0.9    -14.6   +66.1    0
West inputs, ``skid_data``             hold   321    -57.3       +25.0       -1.8    -15.6   +66.0    0
``pri_ready_q`` and link control       hold   4      -42.1       +31.7       -1.2    -6.6    +66.0    0
``p2_req_q``                           hold   31     -37.9       +24.2       -1.2    -3.7    +58.8    0
``sur_data``                           hold   74     -35.7       +24.9       -0.5    -1.6    +58.5    0
Scan inputs                            hold   8      -42.8       +42.6       -0.9    -16.9   +67.6    0
Outputs                                hold   82     -47.6       +9.7        -56.1   -2.7    held     held
Memory write data (slices)             hold   72     -6.4        +19.4       -58.4   -18.2   +60.6    +111.3
=====================================  =====  =====  ==========  ==========  ======  ======  =======  ======

The setup classes add up to the 1,465 ends of SS func and the hold classes to the 1,182 ends of FF func, and no end is left without a class.

The spine's clock is one trunk that parts at ``clk_split`` into four taps along the 908 um strip, and registers in neighbouring pairs, or a lockup latch and the next slice, sit on different taps.
The bound times the launch tap late and the capture tap early, so a path across taps loses about 190 ps on the clock, of which only the credit on the shared trunk (about 85 ps) comes back.
This alone fails the lockup latches into the next slice, whose data path hardly changes (+0.9 ps), and it is most of the loss in every station class.
On the broadcast and pass-two hops the data path also grows, on the INVx1 repeaters of the long wire to the next pair's station: ``rebuffer3756`` and ``rebuffer3755`` on the worst broadcast path grow by 65 and 42 ps, and ``rebuffer5353`` and ``rebuffer5354`` on the pass-two path by 31 and 28 ps.
The survivor hops fail mostly on the clock, with 81 ps of data growth spread over many stages.

The west inputs, ``p2_req_q``, ``sur_data`` and the scan inputs launch at the reference, which the bound holds at plain timing's, so their loss is the capture clock: 86 to 98 ps earlier at SS, and 59 to 68 ps later at FF.
The link decoder's input paths also grow by 65 to 69 ps on hold buffers and gates (``hold5658`` +24 ps, ``_31710_`` +19 ps), which the short paths of ``p2_req_q`` and ``sur_data`` do not have.
Under the old bound the reference moved with the clock, so these ends were counted with both clocks moving alike; held at its plain value they are 311 ``main_data`` ends at setup against 73 in the old bound, and 322 at hold against none.
The outputs fail the other way, on a launch clock that comes late at SS and early at FF against the held reference.

Inside the slices the bitmap words that ``u_bitmap.index`` fans out to fail at setup, with the data path 92 ps longer (``_64523_`` +35 ps) and the launch and capture leaves split below the slice's shared part, and the list store's write data fails hold into the memory by 6.4 ps, on the split between the write data flops and the memory's gated clock.
The one end of the slice-mask ECO is ``main_data[79]`` from ``slice_mask[0]``, at -0.2 ps, on the clock alone.

Self-test
---------

``make crosstalk-bound-selftest`` runs the bound on copies of the two SPEFs in which every coupling is put to ground (``flow/flat/spef_coupling.py``), so that they time as plain timing does at any factor, with a coupling of 20 fF added between two clock leaves of the top.
``clknet_leaf_44_clk_tap_2`` launches ``u_spine.g_pair[2].u_sur_station.order_read[2]`` and ``clknet_leaf_23_clk_tap_2`` captures ``g_source[1].g_buffer.entry[274]``, a path with +32.0 ps at SS in plain timing.
The leaves and the end are variables of the target (``CROSSTALK_BRANCH_NETS``, ``CROSSTALK_BRANCH_END``) and name this layout, so another top needs its own.

==========================================  =====================================================================
Case                                        Outcome
==========================================  =====================================================================
One factor on every net (x1)                met: setup 0.0 ps (latches), +7.4 ps at flops; hold at FF +3.2 ps
Split (x2 late, x0 early)                   fails: setup -7.8 ps at ``entry[274]``, 2 ends, both launched by
                                            leaf 44; hold at FF -4.3 ps, 4 ends captured by leaf 23
Setup miss of -3 ps at a slice end          fails, ``MISS setup slow func`` at that end, 1 in the slices
Hold miss of -3 ps at a top end, FF shift   fails, ``MISS hold fast shift`` at that end, 1 in the top
Summary cut short                           can't judge, no check figures
Top SPEF missing                            fails before any session, ``crosstalk bound: no``
Slice SPEF cut short                        the session stops with the timer's error and leaves no summary
Classes without the survivor station and    ``UNCLASSED`` at ``entry[274]``, status 1
spine crossing classes
==========================================  =====================================================================

With one factor both leaves slow alike and the path keeps its slack, and the bound is met; split, the launch leaf is timed late and the capture leaf early, and the bound fails at the path's end and at the paths that the two leaves launch and capture.
Each case greps its message, and the three doctored cases copy the sessions of the met case.

What was not run
----------------

The typical corner was not timed, and the memories have their typical view only.
Hold at SS and setup at FF are reported and not judged (hold at SS misses by 69.0 ps in func mode).
Minimum pulse width is not part of the bound, and ends of the slice-mask ECO are classed by the mask register's name alone, so a path through the ECO's gates that starts and ends at older registers falls into the class of those registers.
The bound was run on release 1.2's layouts alone.
