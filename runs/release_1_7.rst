Release 1.7
===========

Release 1.7 is commit ``0aba2db``: the interleaved depth-test rate is stated over seeds 1 to 256 of its workload as 57.32 to 60.55 pixels a clock, median 59.09, against 60.8, and ``make interleaved-rate`` holds the goal open only while its pending row and the documents that state it give those figures (runs/interleaved_rate.rst); the specifications define ``NUM_PAIRS`` where they use it.
It changes no RTL, constraint or layout script, so the layouts of both levels are release 1.6's.
This record gives the release run from a clean clone and the CI run.

Runs
----

A clean clone of ``0aba2db`` with an empty ``build/`` (a link to an empty folder) ran ``make signoff`` whole with the environment emptied but for ``PATH`` and an empty ``HOME``, then ``make handoff`` and ``make signoff-selftest``:

=========================================  ========  ==========
Command                                    Exit      Time
=========================================  ========  ==========
``make signoff``                           0         5,441 s
``make handoff``                           0         47 s
``make signoff-selftest``                  0         894 s
=========================================  ========  ==========

``make signoff-selftest`` ran every own check's self-test, ``interleaved-rate-selftest`` among them with its new cases, and each saw its failures.
A second clean clone of the same commit ran ``.ci/run`` with the environment emptied but for ``PATH`` and an empty ``HOME``, beside the release run: exit 0 in 2,246 s.
The two runs shared the machine's 15 cores; ``make signoff`` took longer than release 1.6's 5,075 s, and its interleaved-rate check now runs 256 seeds in place of 8.
CI built both levels through detailed routing and their spare stages, proved both routed netlists EQUIVALENT to the RTL, ran both scan proofs, the spares' reach and ``p2-unbuilt`` with its self-test, and passed lock, design, bench, coverage and mutants and the own checks that need no sign-off run, with their self-tests.

Both clones' routed DEFs of both levels, the top's before its spare stage and the slice's before its own, are identical to the working tree's, whose layouts are those of release 1.6; both levels' GDS files differ from the working tree's only in their record dates.
The hand-off gives the budget reference at 505.9, 392.9 and 329.0 ps at SS, TT and FF, the figures of the integration notes (Clocking).
``build/interleaved_rate/summary.txt`` of the release run is identical to runs/interleaved_rate_summary.txt.

The sign-off figures are release 1.6's, since the layouts are: slice setup +17.6 ps and hold +6.8 ps, 69.0 mW, IR drop 0.16%; top setup +22.7 ps and hold +7.7 ps at FF, 585.1 mW, IR drop 2.03%.
The top's ``drc`` row of rule M4.W.3 was tried again and gave the same 5,704 markers, all over the slices' memories (``make top-drc-markers``); it stays a ``tool:`` row.
The verdicts of both levels are release 1.6's, check by check.

Verdicts of the release run, where ``lock`` was not applicable since the clone has no locked files beside it::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  crossings    3 of 3 items passed
  PASS  frozen       3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      2 of 2 items passed
  PASS  drc          3 of 3 items passed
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
  PASS  electrical   13 of 13 items passed
  PASS  bench        15 of 15 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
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
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  OPEN  drc          3 of 4 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        4 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed
  SIGNOFF OPEN vru (not signed off): 28 passed; open: drc, goals; not applicable: lock, antenna, rebuilt, faults

The own checks of the same run, open lines and the checks behind the release's items::

  PASS slice budgets: 15 ports of every slice within the budgets of constraints/vru_slice.sdc
  PASS drc markers: 5704 markers of M4.W.3 all lie over the 18 memories of 8 slices, and the slice's own run has none
  OPEN  setup  crosstalk_main_data_setup: 2 ends, worst -6.54 ps at u_spine.u_link_decode.main_data[284]$_DFFE_PP_/D (slow func 2), pending with -6.54 ps (west inputs, main_data)
  OPEN  hold   crosstalk_main_data_hold: 2 ends, worst -2.92 ps at u_spine.u_link_decode.main_data[3]$_DFFE_PP_/D (fast func 2, fast shift 2), pending with -2.92 ps (west inputs, main_data)
  OPEN  setup  crosstalk_broadcast_hops_setup: 1 end, worst -0.69 ps at u_spine.g_pair[2].u_bcast_station.east_rst_out_n$_DFF_P_/D (slow func 1), pending with -0.69 ps (broadcast station hops)
  OPEN  setup  crosstalk_survivor_hops_setup: 1 end, worst -1.29 ps at u_spine.g_pair[2].u_sur_station.out_data[41]$_DFFE_PP_/D (slow func 1), pending with -1.29 ps (survivor station hops)
  OPEN  setup  crosstalk_spine_returns_setup: 14 ends, worst -16.58 ps at u_spine.u_order_queue.next[6]$_DFF_P_/D (slow func 14), pending with -16.58 ps (spine returns and crossings)
  OPEN  masked_rate_random: worst 50.79 against 53.2, pending with 50.79 to 52.52
  OPEN  vru:goals:bench_depth_pixels_per_clock_interleaved: 57.32 to 60.55, median 59.09, over seeds 1 to 256 against 60.8, pending with these figures, stated in 4 documents
  PASS p2_unbuilt: 4 slices, 78 requests, P2_ERRORS 56, then 6 after a clear
  PASS p2_unbuilt: 6 slices, 56 requests, P2_ERRORS 38, then 6 after a clear

Every other own check passed.
The crosstalk bound is open on the same 5 class keys as in release 1.6, each under its row, and no met key misses.
