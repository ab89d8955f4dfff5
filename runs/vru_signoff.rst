Top-level sign-off
==================

Release 1.7
-----------

The top of release 1.7 is release 1.6's, since no RTL, constraint or layout script changed; its routed DEF is identical to the working tree's.
The working tree's whole run gave SIGNOFF OPEN with 29 checks passed, ``lock`` among them, and the clean clone's release run gave the same verdicts without ``lock`` (runs/release_1_7.rst).
Every figure is release 1.6's, and the M4.W.3 row, tried again, gave the same 5,704 markers.
The goal's row now gives the interleaved rate over seeds 1 to 256::

  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 5704 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (508.74, 8.11) in vru, (507.01, 8.11) in vru, (507.23, 8.11) in vru and 5701 more; stock blocks have none [open: tool: ...]
  OPEN  goals        4 of 5 items passed
        fail bench_depth_pixels_per_clock_interleaved: 59.93 (at least 60.8) [open: 57.32 to 60.55 pixels a clock, median 59.09, against 60.8 over seeds 1 to 256 of the workload run's 380 interleaved bins of 32 to 48 primitives, and no seed of them meets it (make interleaved-rate; 59.93 at seed 1, the seed of sign-off's bench): ...]
  PASS  record       22 of 22 items passed
  SIGNOFF OPEN vru (not signed off): 29 passed; open: drc, goals; not applicable: antenna, rebuilt, faults

Release 1.6
-----------

The top of release 1.6 is release 1.5's, since the pass-two change leaves both levels' netlists unchanged at eight slices; its routed DEF is identical to a rebuild of release 1.5.
The working tree's whole run gave SIGNOFF OPEN with 29 checks passed, ``lock`` among them, and the clean clone's release run gave the same verdicts without ``lock`` (runs/release_1_6.rst).
Every figure is release 1.5's, ``equiv`` and ``rtl`` passed against the changed RTL, and the M4.W.3 row, tried again, gave the same 5,704 markers.
The goal's row now gives the interleaved rate over seeds 1 to 8::

  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 5704 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (508.74, 8.11) in vru, (507.01, 8.11) in vru, (507.23, 8.11) in vru and 5701 more; stock blocks have none [open: tool: ...]
  OPEN  goals        4 of 5 items passed
        fail bench_depth_pixels_per_clock_interleaved: 59.93 (at least 60.8) [open: 58.52 to 59.93 pixels a clock against 60.8 over seeds 1 to 8 of the workload run's 380 interleaved bins of 32 to 48 primitives, so that no seed meets it (make interleaved-rate; 59.93 at seed 1, the seed of sign-off's bench): ...]
  PASS  record       22 of 22 items passed
  SIGNOFF OPEN vru (not signed off): 29 passed; open: drc, goals; not applicable: antenna, rebuilt, faults

Release 1.5
-----------

The top of release 1.5, release 1.4's routed top with its spare groups and pair 1's tap root, was signed off in the working tree after the slice's own whole run and ``make slice-power`` (69.0 mW over the window).
Setup at SS is +22.7 ps and hold at FF +7.7 ps, power 585.1 mW and IR drop 2.03% over the sustained window, and the same 5,704 M4.W.3 markers lie over the slices' memories (the ``tool:`` row).
The ``[frozen]`` table against the top before the stage passed: 812 cells added, the 870 spares less the 58 tie-high cells, which connect to no net, none removed or moved, one resized, 105 nets routed.
The run was open on the interleaved goal and the M4.W.3 row, as release 1.4's.
The run's verdicts::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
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
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  frozen       3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  OPEN  drc          3 of 4 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        4 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed
  SIGNOFF OPEN vru (not signed off): 29 passed; open: drc, goals; not applicable: antenna, rebuilt, faults

Release 1.4
-----------

The top of release 1.4 was signed off in the working tree (``signoff run signoff/vru.toml -D slice_power=build/power/slice_window.toml``), after the slice's own whole run and ``make slice-power`` (68.9 mW over the window).
Setup at SS is +22.0 ps and hold at FF +7.7 ps, power 584.0 mW and IR drop 2.02% over the sustained window, and 5,704 M4.W.3 markers lie over the slices' memories (the ``tool:`` row).
The run was open on the interleaved goal and the M4.W.3 row, as release 1.3's, and failed ``record``, whose figures moved with the scan exceptions (5 exceptions over 8,402 ends, 31,506 ends timed, setup +22.0 ps), and ``levels``, which read the slice's run; both levels' rows were then written with ``make signoff-record``.
The run's verdicts::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  OPEN  drc          3 of 4 items passed
  FAIL  levels       0 of 1 items passed
  OPEN  goals        4 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       18 of 22 items passed
  SIGNOFF FAIL vru (not signed off): 26 passed; failed: levels, record; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults

Release 1.3
-----------

``make signoff`` ran the whole run of the top of release 1.3 in the working tree (``signoff run signoff/vru.toml -D slice_power=build/power/slice_window.toml``), after the slice's own whole run gave SIGNOFF PASS and ``make slice-power`` took its window power of 68.9 mW.
A first run had failed slack on one input (``p2_req[23]``, hold -0.3 ps at FF), ``levels`` and ``record``; the ECO's input hold padding was raised and the figures recorded before this run.
Hold at FF is +2.5 ps, power 584.5 mW and IR drop 2.02% over the sustained window, and 6,058 M4.W.3 markers lie over the slices' memories (the ``tool:`` row).
The run's verdicts, each check with its items::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  drc          3 of 4 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        4 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed
  SIGNOFF OPEN vru (not signed off): 28 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults

Final run
---------

``signoff run signoff/vru.toml --record`` ran whole on the top of commit ``10a8108`` (scan chains through the slices in the RTL, a clock tree bound of 12 ps, the widened top grid, routed, then the ECO stage) on the slice of commit ``cfb9e6b``, after the slice's own whole run gave SIGNOFF PASS with 28 checks.
It gave SIGNOFF OPEN: 26 checks passed, and every check that failed stands in ``signoff/pending``::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  PASS  power        3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 5.1339 % (at most 2.5), 35.9 mV at g_slice[6].u_slice (780.732, 42.477)
        fail drop/VSS: 4.9549 % (at most 2.5), 34.7 mV at g_slice[5].u_slice (562.956, 161.757)
  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 6058 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
  OPEN  goals        3 of 4 items passed
        fail bench_depth_pixels_per_clock_interleaved: 59.93 (at least 60.8)
  SIGNOFF OPEN vru (not signed off): 26 passed; open: ir, drc, goals

Figures: setup 0.0 ps (a lockup latch that borrows into its low phase), hold +11.5 ps, power 1,435.5 mW, die 185,120 um2 (the locked outline goal holds), 27,461 synthesized cells, 29 of 30 mutants and 18 of 20 in control logic caught.
The equivalence and RTL items on the slices' scan inputs passed once the chains ran through the slices in the RTL (runs/top_scan_rtl.rst).
Power and IR ran at the top once the locked limits dropped the memories' table; the IR item counts each slice on the centre line of its pins, and the spread figures stand in (runs/top_ir_spread.rst).
``make top-drc-markers`` holds all 6,058 M4.W.3 markers to the memories inside the slices.

Run of the top of commit 130123c
--------------------------------

``signoff run signoff/vru.toml --record`` ran whole on the top of commit ``130123c`` (timed in its flow by the slices' budget views, routed, then the ECO stage) on the slice of commit ``cfb9e6b``, after the slice's own run gave SIGNOFF PASS.
It gave SIGNOFF OPEN: 23 checks passed, and every check that failed stands in ``signoff/pending``::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  equiv        5 of 6 items passed
  OPEN  rtl          5 of 6 items passed
  OPEN  power        0 of 1 items passed
  OPEN  ir           0 of 1 items passed
  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 6063 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (507.01, 8.11) in vru, ...
  OPEN  goals        2 of 3 items passed
  SIGNOFF OPEN vru (not signed off): 23 passed; open: equiv, rtl, power, ir, drc, goals

The runs before it, on the tops of commits bc5e36c and b321de9, failed slack and electrical::

  fail hold/func/FF: -0.00244 ns (at least 0), pri_data[296] to u_spine.u_link_decode.skid_data[296]$_DFFE_PP_/D; 18 of 19884 endpoints miss
  fail slew/func/SS: 6 pins over; worst load_slew624/A 0.3201 ns (at most 0.32), rebuffer5887/A 0.3201 ns (at most 0.32)

The slew misses lay on the scan enable's buffer tree, which the case analysis on ``scan_en`` in both modes hid from the flow's timer, so the flow never repaired it; the ECO times that tree free against a 290 ps limit.
The hold misses were the west input ports, which the flow's timer had at +8.4 ps: sign-off's own extraction clocks their capture registers about 11 ps later against the register that the input budgets count from.
The ECO repairs them against inputs that may change 15 ps earlier, with both corners loaded so that hold buffers keep setup, since a first try at FF alone put them on the link decoder's shared inputs and left setup at SS at -57.5 ps.
A run on the top of commit 8fd5880, timed by the slices' own views, gave the same verdict with setup +2.3 ps and hold +8.0 ps, and 6,345 M4.W.3 markers.

===========================  ==================  ==================
Figure                       First run           Final run
===========================  ==================  ==================
Setup slack at SS            -0.96 ps            +19.7 ps
Hold slack at FF             +5.1 ps             +6.7 ps
Clock latency (mean)         564.0 ps            570.4 ps
Clock skew                   45.9 ps             66.6 ps
Port register skew           8.9 ps              16.2 ps
M4.W.3 markers               6,063               6,063
Coverage, lines/branches     100% / 100%         100% / 100%
Mutants caught               29 of 30            29 of 30 (17 of 20 in control)
===========================  ==================  ==================

The deck runs on a random draw of 383 of the die's 1,911 windows, so the count of M4.W.3 markers can move from run to run; ``make top-drc-markers`` finds every one of them over the slices' memories.
Clock skew here counts the top's own registers alone; the clock report of both levels gives the skew that the specification limits.
Power and IR drop did not run, for the reason in ``signoff/pending``.

First run
---------

``signoff run signoff/vru.toml --record`` ran whole on the top routed from commit ``94ac53d`` (``make top-layout``), on the routed slice's views and GDS, after the slice's own run gave SIGNOFF PASS.
It gave SIGNOFF FAIL, with 21 checks passed, and every miss now stands in ``signoff/pending``::

  FAIL  structure    6 of 7 items passed
        fail unread_input: 61 unread inputs not listed under [[allow]] what = "unread_input": p2_req[31], p2_req[32], ...
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.00096 ns (at least 0), sur_ready to u_spine.u_sur_buffer.read_pointer[3]$_DFFE_PP_/D; 1 of 19884 endpoints miss
  ERROR power        0 of 1 items passed
        error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero
  FAIL  equiv        5 of 6 items passed
        fail macros: 64 of 3296 macro inputs differ from the synthesised netlist: g_slice[7].u_slice/scan_in[0], ...
  FAIL  drc          3 of 4 items passed
        fail rule/M4.W.3: 6063 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (507.01, 8.11) in vru, ...
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       10 of 10 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        2 of 3 items passed
        fail bench_depth_pixels_per_clock_interleaved: 59.93 (at least 60.8)

The unread inputs are the reserved bits of the link packet and of the pass-two request, which the interface ignores; they are now listed with that reason, and ``--only structure`` passed on the same layout afterwards.
The power and IR-drop checks did not run: the locked power table gives the tile-buffer and list macros a power at the top, where they are not macros of the layout but lie inside the slices.
The equivalence checks compare the slices' scan inputs, which the top's chains rewire after placement.
The setup miss is one endpoint at SS on the unregistered ``sur_ready`` path, which the flow's own extraction had at +0.12 ps.
The drc markers lie in the top cell and their cause has not been traced.
Not run: flat timing across both levels, and the scan shift simulation.
