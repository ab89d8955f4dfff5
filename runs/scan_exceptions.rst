Scan paths in functional mode
=============================

Every flop of both levels is an ``SDFH`` scan flop, and the Liberty gives its SI pin setup and hold arcs conditioned on SE together with an unconditioned default.
``set_case_analysis 0`` on ``scan_en`` therefore leaves the default arcs timed in ``func``, so every path into an SI pin was timed at 714 ps.
At the top these include the lockup latches behind the slices, which borrow into their low phase and ended at 0.0 ps of setup at SS, the top's setup figure in release 1.3.
Under the crosstalk bound the same paths make the classes ``lockup_latches`` and ``scan_inputs``.
None of them carries data in ``func``, since no scan flop takes SI while ``scan_en`` is low.

Exceptions
----------

Both constraint sets now give these paths setup-only false paths in ``func``.
The slice's set takes every SI pin of the slice.
The top's set takes every SI pin that the session holds, which is the spine's flops at the top alone and the slices' flops as well in flat timing, and every path into or out of a lockup latch.
``shift`` keeps timing all of them at 10 ns, and hold stays timed in both modes, since the flows repair hold in ``func`` alone.

The slice (``constraints/vru_slice.sdc``)::

  # scan paths in func
  if {$mode eq "func"} {
    # scan_en is held low in func, so no scan flop takes its SI pin and these paths carry data only in shift, where
    # they are timed at 10 ns; hold into SI stays timed, since the flow repairs hold in func alone
    set_false_path -setup -to [get_pins -hierarchical */SI]
  }

The top (``constraints/vru.sdc``)::

  # scan paths in func
  if {$mode eq "func"} {
    # scan_en is held low in func, so no scan flop takes its SI pin, in the spine or, in flat timing, in the slices;
    # these paths carry data only in shift, where they are timed at 10 ns, and hold stays timed
    set_false_path -setup -to [get_pins -hierarchical */SI]
    # the lockup latches behind the slices feed only the next slice's scan_in and the spine's first SI, so the paths
    # into and out of them also carry data only in shift
    set_false_path -setup -to [get_pins *u_scan_lockup.u_latch/D]
    set_false_path -setup -through [get_pins *u_scan_lockup.u_latch/Q]
  }

The path from the top's ``scan_in`` to slice 0's ``scan_in`` pins stays timed at the top alone, on its port budget of 250 ps, and ends at an SI pin in flat timing.
The paths from each slice's last flop to ``scan_out`` are timed as before at both levels.

Proof
-----

A false path inside one clock needs a proof, and ``make slice-scan-proof top-scan-proof`` gives one for each level.
The equivalence checker compares the routed netlist with a copy of itself (``flow/equiv/scan_copy.py``) in which every SI pin, every load of ``scan_in`` and, at the top, every load of a lockup latch's output is tied to 0.
Registers are paired by name and compared from the first frame with every register free, and ``scan_en`` is held at 0.
A pass therefore shows that no register's next state and no output depends on an SI pin, on ``scan_in`` or on a lockup latch while ``scan_en`` is low.
``scan_out`` is compared with the other outputs, and passes because each bit is driven by a flop's state.
The top takes each slice at its pins through the slice's slow view, so the slice's ``scan_in`` pins are compared like any other input of a hardened block.
They are tied in both copies of the top, which the slice's own proof allows, and ``top-scan-proof`` runs the slice's proof first.
The top's 128,611 filler, decap and tap cells have no function and are dropped by the checker, which says so in its verdict.

Both proofs and the self-test were run with the scripts of commit ``a1bf96b`` on release 1.3's routed netlists (``final.v`` of the top and ``6_final.v`` of the slice, the files that flat timing hashes below), with ``B`` the release build::

  make slice-scan-proof top-scan-proof scan-proof-selftest VRU_BUILD=$B/vru SLICE_BUILD=$B/vru_slice \
    VRU_SLICE_VIEWS=$B/vru_slice/views EQUIV_THREADS=2

Each proof took under ten seconds.
The equivalence script's RTL branch is unchanged, and ``make slice-equiv`` still proves release 1.3's routed slice against its RTL through it (EQUIVALENT).

=====  =======================================================  =========================  ===========
Level  Tied in the copy                                         Compared                   Verdict
=====  =======================================================  =========================  ===========
Slice  11,378 SI pins, the 8 loads of ``scan_in``               86 outputs, every          EQUIVALENT
                                                                register, 18 memories
Top    8,274 SI pins, the 64 latch outputs, the 8 loads of      82 outputs, every          EQUIVALENT
       ``scan_in``, and in both copies the slices' ``scan_in``  register, 8 slices
=====  =======================================================  =========================  ===========

Once the SI pins and the slices' ``scan_in`` are tied, the latches' outputs have 2 further loads (buffers on the way to a slice's ``scan_in``).

``make scan-proof-selftest`` makes one scan path carry data in ``func`` in a copy of each netlist, and each proof must end with a difference (exit code 1) at the register that the fault reaches:

=====  ===================================================================  ======================================================================
Level  Fault                                                                Difference found
=====  ===================================================================  ======================================================================
Slice  SE of the first scan flop tied high, so that it takes SI             data input of ``u_depth_test.compare_cover[0]$_DFFE_PP_``
Slice  D of the first scan flop taken from ``scan_in[0]``                   data input of ``u_depth_test.compare_cover[0]$_DFFE_PP_``
Top    D of the first scan flop taken from the first lockup latch's output  data input of ``u_spine.g_pair[0].u_bcast_station.out_data[0]$_DFF_P_``
=====  ===================================================================  ======================================================================

An undecided or failed run of the checker fails both the proofs and the self-test, which wants exit code 1 and the named register.

Timing
------

Before is the flat timing run in release 1.3's build, with the release's constraints, and after is the same layouts with the new constraints: ``make flat-timing FLAT_BUILD=build/flat FLAT_CORES=2 VRU_BUILD=$B/vru SLICE_BUILD=$B/vru_slice`` with ``B`` the release build.
Both runs hash the same ``final.v`` (``113f7834``) and ``6_final.v`` (``9e8ea5ea``).

=========  ====================  ====================  ===================  ===================
Session    Setup WNS before      Setup WNS after       Hold WNS before      Hold WNS after
=========  ====================  ====================  ===================  ===================
SS, func   -0.0 ps               +17.9 ps              +18.0 ps             +18.0 ps
SS, shift  +4,480.7 ps           +4,480.7 ps           +18.0 ps             +18.0 ps
FF, func   +44.1 ps              +174.1 ps             +7.7 ps              +7.7 ps
FF, shift  +4,687.1 ps           +4,687.1 ps           +7.7 ps              +7.7 ps
=========  ====================  ====================  ===================  ===================

No end misses in any session, before or after, and the check passes (``every limit met``).
Hold is the same in every session, as is shift, whose worst setup is still slice 7's last flop into its lockup latch at 10 ns.
Setup at FF in ``func`` now comes from the input ``p2_req[22]`` into ``u_spine.p2_req_q[22]``.

Setup at SS in ``func`` is now set by a functional path in the spine's link decoder, from ``u_spine.u_link_decode.main_data[11]$_DFFE_PP_`` to ``main_data[29]``, where it was set by slice 7's flops into the latches behind it::

  602.56 ^ u_spine.u_link_decode.main_data[11]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
  676.57 ^ u_spine.u_link_decode.main_data[11]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
  ...
  1099.45 v rebuffer2484/Y (INVx8_ASAP7_75t_L)
  1240.33 v u_spine.u_link_decode.main_data[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
  1258.23   data required time
    17.90   slack (MET)

The next paths in flat timing are in the slices' rasterizers (+20.9 ps, ``walk_b[2]`` to ``eval_plane[123]`` in slices 5 and 7).

Sign-off's own timing of the top, with the slices by their views (``signoff run signoff/vru.toml --only slack --out build/so_top_slack``), finds the same path worst at SS in ``func``, at +30.0 ps where release 1.3 had 0.0 ps at the latches.
Hold stays at +2.5 ps at FF, and ``shift`` has +4.48 ns of setup, at slice 7's ``scan_out[0]`` into its latch.
The slice alone (``--only slack --out build/so_slice_slack``) keeps +29.7 ps of setup at SS and +7.7 ps of hold at FF, since its worst paths were functional already.

Across the slices' edges the worst setup path at SS was a scan path in every slice, and is now a station path in every slice:

=================================  ========================  ========================
Setup at SS, worst of the slices   Before                    After
=================================  ========================  ========================
Any path into a slice              +11.3 ps (slice 2)        +219.5 ps (slice 5)
Any path out of a slice            +0.0 ps (slice 7)         +139.4 ps (slice 7)
=================================  ========================  ========================

Port budgets of the slice
-------------------------

The derivation of the slice's port budgets (``flow/budgets/slice_budgets.py``) leaves out ``scan_in`` and ``scan_out``, which keep the flat budget of the slice's constraints (400 ps in ``func``, 2,000 ps in ``shift``), so the exceptions take none of its paths.
The budgets of release 1.3 are kept as committed.
On release 1.3's layouts, with the tables of the routed top taken once with the release's constraints and once with the new ones, the derivation finds every one of its 15 ports and gives the same budgets from both, and the check of the committed budgets passes::

  PASS slice budgets: 15 ports of every slice within the budgets of constraints/vru_slice.sdc

The tables differ only at the slices' ``scan_in``, ``scan_out`` and ``clk`` pins, none of which the derivation reads.
They were taken by make with the release build's folders passed as ``VRU_BUILD``, ``SLICE_BUILD`` and ``VRU_SLICE_VIEWS``, ``VRU_SLICE_TARGET`` left empty and the slice's routed database marked old (``-o``), so that make built no layout, and ``slice_budgets.py derive`` wrote into copies of the slice's constraints and sign-off entries.

Sign-off
--------

``signoff run signoff/vru_slice.toml --only sdc,exceptions,constrained --out build/so_slice`` and ``signoff run signoff/vru.toml --only sdc,exceptions,constrained --out build/so_top``, with ``build/vru_slice`` and ``build/vru`` linked to release 1.3's build, passed every item at both levels (SIGNOFF PARTIAL, 3 passed).
The ``exceptions`` check found a reason for each exception, a path for each in some mode, and no blanket::

  pass reasons | 0 of 5 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
  pass paths | 0 of 5 exceptions match no path in any mode
  pass blanket | none

It notes that a false path inside one clock needs the project's own proof, at ``constraints/vru.sdc`` lines 84, 87 and 88 and ``constraints/vru_slice.sdc`` line 141, which the proofs above give.
The figures that sign-off records change as follows:

======================  ============  ============  ==========  ==========
Figure                  Slice before  Slice after   Top before  Top after
======================  ============  ============  ==========  ==========
``exceptions``          4             5             2           5
``excepted_endpoints``  2,048         13,426        0           8,402
``timed_endpoints``     47,656        36,278        39,900      31,506
======================  ============  ============  ==========  ==========

The slice's timed ends fall by its 11,378 SI pins.
The record check holds a whole run to ``runs/signoff.csv`` within 2%, so these rows have to be recorded again (``make signoff-record``) from the next whole run.

Crosstalk bound
---------------

``make crosstalk-bound CROSSTALK_CORES=2 CROSSTALK_BUILD=build/crosstalk/vru VRU_BUILD=$B/vru SLICE_BUILD=$B/vru_slice`` on release 1.3's layouts timed all six sessions with the new constraints, and its judge then refused them::

  crosstalk bound: can't judge: slow func: no setup path to a latch check (64 pins)

The judge asks for a setup path to every kind of check in ``func``, and the lockup latches now have none there.
It has to take the latches' setup from ``shift``, or accept it as excepted in ``func``, which is a change to the flat flow's judge and not part of this one.
Judged by a copy of it in the build folder that leaves out the latches' setup in ``func`` alone, the sessions give:

==========================  ============================  ============================
Bound, release 1.3 layouts  Release constraints           New constraints
==========================  ============================  ============================
Setup at SS                 -175.3 ps at 630 ends         -89.5 ps at 567 ends
Hold at FF                  -54.5 ps at 1,292 ends        -54.5 ps at 1,292 ends
==========================  ============================  ============================

The worst setup end is now the west input ``pri_data[252]`` into ``u_spine.u_link_decode.main_data[252]``, in the open class ``main_data``.
The classes ``lockup_latches`` and ``scan_inputs`` have no failing setup end, so the judge fails their pending setup rows as rows with no miss until they are removed (``2 FAIL, 22 OPEN``).
Their hold rows stay open, at -25.3 and -29.4 ps.

Notes
-----

The synthesized netlists and the floorplans have no SI pin before the flops are swapped for scan flops, so there the timer warns that the list of SI pins is empty and leaves the line out.
The top's flow reads its constraints again at every stage, and the slice's after the clock tree, so the exceptions hold from placement on at the top and from the clock tree on in the slice, which before that times the SI paths at 714 ps as it did.
Neither layout was built again, so the release 1.3 layouts, views and hand-off files were all made with the release's constraints.

Not run
-------

A whole sign-off run of either level, and with it the record check, was not run.
