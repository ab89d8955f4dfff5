Release 1.4
===========

Release 1.4 is commit ``baaae57``: both levels laid out again with no change of logic, the clock trunk kept clear of other wires, the scan paths false for setup in ``func``, and setup and hold repaired under the crosstalk bound, which now judges hold at SS as well as at FF.
This record gives the release run from a clean clone, the CI run, and the figures against release 1.3.

Runs
----

A clean clone of ``baaae57`` with an empty ``build/`` (a link to an empty folder) ran ``make signoff`` whole with the environment emptied but for ``PATH`` and an empty ``HOME``, then ``make handoff`` and ``make signoff-selftest``:

=========================================  ========  ==========
Command                                    Exit      Time
=========================================  ========  ==========
``make signoff``                           0         3,489 s
``make handoff``                           0         35 s
``make signoff-selftest``                  0         609 s
=========================================  ========  ==========

A second clean clone of the same commit ran ``.ci/run`` with the environment emptied but for ``PATH`` and an empty ``HOME``, beside the release run: exit 0 in 1,748 s.
It built both levels through detailed routing with their early sign-off runs and floorplan checks, proved both routed netlists EQUIVALENT to the RTL, ran both scan proofs, and passed lock, design, bench, coverage and mutants and the own checks that need no sign-off run, with their self-tests.

Verdicts of the release run::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  grid         7 of 7 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  bench        4 of 4 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  coverage     3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed
  SIGNOFF PASS vru_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       7 of 7 items passed
  PASS  power        3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  drc          3 of 4 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        4 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed
  SIGNOFF OPEN vru (not signed off): 27 passed; open: drc, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The slice gives SIGNOFF PASS with 28 checks, since the clean clone has no locked limits to compare (29 in the working tree, with ``lock``).
The top gives SIGNOFF OPEN with 27 checks passed; the two open checks are the rows carried over from release 1.2, the interleaved rate and the M4.W.3 markers over the slices' memories (``tool:``, 5,704 markers, tried again on this layout).
Every own check of ``make signoff`` passed: the crosstalk bound reported its 5 missing class keys OPEN with their rows, and the masked rate with random picks OPEN under its row; both scan proofs gave EQUIVALENT.
The routed DEF files of both levels are identical to the working tree's (``cmp``), and the hand-off manifest names the commit.

Self-tests
----------

``make signoff-selftest`` ran every own check on its bad input with ``make -k`` and exited 0.
``reset-xcheck``, ``scan-shift``, ``layout-metrics``, ``clock-report``, ``budget-check``, ``top-drc-markers``, ``top-ir-spread``, ``top-check``, ``slice-power``, ``dealer-paths``, ``crosstalk-bound``, ``masked-rate-random`` and the scan proofs refused their bad inputs.
The bound's self-test, which failed on release 1.3's layout, passed: its chosen station path is held at 25 ps of plain slack by an assigned delay, the split fails it at 20 fF, and a clock leaf coupled to VSS keeps plain timing's arrivals (runs/crosstalk_bound_1_4.rst).

Against release 1.3
-------------------

=============================================  ==============================  ==============================
Figure                                         Release 1.3 (``0a4655b``)       Release 1.4 (``baaae57``)
=============================================  ==============================  ==============================
Slice sign-off                                 PASS, 28 checks                 PASS, 28 checks
Top sign-off                                   OPEN, 27 passed                 OPEN, 27 passed
Crosstalk bound, setup at SS                   -175.3 ps at 630 ends           -17.0 ps at 17 ends
Crosstalk bound, hold at SS                    -63.6 ps (not judged)           met
Crosstalk bound, hold at FF                    -54.5 ps at 1,292 ends          -2.7 ps at 2 ends
Crosstalk class keys that miss, of 36          24                              5
Top setup at SS, hold at FF                    0.0 ps at the latches, +2.5 ps  +22.0 ps, +7.7 ps
Slice setup at SS, hold                        +29.7 ps, +7.7 ps               +17.6 ps, +7.4 ps
Flat timing, setup at SS                       0.0 ps at the latches           +13.8 ps
Flat timing, hold at SS and FF                 +18.0 ps, +7.7 ps               +23.2 ps, +7.8 ps
Clock insertion at SS, FF                      634.4 ps, 421.6 ps              582.5 ps, 374.3 ps
Station pairs beyond 25 ps at SS               0                               67 (pair 1, worst 28.7 ps)
Skew within a slice                            16.1 ps                         17.2 ps
Trunk and split coupling                       79.9 fF                         0.6 fF (keep-out trial)
``scan_en`` at SS, FF                          1,646 ps, 1,127 ps              1,704 ps, 1,186 ps
Longest spine scan hop                         42.3 um                         46.0 um
Hold buffers, slice and top                    3.06%, 1.44%                    3.03%, 1.71%
SLVT share, slice and block                    5.88%, 5.38%                    4.63%, 4.24%
Slice utilization                              63.8%                           63.7%
Power over the sustained window                584.5 mW                        584.0 mW
IR drop at the top, worse rail                 2.02%                           2.02%
IR drop with the slices' maps spread           0.60%, 0.67%                    0.60%, 0.67%
Masked rate, in turn and random picks          56.01, 50.79 to 52.52           56.01, 50.79 to 52.52 (now judged)
M4.W.3 markers over the memories               6,058                           5,704
Placed logic cells                             424,058                         424,213
Chip's delay of ``clk`` at SS                  94.0 ps                         153.1 ps
Dealer paths, worst join                       +29.0 ps                        +24.5 ps
=============================================  ==============================  ==============================

Two figures got worse while staying within their limits: the slice's setup at SS (+17.6 ps, on the rasterizer's walk adders after the repair under the bound's parasitics) and the longest spine scan hop (46.0 um).
The station pairs of pair 1 are beyond the 25 ps design target at SS, since the tree below pair 1's tap came out about 18 ps later than its slices' registers; the limit of 120 ps across levels is met, and none is beyond the target at FF.

What was not run
----------------

The typical corner was not run under the crosstalk bound.
``make model`` was not run, since the protocol models did not change.
The station pairs were not repaired, and no trial of the tree below the taps was made for them.
