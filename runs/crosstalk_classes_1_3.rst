Crosstalk bound by class, release 1.2 to release 1.3
====================================================

The crosstalk bound (runs/crosstalk_bound_1_2.rst) times both levels flat with every SPEF read late with the coupling counted twice and early with it left out.
Each failing end goes into a class with a cause, and each class is reported for setup at SS and hold at FF under its pending key ``crosstalk_CLASS_CHECK``.
This record gives each class on three layouts, the fixes that were made for it and what is left.

Runs
----

* Release 1.2: the slice-mask ECO's routed top and the slice of release 1.1, as the bound's first run timed them (``build/crosstalk/eco_1_2`` of that run).
* Before the fixes: the top of commit ``f7c18ab`` with release 1.2's slice, that is the mask folded into the RTL and the scan enable's tree and the scan-hop pass in the flow, but no hop chains, spacing rules or new slice layout (``make crosstalk-bound CROSSTALK_BUILD=build/crosstalk/fold``).
* Release 1.3: both levels built by ``make slice-layout slice-views top-layout`` at 8 threads from the flow of this release, as ``make signoff`` timed them (``make crosstalk-bound``, ``build/crosstalk/vru``).

Each figure is the class's worst slack in ps with its count of failing ends in brackets, over both modes; "met" means that no end of the class fails.
The figures of the first two columns were judged again with the class rules of this release, which add the compactor's read and the depth test's compare; nothing in those two classes failed on the older layouts.

==================================  ================  ==================  ================
Class and check                     Release 1.2       Before the fixes    Release 1.3
==================================  ================  ==================  ================
``slice_mask_eco_setup``            -0.2 (1)          met                 met
``slice_mask_eco_hold``             met               met                 met
``main_data_setup``                 -130.6 (311)      -131.8 (323)        -89.5 (130)
``main_data_hold``                  -54.4 (322)       -55.1 (324)         -51.9 (324)
``skid_data_setup``                 -93.4 (268)       -124.0 (288)        -51.6 (52)
``skid_data_hold``                  -57.3 (321)       -62.2 (324)         -52.3 (324)
``link_control_setup``              -123.8 (3)        -120.5 (3)          -75.8 (2)
``link_control_hold``               -42.1 (4)         -46.6 (4)           -44.5 (4)
``p2_req_q_setup``                  -76.2 (31)        -95.8 (31)          -49.8 (31)
``p2_req_q_hold``                   -37.9 (31)        -58.8 (31)          -52.9 (31)
``sur_data_setup``                  -80.9 (73)        -82.4 (74)          -61.8 (74)
``sur_data_hold``                   -35.7 (74)        -51.5 (74)          -54.5 (74)
``outputs_setup``                   -10.6 (1)         met                 met
``outputs_hold``                    -47.6 (82)        -49.5 (82)          -38.6 (82)
``broadcast_hops_setup``            -218.3 (117)      -123.3 (37)         met
``broadcast_hops_hold``             -13.0 (75)        -17.8 (36)          -42.5 (322)
``survivor_hops_setup``             -128.8 (460)      -115.6 (325)        -57.8 (210)
``survivor_hops_hold``              -68.0 (146)       -27.2 (20)          -37.5 (78)
``pass_two_hops_setup``             -155.4 (43)       -163.1 (31)         met
``pass_two_hops_hold``              -28.7 (13)        -36.0 (33)          -45.2 (14)
``spine_returns_setup``             -67.9 (11)        -75.7 (7)           -18.0 (4)
``spine_returns_hold``              -52.5 (27)        -31.3 (30)          -39.4 (24)
``survivor_bitmap_setup``           -43.6 (80)        -43.6 (80)          -12.1 (16)
``survivor_bitmap_hold``            met               met                 met
``memory_gate_enables_setup``       met               met                 met
``memory_gate_enables_hold``        met               met                 met
``compactor_read_setup``            met               met                 -26.1 (40)
``compactor_read_hold``             met               met                 met
``depth_test_setup``                met               met                 -22.0 (8)
``depth_test_hold``                 met               met                 met
``memory_write_data_setup``         met               met                 met
``memory_write_data_hold``          -6.4 (72)         -6.4 (72)           met
``lockup_latches_setup``            -190.0 (60)       -200.8 (60)         -175.2 (60)
``lockup_latches_hold``             -18.6 (7)         -1.5 (1)            -25.3 (7)
``scan_inputs_setup``               -49.8 (6)         -77.7 (6)           -48.3 (3)
``scan_inputs_hold``                -42.8 (8)         -51.3 (8)           -29.4 (8)
==================================  ================  ==================  ================

Every session of the release layout, in ps::

  session     setup WNS  setup TNS  setup ends  hold WNS  hold TNS   hold ends
  slow func   -175.25    -19017.89  630         -63.62    -22485.26  not judged
  fast func   -0.00      0.00       not judged  -54.54    -35886.32  1292
  slow shift  4267.27    0.00       0           -63.62    -22485.26  not judged
  fast shift  4539.36    0.00       not judged  -54.54    -35886.32  1292

Fixes by class
--------------

Station hops.
Every station connection of 60 um or more became a chain of INVx8 repeaters 77 um apart, placed by the flow after the first global placement and kept from the generic repair (runs/spine_hops.rst).
The broadcast and pass-two hops' setup misses are gone, and the survivor hops' fell from 460 ends at -128.8 ps to 210 at -57.8 ps.
The 200 chains with the least slack get double spacing, as many as the channel's track budget allows (runs/track_budget.rst), and every clock net from a tap to a station register gets double spacing too (runs/spine_clock.rst).
The hops' hold got worse, since the faster chains no longer hide the split of the launch and capture branches, which the bound moves by about 70 ps each way; a hold margin taken from the bound was not tried.

The trunk and the ports.
The port classes (``main_data``, ``skid_data``, ``link_control``, ``p2_req_q``, ``sur_data``, ``outputs``, ``scan_inputs``) miss on the clock: the bound times the capture clock over its whole insertion early (or late), while the budgets count from plain timing's reference.
Most of that spread lies on the trunk's split, whose coupling is to the wires on the layers below and above it.
Two changes to the trunk were tried and not kept (runs/spine_clock.rst); the classes' setup figures improved with the hop chains and the new slice, whose clock arrives 7.4 ps earlier, but their hold figures stayed near -50 ps.

The slice.
The bitmap's index and read registers sit in a region at its centre, the index decode and the nets shared along the tile row have repeaters by geometry, and near-critical long nets have double spacing and x2 drivers (runs/slice_1_3.rst).
The bitmap went from 80 ends at -43.6 ps to 16 at -12.1 ps and the list memories' write data from -6.4 ps to met, while the compactor's read (-26.1 ps) and the depth test's compare (-22.0 ps) now miss; repeaters on their select nets made them worse.

The lockup latches.
The latch behind one slice and the first scan flop of the next slice are clocked from branches that part at the trunk's split, so nearly the whole insertion splits; these paths carry data only in shift, and func mode times them at 714 ps.
No change to the data wires recovers the clock's spread, and no exception was added, since a false path inside one clock needs a proof.

What is left
------------

Every class that still misses has a row in ``signoff/pending`` with its figure, its cause and three attempts, so that ``make crosstalk-bound`` reports it OPEN; the bound fails on any new class or end without a class.
The class figures move by up to 30 ps between layouts built from the same scripts with another slice or thread count, so a single trial is a weak judge of a small change.
