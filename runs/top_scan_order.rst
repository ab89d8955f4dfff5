Spine scan order
================

The top stitches its 8,266 spine flops after the first global placement, between the lockup latch behind slice 7 and ``scan_out[k]``.
Release 1.0 cut them into eight bands by height, each running the whole spine, and the bands broke up where the spine holds few flops, so a chain jumped up to 630 um along the spine.
The first new order was tried on the release 1.0 commit with only the stitch changed, on 4 threads; its slice came out identical to the release build, so the stitch leaves the slice's own chains alone.
The figures below come from the release 1.1 top (8 threads) unless a row names another build.

Order
-----

Chains 4 to 7 start at the east end, run west along a lower lane and come back east along an upper lane to their ports.
They are nested: chain 4 takes the lowest and highest of their lanes and turns furthest west, and each inner chain turns further east, as soon as it has its share of 1,033 or 1,034 flops.
Chains 0 to 3 run one way (``VRU_SCAN_ONE_WAY = 4``): each starts at its west end and runs east along an upper lane to its port, and its last lockup latch is placed next to its first flop, so that the long wire from slice 7 lies ahead of the latch, where the hop is left out of the bound.
East of its turn or start a chain takes one flop in every 20 um window on each leg, so that it crosses the sparse stretches between the stations on short hops, and a leg that takes a single flop in a window takes the one nearest its last flop, so that it keeps to its lane where a window's flops lie unevenly.
Inside a window a lane is walked in bands about 2 um high, alternately west and east, starting from the end of the lane nearer the leg's last flop.
The last lockup latch is placed next to the first flop that it feeds, like the latches between slices, so that its half-cycle path is a few um long and the long wire from slice 7 lies ahead of the latch.
Flops that placement leaves more than 30 um from the middle of the die start chain 4 behind its latch, where the hop from the latch is left out of the bound; the release 1.1 top had three, beside the end column's latches, and the present placement has none.

Hop bound
---------

``make top-check`` traces each chain's spine part and holds every hop to 50 um (``VRU_SCAN_MAX_HOP``), counted as the Manhattan distance between cell centres and on to the ``scan_out`` pin, with the hop from the last latch left out.
It follows the chain through every buffer and inverter that repair puts on it; the first trace knew no clock inverter, which repair had put on a long wire ahead of one latch, and lost that chain.
``make top-check-selftest`` moves one spine flop 200 um along the spine in a copy of the placed DEF and requires the check to name it::

  FAIL  scan hops: 10 hops over 50 um, the longest chain 1 u_spine.g_pair\[0\].u_bcast_station.out_data\[0\]$_DFF_P_ to
  u_spine.g_pair\[0\].u_bcast_station.out_data\[2\]$_DFF_P_ 201.8 um; ...

Between x = 507 um and x = 590 um the spine holds only about 15 status-return and station flops.
About 3,960 flops lie west of that stretch, so at least four chains must turn west of it and cross it twice, eight lane crossings in all.
A maximum flow over the flops of the first placed DEF, with each flop used once and no hop over 50 um, finds fewer than eight such crossings, and 54 um is the least bound that allows eight.
On the release 1.1 top the order came within 0.2 um of the bound, with one crossing of 50.2 um, which stood as a row of ``signoff/pending``.
Run one way, the four chains that serve the west half cross the stretch once each, four crossings in all; its two groups of eight status-return flops (x = 539 to 545 um and 569 to 583 um, half of each near the bottom of the channel and half near the top) carry them on hops of 24 to 47 um.
The row is gone, and ``make top-check`` passes the bound.

Attempts
--------

=================================================================  ==============  ============  ================================
Order (top of the release 1.1 flow unless named)                   Longest hop     Hops over     Where
                                                                                   50 um
=================================================================  ==============  ============  ================================
Release 1.0: bands by height, each the whole spine                 630.0 um        43            everywhere
Out and back, nested (release 1.0 slice and settings)              77.7 um         8             the sparse stretch
One way east from a latch placed anywhere, lanes by 20 um window   95.5 um         11            survivor buffer at the east end
One way, rings by distance from the scan outputs                   99.2 um         10            survivor buffer at the east end
Out and back, nested                                               77.6 um         5             survivor buffer (three strays)
Out and back, nearest flop for a lone leg, strays first            50.2 um         1             the sparse stretch
Chains 0 to 3 one way, 4 to 7 out and back (run A below)            52.7 um         1             the sparse stretch
The same, each window's part walked from the end nearer the leg    47.0 um         0             (chain 0 across the stretch)
=================================================================  ==============  ============  ================================

Run A crossed the stretch four times, but chain 3 skipped a window there and then, walking by the window's parity, started the next window's part at its far end: 37 um along and 16 um across the channel, 52.7 um.
Walking each part from the end nearer the leg's last flop, as the alternation meant to, removed that hop (run B).
Runs A and B were made on the work tree at 8 threads, with the hold-cell recovery of runs/top_hold_recovery.rst in both.
Run E is run B's placement, routed with the ECO change of that record; the routed rows below come from it, the placed ones from run B, whose placement it keeps.

The one-way orders crossed the sparse stretch once a chain and so cleared it, but their lanes had to close in on the ports through the survivor buffer, whose flops lie unevenly in the end column, and three of them sit 45 um below the spine channel.
The order of release 1.1 kept the nested out-and-back form, took the nearest flop for a leg that gets only one in a window, and started chain 0 with the three stray flops.
The present order runs only the four outer chains one way: the east end then holds twelve legs where out and back it held sixteen, so the survivor buffer takes them, and the stretch is crossed four times instead of eight.

Results
-------

Hold buffers on scan hops were counted on the routed top by tracing every chain and counting the cells named ``hold<N>`` on the path from one spine element to the next.
Nearly all of those in release 1.0 sat on short hops between flops on different leaves of the clock tree, not on the long hops.

==========================================  =================  ====================  ====================
Figure                                      Release 1.0        Release 1.1 top       Run E
==========================================  =================  ====================  ====================
Longest spine hop (placed)                  630.0 um           50.2 um               47.0 um
Spine hops over 50 um (placed)              43                 1                     0
Longest hop from the last latch (routed)    149.1 um           17.1 um (work tree)   31.2 um
Spine flops a chain                         1,033 to 1,034     1,033 to 1,034        1,033 to 1,034
Hold buffers on spine scan hops             2,308              505                   (see below)
Hold buffers on all scan hops of the top    2,331              512                   (see below)
Hold buffers of the top (layout metrics)    6,998 (6.32%)      3,121 (3.67%)         3,030 (3.57%)
==========================================  =================  ====================  ====================

The scan-hop counts of release 1.0 and 1.1 came from a trace that was not kept.
``flow/metrics/scan_hold.py`` now counts them on a routed DEF, the hops from the last latch into the spine and on to ``scan_out`` included: 556 on the spine's part and 563 on the whole chains for the release 1.1 top (its clean-clone build), 633 and 636 for run E.
Run E thus has 77 more hold cells on the spine's scan hops than release 1.1, though 91 fewer hold cells in all; which hops they sit on was not broken down.

The top's hold buffers also fell for the other changes of release 1.1 (runs/top_repair_causes.rst and the slice's output budgets), so only the scan rows are this change's alone.
``make scan-shift`` passes on run E (8 chains, 24,852 shifts, 794,832 stage values checked); the release records give the runs of ``make scan-shift-selftest``.

Not checked
-----------

* Placements other than this one: the order is found afresh on each placement, and its longest hop follows the flops of the sparse stretch.
