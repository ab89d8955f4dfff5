Slice classes under the crosstalk bound, release 1.4
====================================================

On the layout of release 1.3, three classes inside the slice miss setup under the crosstalk bound (design specification, Spine wiring): the compactor's read, the depth test's compare and the bitmap's sets.
Three attempts on that layout left them open (Slice layout of release 1.3).
This record reads their paths again, both plainly and under the bound, and gives the fourth attempt: a setup repair of the routed slice under the bound's late parasitics, which closes all three.
The outline, pins, utilization and port budgets of release 1.3 are kept.

Paths
-----

The bound credits the clock path that launch and capture share, so every copy of the slice misses at the same ends by the same slack, and the classes' 64 ends are eight ends of one slice.
A session of the slice alone, with its SPEF read late at twice the coupling and early without it, gave the flat figures of these classes to within 0.05 ps (-26.15, -21.99 and -12.05 ps).
The figures below come from such sessions, each path timed through the same pins plainly and under the bound.

==================  ====================================================  =====  =====  =====  =====
Class               Launch and capture                                    Bound  Plain  Data   Clock
==================  ====================================================  =====  =====  =====  =====
Compactor read      ``fetch_window[3]`` to ``fetched[13]``                -26.2  +50.9  +70.7  +6.3
Depth test compare  ``fetch_slot`` to ``compare_equal_clear[7]``          -22.0  +88.9  +98.4  +12.7
Survivor bitmap     ``index[24]`` to ``g_slot[1].g_window[31].word[18]``  -12.1  +71.8  +77.2  +5.9
==================  ====================================================  =====  =====  =====  =====

Slacks are in ps.
The last two columns split what the bound takes: the data path, and the clock (launch late plus capture early, less the added credit of the common path).
The clock takes 6 to 13 ps.
For the compactor and the depth test, plain timing's worst path to the same end runs elsewhere (+34.9 and +88.5 ps).

Most of the data's share lies on three or four nets of each path, 20 to 103 um long, whose drivers are x1 to x3 cells and whose capacitance is a quarter to a half coupling:

==================  ======================  ==========  ==========  ========  ===========
Class               Driver                  Plain load  Bound load  Coupling  Added delay
==================  ======================  ==========  ==========  ========  ===========
Compactor read      ``_69970_`` AND4x1      9.9 fF      14.7 fF     4.8 fF    29.4 ps
Compactor read      ``_69967_`` OA222x2     7.0 fF      10.5 fF     3.5 fF    11.8 ps
Compactor read      ``_45065_`` OR4x2       19.5 fF     24.6 fF     5.1 fF    10.8 ps
Depth test compare  ``_55218_`` OAI22x1     17.0 fF     25.6 fF     8.6 fF    34.8 ps
Depth test compare  ``_55219_`` INVx3       28.0 fF     41.3 fF     13.3 fF   25.6 ps
Depth test compare  ``rebuffer6478`` BUFx3  22.2 fF     31.6 fF     9.4 fF    17.6 ps
Survivor bitmap     ``_62732_`` AO32x1      5.7 fF      8.3 fF      2.6 fF    20.2 ps
Survivor bitmap     ``rebuffer2601`` BUFx2  22.1 fF     27.3 fF     5.2 fF    17.0 ps
Survivor bitmap     ``_61732_`` AND4x2      14.2 fF     19.6 fF     5.4 fF    13.4 ps
==================  ======================  ==========  ==========  ========  ===========

The coupling is the difference of the two loads, since the bound counts it twice, and a stage's added delay includes the slower edge that the stage before hands it.
On the depth test's path the slot select drives the multiplexer of the tile buffer's read data, where the OAI22x1 gives 183 ps of slew in plain timing and 266 ps under the bound.
None of these nets carries the spacing rule of release 1.3.
With 50 to 90 ps of plain slack, these paths are left alone by the repairs in plain timing.

Fix
---

After detailed routing the slice is extracted, and the extraction is read as the bound reads it, late with a coupling factor of 2 and early with 0.
Setup is repaired on every end that keeps less than 10 ps there, without rebuilding logic, cloning gates or touching the clock tree, and the router then routes the nets that the repair touched (``post_route.tcl``, with ``BOUND_LATE_FACTOR``, ``BOUND_EARLY_FACTOR`` and ``BOUND_SETUP_MARGIN`` in ``layout.mk``).
On the layout of release 1.3, 14 ends kept less than 10 ps, the worst at -25.8 ps, and the repair changed 24 cells: 6 to a larger drive (among them two OR gates behind the compactor's ``fetch_window`` registers, to x4), 16 from LVT to SLVT, one to a smaller drive and one to another buffer of its drive.
Routed again and extracted, the slice's worst setup slack under the bound was +9.8 ps in the stage's own session.

The stage repairs what fails on each layout's final wires, so it follows a new placement without a list of ends.
The margin is for the wires that the router moves behind the repair, which the stage times again but does not repair.

Figures
-------

Each trial ran ``make slice-layout`` at ``SLICE_CORES=8`` in a copy of the release 1.3 slice build and was judged with the routed top of release 1.3 in all eight places.
The repair to 10 ps (commit ``da29e17``) ran from the clock tree on, and built again by make it gave the same routed netlist and SPEF (MD5 ``95a9e933`` and ``f9752303``).
The repair to 0 ps (commit ``f3ea55b``) took the clock tree and global routes of release 1.3, whose scripts it leaves as they were, and ran from detailed routing on.
Built again by make from the clock tree on, it too gave the same routed netlist and SPEF (MD5 ``a075ae8f`` and ``90162016``).

======================================  ===============  ==============  ===============
Figure                                  Release 1.3      Repair to 0 ps  Repair to 10 ps
======================================  ===============  ==============  ===============
Compactor read under the bound          -26.2 (40 ends)  +4.5            +11.4
Depth test compare under the bound      -22.0 (8 ends)   +10.6           +9.6
Survivor bitmap under the bound         -12.1 (16 ends)  +2.3            +20.0
Other slice paths under the bound       met              +3.6            +3.6
Slice hold at FF under the bound        +0.7             +0.7            +0.8
Flow setup at SS, routed                +21.8            +21.8           +21.9
Flow hold at FF, routed                 +7.5             +7.5            +7.5
Sign-off setup at SS (``slack``)        +29.7            +29.7           +29.7
Sign-off hold at FF (``slack``)         +7.7             +7.7            +7.7
Cells changed by the repair             none             26              24
Cells                                   50,989           50,989          50,989
Utilization                             63.8%            63.8%           63.8%
Router violations                       0                0               0
Port budgets (``make budget-check``)    pass             pass            pass
Power, sustained window (``power``)     68.95 mW         not run         68.95 mW
Static IR drop (``ir``)                 0.15%            not run         0.15%
======================================  ===============  ==============  ===============

The three classes' figures after the fix are their worst ends in the slice's own session, since the flat bound lists none of their ends.
The other slice paths are from ``make slice-bound-classes`` on the flat block, where the worst, ``u_rasterizer.eval_plane[123]``, has +3.6 ps against +11.3 ps in the slice's own session.
On that path the two sessions agree stage by stage but at one full adder's sum output (``_49005_``, 60 ps flat against 52 ps alone, with the same load and input slew), whose cause was not traced.
The port budgets' report of ``make budget-check`` is that of release 1.3 to within 0.1 ps.
The routed DEF's die and ``PINS`` section are those of release 1.3 (the same MD5), and ``make slice-check`` passes, on a placement that the stage leaves as it was.

The bound on the whole block, with the same top:

============================  ========================================  =======================================
Session                       Release 1.3                               Repair to 10 ps
============================  ========================================  =======================================
slow func, setup              -175.25 ps, 630 ends (123 in the slices)  -175.25 ps, 551 ends (59 in the slices)
fast func, hold               -54.54 ps, 1,292 ends                     -54.89 ps, 1,292 ends
slow func, hold (not judged)  -63.62 ps                                 -61.88 ps
============================  ========================================  =======================================

The 64 class ends are gone from the slices, whose remaining 59 setup ends are the paths of the lockup latches and scan inputs between the levels.
No slice-internal path misses hold at SS or FF.
The top's port classes moved, setup by 1.7 ps for the better and hold by 0.35 ps for the worse, and the top's setup ends fell from 507 to 492, because the budgets' reference, the register nearest the mean clock arrival, is another register with this slice.

The bound's verdict fails on the pending rows ``crosstalk_compactor_read_setup``, ``crosstalk_depth_test_setup`` and ``crosstalk_survivor_bitmap_setup``, under which nothing misses, so these three rows go.
The hold rows of the port classes (``main_data``, ``skid_data``, ``link_control``, ``p2_req_q``, ``sur_data``, ``outputs`` and ``scan_inputs``) stay open, each 0.35 ps worse than its row's figure.

Runs, with ``CROSSTALK_TOP_BUILD`` set to the routed top of release 1.3 and ``CROSSTALK_SLICE_RESULTS`` to the trial's results:

* ``make crosstalk-classes CROSSTALK_CORES=3`` on release 1.3's slice (``build/crosstalk/r13``), for the paths above
* ``make crosstalk-bound slice-bound-classes CROSSTALK_CORES=3`` on each trial (``build/crosstalk/t2``, ``build/crosstalk/t4``)
* ``make budget-check`` with the same top's database and SPEF and the trial's views
* ``signoff run signoff/vru_slice.toml --only slack,electrical -D build=<trial>`` (``build/so_t2``, ``build/so_t4``), which gave for the repair to 10 ps::

    PASS  electrical   13 of 13 items passed, 121 s
    PASS  slack        36 of 36 items passed, 121 s
    figures: period_ns=0.714 setup_slack_ns=0.029661 hold_slack_ns=0.007694

* ``signoff run signoff/vru_slice.toml --only power,ir -D build=<trial>`` on the repair to 10 ps (``build/so_t4_power``), whose report gives an IR drop of 0.149%, and which gave::

    PASS  power        3 of 3 items passed, 683 s
    PASS  ir           2 of 2 items passed, 768 s
    figures: power_mw=68.95

Trials
------

A setup margin in the repair on the global routes was tried first: the capture registers of the three classes (2,118 of them, the bitmap's words included) asked that repair for 81 ps of setup uncertainty, 60 ps over the SDC's.
The repair resized 6,375 cells across the slice, most of them on paths that met, and the slice's plain setup fell from +21.8 to +6.1 ps.
Under the bound the bitmap's sets met, but ten ends of the slice failed: two of the compactor's at down to -2.4 ps, four of the depth test's (``compare_less_clear`` and ``write_lanes``) at down to -13.4 ps, and four of the FIFO's head word at down to -17.8 ps (``u_fifo.head_data[311]``), which no class takes.
That margin is not in the flow.

The repair under the bound's parasitics was run first to 0 ps, which left the classes 2.3 to 10.6 ps, and then to 10 ps, which is kept.

Open
----

* The slice's own session and the flat bound differ by up to 8 ps on some paths (the rasterizer end above), so the 10 ps margin is not a bound on the flat figure.
* Only the ``slack`` and ``electrical`` groups of the slice's sign-off were run on both layouts, and ``power`` and ``ir`` on the repair to 10 ps. Equivalence, DRC, LVS and the other checks were not run, though the fix resizes cells and rebuilds no logic.
* The top was not laid out again with this slice.
