Causes of the top's repair and hold buffers
===========================================

The routed top of release 1.0 placed 59,074 standard cells from 27,437 synthesized.
Design repair on the global routes inserted 12,041 buffers in 11,311 nets that met every slew and load limit before it, 10,651 of which were left on that stage's database, and 6,998 hold buffers took 6.32% of the cell area, over the 5% design target (runs/top_repair_buffers.rst).

Repair buffers
--------------

Timed on the global routes of the release layout, before its repair, the top had no slew, load or fanout violator at all.
The station nets that were buffered kept more than 200 ps of slew in hand after the placement's own buffers had split their 190 um hops:

==========================================================  =====  ========  ==========  =====  ===========
Net (driver)                                                Span   Wire cap  Worst slew  Limit  Slew after
                                                            um     fF        ps          ps     repair, ps
==========================================================  =====  ========  ==========  =====  ===========
``g_pair[3].u_bcast_station.out_data[318]`` (register)      61     14.3      106.2       320    38.1
``g_pair[2].u_sur_station.out_data[49]`` (register)         61     15.6      118.3       320    49.6
``g_slice[6].u_slice/sur_data[54]`` (slice output)          63     12.6      63.0        320    21.9
``g_pair[2].u_status_return.stage[9]`` (register)           58     13.6      117.1       320    29.9
``g_pair[0].u_p2_station.mask_out[1]`` (register)           69     18.0      136.0       320    48.6
==========================================================  =====  ========  ==========  =====  ===========

A typical line of the slew check on these nets::

    _28512_/A                             320.0  106.2  213.8 (MET)
    u_spine.g_pair[3].u_bcast_station.out_data[318]$_DFF_P_/QN   92.2   15.6   76.5 (MET)

The repair buffered them anyway, because the layout tool also repairs nets into and over hardened blocks against crosstalk (tools/README.rst), which neither the flow's constraints nor sign-off asks for, since sign-off times without crosstalk.
On the same global routes the repair added 12,041 buffers with that setting and 1 buffer without it.
The slice's input limits are no part of it: the budget views give them 264 to 320 ps, which is the slice's own inputs' limits, and with every one of them set to the cells' 320 ps the repair still added 12,041 buffers.
The broadcast hop from one register to three loads 190 um apart is a real cause only at placement, as described below, so no RTL change is needed for it.

The setting is now turned off at placement and is kept in the database for every later stage, the ECO included.

Hold buffers
------------

The clock tree and routing stages repaired hold with a margin of 12 ps, which was set because flat timing reads the slices' inputs 7 ps shorter of hold than the top does with the budget views.
After the change above those inputs keep 22.4 ps of hold at FF in flat timing and need no hold buffer.
The ECO's hold step already pads every end to 8 ps on extracted routes, so the earlier stages now aim at those 8 ps too.
A margin of 4 ps gave the same result after the ECO (4.58%), since the ECO made up the difference.

Result
------

The new top was built from synthesis with 4 threads, on the slice and budget views of release 1.0, so that only the top's settings differ; the release 1.1 record gives the figures of the top built on the gated slice.
With the old settings the same build gave the release layout exactly up to global route, so the release figures are those of its clean-clone build.

==============================================  ==================  ==================
Figure                                          Release 1.0         New
==============================================  ==================  ==================
Placed cells                                    59,074              41,419
Logic (synthesized cells kept)                  19,129              19,069
Registers                                       8,330               8,330
Clock tree                                      685                 565
Hold buffers                                    6,998               3,883
Repair buffers                                  18,628              4,268
Port buffers                                    448                 448
Taps, end caps, ties                            4,856               4,856
Repair buffers after placement                  7,952               3,545
Repair buffers after clock tree                 7,952               3,848
Repair buffers after global route               18,603              4,268
Repair buffers after routing and ECO            18,628              4,268
Hold buffers after clock tree                   2,225               1,557
Hold buffers after global route                 2,706               1,631
Hold buffers after routing                      5,933               3,495
Hold buffers after ECO                          6,998               3,883
Hold-buffer share (``make layout-metrics``)     6.32%               4.52%
Cell area of the top                            6,980.0 um2         5,538.8 um2
Setup at SS after ECO (flow)                    0.0 ps              +21.8 ps
Hold at FF after ECO (flow)                     +12.0 ps            +8.2 ps
Setup, hold (sign-off ``slack``)                0.0 ps, +11.5 ps    +24.4 ps, +7.5 ps
Flat timing, setup and hold                     +0.0 ps, +5.6 ps    +8.9 ps, +5.6 ps
Station pairs beyond 25 ps                      0                   0
Global-route edges over capacity                135 (149 tracks)    104 (126 tracks)
Router violations                               0                   0
==============================================  ==================  ==================

Counts by stage are totals on each stage's database from ``make cell-kinds``.
The hold-buffer share counts the hold repair's cells; with the other cells on delay-cell masters it is 5.13% (7.45% before).
``make top-check``, ``make budget-check``, ``make clock-report``, ``make flat-timing`` and sign-off ``slack``, ``electrical`` and ``clocks`` pass on the new layout.

The repair buffers that stay answer real limits.
Design repair at placement inserted 2,507 buffers, of which 1,399 are left at the end, and setup repair left 2,869:

================================================  ========  ==================================================
Buffers                                           Inserted  Limit
================================================  ========  ==================================================
Broadcast hops to the slices, at placement        1,180     slew at the slices' inputs and the cells' 320 ps;
                                                            the small inverter behind each station register
                                                            gave up to 870 ps at ``bcast_data``
``scan_en`` tree, at placement                    225       slew, 299 ps at the slices' ``scan_en``
Hops to the stations, at placement                164       slew, 320 ps
Other spine nets and ties, at placement           938       slew and load (1,636 slew and 168 load violations
                                                            in all)
Nets near their limits, at global route           25        slew, with the wire that routing may add
Setup repair, all stages                          2,869     setup at SS (left at the end)
================================================  ========  ==================================================

Two lines of the slew check at placement, before its repair::

    g_slice[1].u_slice/bcast_data[11]     303.75  868.47 -564.72 (VIOLATED)
    g_slice[1].u_slice/rst_n              319.51 1276.12 -956.61 (VIOLATED)

The hold buffers that stay sit mostly ahead of survivor station registers fed by the slices' outputs (1,268 at the registers and most of the 1,254 on gates ahead of them), whose release 1.0 budget views let an output change 10 ps after the slice's mean register clock.
The rest are at other spine registers (691), scan inputs (471) and the pass-two and status return stations (176).

Not checked: the whole sign-off run, power and IR drop of the new layout, and the scan shift and equivalence runs.
The main figures of a whole sign-off run will differ from ``runs/signoff.csv`` by more than its 2%.
