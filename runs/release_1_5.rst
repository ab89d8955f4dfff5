Release 1.5
===========

Release 1.5 is commit ``8566523``: spare cells placed and tied in free sites of both levels' routed layouts of release 1.4, with no cell moved and no other net routed again, and the root buffer below pair 1's clock tap made a BUFx5.
This record gives the release run from a clean clone, the CI run, and the figures against release 1.4.

Runs
----

A clean clone of ``8566523`` with an empty ``build/`` (a link to an empty folder) ran ``make signoff`` whole with the environment emptied but for ``PATH`` and an empty ``HOME``, then ``make handoff`` and ``make signoff-selftest``:

=========================================  ========  ==========
Command                                    Exit      Time
=========================================  ========  ==========
``make signoff``                           0         3,724 s
``make handoff``                           0         37 s
``make signoff-selftest``                  0         731 s
=========================================  ========  ==========

The routed DEFs of both levels, and the top's before the spare stage, are identical to the working tree's, whose figures the README and runs/spare_stage.rst give; the top's before the stage is also identical to release 1.4's.
A second clean clone of the same commit ran ``.ci/run`` with the environment emptied but for ``PATH`` and an empty ``HOME``, beside the release run: exit 0 in 1,870 s.
It built both levels through detailed routing and their spare stages, with their early sign-off runs and floorplan checks, proved both routed netlists EQUIVALENT to the RTL, ran both scan proofs and the spares' reach, and passed lock, design, bench, coverage and mutants and the own checks that need no sign-off run, with their self-tests.

Verdicts of the release run, where ``lock`` was not applicable since the clone has no locked files beside it::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    3 of 3 items passed
  PASS  frozen       3 of 3 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       11 of 11 items passed
  PASS  bench        4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed
  SIGNOFF PASS vru_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  bench        15 of 15 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  frozen       3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  macros       7 of 7 items passed
  PASS  power        3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  OPEN  drc          3 of 4 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        4 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed
  SIGNOFF OPEN vru (not signed off): 28 passed; open: drc, goals; not applicable: lock, antenna, rebuilt, faults

The top is open on the two rows that release 1.4 left: the interleaved goal (59.93 against 60.8) and the 5,704 M4.W.3 markers over the slices' memories (``tool:``), which ``make top-drc-markers`` holds to the memories.
The own checks passed, the crosstalk bound and the masked rate with random picks open under their rows.

Against release 1.4
-------------------

=====================================================  ========================  ========================
Figure                                                 Release 1.4               Release 1.5
=====================================================  ========================  ========================
Slice sign-off                                         PASS, 28 checks           PASS, 29 checks (frozen)
Top sign-off                                           OPEN, 27 passed           OPEN, 28 passed (frozen)
Slice setup at SS / hold at FF                         +17.6 / +7.4 ps           +17.6 / +6.8 ps
Top setup at SS / hold at FF                           +22.0 / +7.7 ps           +22.7 / +7.7 ps
Flat setup at SS, hold at SS and FF                    +13.8, +23.2, +7.8 ps     +13.8, +22.1, +7.0 ps
Crosstalk bound, setup at SS                           -17.0 ps at 17 ends       -16.6 ps at 18 ends
Crosstalk bound, hold at FF                            -2.7 ps at 2 ends         -2.9 ps at 2 ends
Crosstalk keys open                                    5 of 36                   the same 5 of 36
Clock insertion at SS / FF                             582.5 / 374.3 ps          576.3 / 374.9 ps
Skew in a slice at SS / FF                             17.2 / 16.3 ps            17.2 / 16.3 ps
Across levels at SS                                    -28.7 to +12.2 ps         -22.4 to +12.2 ps
Station pairs beyond 25 ps at SS                       67                        0
``scan_en`` before the next edge, SS / FF              1,704 / 1,186 ps          1,705 / 1,187 ps
Hold buffers, slice / top                              3.03% / 1.71%             3.03% / 1.71%
Slice utilization without / with spares                63.7%                     63.7% / 64.1%
Power over the window, block / slice                   584.0 / 68.9 mW           585.1 / 69.0 mW
IR drop, slice / top / top spread                      0.16 / 2.02 / 0.67%       0.16 / 2.03 / 0.67%
Spare cells, top / slice                               none                      870 / 510
Spare reach at every register                          none                      met
Cells added, resized, moved (frozen), top              not judged                812, 1, 0
Nets rerouted (frozen), top / slice                    not judged                105 / 66
Longest spine scan hop                                 46.0 um                   46.0 um
=====================================================  ========================  ========================

Not run or not met
------------------

* The reach check only notes a group whose cells differ from the mix and a spare flop on a net not marked as a clock (review row Q8).
* The crosstalk bound misses the same five keys as release 1.4, each under its row in ``signoff/pending``.
* The interleaved rate and the masked rate with random picks stay short of their goals, under their rows.
