Spine hops as repeated wires
============================

The station hops of release 1.2 were left to the generic repair, which gave each a few small repeaters sized for flat timing with about 8 ps to spare.
Under the crosstalk bound such a hop grows by the coupling of its long wire into INVx1 inputs, and the worst one had missed setup by 120.1 ps.
The hops are now planned wires (design specification, Station hops): ``flow/vru/spine_hops.tcl`` replaces every station connection of 60 um or more by a chain of INVx8 77 um apart, held against repair but for its last wire.

What was run
------------

Both layouts were built by ``make top-layout NUM_CORES=4 SLICE_CORES=4`` in the working tree, the top of release 1.3 before the change at commit ``2a83399`` (kept as ``build/vru_base``) and with it at commit ``965c631`` (kept as ``build/vru_hops``), with the same slice.
Each was then timed by ``make crosstalk-bound`` as it stood before the two-read bound landed (every SPEF read once, at factor 2 at SS and 0 at FF), ``make flat-timing clock-report FLAT_CORES=4``, ``make layout-metrics`` and ``make top-final-check``.
The classes below are the missed setup ends of the bound's SS session in func mode, grouped by ``flow/vru/bound_classes.py``; the spine classes are the three kinds of station and the east end's pass-two and survivor registers.

The script built 1,556 chains with 4,323 repeaters from 2,072 station registers and took out 73 buffers left without a load::

  spine hops: 1556 hops from 2072 registers, 4323 repeaters, 73 generic cells removed

Results
-------

====================================  ====================  ====================
Figure                                Before (2a83399)      After (965c631)
====================================  ====================  ====================
Bound, spine classes: ends missed     28                    28
Bound, spine classes: worst, TNS      -71.3 ps, -705.9 ps   -26.1 ps, -158.8 ps
Broadcast stations                    4 ends, -47.3 ps      none
Survivor stations                     15 ends, -42.4 ps     9 ends, -12.6 ps
Pass-two stations                     8 ends, -71.3 ps      none
East end (pass-two, survivor buffer)  1 end, -10.8 ps       19 ends, -26.1 ps
Bound, every end: WNS, ends, TNS      -71.3, 103, -2,034    -52.7, 110, -1,622
Flat timing, setup SS / hold FF       0.0 / +7.9 ps         0.0 / +7.9 ps
Latest clock arrival, SS              636.6 ps              639.3 ps
Station pairs beyond 25 ps, SS / FF   30 / 0                0 / 0
Hold buffers of the top               3.43%                 2.90%
Router violations                     0                     0
Spine scan hops over 50 um            5 (57.3 um)           6 (66.9 um)
====================================  ====================  ====================

Setup at SS in flat timing is 0.0 ps at the borrowing lockup latches in both, as in release 1.2, and every clock limit is met.
The bound's worst paths before the change were the hops themselves::

  slow_func        2     -71.26     20.37     -71.26  u_spine.p2_req_q[13]$_DFF_P_/QN -> u_spine.g_pair[0].u_p2_station.req_near[13]$_DFF_P_/D

After it no broadcast or pass-two station end is missed, and the worst is an input of the link decoder, whose budget counts from the mean clock arrival::

  slow_func        2     -52.69     20.37     -52.69  pri_data[89] -> u_spine.u_link_decode.main_data[89]$_DFFE_PP_/D

The east end's misses after the change are the pass-two mask registers (``p2_mask[2]`` at -26.1 ps, behind the OR of the four pairs' mask chains) and the survivor buffer's inputs from its port and from pair 3's chain, at -9 ps and less.

Attempts that failed
--------------------

The chains were first held to M4 to M6, the layers of the plan.
The global router then drew the clock trunk, which is held to M6, on M2 for most of its length past the stations, and its second repeater and first split took 125 to 149 ps each instead of 58 to 73 ps.
The slices' clock pins came to 611.6 ps at SS on the global routes and routed setup ended at -60.85 ps.
Giving the trunk a longest length, so that the router would take it first, changed nothing.
Held to M4 alone, the chains left 15,504 shorts, and the extraction refused the layout.
The chains are now free in their layers.
On the routed top their wires extract at 21.8 ohm/um and 0.215 fF/um, 52% of it coupling, with 18% of their length on M2, which the plan's model puts at 154.2 ps for a 230 um hop with coupling twice, against 135.8 ps on M4.

On the two-read bound
---------------------

After the two-read bound was merged (commit ``a68eafd``, which also brought the scan enable tree and the scan hop pass), ``make crosstalk-bound crosstalk-classes`` ran on the top before the change (``build/vru_base``, run folder ``build/crosstalk/base_new``) and on a top built from the merge with the hops and their spacing rule (``build/vru_merged``).
The classes are the bound's own (``flow/flat/crosstalk_classes.tsv``), with ends at SS func for setup and at FF func for hold:

==================================  =====  ====================  ====================
Class                               Check  Before (2a83399)      After (a68eafd)
==================================  =====  ====================  ====================
Broadcast station hops              setup  37 ends, -123.3 ps    none
Survivor station hops               setup  325 ends, -115.6 ps   149 ends, -81.1 ps
Pass-two station hops               setup  31 ends, -163.1 ps    none
Spine returns and crossings         setup  7 ends, -75.7 ps      19 ends, -60.1 ps
Broadcast station hops              hold   36 ends, -17.8 ps     346 ends, -43.7 ps
Survivor station hops               hold   20 ends, -27.2 ps     101 ends, -40.8 ps
Pass-two station hops               hold   33 ends, -36.0 ps     42 ends, -53.8 ps
Every end, setup SS                        -200.9 ps, 1,265      -190.9 ps, 630
Every end, hold FF                         -62.2 ps, 1,039       -61.9 ps, 1,450
==================================  =====  ====================  ====================

The chains end the hops' setup misses but bring the hold misses of the same paths forward: the bound moves the launch branch about 70 ps early and the capture branch about 70 ps late against 85 ps of reconvergence credit, and a chain of INVx8 no longer covers that as the slow INVx1 repeaters did.
The cause is in the clock branches, and their rule (runs/spine_clock.rst) takes the broadcast hops' hold misses down to 66 at -11.4 ps.

What was not checked
--------------------

The survivor stations' own logic (``order_read``) and the resets into the pass-two stations are not hops and are left to repair.
On the tops before the merge the spine scan hops were over 50 um (5 hops up to 57.3 um before the change, 6 up to 66.9 um after it); with the merged scan hop pass the final check passes at 46.2 um on every later top.
The hops alone were not timed on the two-read bound; its figures above include the spacing rule of the track budget.
