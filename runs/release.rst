Release 1.0 run
===============

Release 1.0 is built from commit ``6cf9a58``.
A clean clone of that commit, with ``build/`` an empty folder and an empty ``HOME``, ran these commands in turn on this machine (15 cores, 8 threads a layout step):

==========================  ==========  ================================================================================
Command                     Result      Time
==========================  ==========  ================================================================================
``make signoff``            see below   2,572 s: both levels from synthesis to GDS, the top's ECO stage, the slice's and the top's whole sign-off runs, every own check
``make handoff``            exit 0      38 s
``make signoff-release``    exit 2      2,392 s: slice SIGNOFF PASS; top SIGNOFF FAIL on ``ir``, ``drc`` and ``goals`` alone (below)
``make signoff-selftest``   exit 0      87 s: every own check failed on each of its bad inputs, as it must
``make signoff``, again     exit 0      2,522 s on the built layouts: the same verdicts, figures and own-check results
==========================  ==========  ================================================================================

The first ``make signoff`` ran to its end with no error line in its log, but its exit status was lost: the shell that ran the sequence was stopped by a process kill meant for the run on an earlier clone, whose pattern matched its command line, while ``make`` went on, so the commands after it did not start.
They were started again on the same clone, and ``make signoff`` was run a second time at the end, so that its exit status stands on record.

Both levels came out bit for bit as the layouts of the earlier runs: the slice's final DEF has MD5 ``ca963a8b8a5d662b30e3cf2d1c989c7c`` and the top's ``f5e8b84dc8f14acc839d1dbc3d8b2d75``.
The clone has no locked limits beside it, so the ``lock`` check of each run had nothing to compare (N/A); ``signoff lock`` in the working tree passes.

An earlier clean-clone run of commit ``194c97b`` gave the same verdicts, figures and own-check results, and its ``signoff run --release`` passed the slice and failed the top on ``ir``, ``drc`` and ``goals`` alone.
Reading its hand-off views found a fault in the top's abstract: the supply pins were slivers where the rails meet the die's edge (M1, M2, M6, M7 and M8) and the obstructions covered M8 and M9 as well.
Commit ``6cf9a58`` makes the block's M8 and M9 straps the supply pins and stops the obstructions at M7, and changes nothing that feeds the layouts.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS vru_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN vru (not signed off): 26 passed; open: ir, drc, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's open items, each a row of ``signoff/pending``::

    OPEN  ir     fail drop/VDD: 5.1339 % (at most 2.5), 35.9 mV at g_slice[6].u_slice (780.732, 42.477)
                 fail drop/VSS: 4.9549 % (at most 2.5), 34.7 mV at g_slice[5].u_slice (562.956, 161.757)
    OPEN  drc    fail rule/M4.W.3: 6058 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    OPEN  goals  fail bench_depth_pixels_per_clock_interleaved: 59.93 (at least 60.8)

Release bars (``signoff run --release`` at each level)::

    SIGNOFF PASS vru_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  ir           0 of 2 items passed
    FAIL  drc          3 of 4 items passed
    FAIL  goals        3 of 4 items passed
    SIGNOFF FAIL vru (not signed off): 26 passed; failed: ir, drc, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open row fails, so the top fails on exactly its three rows of ``signoff/pending`` and on nothing else: the two ``tool:`` rows (the IR drop of the slices' power lumped at their pin centres, and the M4.W.3 markers over the memories inside the slices) and the interleaved rate's goal.

Figures of the sign-off runs::

    vru_slice: bench_depth_pixels_per_clock=63.97 bench_depth_pixels_per_clock_interleaved=59.93 bench_p2_round_trip_cycles=10
      synth_cells=40968 die_area_um2=18268 core_area_um2=17627 cell_area_um2=8011.9 wire_length_um=3.5784e+05 power_mw=175.46
      period_ns=0.714 setup_slack_ns=0.003522 hold_slack_ns=0.00043 timed_endpoints=47588 exceptions=4 excepted_endpoints=1984
    vru: bench_depth_pixels_per_clock=63.97 bench_depth_pixels_per_clock_interleaved=59.93 bench_p2_round_trip_cycles=10
      bench_long_bin_stall_cycles=102 synth_cells=27461 die_area_um2=1.8512e+05 cell_area_um2=6980 wire_length_um=7.2159e+05
      power_mw=1435.5 period_ns=0.714 setup_slack_ns=0 hold_slack_ns=0.011546 timed_endpoints=39868 exceptions=2

The slice's IR drop was 0.30857% on VDD (2.16 mV) and 0.28471% on VSS (1.99 mV), against its 0.5%.
The top's setup slack of 0.0 ps is at a lockup latch that borrows into its low phase.

Own checks
----------

Every own check of ``make signoff`` passed:

=====================  ===============================================================================================
Check                  Result line
=====================  ===============================================================================================
``reset-xcheck``       PASS reset_xcheck: no unknown in 400 cycles after reset
``scan-shift``         PASS, slice: 8 chains of 1,422 or 1,423 flops, 91,024 stage values checked; top: 8 chains of 12,409 to 12,418 flops and 8 lockup latches each, 794,832 stage values checked
``layout-metrics``     SLVT 7.40% slice, 0% top, 6.51% assembled; hold buffers 3.04% slice, 6.32% top (over the 5% design target, under the 7% limit); slice utilization 63.10%; channels 5.016 um with no cell
``flat-timing``        setup -0.00 ps at SS ``func`` (a borrowing latch; +11.5 ps at inputs, +32.6 ps at outputs), hold +18.85 ps at SS and +5.60 ps at FF, no unannotated loaded driver
``clock-report``       latest arrival 605.6 ps at SS (limit 650), skew in each slice 18.1 ps SS and 14.4 ps FF (limit 60), port registers against stations -22.1 to +10.1 ps, no station pair beyond 25 ps; every limit met
``budget-check``       PASS slice budgets: 15 ports of every slice within the budgets of the slice's SDC
``top-drc-markers``    PASS drc markers: 6058 markers of M4.W.3 all lie over the 18 memories of 8 slices, and the slice's own run has none
``top-ir-spread``      VDD worst 1.75% of 0.7 V (12.3 mV), VSS worst 1.99% (13.9 mV), limit 2.5%: pass
=====================  ===============================================================================================

Hand-off views
--------------

``make handoff`` wrote the views listed in the integration notes with this manifest::

    # built from commit 6cf9a58d6f79097b50442bbea70fc4d318247f76
    db9348a8fb55c7902936eedef2d44b4d66a81d6d77eff5fd768c52e34fc4aa32  vru.gds
    ef2e6b262e20fe550c54eca4953fddba09dd7843ff591c56a3fb7a505891a142  vru.lef
    a97b4b0790d0b280a3d257095c6caea93fdb7ebbeac01fe5e98d89c8a2e13a30  vru_slow.lib
    dd0891993da1aaab6dabca3971f414c9d5a1c88cd3a6120f3d7e64a8fa70c2d5  vru_typical.lib
    cfde1dac4292aa76d095ebb9bd2b419994258a86fafca8001e6b366dadb9a284  vru_fast.lib
    2b97d6ed558fa8b09c1c65d8a21d7b6a5fa2d716f3bab1371c3e2d4075578453  vru.v
    1be04b75ff57d39667f76742f7c546af63404552dd9588bd7e810eb990204868  vru_slice.v
    818622766275215c83b944527231edbf9d602042593e11c7b5c12fec7407810d  vru_ss.spef
    818622766275215c83b944527231edbf9d602042593e11c7b5c12fec7407810d  vru_ff.spef
    25ef7e2246c2ef3483b61d5a40fd5e447a2bb23b7daf7a8eabf5194c64b77a6e  vru_slice_ss.spef
    25ef7e2246c2ef3483b61d5a40fd5e447a2bb23b7daf7a8eabf5194c64b77a6e  vru_slice_ff.spef
    1a6e4417b7d9ca509fb966d9dc1027d074386aa694e28831f174f41852641af6  vru_func.sdc
    31a53c15c568f6d780796a59a44e27c4f98557146e62186ed77b251ed4c941e6  vru_shift.sdc

The Liberty views, the netlists, the SPEF and the SDCs have the same sums as those of the run of commit ``194c97b``; the LEF differs by its supply pins and obstructions as above, and the GDS stream carries the time at which it was written, so its sum changes with every merge.
The LEF's ``VDD`` pin has 177 straps and ``VSS`` 176, on M8 and M9.
The clock arrivals of the views' sessions equal those in the integration notes.
