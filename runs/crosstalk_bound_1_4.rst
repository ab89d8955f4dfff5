Crosstalk bound corrections and the release 1.3 baseline
=========================================================

The crosstalk bound (Crosstalk bound on the layouts of release 1.2) times both levels flat on on-chip variation with every SPEF read late with the coupling counted twice and early with it left out, the port budgets held at plain timing's reference.
Every failing end goes into a class, and a class that misses is open while its row ``crosstalk_KEY_CHECK`` stands in ``signoff/pending``.
For release 1.4 the bound judges hold at SS as well as at FF, counts a coupling to a supply once in both reads, and its self-test's branch case no longer depends on the layout's slack.
A new script refreshes the figures of the pending rows from a run.
This record gives the corrections, the self-test and the class table of release 1.3's layouts under the corrected bound, which is the baseline for release 1.4.

Runs
----

Every run of this record was made from commit ``2c883a4`` on release 1.3's layouts, that is the routed top and slice of ``make signoff`` on commit ``0a4655b``, on 4 threads, one session after another.
The inputs, as ``inputs.txt`` lists them:

=============  ====================================  ==========================================
Input          File                                  MD5
=============  ====================================  ==========================================
Top netlist    ``vru/final.v``                       ``113f7834b33f047c10e5db0295fb0ea9``
Top SPEF       ``vru/final.spef``                    ``954bdc4359f73d7c3270fa89ea94829f``
Top DEF        ``vru/final.def``                     ``f45d8e99914de6bec60d26917f39bdd7``
Top database   ``vru/final.odb``                     ``4af099399a583b76f1101998c0ea5035``
Slice netlist  ``6_final.v``                         ``9e8ea5eaf142539483694463205cd8fe``
Slice SPEF     ``6_final.spef``                      ``cceeece2290be74e5efdae063f5aecb6``
Slice DEF      ``6_final.def``                       ``5a3837aa7279d9df6d7d8ffdff3d003f``
Constraints    ``constraints/vru.sdc``               ``7115ff4b6c10571d73280cdf619ede26``
=============  ====================================  ==========================================

The bound was run with the release's pending rows as they stand, and with plain flat timing of the same layouts as the reference that it must keep::

  make crosstalk-bound CROSSTALK_TOP_BUILD=TOP CROSSTALK_SLICE_RESULTS=SLICE \
    CROSSTALK_BUILD=build/crosstalk/release_1_3 CROSSTALK_PLAIN=FLAT

``TOP`` is the release build's ``vru`` folder, ``SLICE`` its slice results (``vru_slice/orfs/results/asap7/vru_slice/base``) and ``FLAT`` its plain flat timing.
The self-test ran as ``make crosstalk-bound-selftest`` with the same ``TOP``, ``SLICE`` and run folder.

Hold at SS
----------

Hold is judged at SS and at FF in both modes, and setup at SS as before.
The verdict of a class takes its failing ends from all four sessions, so its figure is the worst over the corners judged and its count is that of its distinct ends.
The pending keys stay ``crosstalk_KEY_setup`` and ``crosstalk_KEY_hold``.
In the report the slack table counts the hold ends of the SS sessions as judged, the table of kinds of check gives hold at SS beside hold at FF, and ``failing_ends.tsv`` lists the SS hold ends under ``slow func`` and ``slow shift``.
``make crosstalk-classes`` classes the SS hold ends too and compares each with plain timing at SS.

Couplings to a supply
---------------------

A supply net is quiet, so a coupling to it is a capacitance to ground and must count once in both reads.
The bound now puts every coupling that names a supply net to ground in a copy of each SPEF (``grounded/top.spef`` and ``grounded/slice.spef`` in the run folder) before its sessions read them.
A supply net is ``VDD``, ``VSS``, a net of a ``*POWER_NETS`` or ``*GROUND_NETS`` line of the SPEF, or a net that the layout's DEF marks ``USE POWER`` or ``USE GROUND`` (in its pins, nets or special nets), and a node counts when its net or its instance pin has such a name.
The count of grounded entries goes into ``grounded/top.txt`` and ``grounded/slice.txt`` and into the report, and the judge can't judge without it.
The copy is refused, and no session starts, when the SPEF has no header or no net, when a net has no ``*END``, or when a line of a ``*CAP`` section can't be read.
The DEFs are now inputs of the bound and are listed among its checksums.

In release 1.3's SPEFs no coupling entry names a supply.
The supply nets of both DEFs are ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``), neither SPEF has a ``*POWER_NETS`` or ``*GROUND_NETS`` line, and neither name appears anywhere in either SPEF, since the extraction leaves the supply nets out:

=============================  ======  ==================  ============================
SPEF                           Nets    Coupling entries    Entries that name a supply
=============================  ======  ==================  ============================
Top, ``vru/final.spef``        36,869  1,426,956           0
Slice, ``6_final.spef``        50,701  733,956             0
=============================  ======  ==================  ============================

The counts come from ``flow/flat/spef_coupling.py --ground supply`` with each level's DEF and agree with the bound's report.
An entry is a line of a ``*CAP`` section with two nodes, so a coupling listed under both of its nets counts twice.
``grep -c 'VDD\|VSS'`` finds no line in either file.
The bound's sessions on these layouts are therefore the same as before, and its figures at FF and its setup at SS equal those of the release run.

The timer does apply the coupling factor to a coupling whose other node is a net that the netlist doesn't have.
That was seen with the grounding switched off (Self-test, below): a leaf coupled by 20 fF to ``VSS`` was timed 18.5 ps late and 17.2 ps early, so an ungrounded supply coupling would take part in the split.

Self-test
---------

The branch case
~~~~~~~~~~~~~~~

The case couples the two clock leaves of the tightest setup path between spine stations of different pairs by 20 fF, in copies of both SPEFs whose other couplings are put to ground.
One factor on every net must pass, and the split must fail at that path's end.
On release 1.3 that path had 71.6 ps of plain slack, more than the split takes from it, so the case failed (Release 1.3, section Self-tests).
The case now sets the path's plain slack to 25 ps with a fixed late delay on its last net arc, so that it no longer depends on the layout's slack.

The query session, plain timing at factor 1 on the given layouts with ``CROSSTALK_ANNOTATE_SLACK=25``, finds the path and sets the late delay of the net arc from the driver of its end's net to the end.
It starts from the arc's delay plus the slack above 25 ps and corrects it a few times, because one value stands for the rising and the falling arc, and writes the result into its summary (``station_branch_annotation``).
Every session of the case then reads that arc from ``annotation.txt`` (``CROSSTALK_ANNOTATION``) and sets it after the split reads with the timer's ``set_assigned_delay -net -max``.
Only late timing is set, so the path's hold is left as it is.
Each session writes its annotation into its summary (``annotated_delay``).
The judge requires exactly the annotation that it was given, which only the self-test gives, and refuses to judge a session that carries one when it was given none.

On release 1.3 the query found::

  station_branch 71.598876 clknet_leaf_0_clk_tap_2 clknet_leaf_70_clk_tap_1 u_spine.g_pair[2].u_sur_station.source_ready[0]$_DFF_P_/QN u_spine.g_pair[1].u_sur_station.g_source[2].g_buffer.entry[189]$_DFFE_PP_/D
  station_branch_annotation hold3984/Y u_spine.g_pair[1].u_sur_station.g_source[2].g_buffer.entry[189]$_DFFE_PP_/D 44.40588199999992 25.000244

The supply case
~~~~~~~~~~~~~~~

A copy of the top's SPEF with every other coupling put to ground couples the launch leaf of the branch (``clknet_leaf_0_clk_tap_2``, which clocks 17 station registers) to ``VSS`` by 20 fF.
The bound's grounding must find that one entry, and the leaf's registers must have the same early and late clock arrival in a session of the bound as in a session at factor 1, to within 0.01 ps.
The sessions write the arrivals (``leaf_clock``, with ``CROSSTALK_LEAF``) and ``flow/flat/leaf_arrivals.py`` compares them.

To see the case fail, the bound's session was run once more with the grounding switched off, reading the coupled copy itself (``CROSSTALK_GROUNDED_TOP_SPEF`` and ``CROSSTALK_GROUNDED_SLICE_SPEF`` set to the case's copies, run folder ``build/crosstalk/ungrounded``).
The comparison then failed with status 1::

  u_spine.g_pair[2].u_sur_station.source_ready[0]$_DFF_P_/CLK  plain 561.954 640.621  bound 544.745 659.089  early -17.208 late +18.468
  leaf arrivals differ: 17 clock pins, largest difference 18.469 ps

That run is not part of the self-test.

Results
~~~~~~~

``make crosstalk-bound-selftest`` passed on release 1.3's layouts (exit 0 in 484 s, log ``build/crosstalk/release_1_3/selftest.log``), every case with the message that it greps:

==============================================  ======================================================================
Case                                            Outcome
==============================================  ======================================================================
Query, plain timing with the annotation         branch path at +25.000 ps, its net arc at 44.41 ps
One factor on every net (x1)                    met: setup 0.0 ps (latches), hold +2.91 ps at SS and +0.74 ps at FF
Split (x2 late, x0 early)                       fails: setup -25.48 ps at ``entry[189]`` alone, in
                                                ``crosstalk_survivor_hops_setup`` without a row; hold -20.01 ps at
                                                6 ends at SS and -9.64 ps at 8 ends at FF
Split judged without its annotation             can't judge, ``only the self-test may annotate``
Split, a row for each class that misses         open, status 0, ``crosstalk bound open: 3 classes miss``
Split, the branch's row without a figure        fails, ``its pending row gives no best figure``
Rows refreshed from the split                   3 stale rows rewritten to the verdict's figures, text kept, status 0;
                                                a missing row, a row without a miss and a row without a figure clause
                                                refused (status 1, 1 and 2)
x1 with the branch's row                        fails, ``no failing end, but a pending row, which must go``
Split with one class left                       fails, ``FAIL  setup  no class`` listing ``entry[189]``, and the
                                                classes script gives ``UNCLASSED`` there
Leaf coupled to ``VSS`` by 20 fF                1 entry grounded; 17 clock pins, early and late arrivals equal to
                                                plain timing's (largest difference 0.000 ps)
Setup miss of -3 ps at a slice end              fails, ``MISS setup slow func`` at that end, which is in no class
Hold misses of -3 ps at SS and at FF            fails at ``main_data[9]`` (SS func) and ``main_data[8]`` (FF shift),
                                                ``crosstalk_main_data_hold`` with 2 ends and no row
Summary cut short                               can't judge, no ``capture_clock``
Top SPEF missing                                fails before any session, ``crosstalk bound: no``
Slice SPEF cut at 30 MB                         refused by the grounding (``unparsed line``), no session runs
==============================================  ======================================================================

With 25 ps left on the path the split takes it to -25.48 ps, about 50 ps, as it took 49 ps from the 71.6 ps path of the release run.
The x1 case keeps 0.74 ps of hold at FF, against +7.7 ps in flat timing of the release, since the 20 fF counted once on both leaves takes the rest; with 45 fF that case failed on this layout (Release 1.3, section Self-tests).

Refreshing the pending rows
---------------------------

``flow/flat/pending_rows.py``, or ``make crosstalk-pending-rows`` for a run folder, reads a run's ``failing_ends.tsv`` and the pending file.
For each crosstalk row it prints the row with its figure clause written again from the run (``best -X ps at N ends, worst at END, in the layout of this commit``) and the rest of its text kept.
It lists the classes that miss without a row and the rows under which nothing misses, and exits with 1 on either or on an end without a class, and with 2 on a row without a figure clause or an input it can't read.
``--write`` (``CROSSTALK_WRITE_ROWS=1``) rewrites the pending file in place.

Run on the release build's own run of the bound (``crosstalk/vru``) with a copy of ``signoff/pending``, it rewrote the 24 rows to exactly their present text.

Baseline on release 1.3
-----------------------

The corrected bound on release 1.3's layouts reports every class that misses as open, each under its release row, and exits 0 (``build/crosstalk/release_1_3/crosstalk_bound.txt``, the six sessions in 188 s)::

  MISS setup slow func: WNS -175.25 ps at g_slice[4].u_slice/u_ports.bcast_data_q[129]$_DFF_P_/SI, 630 ends (507 in the top, 123 in the slices)
  MISS hold slow func: WNS -63.62 ps at u_spine.u_sur_buffer.sur_data[44]$_DFFE_PP_/D, 881 ends (878 in the top, 3 in the slices)
  MISS hold fast func: WNS -54.54 ps at u_spine.u_sur_buffer.sur_data[44]$_DFFE_PP_/D, 1292 ends (1284 in the top, 8 in the slices)
  OPEN  hold   crosstalk_sur_data_hold: 74 ends, worst -63.62 ps at u_spine.u_sur_buffer.sur_data[44]$_DFFE_PP_/D (slow func 73, slow shift 73, fast func 74, fast shift 74), pending with -54.54 ps (sur_data)
  crosstalk bound open: 24 classes miss, each with its pending row

The shift sessions give the same hold figures as the func sessions at each corner.
Setup at SS and hold at FF are those of the release run, to the last digit, and hold at SS (-63.6 ps, reported and not judged in the release run) is now judged:

==============================  =============  =============  =============
Kind of check, worst slack ps   Setup at SS    Hold at SS     Hold at FF
==============================  =============  =============  =============
Flops (D, SI, SE)               -175.2         -63.6          -54.5
Lockup latches                  0.0            +4.2           -25.3
Clock gate enables              +69.4          +131.7         +62.9
Memory pins                     +4.2           +50.4          +4.3
Paths from input ports          -89.5          -63.6          -54.5
Output ports                    +4.3           -27.3          -38.6
==============================  =============  =============  =============

Each class's worst slack in ps with its count of failing ends in brackets, over both modes at each corner; "met" means that no end of the class fails there:

=======================  ===========  ===========  ===========
Class                    Setup at SS  Hold at SS   Hold at FF
=======================  ===========  ===========  ===========
``slice_mask_eco``       met          met          met
``main_data``            -89.5 (130)  -57.7 (319)  -51.9 (324)
``skid_data``            -51.6 (52)   -57.5 (316)  -52.3 (324)
``link_control``         -75.8 (2)    -40.8 (3)    -44.5 (4)
``p2_req_q``             -49.8 (31)   -50.8 (31)   -52.9 (31)
``sur_data``             -61.8 (74)   -63.6 (73)   -54.5 (74)
``outputs``              met          -27.3 (72)   -38.6 (82)
``broadcast_hops``       met          -36.3 (28)   -42.5 (322)
``survivor_hops``        -57.8 (210)  -26.6 (15)   -37.5 (78)
``pass_two_hops``        met          -52.0 (8)    -45.2 (14)
``spine_returns``        -18.0 (4)    -50.7 (13)   -39.4 (24)
``survivor_bitmap``      -12.1 (16)   met          met
``memory_gate_enables``  met          met          met
``compactor_read``       -26.1 (40)   met          met
``depth_test``           -22.0 (8)    met          met
``memory_write_data``    met          met          met
``lockup_latches``       -175.2 (60)  met          -25.3 (7)
``scan_inputs``          -48.3 (3)    -8.1 (3)     -29.4 (8)
=======================  ===========  ===========  ===========

No class misses only because hold at SS is now judged.
Every one of the 881 ends that miss hold at SS also misses at FF, in the same class, and the 12 classes and checks that the release met are met at SS too.
Five hold classes get their worst figure from SS, which the release rows don't give yet:

============================  =========================  ==========================
Class and check               Release row (FF)           Corrected bound (SS)
============================  =========================  ==========================
``main_data_hold``            -51.90 ps at 324 ends      -57.66 ps at 324 ends
``skid_data_hold``            -52.29 ps at 324 ends      -57.45 ps at 324 ends
``sur_data_hold``             -54.54 ps at 74 ends       -63.62 ps at 74 ends
``pass_two_hops_hold``        -45.21 ps at 14 ends       -52.00 ps at 14 ends
``spine_returns_hold``        -39.35 ps at 24 ends       -50.70 ps at 24 ends
============================  =========================  ==========================

The port classes lose more hold at SS than at FF on the clock, whose split is larger in picoseconds at the slow corner.
``make crosstalk-classes`` on the same run classed all 4,976 failing ends of the four sessions, none without a class, and compared each class's worst end with plain flat timing (``classes/classes.txt``).
On the worst SS ends of ``main_data``, ``skid_data`` and ``sur_data`` the capture clock comes 75.4 to 83.9 ps later than in plain timing, and on those of the pass-two hops and the spine returns the launch clock comes 83.7 ps earlier and the capture clock 77.6 ps later, of which the shared part's credit gives back 81.3 ps.

The judge needs only a figure in a row, so these rows stand as open with their old figures.
``flow/flat/pending_rows.py`` on this run and a copy of ``signoff/pending`` refreshed all 24 rows, changed these five, and found no class without a row and no row without a miss (``build/crosstalk/release_1_3/pending_refreshed``).
The baseline adds no pending row and removes none, and the five figures above are the refreshed rows' new figures.

What failed or was not run
--------------------------

The first try of the self-test stopped in its query session, since the timer has no ``set_annotated_delay``; the sessions use its ``set_assigned_delay``, which sets a net arc's delay in the same way.
The second try passed every case but the last: the cut slice SPEF was refused, as it must be, but by the check of its ``*CAP`` lines and not with the ``cut short`` message that the case looked for, because the cut fell inside a line.
The case now looks for the refusal of that file with either message, and the third try, recorded above, passed.

Not run or not changed:

* the typical corner, and the memories other than by their typical view, as before;
* ``make signoff`` and the whole ``make signoff-selftest``, of which only ``crosstalk-bound-selftest`` was run;
* ``signoff/pending``, whose five hold rows above keep their FF figures until they are refreshed with ``make crosstalk-pending-rows CROSSTALK_WRITE_ROWS=1`` on the next layout;
* the README and the design specification (Spine wiring), which still say that the bound judges hold at FF, and the README's list of weaknesses, which gives hold at SS as reported and not judged;
* the bound on a layout whose SPEF couples to a supply, which neither level of release 1.3 does, so the grounding was seen to act only in the self-test's copy.

On release 1.4's layout
-----------------------

``make signoff-selftest`` in the working tree on the layout of release 1.4 passed ``crosstalk-bound-selftest`` whole.
The tightest station path between different clock leaves had 70.9 ps of plain slack, and the assigned delay left it 25 ps, as on release 1.3::

  70.944580 clknet_leaf_12_clk_tap_2 clknet_leaf_41_clk_tap_1 u_spine.g_pair[2].u_sur_station.source_ready[0]$_DFF_P_/QN u_spine.g_pair[1].u_sur_station.g_source[1].g_buffer.entry[25]$_DFFE_PP_/D
  crosstalk bound met                                                      (one factor on every net)
  FAIL  setup  crosstalk_survivor_hops_setup: 1 end, worst -12.79 ps at u_spine.g_pair[1].u_sur_station.g_source[1].g_buffer.entry[25]$_DFFE_PP_/D (slow func 1), and no pending row
  leaf arrivals equal: 30 clock pins, largest difference 0.000 ps       (the leaf coupled to VSS)

With the trunk kept clear the split takes about 13 ps less from that path than on release 1.3 (-12.79 against -25.48 ps at the same 20 fF), and the case still fails it.
Neither level's routed SPEF of release 1.4 names a supply net in a coupling entry (``supply_couplings 0`` in each session).
