Track budget of the spine channel
=================================

The hop chains take coupling from their neighbours in the spine channel, and twice the spacing on a wire about halves that coupling.
The channel has room for the rule on part of its wires only (design specification, Spine channel tracks): about 400 tracks are free at the busiest cut of release 1.2, which allows the rule on the 200 hop chains with the least slack under the bound.
``flow/vru/hop_spacing.tcl`` ranks the chains after the first global route with each layer's capacitance at 1.4 times the platform's, and gives those 200 the rule ``station_hop`` (twice the spacing on M2 to M7) ahead of the second global route.

What was run
------------

The release 1.2 counts are ``make channel-tracks CHANNEL_TRACKS_DEF=`` the routed ECO top of release 1.2 (``build/eco/final.def`` of commit ``75af3fe``); the design specification took its first budget from them, and now takes it from release 1.3 (below).
The trial is ``make top-layout NUM_CORES=4 SLICE_CORES=4`` at commit ``6a54495`` (kept as ``build/vru_ndr``), timed as the hop trial was (runs/spine_hops.rst) and compared with it (commit ``965c631``, ``build/vru_hops``).

The ranking gave the rule to 539 nets of 200 chains, from -96.4 ps to +196.9 ps of estimated slack::

  hop spacing: 539 nets of 200 of 1556 chains

Results
-------

====================================  ========================  ========================
Figure                                Hops alone (965c631)      With the rule (6a54495)
====================================  ========================  ========================
Bound, spine classes: ends missed     28                        7, and one scan input
Bound, spine classes: worst, TNS      -26.1 ps, -158.8 ps       -30.2 ps, -134.0 ps
Broadcast stations                    none                      1 end, -19.1 ps (reset)
Survivor stations                     9 ends, -12.6 ps          3 ends, -22.3 ps
Pass-two stations                     none                      none
East end (pass-two, survivor buffer)  19 ends, -26.1 ps         3 ends, -30.2 ps
Scan inputs                           none                      1 end, -44.4 ps
Bound, every end: WNS, ends, TNS      -52.7, 110, -1,622        -59.1, 78, -1,443
Flat timing, setup SS / hold FF       0.0 / +7.9 ps             0.0 / +7.9 ps
Latest clock arrival, SS              639.3 ps                  645.4 ps
Station pairs beyond 25 ps, SS / FF   0 / 0                     0 / 0
Hold buffers of the top               2.90%                     1.46%
Global route over adjusted capacity   139 edges, 168 tracks     150 edges, 176 tracks
Router violations                     0                         0
M4 and M6 tracks used, station cut    568 of 1,171              588 of 1,171
M4 and M6 tracks used, mid-hop cut    515 of 1,171              522 of 1,171
====================================  ========================  ========================

The global route's figure is the count of gcell edges over the capacity that the flow's layer adjustment leaves, all of them with free tracks left, from the second global route's ``GRT-9010`` line.
The track counts are signal, clock and supply wires at x = 390 um and x = 550 um; across the whole channel the busiest cut of the trial uses 683 tracks, 58% of them and under the 85% fill limit, against 554 on the top before the hops.

The misses with the rule are no longer on hop chains but for ``p2_mask[2]`` (-1.6 ps): the worst spine ends are the pass-two request input (``p2_req_q[0]`` from its port, -30.2 ps), the survivor buffer's valid bit, the survivor station's own ``order_read`` registers and the reset chain into pair 3's broadcast station.
The scan input is the first spine flop of chain 0 behind its lockup latch (``g_pair[0].u_bcast_station.out_data[203]``), which the bound meets on the other layouts.

On the two-read bound
---------------------

A top built from the merge with the two-read bound (commit ``a68eafd``, ``build/vru_merged``) ruled 506 nets of the 200 chains, and its global route ended 112 gcell edges over the adjusted capacity by 128 tracks, with no router violation.
Its bound is given with the hops' (runs/spine_hops.rst): no broadcast or pass-two hop misses setup, and the survivor hops miss at 149 ends, -81.1 ps at worst.
The hops alone were not timed on this bound, so the share of the spacing rule in these figures is not known.

On release 1.3, with the trunk's keep-out
-----------------------------------------

The budget was taken again from release 1.3's routed top (``build14/vru/final.def``) by ``make channel-tracks``, with the tracks that the clock's keep-out closes in its trials (trials 4 and 5 of runs/trunk_shield.rst, ``build/t4_two_pass`` and ``build/t5_tree``) by ``make trunk-tracks``.
The busiest cut was found by ``flow/vru/channel_tracks.py`` and ``flow/vru/keepout_tracks.py`` at cuts every 5 um from x = 25 to 885 um.
``flow/vru/channel_tracks.py`` counts as ruled wires those of the nets that the DEF gives ``station_hop``, ``clock_branch`` or the tree builder's ``CTS_NDR_0``, and no ``CTS_NDR_0`` wire crosses a cut of this record.
Run again on release 1.3's routed top (commit ``0a4655b``) with ``make channel-tracks CHANNEL_KEEPOUT_DEF=``, it prints the table's release 1.3 rows again, the ruled wires among them.

==========================================  ====================  ====================
Tracks of M4 and M6                         Station (x = 390 um)  Mid-hop (x = 550 um)
==========================================  ====================  ====================
Signal wires, release 1.3                   545                   466
Clock wires, release 1.3                    9                     4
Supply, release 1.3                         14                    14
Via stacks within 2 um, M4 / M6             1,250 / 366           555 / 199
Ruled wires crossing, hops and branches     30, 6                 62, 2
Closed by the keep-out, trial 4, M4 / M6    26 / 12               13 / 6
Closed by the keep-out, trial 5, M4 / M6    38 / 18               13 / 6
Wires and supply in trial 4                 561                   481
==========================================  ====================  ====================

The design specification's budget (Spine channel tracks) takes 0.1 um of a track for each via stack over the 4 um window and two tracks for each ruled wire.
Without the keep-out ``make channel-tracks`` leaves 315 tracks free at the station cut and 364 at the mid-hop cut under the fill limit of 995, and trial 5's keep-out takes that to 259 and 345 (277 at the station cut with trial 4's).
Along the whole channel release 1.3's wires use at most 587 tracks, at x = 405 um, 50% of the 1,171.
Trial 4's keep-out closes up to 76 tracks (49 on M4 and 27 on M6 at x = 270 um, where three trunk nets run side by side), and with it the busiest cut is that one, with 571 tracks of release 1.3's wires and 76 closed, 647 or 55%.
Trial 5's closes up to 153 tracks at x = 295 um, where the tree's branches run beside the trunk too, and with it the busiest cut is that one, with 572 tracks of release 1.3's wires and 153 closed, 725 or 62%; in trial 5's own layout the same cut has 526 wires and 679 tracks in all.
At x = 295 um ``make channel-tracks`` counts on release 1.3's routed top 572 tracks of wires, 33 hop and 3 branch wires that take 72 tracks more, and 857 via stacks that take 21, which leaves 330 tracks free before the keep-out.
With the 153 tracks that trial 5's keep-out closed there, about 177 would be left, fewer than the least of 259 at the two cuts of the table.
That figure is an estimate for release 1.3's wires under a trial's keep-out, and no committed script reproduces it, since the trial's layout was not kept.
The 683 tracks above came from the trial at commit ``6a54495`` before release 1.3; release 1.3's own routes use 96 fewer at their busiest cut.

On release 1.4
--------------

Release 1.4's routed top (commit ``baaae57``) carries its own keep-out, so ``make channel-tracks trunk-tracks`` with ``CHANNEL_TRACKS_DEF`` naming its ``final.def`` counts the wires, ruled wires, via stacks and closed tracks of one layout.
Beside the table's two cuts the targets take x = 295 um, where the split's west half runs back beside the trunk, and x = 625 um, the cut with the fewest free tracks when ``flow/vru/channel_tracks.py`` is run with ``--sweep 25 885 5`` and the target's other arguments.

==========================================  ============  ============  ============  ============
Tracks of M4 and M6, release 1.4            x = 390 um    x = 550 um    x = 295 um    x = 625 um
==========================================  ============  ============  ============  ============
Signal wires                                515           455           562           479
Clock wires                                 10            6             7             12
Supply                                      14            14            14            14
Ruled wires crossing, hops and branches     31, 7         61, 4         28, 4         56, 9
Twice the spacing, two tracks a ruled wire  76            130           64            130
Closed by the keep-out, M4 / M6             51 / 24       13 / 6        51 / 24       69 / 33
Via stacks within 2 um, M4 / M6             1,388 / 431   649 / 226     806 / 263     1,700 / 524
Via stacks, at 0.1 um of a track each       45            22            27            56
Free under the fill limit of 995            260           349           246           202
==========================================  ============  ============  ============  ============

The budget lines of ``make channel-tracks``::

  cut      x_um   tracks fill_limit wires ruled_wires ruled_tracks keepout via_stacks via_tracks free used_share
  station  390.0  1171   995        539   38          76           75      1819       45         260  0.628
  mid-hop  550.0  1171   995        475   65          130          19      875        22         349  0.552
  trunk    295.0  1171   995        583   32          64           75      1069       27         246  0.640
  busiest  625.0  1171   995        505   65          130          102     2224       56         202  0.677
  least free: busiest at x = 625.0 um, 202 tracks

Every cut of the sweep keeps tracks free under the fill limit, 202 at the least, at x = 625 um, where the keep-out around the tree's nets closes 102 tracks and the via stacks take 56.
At x = 295 um the layout's own keep-out closes 75 tracks, against 153 in trial 5, and 246 tracks are free.
Along the whole channel the wires take at most 595 tracks (x = 290 um), and the keep-out closes at most 112 (x = 520 um).

What was not checked
--------------------

The keep-out's closed tracks were measured on the trial's layout and added to release 1.3's wires, whose routes in the keep-out moved in the trial; the trial's own wires use 7 tracks fewer at the station cut and 3 at the mid-hop cut.
Only one count of ruled chains was tried; the budget's 200 is the conservative end, at two tracks a wire.
The ranking is an estimate on the global routes, so chains ranked just above or below the cut may swap on the routed top.
The clock rules were counted at their planned tracks and not measured on their own.
The trials' layouts were not kept, so their own figures above (trial 4's wires, the tracks closed in trials 4 and 5) and the estimate of 177 free tracks were not counted again.
The two tracks of a ruled wire are the budget's reckoning, and the free tracks beside the ruled wires were not measured.
On release 1.4, 26 of the 45 tree nets with 20 um or more of M6 (``make trunk-coupling``) carry ``clock_branch``, so where the keep-out's third pass guards one of them at a cut, its spacing is counted twice, as a ruled wire and in the closed tracks.
The sweep steps 5 um, so a cut between two steps can have fewer free tracks than the least that it reports.
