Release 1.1.1 run
=================

Release 1.1.1 is built from commit ``04126c7``.
It completes the work of release 1.1 (commit ``5ee2fc0``, runs/release_1_1.rst), whose top missed setup at SS by 2.2 ps on two west link inputs and left one spine scan hop of 50.2 um against the 50 um target.
The RTL, the testbench and the slice are those of release 1.1; the top's flow changed in three places:

* hold cells that setup can't spare come out again on the global routes (runs/top_hold_recovery.rst);
* the ECO pads only the inputs into port registers for early changes, by 5 ps instead of 15 (the same record);
* chains 0 to 3 of the spine's scan order run one way from a latch placed at their west end, and each window's part of a lane is walked from the end nearer the leg's last flop (runs/top_scan_order.rst).

A clean clone of commit ``04126c7``, with ``build/`` an empty folder and an empty ``HOME``, ran these commands in turn on this machine (15 cores, 8 threads a layout step):

==========================  ==========  ================================================================================
Command                     Result      Time
==========================  ==========  ================================================================================
``make signoff``            exit 0      2,933 s: both levels from synthesis to GDS, the top's ECO stage, the slice's and the top's whole sign-off runs, every own check
``make handoff``            exit 0      36 s
``make signoff-selftest``   exit 0      81 s: every own check failed on each of its bad inputs, as it must
``make memory-estimate``,   exit 0      the figures below
``cell-kinds``,
``scan-enable-timing``,
``top-check``
==========================  ==========  ================================================================================

The slice's timing views and the top's routed DEF came out identical to those of the working tree's build of the same content from an empty ``build/`` (rows ``work_1_1_1_slice`` and ``work_1_1_1_top`` of runs/runs.csv), at 8 threads, and both runs printed the same sign-off figures; the slice's figures equal those of release 1.1 in runs/signoff.csv.
``make signoff-release`` was not run: the top's two open rows fail its bars, as in the releases before.
The clone has no locked limits beside it, so each run's ``lock`` check had nothing to compare (N/A); ``signoff lock`` in the working tree passes, and the work tree's whole top run counted it among 28 passed items.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS vru_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN vru (not signed off): 27 passed; open: drc, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's open items, each a row of ``signoff/pending``::

    OPEN  drc    fail rule/M4.W.3: 6471 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    OPEN  goals  fail bench_depth_pixels_per_clock_interleaved: 59.93 (at least 60.8)

The ``slack`` check passes: the worst setup at SS is +15.1 ps at a flop (``sur_ready`` into ``u_sur_buffer.sur_data[18]``), and 0.0 ps at the lockup latches that borrow into their low phase; the worst hold is +8.4 ps at FF.
The M4.W.3 row was tried again on this layout, as its ``tool:`` reason asks, and the markers are still the slice grid's vias onto the memories' supply pins (``make top-drc-markers`` holds all 6,471 to the 18 memories of the 8 slices).

Figures of the sign-off runs::

    vru_slice: synth_cells=40198 cell_area_um2=7981.5 power_mw=60.323 setup_slack_ns=0.041532 hold_slack_ns=0.007785
    vru: synth_cells=27396 cell_area_um2=5475.5 wire_length_um=6.6648e+05 power_mw=511.29 setup_slack_ns=0
      hold_slack_ns=0.008402 timed_endpoints=39868

Against release 1.1
-------------------

=================================================  ===========================  ===========================
Figure                                             Release 1.1 (``5ee2fc0``)    Release 1.1.1 (``04126c7``)
=================================================  ===========================  ===========================
Top verdict                                        OPEN, 26 passed; slack,      OPEN, 27 passed; drc,
                                                   drc, goals                   goals
Top setup at SS, worst flop (sign-off)             -2.2 ps (west link input)    +15.1 ps
Top hold at FF (sign-off)                          +7.8 ps                      +8.4 ps
Worst input hold at FF (sign-off)                  (not read)                   +9.4 ps
Flat timing, setup between registers / into the   +16.6 ps / +9.8 ps /         0.0 ps (borrowing latches)
top / hold at FF                                   +7.9 ps                      / +7.7 ps / +7.9 ps
Longest spine scan hop (placed)                    50.2 um                      47.0 um
Hold cells on the spine's scan hops                556                          633
(``flow/metrics/scan_hold.py``)
Hold buffers of the top (layout metrics)           3,121 (3.67%)                3,030 (3.57%)
Placed top cells, fill and decap aside             40,064                       40,078
Latest clock arrival, both levels, SS / FF         641.6 ps / 418.0 ps          614.5 ps / 395.2 ps
Station pairs beyond the 25 ps target at SS        10                           0
Port register less top register across levels      -26.7 to +14.5 ps            -19.4 to +14.7 ps
East port registers, mean at SS; chip delay        566.7 ps; 83.3 ps            533.1 ps; 116.9 ps
``scan_en`` before the next edge, SS / FF          2,120 ps / 1,275 ps          3,352 ps / 2,059 ps
``scan_en`` unchanged after the reference edge     92 ps / 53 ps                0 ps / 0 ps
Block power, sign-off / memories at the estimate   511.7 mW / 379.8 mW          511.3 mW / 379.4 mW
Top IR drop, sign-off's model, VDD / VSS           1.77% / 1.71%                1.77% / 1.71%
Top IR drop with the slices' maps, VDD / VSS       0.51% / 0.57%                0.51% / 0.57%
M4.W.3 markers at the top (all over memories)      6,774                        6,471
Slice                                              SIGNOFF PASS, 60.3 mW        the same layout
=================================================  ===========================  ===========================

The scan hold-cell counts come from ``flow/metrics/scan_hold.py`` on both releases' routed DEFs; the figure of 505 that runs/release_1_1.rst gives came from a trace that was not kept and counted fewer hops.
``scan_en`` now needs 1.2 ns more at SS, because the global-route stage's slew repair put a chain of BUFx2 repeaters on its branch to the east end of the spine; it is held by case analysis in both modes and one shift period of 10 ns is still enough (doc/integration.rst).

Flat timing's setup between registers is now 0.0 ps at the last lockup latches of the one-way chains 0 to 3, whose data comes from slice 7 over a wire that runs to the west end, so they borrow into their low phase in ``func``, where the scan path is timed at the functional period; the chains shift in ``make scan-shift``.

CI
--

A second clean clone of commit ``04126c7`` ran ``.ci/run`` beside the release run, with the environment emptied but for ``PATH`` (``env -i``) and an empty ``HOME``: exit 0 in 1,438 s, and its top's routed DEF was identical to the release run's.
The Makefile now exports ``FLOW_HOME``, which the slice's stage reports read; without it such a run had stopped in the slice's placement report.
