Release 1.3
===========

Release 1.3 is commit ``0a4655b``: both levels laid out again with the slice mask of release 1.2 in the RTL, and judged also under a bound on crosstalk.
This record gives the release run from a clean clone, the CI run, and the figures against release 1.2.

Runs
----

A clean clone of ``0a4655b`` with an empty ``build/`` (a link to an empty folder) ran ``make signoff`` whole with the environment emptied but for ``PATH`` and an empty ``HOME``, then ``make handoff`` and ``make signoff-selftest``:

=========================================  ========  ==========
Command                                    Exit      Time
=========================================  ========  ==========
``make signoff``                           0   3,514 s
``make handoff``                           0   36 s
``make signoff-selftest``                  2   488 s
=========================================  ========  ==========

A second clean clone of the same commit ran ``.ci/run`` with the environment emptied but for ``PATH`` and an empty ``HOME``, beside the release run: exit 0 in 1,638 s.
It built both levels through detailed routing with their early sign-off runs and floorplan checks, proved both routed netlists EQUIVALENT to the RTL, and passed lock, design, bench, coverage and mutants and the own checks that need no sign-off run, with their self-tests.

Verdicts of the release run::

  SIGNOFF PASS vru_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  rtl          6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        15 of 15 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  grid         7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  macros       7 of 7 items passed
  PASS  power        3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  lvs          7 of 7 items passed
  PASS  sdc          20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  OPEN  drc          3 of 4 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        4 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed
  SIGNOFF OPEN vru (not signed off): 27 passed; open: drc, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The slice gives SIGNOFF PASS with 28 checks, since the clean clone has no locked limits to compare (29 in the working tree, with ``lock``).
The top gives SIGNOFF OPEN with 27 checks passed; the two open checks are the rows carried over from release 1.2, the interleaved rate and the M4.W.3 markers over the slices' memories (``tool:``, 6,058 markers, tried again on this layout).
Every own check of ``make signoff`` passed; the crosstalk bound reported its 24 missing classes OPEN with their rows.
The routed DEF files of both levels are identical to the working tree's (``cmp``), as are the clock arrivals of the hand-off views; the hand-off manifest names the commit.

Self-tests
----------

``make signoff-selftest`` ran every own check on its bad input with ``make -k``.
Every self-test passed but one: ``reset-xcheck``, ``scan-shift``, ``layout-metrics``, ``clock-report``, ``budget-check``, ``top-drc-markers``, ``top-ir-spread`` (a whole-run slice map among its bad inputs), ``top-check``, ``slice-power`` and ``dealer-paths`` refused their bad inputs.

``crosstalk-bound-selftest`` failed, and stays in as a listed miss.
Its first case couples the two clock leaves of the tightest setup path between stations of different pairs, found in a plain session of the given layout, by 20 fF in copies of the SPEFs; one factor on every net must pass and the early and late split must fail at that path's end.
On this layout the tightest such path has 71.6 ps of plain slack (36.7 ps on release 1.2's), and the split takes about 49 ps from it, so the split fails on hold elsewhere but not at that end::

  71.598876 clknet_leaf_0_clk_tap_2 clknet_leaf_70_clk_tap_1 ... u_spine.g_pair[1].u_sur_station.g_source[2].g_buffer.entry[189]$_DFFE_PP_/D
  crosstalk bound met                                (one factor on every net)
  MISS hold fast func: WNS -9.64 ps at u_spine.g_pair[1].u_sur_station.out_data[19]$_DFFE_PP_/SI, 8 ends   (the split)

With 45 fF the one-factor case itself missed hold (-12.4 ps), so no fixed coupling serves both cases on this layout; the case needs a path with less plain slack, or a coupling scaled to the path's slack.
Its later cases (a setup miss, a hold miss, a summary cut short, a class kept open by its row and failed without it, a row with no miss, an end in no class, and inputs it can't read) were not reached on this layout; all of them passed on release 1.2's layout (runs/crosstalk_bound_1_2.rst).

Against release 1.2
-------------------

=============================================  ==============================  ==============================
Figure                                         Release 1.2 (``75af3fe``)       Release 1.3 (``0a4655b``)
=============================================  ==============================  ==============================
Slice sign-off                                 PASS, 28 checks                 PASS, 28 checks
Top sign-off                                   OPEN, 28 passed (ECO's top)     OPEN, 27 passed
Crosstalk bound, setup at SS                   -218.3 ps at 1,465 ends         -175.3 ps at 630 ends
Crosstalk bound, hold at FF                    -68.0 ps at 1,182 ends          -54.5 ps at 1,292 ends
Crosstalk classes met of 36                    9                               12
Top setup at SS, hold at FF                    +15.0 ps at a flop, +8.4 ps     0.0 ps at the latches, +2.5 ps
Slice setup at SS, hold at FF                  +41.5 ps, +7.8 ps               +29.7 ps, +7.7 ps
Flat timing, hold at FF                        +7.9 ps                         +7.7 ps
Clock insertion at SS                          614.6 ps                        634.4 ps
Station pairs beyond 25 ps                     0                               0
Skew within a slice                            15.6 ps                         16.1 ps
``scan_en`` at SS, FF                          3,353 ps, 2,060 ps              1,646 ps, 1,127 ps
Longest spine scan hop                         47.0 um                         42.3 um
Hold buffers, slice and top                    2.98%, 3.58%                    3.06%, 1.44%
SLVT share, slice and block                    6.06%, 5.56%                    5.88%, 5.38%
Slice utilization                              63.1%                           63.8%
Power over the sustained window                578.8 mW                        584.5 mW
Slice power over the window                    68.6 mW, typed in               68.9 mW, taken by script
IR drop at the top, VDD and VSS                2.01%, 1.94%                    2.02%, 1.94%
IR drop with the slices' maps spread           0.59%, 0.67% (window map once)  0.60%, 0.67%
Masked rate, in turn and random picks          56.01, not measured             56.01, 50.79 to 52.52
M4.W.3 markers over the memories               6,471                           6,058
Placed logic cells                             421,629                         424,058
Chip's delay of ``clk`` at SS                  116.8 ps                        94.0 ps
=============================================  ==============================  ==============================

What was not run
----------------

The typical corner was not run under the crosstalk bound, and hold at SS under the bound is reported (-63.6 ps) but not judged.
``make model`` was not run, since the protocol models did not change.
