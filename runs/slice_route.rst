Slice clock tree and routing
============================

``make slice-layout`` takes the placed ``vru_slice`` through the clock tree and hold repair, global routing with a second repair, detailed routing, filler, extraction and the GDS merge.
The settings of these stages are in ``flow/vru_slice/layout.mk``, and each stage keeps its database in the flow's results, so a changed stage restarts from the one before it.
``make slice-views`` then writes the abstract and one timing view a corner from the routed database and its extracted parasitics.
The chain from the placed database to the GDS takes about 90 s on 8 threads.

Figures in the flow's columns below are from ``flow/vru_slice/report.tcl``, which reads the flow's SPEF once for each corner and the SDC with the clock propagated.
The sign-off figures are from ``signoff run signoff/vru_slice.toml --only slack,electrical,clocks,placement,routing,macros,grid``, which extracts afresh and times one corner a session.

Final layout
------------

==============================  =====================  =====================
Figure                          Target                 Value
==============================  =====================  =====================
Setup slack at SS (sign-off)    met                    +29.7 ps
Hold slack at FF (sign-off)     met                    +5.4 ps
Setup slack at SS (flow)        met                    +25.0 ps
Hold slack at FF (flow)         met                    +5.5 ps
Mean clock arrival at SS        about 200 ps           192.3 ps
Latest clock arrival at SS      at most 250 ps         213.7 ps
Clock skew (sign-off)           40 ps, at most 60 ps   24.8 ps
Clock skew, no derates (flow)   40 ps, at most 60 ps   37.8 ps at SS, 26.6 ps at FF
Clock slew at the registers     at most 60 ps          28.7 ps
Port-register skew              at most 30 ps          7.0 ps
Hold buffers                    under 5% (limit 7%)    3,825, 3.1% of cell area
SLVT share                      at most 32%            3.0%
Utilization                     about 62%              62.7%
Routing layers                  M1 to M6               M2 to M6
Router violations               none                   0
Wire length                                            342,879 um, 543,758 vias
==============================  =====================  =====================

The latest arrival is taken without derates. The mean arrival is the sign-off figure, which the port budgets count from.
The skew of the flow's report is the spread between the earliest and the latest register clock pin over the whole slice, so it is wider than the sign-off figure, which counts register pairs joined by a path.
The timing views count the clock arrival into their arcs, so the clock to ``sur_valid`` reads about 280 ps at SS and 162 ps at FF at the smallest load.
The top's flow still takes 150 ps as the slice's latency at its port registers (``VRU_SLICE_LATENCY``), against the 192 ps that the routed views give.

Clock tree
----------

The scan-order trial had the gated branches about 20 ps early at FF, which made hold repair pad every scan hop from an early flop to a late one.
On the committed placement that offset did not appear. Right after the tree the gated flops' mean arrival at FF was 0.4 ps after the free flops', so no branch needed delaying.
On the routed slice the branches of the 80 clock gates are balanced against the free tree at both corners, and the 34 macro clock pins fall inside the flops' range, so no separate macro tree is built and no macro clock pin is taken off the tree.
Late arrivals with the SDC's derates, from the routed database:

==============================  ================  ================
Clock pins                      SS mean (range)   FF mean (range)
==============================  ================  ================
Flops behind no gate (4,322)    206.9 (197-215)   124.2 (115-132)
Flops behind a gate (7,056)     211.2 (202-224)   124.8 (117-138)
Gated branches (80), by mean    213.0 (207-223)   126.6 (122-137)
Macro clock pins (34)           210.9 (206-217)   126.6 (123-132)
==============================  ================  ================

The row of the gated branches gives the median and the range of the 80 branch means.
No gated branch is early at FF by more than 3 ps against the free tree's mean.
The tree is built with a skew bound of 40 ps, the design target, since the tree builder otherwise may spend skew on setup paths.
With the bound the tree came out as before (21.6 ps of skew by the tree builder's own count), and the routed slice changed only within a few ps.

An estimate of the clock wires on M5, whose resistance is under half the platform's clock estimate, was tried first and changed nothing, because the layout tool already prices the trunks on the layers they will be routed on (see ``tools/README.rst``).
It is not in the flow.

Hold repair
-----------

Hold is repaired with a 5 ps margin after the tree (2,635 buffers) and again at global route (1,175 more), where it starts from +0.5 ps with the margin unmet on 43 ends.
Of the buffers on the routed slice, 1,766 drive scan inputs (SI), 428 drive flop data inputs, 548 drive macro inputs (487 of them ``wdata_in`` of the tile buffers), 1,069 drive other hold buffers in strings, and 17 drive logic gates.
The worst hold path is inside the survivor path::

  Startpoint: u_survivor_path.u_out.bin[3]$_DFFE_PP_
  Endpoint: u_survivor_path.u_bitmap.g_slot[0].g_window[1].word[2]$_DFF_P_
            5.5   slack (MET)

Routing
-------

Global routing left 3 gcell edges one track over the capacity that the platform's 25% layer reserve leaves, and none over the tracks themselves, in an area at (145, 43) um that is 106% full.
Detailed routing then cleared all violations in its fifth iteration.
Fillers and decaps are placed after detailed routing, and the sign-off router check found no marker with them in.

Worst setup paths
-----------------

========  ==================================================  ================================================
Slack     Startpoint                                          Endpoint
========  ==================================================  ================================================
25.0 ps   ``u_depth_test.compare_depth[72]``                  ``u_depth_test.compare_less_first[3]``
31.3 ps   ``u_depth_test.compare_depth[72]``                  ``u_depth_test.fetch_less_second[3]``
31.8 ps   ``u_rasterizer.stamp_depth[170]``                   ``u_depth_test.fetch_less_third[7]``
39.3 ps   ``u_depth_test.compare_lane_slot[6]``               ``u_depth_test.write_lanes[6]``
39.6 ps   ``u_rasterizer.g_function[2].walk_a[6]``            ``u_rasterizer.eval_negative[23]``
========  ==================================================  ================================================

These are the depth compares that led at placement too.

Before and after
----------------

==============================  =============  =================  =================
Figure                          Placed         Routed, no bound   Routed, 40 ps
==============================  =============  =================  =================
Setup slack at SS (flow)        +34.6 ps       +21.7 ps           +25.0 ps
Hold slack at FF (flow)         -6.9 ps        +5.6 ps            +5.5 ps
Setup slack at SS (sign-off)                   +29.8 ps           +29.7 ps
Hold slack at FF (sign-off)                    +5.3 ps            +5.4 ps
Clock skew (sign-off)                          24.2 ps            24.8 ps
Mean clock arrival at SS                       192.5 ps           192.3 ps
Hold buffers                    15             3,866 (3.2%)       3,825 (3.1%)
SLVT share                      4.4%           2.2%               3.0%
Utilization                     60.3%          62.6%              62.7%
Edges over the route reserve                   2                  3
Router violations                              0                  0
==============================  =============  =================  =================

The placed column has ideal clocks and placement parasitics.
Both routed runs passed the seven sign-off checks.

What failed or was not checked
------------------------------

The first rerun of the placement, after the clock-tree settings moved out of ``config.mk``, stopped with ``2_floorplan.sdc`` missing, because a second placement run had started in the same build folder at the same time.
The rerun alone gave a database identical to the committed placement.

Only the seven sign-off checks above were run on the routed slice.
DRC and LVS of the GDS, antennas, power and IR drop, equivalence of the routed netlist, the gate-level bench, the SDC, constraint and exception checks and the record were not run.
The macro paths rest on the typical-only fakeram and fakeregfile views, so their slack is an estimate.
Flat timing with the top level was not run, and the 5 ps hold margin is the room left for it.
