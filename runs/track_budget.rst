Track budget of the spine channel
=================================

The hop chains take coupling from their neighbours in the spine channel, and twice the spacing on a wire about halves that coupling.
The channel has room for the rule on part of its wires only (design specification, Spine channel tracks): about 400 tracks are free at the busiest cut of release 1.2, which allows the rule on the 200 hop chains with the least slack under the bound.
``flow/vru/hop_spacing.tcl`` ranks the chains after the first global route with each layer's capacitance at 1.4 times the platform's, and gives those 200 the rule ``station_hop`` (twice the spacing on M2 to M7) ahead of the second global route.

What was run
------------

The release 1.2 counts are ``make channel-tracks CHANNEL_TRACKS_DEF=`` the routed ECO top of release 1.2 (``build/eco/final.def`` of commit ``75af3fe``); the design specification takes its budget from them.
The trial is ``make top-layout NUM_CORES=4 SLICE_CORES=4`` at commit ``6a54495`` (kept as ``build/vru_ndr``), timed as the hop trial was (runs/spine_hops.rst) and compared with it (commit ``965c631``, ``build/vru_hops``).

The ranking gave the rule to 539 nets of 200 chains, from -96.4 ps to +196.9 ps of estimated slack::

  hop spacing: 539 nets of 200 of 1556 chains

Results
-------

====================================  ====================  ====================
Figure                                Hops alone (965c631)  With the rule (6a54495)
====================================  ====================  ====================
Bound, spine classes: ends missed     28                    7, and one scan input
Bound, spine classes: worst, TNS      -26.1 ps, -158.8 ps   -30.2 ps, -134.0 ps
Broadcast stations                    none                  1 end, -19.1 ps (reset)
Survivor stations                     9 ends, -12.6 ps      3 ends, -22.3 ps
Pass-two stations                     none                  none
East end (pass-two, survivor buffer)  19 ends, -26.1 ps     3 ends, -30.2 ps
Scan inputs                           none                  1 end, -44.4 ps
Bound, every end: WNS, ends, TNS      -52.7, 110, -1,622    -59.1, 78, -1,443
Flat timing, setup SS / hold FF       0.0 / +7.9 ps         0.0 / +7.9 ps
Latest clock arrival, SS              639.3 ps              645.4 ps
Station pairs beyond 25 ps, SS / FF   0 / 0                 0 / 0
Hold buffers of the top               2.90%                 1.46%
Global route over adjusted capacity   139 edges, 168 tracks 150 edges, 176 tracks
Router violations                     0                     0
M4 and M6 tracks used, station cut    568 of 1,171          588 of 1,171
M4 and M6 tracks used, mid-hop cut    515 of 1,171          522 of 1,171
====================================  ====================  ====================

The global route's figure is the count of gcell edges over the capacity that the flow's layer adjustment leaves, all of them with free tracks left, from the second global route's ``GRT-9010`` line.
The track counts are signal, clock and supply wires at x = 390 um and x = 550 um; across the whole channel the busiest cut of the trial uses 683 tracks, 58% of them and under the 85% fill limit, against 554 on the top before the hops.

The misses with the rule are no longer on hop chains but for ``p2_mask[2]`` (-1.6 ps): the worst spine ends are the pass-two request input (``p2_req_q[0]`` from its port, -30.2 ps), the survivor buffer's valid bit, the survivor station's own ``order_read`` registers and the reset chain into pair 3's broadcast station.
The scan input is the first spine flop of chain 0 behind its lockup latch (``g_pair[0].u_bcast_station.out_data[203]``), which the bound meets on the other layouts.

On the two-read bound
---------------------

A top built from the merge with the two-read bound (commit ``a68eafd``, ``build/vru_merged``) ruled 506 nets of the 200 chains, and its global route ended 112 gcell edges over the adjusted capacity by 128 tracks, with no router violation.
Its bound is given with the hops' (runs/spine_hops.rst): no broadcast or pass-two hop misses setup, and the survivor hops miss at 149 ends, -81.1 ps at worst.
The hops alone were not timed on this bound, so the share of the spacing rule in these figures is not known.

What was not checked
--------------------

Only one count of ruled chains was tried; the budget's 200 is the conservative end, at two tracks a wire.
The ranking is an estimate on the global routes, so chains ranked just above or below the cut may swap on the routed top.
The clock rules were counted at their planned tracks and not measured on their own.
