Release 1.1 run
===============

Release 1.1 is built from commit ``5ee2fc0``.
It is the block's first power and area recovery after the hand-off of release 1.0 (commit ``6cf9a58``, runs/release.rst), with the function unchanged: each memory clock pin of a slice has a clock gate of its own, the top's repair no longer buffers against crosstalk, the spine's scan chains run out and back along the spine, and the slice's port budgets were derived again from the top built on the gated slice.
A clean clone of that commit, with ``build/`` an empty folder and an empty ``HOME``, ran these commands in turn on this machine (15 cores, 8 threads a layout step):

==========================  ==========  ================================================================================
Command                     Result      Time
==========================  ==========  ================================================================================
``make signoff``            exit 0      3,298 s: both levels from synthesis to GDS, the top's ECO stage, the slice's and the top's whole sign-off runs, every own check
``make handoff``            exit 0      35 s
``make signoff-selftest``   exit 0      80 s: every own check failed on each of its bad inputs, as it must
==========================  ==========  ================================================================================

``make signoff-release`` was not run for this release: the top's open rows fail its bars, as they did in release 1.0, and the release bars of the slice add nothing to its SIGNOFF PASS.
The clone has no locked limits beside it, so each run's ``lock`` check had nothing to compare (N/A); ``signoff lock`` in the working tree passes.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS vru_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN vru (not signed off): 26 passed; open: drc, slack, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's open items, each a row of ``signoff/pending``::

    OPEN  slack  fail setup/func/SS: -0.00219 ns (at least 0), pri_data[118] to u_spine.u_link_decode.skid_data[118]$_DFFE_PP_/D;
                 2 of 19852 endpoints miss, by 0.003206 ns in all
    OPEN  drc    fail rule/M4.W.3: 6774 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    OPEN  goals  fail bench_depth_pixels_per_clock_interleaved: 59.93 (at least 60.8)

Figures of the sign-off runs::

    vru_slice: bench_depth_pixels_per_clock=63.97 bench_depth_pixels_per_clock_interleaved=59.93 bench_p2_round_trip_cycles=10
      synth_cells=40198 die_area_um2=18268 core_area_um2=17627 cell_area_um2=7981.5 wire_length_um=3.519e+05 power_mw=60.323
      period_ns=0.714 setup_slack_ns=0.041532 hold_slack_ns=0.007785 timed_endpoints=47656 exceptions=4 excepted_endpoints=2048
    vru: synth_cells=27396 cell_area_um2=5546.7 wire_length_um=6.6969e+05 power_mw=511.71 period_ns=0.714
      setup_slack_ns=-0.00219 hold_slack_ns=0.007838 timed_endpoints=39868

Memory clock gating
-------------------

The memories of a slice were clocked on every edge whether they were accessed or not, and the kit's placeholder models charge about 1.35 pJ an edge on each clock pin.
At the slice's sign-off workload (slice 0 of the testbench's ``+test=workload``, whose activity sign-off simulates pin by pin) each clock pin now sees only the edges of its accesses:

==========================================  ================================  ===================  ===================
Memory port                                 Clock edges of ``clk`` it sees    Placeholder power    Placeholder power
                                                                              release 1.0          release 1.1
==========================================  ================================  ===================  ===================
Tile buffer, slot 0, read (``rclk``), 8     17.8%                             120.6 mW for the 16  14.1 mW for the 16
Tile buffer, slot 1, read (``rclk``), 8     16.9%                             macros, internal     macros, internal
Tile buffer, slot 0, write (``wclk``), 8    5.95 to 6.13%
Tile buffer, slot 1, write (``wclk``), 8    5.62 to 5.82%
Survivor list, slot 0 and slot 1 (``clk``)  1.09% and 1.07%                   7.5 mW internal      0.1 mW internal
==========================================  ================================  ===================  ===================

The shares are the gated clock pins' toggle rates in the sign-off's activity file, over the whole workload run, against the clock's; they equal the shares of clocks with the port's enable high, which the release 1.0 run gave on the same pins (``ren_in`` 17.8% and 16.9%, ``wen_in`` about 6%).
They are much lower than the plan's estimate of about 62% reads and 56% writes a slot for sustained pass one, because the workload run holds other traffic and idle time as well; that was not broken down further.
The saving and every power figure here rest on the placeholder memory models, with the specification's estimate (1.2 mW a tile-buffer macro, 3.5 mW a list macro) added by sign-off, and are estimates.

==========================================  ===============  ===============
Power at the sign-off workload, TT          Release 1.0      Release 1.1
==========================================  ===============  ===============
Slice, as sign-off measures it              175.5 mW         60.3 mW
Slice's memories, of that                   156.7 mW         42.7 mW
Slice, memories at the estimate alone       45.0 mW          43.8 mW
Block, as sign-off measures it              1,435.5 mW       511.7 mW
Block, memories at the estimate alone       391.5 mW         379.8 mW
==========================================  ===============  ===============

The last two rows come from ``make memory-estimate``, which takes each memory's placeholder power out of the sign-off's power table; they are estimates.
The slice's target of at most 130 mW is met.

The first gated slice missed hold at sign-off on ``rst_n`` (-8.5 ps at FF) and ``bcast_data[9]`` (-2.3 ps), because every earliest input time was capped at 0 ps, while the top gives those pins 20 to 55 ps: the slice padded its inputs for wire that the top already had, and ``rst_n`` had no window between its 565 ps budget and hold.
The budgets now take each input's earliest time from the top's earliest use less 15 ps, in both modes, and each output's from the slice's own earliest change less 15 ps (``make budget-check`` holds the top to both, scan shift included).
A tree bound of 20 ps instead of 40 ps was tried first and put the slice's mean clock arrival at 222 ps at SS, over its 200 ps share; it was not kept.

Before and after
----------------

=================================================  ========================  ========================
Figure                                             Release 1.0               Release 1.1
=================================================  ========================  ========================
Slice sign-off setup at SS, hold at FF             +3.5 ps, +0.4 ps          +41.5 ps, +7.8 ps
Top sign-off setup at SS, hold at FF               0.0 ps, +11.5 ps          -2.2 ps, +7.8 ps
Flat timing, setup at SS, hold at FF               +0.0 ps, +5.6 ps          +9.8 ps, +7.9 ps
Clock insertion, latest at SS                      605.6 ps                  641.6 ps
Skew in a slice, SS and FF                         18.1 ps, 14.4 ps          15.6 ps SS, 10.6 ps FF
Port registers against stations, SS                -22.1 to +10.1 ps         -26.7 to +14.5 ps; 10 station pairs at SS beyond the 25 ps target, by at most 1.7 ps
Slice placed cells (taps and ties included)        51,619                    50,726
Slice hold buffers                                 3,750 (3.04%)             3,729 (2.98%)
Slice repair buffers                               2,529                     2,579
Top placed cells (taps and ties included)          59,074                    40,064
Top repair buffers                                 18,628                    3,706
Top hold buffers                                   6,998 (6.32%)             3,121 (3.67%)
Longest spine scan hop                             630.0 um                  50.2 um
Hold buffers on the spine's scan hops              2,308                     505
IR drop, slice                                     0.31% VDD, 0.28% VSS      0.15% VDD, 0.14% VSS
IR drop, top, sign-off's model                     5.13% VDD, 4.95% VSS      1.77% VDD, 1.71% VSS
IR drop, top, ``make top-ir-spread``               1.75% VDD, 1.99% VSS      0.51% VDD and 0.57% VSS
=================================================  ========================  ========================

The top's repair buffers and their causes are in runs/top_repair_causes.rst, and the spine's scan order in runs/top_scan_order.rst.

The top's tree
--------------

On the gated slice the top's tree came out 20 ps later everywhere, and a station register of pair 1 reached 670 ps of insertion at SS, against the 650 ps limit.
The trees below the taps aimed at the libraries' 32.6 ps of slew at register clock pins, and with the gated slice's clock pin at 6.7 fF (5.2 fF before) each tap put a buffer between itself and its slice clock pins, so every tree's earliest sink moved from 9 ps to 28 to 34 ps.
The same happened with the slice budgets of release 1.0 and with the scan order of release 1.0, which ruled both out.
An aim of 40 ps lets the taps drive the slice pins directly again; 36 ps left two taps buffering them.

With the aim of 40 ps the top's sign-off misses setup at SS by a few ps on two west link inputs (``pri_data`` into the link decoder's skid registers).
Those registers are clocked about 20 ps before the budget reference at SS, and the path carries five hold cells for the fast corner.
The flow's own timing, with both corners in one session, read these inputs about 8 ps better than sign-off; a setup margin of 14 ps in the routing and ECO repair, from 5 ps, gained 0.8 ps.
Flat timing of both levels meets setup everywhere (+9.8 ps worst), and the miss stays a row of ``signoff/pending``.

Not checked
-----------

* The release bars (``make signoff-release``).
* Hold buffers on the scan hops were counted with a one-off trace of the chains, not with a committed check.
* The memories' access shares over the sustained part of the workload alone.
