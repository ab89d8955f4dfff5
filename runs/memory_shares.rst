Memory enable shares and power at the sustained rate
====================================================

Each memory port of a slice is clocked only in the clocks in which its enable is asserted (``rclk`` by the read enable, ``wclk`` by the write enable, the list memory's ``clk`` by its chip enable), so the placeholder memory models charge power in proportion to the share of clocks with the enable asserted.
Sign-off takes the slice's activity from slice 0 of the testbench's ``+test=workload`` run and averages it over the whole run, 36,415 cycles (26,000.7 ns) that hold reset, the sustained bins, the interleaved bins and the drain.
The sustained window is the part of that run over which ``depth_pixels_per_clock`` (63.97) is measured: from the link transfer of the first primitive of bin 24 to that of the last primitive of the sixteen-primitive bins, which are transfers 384 and 1,535 of the run, or 2,303 clocks from 792.183 ns to 2,436.525 ns.

Method
------

``make memory-shares`` repeats the workload run in Verilator with sign-off's seed and a probe module that takes every memory enable of slice 0, the depth test's stamp inputs, the read and write causes of the tile buffer and the link handshake at each falling clock edge into a VCD.
``flow/power/memory_shares.py`` finds the window from the recorded link transfers and refuses to count unless the transfers give the run's own window length (``workload window: 2303 cycles``); it also takes the window as two times or as two FIGURE names of the run (``--from-ns``, ``--to-ns``).
The flow's own simulator draws other random traffic from the same seed (36,706 cycles and an interleaved rate of 58.64), so the run is made in Verilator, as sign-off makes it.
The rerun printed exactly the lines of sign-off's activity run (36,415 cycles, 16,778 transfers, 18,711 stall cycles), and its whole-run shares equal the high shares of the same macro pins in sign-off's activity file (``ren_in`` 17.80%, ``wen_in`` 5.96%, ``ce_in`` 1.09% for slot 0, lane 0 and list 0).
The windowed activity of the sign-off power run below gives 25.53%, 10.20% and 1.56% on those pins, which are again the script's figures.

``make memory-shares-selftest`` feeds the count a missing trace, a trace cut off in its header, a run log whose window is one cycle longer than the transfers give, and the window FIGURE names that the bench does not print yet; each stops the count with exit code 2::

  memory-shares: can't read build/power_window/selftest/none.vcd: No such file or directory
  memory-shares: build/power_window/selftest/cut.vcd: no header end, not a VCD
  memory-shares: transfers 384 to 1535 span 2303 cycles, the run's window 2304
  memory-shares: build/power_window/trace/run.log prints no FIGURE depth_window_from_ns

Shares
------

Shares of slice 0's clocks with the enable asserted, from ``make memory-shares`` (``build/power_window/shares``).
The write enables are per lane, and their range over the eight lanes is given; the read enable is common to the eight lanes of a slot.

===================================  ===============  ===============  ===============  ===============  ===============
Port                                 Sustained        Whole run        Before the       After the        Drain
                                     window                            window           window
===================================  ===============  ===============  ===============  ===============  ===============
Clocks                               2,303            36,416           1,110            32,533           470
Tile buffer, slot 0, ``ren_in``      25.53%           17.80%           21.53%           17.11%           18.72%
Tile buffer, slot 1, ``ren_in``      24.92%           16.93%           16.85%           16.61%           0%
Tile buffer, slot 0, ``wen_in``      10.12 to 10.59%  5.95 to 6.13%    16.04 to 16.67%  5.26 to 5.47%    7.23 to 8.09%
Tile buffer, slot 1, ``wen_in``      9.55 to 10.16%   5.62 to 5.82%    14.77 to 15.23%  5.09 to 5.30%    0%
Survivor list, slot 0, ``ce_in``     1.56%            1.09%            0.90%            1.04%            2.98%
Survivor list, slot 1, ``ce_in``     1.39%            1.07%            0.72%            1.07%            0%
===================================  ===============  ===============  ===============  ===============  ===============

"After the window" runs to the last link transfer, through the rest of the sustained bins and the interleaved bins; the drain follows it.
The trace holds one rising edge more than the bench's cycle count, at the ``$finish`` time, which sign-off's run also spans.

Why the shares are low
----------------------

The design's estimate of about 62% reads and 56% writes a slot for sustained pass one counts a read of every lane for every stamp of pass one, one stamp a clock, plus 32 resolve reads and about 32 pass-two reads a bin, over two bins of 256 stamps.
The depth test reads a slot only for a stamp with at least one covered pixel, and writes only the covered lanes that pass.
The sustained workload's primitives are triangles in a box of 4 by 4 stamps, and of the 2,303 stamps that slice 0 walked in the window, 1,716 (74.5%) had no covered pixel, 559 had some and 28 had all eight.
Pass one therefore reads slot 0 on 279 clocks of the window (12.1%) instead of about half of them, resolve adds 160 (6.9%) and pass two 149 (6.5%), 25.5% in all.
Writes follow 2.25 covered, passing lanes a read stamp (628 lane writes for 279 stamps) and the resolve write-back, 10.4% in all.
Slice 0 has a stamp in every clock of the window, so idle clocks play no part there.

The whole run falls from 25.5% to 17.8% mainly because 32,533 of its 36,416 clocks come after the window, in the interleaved phase, whose bins hold 32 to 48 primitives.
Pass one reads there at the window's rate (12.4% of clocks), but resolve and pass two, 32 reads each a bin, take only 2.4% each, since a bin has two to three times as many stamps, and 1,781 clocks (5.5%) have no stamp.
Before the window, reset, clearing, the round-trip measurement and the warm-up bins (1,110 clocks, 419 of them without a stamp) read slot 0 on 21.5%, and the drain (470 clocks, 392 without a stamp) reads slot 0 on 18.7% and slot 1 never.
At the window's share the whole run would hold 9,297 reads of slot 0 instead of 6,481; of the 2,816 missing, the interleaved phase accounts for 2,739, the start for 44 and the drain for 32.
Over the whole run 25,150 of the 33,824 stamps (74.4%) had no covered pixel, so coverage lowers both figures alike.

Power and IR drop over the window
---------------------------------

The window draws more than the whole-run average, so power and IR drop were measured over it by sign-off's own ``power`` and ``ir`` checks, on the routed slice and top of release 1.1.1, from copies of the configurations in ``build/power_window`` with these keys added::

  # slice (vru_slice_window.toml)
  [power]
  from_ns = 792.183
  to_ns = 2436.525

  # top (vru_window.toml)
  [power]
  from_ns = 792.183
  to_ns = 2436.525
  macro_mw.vru_slice = 68.575

Without ``macro_mw.vru_slice`` the top counts each slice with the 60.32 mW of the slice's own whole-run sign-off, so the slice's window figure is given explicitly.

==================================================  ==================  ==================
TT, 714 ps, estimates                               Whole run           Sustained window
==================================================  ==================  ==================
Slice                                               60.3 mW             68.6 mW
Slice's memories, of that                           42.7 mW             50.0 mW
Slice, memories at the estimate alone               43.8 mW             44.7 mW
Top's own cells                                     28.7 mW             30.1 mW
Block, eight slices and the top's cells             511.3 mW            578.7 mW
Block, memories at the estimate alone               379.4 mW            388.1 mW
IR drop in a slice, VDD / VSS (limit 0.5%)          0.148% / 0.140%     0.156% / 0.148%
IR drop at the top, sign-off, VDD / VSS             1.77% / 1.71%       2.01% / 1.94%
IR drop at the top, power spread, VDD / VSS         0.51% / 0.57%       0.59% / 0.67%
==================================================  ==================  ==================

The whole-run figures are those of the release 1.1.1 sign-off runs (``build/signoff/vru_slice``, ``build/signoff/vru``), of ``make memory-estimate`` and of ``make top-ir-spread`` on them; the slice's power was made again by ``signoff run signoff/vru_slice.toml --only power`` into ``build/power_window/slice_whole`` and came out the same, 60.323 mW.
The window figures come from ``--only power,ir`` runs into ``build/power_window/slice_window`` and ``build/power_window/top_window``, from ``flow/power/memory_estimate.py`` on those two runs (``build/power_window/memory_estimate``), and from ``make top-ir-spread`` with ``TOP_IR_SLICE_RUN`` and ``TOP_IR_TOP_POWER`` pointed at them (``build/power_window/top_ir_spread``).
Every limit is still met over the window.
The top's sign-off drop, which draws each slice's power from its pin centres, comes closest, at 2.01% of 2.5% (top's report, then the slice's)::

  drop/VDD: 2.013 % (at most 2.5), 14.1 mV at g_slice[6].u_slice (780.732, 42.477)
  drop/VSS: 1.939 % (at most 2.5), 13.6 mV at g_slice[5].u_slice (562.956, 161.757)
  drop/VDD: 0.156 % (at most 0.5), 1.09 mV at rebuffer4192 (131.328, 20.79)

Every figure rests on the kit's placeholder memory models with the specification's estimate of 1.2 mW a tile-buffer macro and 3.5 mW a list macro added, and is an estimate.
The placeholder memory power rises from 16.5 mW to 23.8 mW a slice with the shares, while the 26.2 mW of the specification's estimates does not follow activity, so the window adds 13.7% to the slice and 13.2% to the block as sign-off measures them, and only 2.1% to the slice and 2.3% to the block with the memories at the estimate alone.

Sign-off over the window
------------------------

The slice's configuration of release 1.1.1 stays as it is.
The top of release 1.2 is signed off over the window with these keys in ``signoff/vru_eco.toml``::

  [power]
  from_ns = "depth_window_from_ns"
  to_ns = "depth_window_to_ns"
  macro_mw.vru_slice = 68.575

The patched bench prints the two bounds in ``test_workload``, beside the ``workload window`` line, from the simulation times of the window's first and last link transfers::

  FIGURE depth_window_from_ns 792.183
  FIGURE depth_window_to_ns 2436.525

Sign-off records them as ``bench_depth_window_from_ns`` and ``bench_depth_window_to_ns``, and its power check on the ECO's top counts the activity from 792.183 to 2,436.53 ns and gives 578.8 mW, with 2.01% and 1.94% of IR drop (runs/eco.rst).
``macro_mw.vru_slice`` must follow the slice: it is the slice's power over the same window (``build/power_window/slice_window``), and it has to be measured again whenever the slice or the bench changes.
A later release of the slice can take the same ``from_ns`` and ``to_ns``, and the top can then drop ``macro_mw.vru_slice``, since it takes each slice's power from the slice's own run by default.

Not run
-------

The slice's whole sign-off was not run over the window, only its ``power`` and ``ir`` checks; the top's figures in the table above are those of the release 1.1.1 top, and the ECO's top gave the same power and drop in its own sign-off.
The window's power was not measured on the other seven slices; they take slice 0's figure, as sign-off does for the whole run.
Glitch power is left out, as in sign-off, because the activity comes from a run without cell delays.

Slice and top over the same window
----------------------------------

From release 1.3 the slice's own sign-off counts power and IR drop over the sustained window too, with the same keys as the top's configuration::

  [power]
  from_ns = "depth_window_from_ns"
  to_ns = "depth_window_to_ns"

The slice's bench is the top's ``+test=workload`` run, which prints both bounds, so both levels count exactly the same clocks.
The window draws more than the whole run (the table above), and the slice's limits are therefore judged at the higher figure.

The top no longer carries a typed ``macro_mw.vru_slice``.
``make slice-power`` reads ``power_mw`` and the counted window from the ``report.json`` of the slice's sign-off run (``build/signoff/vru_slice``, or ``SLICE_POWER_RUN``) and writes ``build/power/slice_window.toml``, whose first line names the run, its verdict and the commit::

  # power_mw of vru_slice over 792.183 to 2436.53 ns from build/power/slice_run/report.json (PARTIAL), written at commit 4dcb969
  [power]
  macro_mw.vru_slice = 68.575

The top's configuration includes that file through the variable ``slice_power``, which ``make signoff-top`` sets with ``-D slice_power=build/power/slice_window.toml``.
Included files add up, so the generated ``[power]`` key joins ``from_ns`` and ``to_ns`` of the top's own ``[power]``, and a key that both set to different values stops the run.
A missing include stops every check with ``SIGNOFF ERROR``, ``signoff validate`` included, and ``include`` takes no wildcard.
The variable's default is therefore ``/dev/null``, an empty file, so that a clean clone's CI (``--only lock,design,bench,coverage,mutants``) and ``signoff validate`` run before the slice has been signed off.
Without the generated file sign-off charges each slice the power of its own run, which is now the same window's, so the default cannot charge a whole-run figure either.
``signoff run signoff/vru.toml --only lock,design`` passed with the default (``build/try/top_design``).

The script stops with exit code 2 and writes nothing on a missing or cut report, a missing ``power_mw`` or one that is no number, a power check that did not pass, a power check that counted the whole run, and a window other than the bench's ``depth_window_from_ns`` and ``depth_window_to_ns`` where a whole run records them.
``make slice-power-selftest`` feeds it each of these and then checks that the top's configuration, with the good file included, passes ``signoff validate``.

=========================================  ==============================  ==============================
Slice, sustained window, TT                Release 1.1.1 slice             This tree's slice
=========================================  ==============================  ==============================
Power                                      68.575 mW                       68.575 mW
Memories, of that                          50.0 mW                         50.03 mW
IR drop, VDD / VSS (limit 0.5%)            0.156% / 0.148%                 0.156% / 0.148%
=========================================  ==============================  ==============================

The right-hand column comes from ``signoff run signoff/vru_slice.toml --only power,ir --out build/power/slice_run``, on the slice that ``make slice-layout slice-views`` built from commit ``2a83399``, run from the working tree at commit ``bc0c48b`` with the ``[power]`` keys that commit ``90fe5aa`` adds.
The check counted the window that the keys name::

  PASS  power        3 of 3 items passed, 880 s
          note: activity is counted from 792.183 to 2436.53 ns of the run's 26000.7
  PASS  ir           2 of 2 items passed, 980 s
  drop/VDD: 0.156 % (at most 0.5), 1.09 mV at rebuffer4192 (131.328, 20.79)

The figures, and the worst point of the drop, are those of the window run on the slice of release 1.1.1.
The next whole run of the slice will record 68.6 mW in place of 60.3 mW, more than the record check's 2%, so ``runs/signoff.csv`` must be recorded again with that run.
The top's sign-off with the generated file was not run, and neither was ``make top-ir-spread`` with it, since both need the top's power run.
