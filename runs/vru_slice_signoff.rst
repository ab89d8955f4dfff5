Slice sign-off
==============

Release 1.7
-----------

The slice of release 1.7 is release 1.6's, since no RTL, constraint or layout script changed; its routed DEFs before and after the spare stage are identical to the working tree's.
The working tree's whole run gave SIGNOFF PASS with 30 checks, ``lock`` among them, and the clean clone's release run 29 without ``lock`` (runs/release_1_7.rst), with every figure as in release 1.6::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS vru_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.6
-----------

The slice of release 1.6 is release 1.5's: the changed pass-two test synthesizes to the same netlist at eight slices, and the routed DEFs before and after the spare stage are identical to a rebuild of release 1.5.
The working tree's whole run gave SIGNOFF PASS with 30 checks, ``lock`` among them, and the clean clone's release run 29 without ``lock`` (runs/release_1_6.rst), with every figure as in release 1.5::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS vru_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5
-----------

The slice of release 1.5, release 1.4's routed slice with its 34 spare groups, was signed off in the working tree.
Setup at SS is +17.6 ps and hold +6.8 ps at FF (+7.4 ps in release 1.4), power 69.0 mW and IR drop 0.16% over the sustained window.
The ``[frozen]`` table against the routed slice before the stage passed: 476 cells added, the 510 spares less the 34 tie-high cells, which connect to no net, none removed, moved or resized, 66 nets routed.
The run's verdicts::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  bench        4 of 4 items passed
  PASS  coverage     3 of 3 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  frozen       3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed
  SIGNOFF PASS vru_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4
-----------

The slice of release 1.4 was signed off in the working tree (``signoff run signoff/vru_slice.toml``).
Setup at SS is +17.6 ps on the rasterizer's walk adders (+29.7 ps in release 1.3), hold +7.4 ps, power 68.9 mW and IR drop 0.16% over the sustained window.
The run failed only ``record``, whose figures moved with the scan exceptions (5 exceptions over 13,426 ends, 36,278 ends timed); the rows were then written with ``make signoff-record``.
The run's verdicts::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  grid         7 of 7 items passed
  PASS  structure    6 of 6 items passed
  PASS  crossings    3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  macros       11 of 11 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       18 of 21 items passed
  SIGNOFF FAIL vru_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3
-----------

``make signoff`` ran the whole run of the slice of release 1.3 in the working tree (``signoff run signoff/vru_slice.toml``), which now counts power and IR drop over the workload's sustained window.
A first run had failed ``record`` alone, on the window's power (68.95 mW against 60.3 mW over the whole run) and the new figures, which were then recorded.
Setup at SS is +29.7 ps, hold at FF +7.7 ps, IR drop 0.15%.
The run's verdicts, each check with its items::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  grid         7 of 7 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  macros       11 of 11 items passed
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed
  SIGNOFF PASS vru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run on the final top
--------------------

The slice of commit cfb9e6b was run whole again (``--record``) before the top of commit 10a8108, since its bench file list had gained the lockup latch and the top's levels check needs the slice's run on the same GDS and RTL.
It gave SIGNOFF PASS with 28 checks and the same figures: setup +3.5 ps, hold +0.4 ps, power 175.46 mW, IR 0.31%.

Third pass, with derived port budgets
-------------------------------------

``signoff run signoff/vru_slice.toml --record`` ran whole on the slice routed from commit ``bc5e36c``, whose SDC carries the port budgets derived from the routed top (the record of the slice budgets).
It gave SIGNOFF PASS, with 27 checks passed and frozen, antenna, rebuilt, levels, goals, faults and record not applicable, and recorded its figures in ``runs/signoff.csv``.
A run on the slice of the first derived budgets was stopped after its slack check had failed on hold in ``shift`` (-8.7 ps at SS on ``rst_n``, whose derived earliest time of 50 ps was above the flat 0 that ``shift`` keeps).

Lines of the passing run::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS vru_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================  ================  ==================
Figure                  Second pass       Third pass
======================  ================  ==================
Setup slack at SS       +20.8 ps          +3.5 ps (``rst_n``, budget 565 ps)
Hold slack at FF        +5.4 ps           +0.4 ps (``bcast_data[9]``)
IR drop                 0.28%             0.31%
Clock latency (mean)    201.0 ps          195.8 ps
Clock skew              21.8 ps           17.7 ps
Port register skew      not recorded      7.5 ps (limit 35.7 ps)
Power                   174.7 mW          175.5 mW
Utilization             62.7%             63.1%
======================  ================  ==================

The derived budgets ask more of the slice on ``rst_n`` (565 ps against 400 ps) and ``bcast_data`` (490 ps), so setup and hold are thinner than on the flat budgets.

Second pass
-----------

``signoff run signoff/vru_slice.toml --record`` ran whole on the slice routed from commit ``94ac53d`` (``make slice-layout slice-views``), with the power grid of the tile-buffer macro straps and M5 straps at 1.35 um.
It gave SIGNOFF PASS, with 27 checks passed and frozen, antenna, rebuilt, levels, goals, faults and record not applicable.

An earlier whole run on the grid before that change failed only ir and crossings (and record, with no row yet)::

  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 1476 crossings with no [[crossing]] entry: slice_id[2] (asynchronous) to u_tile_buffer.g_slot[1].read_pending (clk)
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.667 % (at most 0.5), 11.7 mV at u_tile_buffer.g_slot[0].g_lane[2].u_ram.u_macro (56.77, 9.648)
        fail drop/VSS: 1.729 % (at most 0.5), 12.1 mV at u_tile_buffer.g_slot[1].g_lane[4].u_ram.u_macro (129.665, 8.88)

``slice_id`` is now listed as a static input, and the grid was changed as the record of the IR-drop work describes.
A second whole run between those two was made on a stale final DEF (the GDS step had not been run after the views), and failed lvs and drc with 1,080,228 wires missing from the GDS and ir with the old figures; it is not counted.

Lines of the passing run::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 40 of the die's 198 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS vru_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================  ================  ==================
Figure                  Before the grid   Passing run
======================  ================  ==================
Setup slack at SS       +29.7 ps          +20.8 ps
Hold slack at FF        +5.4 ps           +5.4 ps
IR drop                 1.73%             0.28%
Clock latency (mean)    192.3 ps          201.0 ps
Clock skew              24.8 ps           21.8 ps
Clock slew              28.7 ps           31.3 ps
Power                   174.5 mW          174.7 mW
======================  ================  ==================

Paths through the macros and the macros' power rest on typical-only views and are estimates.
DRC ran on 40 of the die's 198 windows, as the command draws them.
