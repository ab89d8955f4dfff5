Top static IR drop with the slices' power spread
================================================

The top's static IR drop is limited to 2.5% of the 0.7 V supply (17.5 mV) on each rail, the slices holding a share of 0.5% of their own.
The sign-off's ``ir`` item at the top draws each slice's whole power from the centres of its sixteen M6 supply pin rectangles, so about 16 mA enters the grid at each of sixteen points on one vertical line through the slice.
No legal grid brings that model under 2.5% (the best found gave about 5.2% on VDD and 5.0% on VSS), while the slice itself spreads its current over the full 210.6 um of each strap.
The item therefore stays open in a row whose reason starts with ``tool:``, and ``make top-ir-spread`` stands in for it.

Method
------

``make top-ir-spread`` runs ``flow/power/top_ir_spread.py``, which prepares the inputs and starts one session of ``flow/power/top_ir.tcl`` for each rail in the layout tool, on 4 threads each.

The slice's power map is built from the slice's sign-off run.
Each instance takes its power from the run's ``power/instances.tsv``, and each memory adds the estimate of ``power.macro_mw`` in the slice's limits, as the sign-off's own total does.
The instances are placed from the run's ``layout/final.def`` and spread by area over a grid whose rows are the bands halfway between the M6 straps of the rail and whose columns are 1.35 um long (the pitch of the top's M7 straps over the slices).
A slice then holds 16 straps of 156 pieces on each rail.
The map must add up to the slice run's ``power_mw`` within 1%, and the check refuses to run otherwise.

In the top every piece becomes a 0.288 um tap cell on the slice's M6 pin strap, with the piece's power, and the slice instance itself draws nothing.
The solver treats the slice's pin rectangles as M6 metal, so each tap's current runs along its strap to the nearest V6 array, as it does in the slice.
The top's own cells take their power from the top's sign-off run (``build/signoff/vru/power``, or the folder given by ``TOP_IR_TOP_POWER``).
The bumps are those of ``signoff/vru.bumps.toml``, each a 1.6 um source centred 0.8 um left of its point, and every bump must land on an M9 strap of its own rail.
The layer resistances are those of the sign-off's static IR script, and the limit is read from ``signoff/vru.limits.toml``.

==========  ==================================================================
Exit code   Meaning
==========  ==================================================================
0           both rails within the limit
1           a rail over the limit
2           an input missing or unparsed, a bump off its rail's straps, a power table that does not fit the layout, or a session that did not finish
==========  ==================================================================

Results on the final top
------------------------

The figures are from the top rebuilt with the widened M8 and M9 mesh and the 1.35 um M7 straps over the slices (``build/vru/final.odb``), the slice's last sign-off run before that rebuild (175.5 mW a slice), and the top's own cells from the sign-off's power run on that top (31.8 mW over 55,464 cells, every one found in the layout); the whole sign-off run of the top (runs/vru_signoff.rst) gave the same::

  VDD worst 1.75 % of 0.7 V, 12.3 mV at (536.6, 201.9) on strap of g_slice[5].u_slice; limit 2.5 %: pass
  VSS worst 1.99 % of 0.7 V, 13.9 mV at (318.9, 202.3) on strap of g_slice[3].u_slice; limit 2.5 %: pass

Both worst points lie in the north row of slices, on the strap nearest the die's top edge, where the tile-buffer memories of the flipped slices draw most of the slice's current and the nearest bumps are about 20 um below.
The average drop is 2.4 mV on VDD and 2.1 mV on VSS.
Pieces of 2.7 um gave 1.83% and 1.99%, so the result does not hang on the piece length.
Both rails take about 12 s together.

==============================================  ===============  ==================
Drop, VDD / VSS                                 Previous top     Final top
==============================================  ===============  ==================
Sign-off ``ir`` (whole power at pin centres)    19.33% / 19.25%  5.13% / 4.95%
This check                                      13.77% / 12.13%  1.75% / 1.99%
==============================================  ===============  ==================

The previous top is the layout that the sign-off measured at 19.33%, with its own bump file, and the check was run on it for comparison only.

Self-test
---------

``make top-ir-spread-selftest`` runs the check three times on the final top:

* with the bump file cut to one bump a rail, the check exits 1 (834% on VDD, 696% on VSS);
* with every bump moved 3.125 um in x, onto the straps of the other rail, it exits 2 because all 720 bumps of each rail lie off its M9 straps;
* with a power folder that does not exist, it exits 2 before any session starts.

Not covered
-----------

The check is static.
Dynamic drop, the decoupling of the cells and the resistance of the bumps and package are left out.
The power is that of the typical corner on one workload (test ``workload``, mode ``func``), with activity from a simulation without cell delays.
The slice's map comes from its own run, on the slice's own testbench, so every copy of the slice carries the same map whatever the top feeds it.
The drop inside the slice below its M6 pins is the slice's own check and is not added here.
Current density on the supply wires is not checked.

Window map
----------

The top's sign-off counts power over the sustained window of the workload run, and from release 1.3 the slice's sign-off counts the same window (Memory enable shares and power at the sustained rate, section Slice and top over the same window).
The slice's map from ``build/signoff/vru_slice`` is therefore the window's map, and both levels count the same clocks.
Before, the check spread each slice's whole-run map (60.3 mW) under the top's cells over the window.

The check now reads the window of each run from the note of its power check (``activity is counted from 792.183 to 2436.53 ns``) in the slice run's ``report.json`` and in the top run's, given by ``TOP_IR_TOP_REPORT`` and by default beside ``TOP_IR_TOP_POWER``.
It stops with exit code 2, before any session starts, when either run counted the whole run or the two windows differ by more than 1 ps::

  top-ir-spread: cannot run: the slice's map counts the whole run, the top's power 792.183 to 2436.53 ns

The slice run's ``power_mw`` stays the total that the map must reach within 1%.
On the slice built in this tree the window's map holds 68.6 mW on each rail, 16 straps of 156 pieces, from ``build/power/slice_run``.

``make top-ir-spread-selftest`` adds a fourth case, the slice run's report with the window note taken out, which must stop the check.
The check and its self-test were not run on the top of this tree, which has no power run of its own yet.
The window case was run by hand with the slice run's report standing in for the top's, and the check printed ``power window: 792.183 to 2436.53 ns at both levels`` and stopped only at the missing power table.
