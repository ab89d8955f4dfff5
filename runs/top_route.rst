Top level clock tree and routing
===============================

``make top-layout`` takes the placed top through its clock tree and hold repair, global routing with a second repair, detailed routing with repair on extracted wires, fillers, extraction and the GDS merge.
Each stage keeps its database in ``build/vru`` (``cts.odb``, ``grt.odb``, ``route.odb``), and a changed script or setting restarts the chain at the clock tree.
The top runs on the routed slice's views, on 8 threads, and takes about 3 minutes from the placed database to the GDS.

.. image:: vru_routed.png
   :width: 640
   :alt: routed top level: signal wires in the spine channel between the two rows of slices

Figures in this record are from ``flow/vru/report.tcl``, which times the SDC at SS and FF with the clock propagated and the SDC read again after the tree.
Clock arrivals are taken midway between early and late, with the SDC's derates, in ps.

Final layout
------------

==================================================  =====================  ================================
Figure                                              Target                 Routed
==================================================  =====================  ================================
Setup slack at SS                                   met                    +3.6 ps
Hold slack at FF                                    met                    +6.9 ps
Clock arrival at the slices' pins, SS               about 400 ps           353.3 ps (351.0 to 356.4)
Latest register, slices' own included, SS           at most 650 ps         570 ps (356.4 + 213.7)
Stations less the slice port registers, SS          25 ps, limit 120 ps    +1.6 ps mean, -14 to +17 ps
Stations less the slice port registers, FF          25 ps, limit 120 ps    -10.3 ps mean, -21 to +1 ps
East port registers, SS                             near 650 ps            543.6 ps (538.6 to 546.1)
Hold buffers                                        under 5% (limit 7%)    3,531, 3.5% of the cell area
Standard cells                                                             49,221, 6,659 um2
Router violations                                   none                   0
Gcell edges over the tracks                         none                   0
Signal wire                                         M2 to M7               726,788 um, 610,990 vias
==================================================  =====================  ================================

The slice port registers are taken at the slice's pin arrival plus its own mean insertion from its sign-off (192.3 ps at SS, about 124.5 ps at FF).
The station rows give the mean and range of the 5,290 station and status return registers against that mean.

Clock tree
----------

The clock enters at the west pin and drives a buffer 2 um inside the die.
From there a trunk of ``BUFx12f`` repeaters runs along the spine to the block's centre, where it splits into two branches.
Each branch ends midway between two pairs and splits again to a tap at each pair's centre, so every tap is reached over the same count of buffers (seven) and the same length of wire.
Repeaters stand at most 160 um apart, 9.5 um north of the spine's centre line, just outside the band that holds the stations.
The trunk has 12 buffers and 8 nets, which are held to M6 and have a rule of twice the width and spacing there.

Every sink hangs on a tap: each slice on its own pair's, and every spine register and lockup latch on the nearest tap along the spine.
That puts 2,166 sinks on the tap of pair 0 (with the link, credit and configuration logic at the west end) and 3,272 on that of pair 3 (with the survivor buffer and the east port registers).
The tree below each tap is built by the layout flow with a skew bound of 25 ps.
It balances the spine's registers against the slices' pins by the insertion that the slice's timing views state, so the spine's registers land about 190 ps after the slices' pins.

A trunk of ``BUFx12f`` repeaters 110 um apart was tried first; the slices' pins were reached at 374 ps after the tree, but at 411 ps on the global routes, where stations reached 647 ps.
``BUFx16f`` repeaters gave -33 ps and -76 ps of setup at global routing in two runs, because the trees below the taps came out with more spread (stations 566 to 607 ps) and the far pass-two hops crossed from an early to a late branch.

Sign-off
--------

``signoff run signoff/vru.toml --only slack,electrical,clocks,placement,routing,macros,grid --out build/vru/so_layout`` passed all seven groups (74 items) on the committed layout and ended PARTIAL, as a run with ``--only`` does.
It extracts afresh and times the flat top, with the slices by their routed views.

==============================  ================  =============
Figure                          Flow              Sign-off
==============================  ================  =============
Setup slack at SS               +3.6 ps           +8.0 ps
Hold slack at FF                +6.9 ps           +6.4 ps
Hold slack at SS                +24.6 ps          +23.5 ps
Mean clock arrival at SS        547.2 ps          564.0 ps
Clock skew                                        45.9 ps
Port-register skew                                8.9 ps
Clock slew at the registers                       25.5 ps
Router violations               0                 0
Cells                           49,221            49,245
==============================  ================  =============

The flow's arrival is the mean over the stations, and sign-off's over every register of the spine.
The supply nets passed the grid check with the bump feed points of ``signoff/vru.bumps.toml`` (written by ``flow/vru/bumps.py``) as their sources, but IR drop was not run.
The routing check noted that nets with a non-default rule were held to the LEF's spacing, not to the rule's.

Slice latency
-------------

The routed slice's timing views state its insertion as clock tree paths (163 to 200 ps for the early path and 200 to 259 ps for the late one at SS), and the timer already places the slices' clock pins that much ahead of the spine's registers under ideal clocks.
Setting ``VRU_SLICE_LATENCY`` to the routed slice's 192 ps therefore counted the insertion twice:

=========================  ====================  ===================
Slice latency setting      Setup at SS, placed   Hold at SS, placed
=========================  ====================  ===================
150 ps (before)            -36.6 ps              -70.7 ps
192 ps                     -78.3 ps              -112.8 ps
0 ps (committed)           +14.9 ps              +20.4 ps
=========================  ====================  ===================

The worst paths under 192 ps ran between the slices' scan outputs and the lockup latches, whose clock pins carried 355 ps of lead (192 ps set, 163 ps from the view)::

    g_slice[7].u_slice/scan_in[6] (vru_slice)  345.29  423.61  -78.31 (VIOLATED)

The setting is therefore 0, and it now adds to the views' own lead rather than replacing it.

Repair and routing
------------------

After the tree the SDC is read again, so that the port budgets count from the mean arrival at the registers, and setup and then hold are repaired with a 5 ps hold margin.
On the global routes many long nets broke the slew limit (570 pins, the scan enable's tree at up to 2.7 ns), because setup repair after the tree had taken out 1,331 of the buffers that placement had put in.
A design repair ahead of the timing repair on the global routes cured them, but it added 13,415 buffers on long wires, which took the top from 35,665 cells after the tree to 49,106.
Global routing then left 85 gcell edges over the capacity that the 25% layer adjustment leaves, by 97 tracks in all, and none over the tracks themselves.
Detailed routing ended with no violation, and the repair on extracted wires added 84 hold buffers and gained setup.

The worst paths of the routed top at SS are in the link decoder and the order queue::

    u_spine.u_order_queue.next[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  1239.63  1236.01  3.62 (MET)
    u_spine.u_link_decode.main_data[301]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  1242.09  1238.41  3.68 (MET)

and at FF the scan inputs of the broadcast stations::

    u_spine.g_pair[2].u_bcast_station.out_data[238]$_DFF_P_/SI (SDFHx3_ASAP7_75t_L)  354.52  361.36  6.85 (MET)

Before and after
----------------

==============================  ============  ============  ============  ============
Figure                          Placed        Clock tree    Global route  Routed
==============================  ============  ============  ============  ============
Setup slack at SS               +14.9 ps      +1.3 ps       -19.3 ps      +3.6 ps
Hold slack at FF                              +6.1 ps       +5.7 ps       +6.9 ps
Slices' pins at SS                            354.6 ps      377.3 ps      353.3 ps
Stations at SS, mean                          555.6 ps      588.5 ps      547.2 ps
Stations at SS, latest                        567.0 ps      610.7 ps      562.7 ps
Hold buffers, share of area                   1.9%          3.4%          3.5%
Standard cells                  35,545        35,665        49,106        49,221
==============================  ============  ============  ============  ============

The placed column has ideal clocks, a hold figure at SS alone, and the slices' pins led by their views' insertion.
The global route column is the figure after its repair, from estimates on the global routes.
Cell counts leave out taps, end cells, fillers and decaps.

East port registers
-------------------

The design specification asks for the east port registers to be clocked near 650 ps at SS, to match the shader clusters.
They are clocked at 538.6 to 546.1 ps, with the rest of the spine, and were not pushed later, because two other rules bind them.
The port budgets count from the mean arrival at the registers, and the sign-off clock check holds every register on a port path to 30 ps (5% of the period) of that mean.
East port registers at 650 ps would sit about 100 ps after the mean of 545 ps.
Moving the whole spine to about 650 ps would need the slices' pins at about 460 ps, and the slices' latest registers would then be clocked at about 674 ps, over the 650 ps limit of the interface specification.
The figure that the integration notes give to the clusters has to follow the layout instead (about 545 ps at SS), or the specification has to settle which of the three rules gives way.

What failed or was not checked
------------------------------

The trunk's rule of twice the width is not kept on M6: the router drew 1,331 um of the trunk at the least width, as tapered wire, because no via below M6 is as wide, and all 8 trunk nets leave M6 in places, where they reach their buffers' pins.
A rule of twice the spacing alone was tried once, and the tree below the taps then came out about 80 ps later and design repair on the global routes pushed setup to -93.5 ps, so that run was stopped and the wide rule kept.
The 13,415 buffers that design repair adds on the global routes were not looked into further.
The run with a 25 ps skew bound left the trees below the taps with a spread of 31 ps among the stations at SS.

The GDS merge was first done by the platform's stream script, which read the slice's copies of the standard cells into the cells that the platform's library had already filled, so every standard cell in the slices held each shape twice (27,500,215 shapes in the slice cell against 14,911,123 in the slice's own GDS).
``flow/vru/check_gds.py`` failed on that file, and the merge is now done by ``flow/vru/merge_gds.py``, which takes each cell from the last layout that holds it.
The slice's layout comes from its own build folder, since the slice flow does not yet write a GDS beside its views.
It is not a prerequisite of the top's GDS step, which only checks that it exists, because a prerequisite on it once started the slice's own flow from placement to GDS in the slice's build folder.
That run left the slice's GDS newer than its views, so the top's GDS holds the slice of that run (14,922,472 shapes) while the top was timed and routed on the views of the run before it; the slice's views have to be written again from its current database.

The sign-off run first read the trunk's nets without their wires (2.3 fF of load on each, pins alone), because each net had the name of the buffer that drives it, and a parasitics file keeps one map of names for instances and nets.
Its mean clock arrival then read 333 ps at SS.
The nets are now named apart from their buffers (``clk_trunk_1_out``), which changed nothing in the flow's own figures.

Flat timing with the slices' netlists and parasitics, DRC and LVS of the GDS, IR drop, antennas, power, the shift mode after the tree, equivalence of the routed netlist and the gate-level bench were not run by this flow.
The slices are timed by their routed views, so paths inside them are not part of these figures.
