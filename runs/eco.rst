Slice mask ECO on the routed top
================================

Release 1.2 adds ``SLICE_MASK`` to the spine as an ECO on the routed top of release 1.1.1 (``build/vru/final.odb``), by the script ``flow/eco/insert.tcl`` and the steps after it (``make eco-layout``).
The design specification's section Slice mask ECO gives the logic; this record gives the run that built it, what failed on the way, and the figures.

The base
--------

make rebuilds the base top from the frozen RTL and scripts.
Its routed DEF in this working tree equals the one of the release 1.1.1 run from a clean clone of ``04126c7`` (``cmp`` of the two ``final.def`` files: identical), so the ECO starts from the layout that release 1.1.1 signed off.

Cells and nets
--------------

===========================================  ==========
Step                                         Count
===========================================  ==========
Flops of the register (``SDFHx3``)           8
Gates of the decode, counter hold, read      125
back and eligibility
Hold buffers of the repair                   18
Setup repair                                 not run, no flop missed
Cells added (sign-off ``frozen``)            151
Cells removed, resized, moved                0, 0, 0
Nets touched by the insertion                224
Nets rerouted (sign-off ``frozen``)          551
===========================================  ==========

The insertion destroys the wires of the 224 nets that it touches and routes them again, and the repair does the same for the nets that it buffers.
The other nets counted as rerouted are neighbours: the incremental global route left an overflow of 19 in the dealer's gcells and moved the nets around them, and the detailed router moved some sound wires to make way (it loads them rather than routing them anew, but may move them).

Each flop of the register stands at its slice's eligibility gate in the dealer, and the script clocks it from the nearest leaf with no clock gate above it (leaves 82, 83 and 88, each with the dealer's own registers), and prints each leaf's path to the clock root::

  eco: u_spine.u_config_regs.slice_mask[0]$_DFFE_PP_ clocked from clknet_leaf_82_clk_tap_0, 2.7 um from its driver;
    path to the root: clk_entry (BUFx12f_ASAP7_75t_L) <- clk_trunk_1 ... <- clkbuf_leaf_82_clk_tap_0 (BUFx6f_ASAP7_75t_L)
  eco: u_spine.u_config_regs.slice_mask\[0\]$_DFFE_PP_ takes the scan enable of u_spine.u_dealer.generation\[3\]$_DFFE_PP_,
    0.9 um away
  eco: mask register stitched before u_spine.g_pair\[0\].u_bcast_station.out_data\[308\]$_DFF_P_: hops 10.8 um in,
    6.4 um out, 14.0 um added

The mask joins each slice's eligibility at the gate that combines the slice's two busy bits: an ``AO21`` of the true bits for slices 0, 3 and 4, an ``OA211`` of the inverted bits for the others.

The dealer's paths
------------------

``make eco-dealer-paths`` reports the worst setup path at SS through each slice's eligibility gate, on the base's top and on the ECO's, from their own parasitics (times in ps):

=====  ==============================  =====  ==============================  =====
Slice  Base: worst start               Slack  ECO: worst start                Slack
=====  ==============================  =====  ==============================  =====
0      ``open_valid[0]``               49.6   ``slice_mask[0]``               12.7
1      ``open_valid[1]``               42.3   ``slice_mask[1]``               13.0
2      status return, pair 1           52.9   ``slice_mask[2]``               18.1
3      status return, pair 1           60.0   ``slice_mask[3]``               51.0
4      status return, pair 2           54.4   ``slice_mask[4]``               49.6
5      status return, pair 2           76.3   ``slice_mask[5]``               62.2
6      status return, pair 3           79.8   ``slice_mask[6]``               69.2
7      status return, pair 3           80.2   status return, pair 3           79.0
=====  ==============================  =====  ==============================  =====

Every path through the gates ends at the link register (``main_data``) or at the first broadcast station, through the round-robin pick and the stall.
The late status from the far pairs keeps its path, and where it stays the worst start (slice 7) it keeps its slack within 1.2 ps.
The mask is now the worst start of six slices, because its flops are clocked about 70 ps later than the link register's and the path runs the whole pick, but its worst path keeps 12.7 ps.

What failed on the way
----------------------

==  ===========================================================  ======================================================
#   Seen                                                         Cause and fix
==  ===========================================================  ======================================================
1   Setup at SS -62.0 ps, from ``slice_mask[2]`` to              The register sat where its loads averaged and took the
    ``main_data[58]``                                            nearest leaves (609.5 ps, 76 ps after the link
                                                                 register's), and an ``INVx1`` drove 8.4 fF. Each flop
                                                                 now stands at its slice's gate, with its own inverter.
2   Setup at SS -18.8 ps, ``slice_mask[0]`` (``SDFHx1``, QN      Flops of size 3.
    slew 165 ps into 12.7 fF)
3   Setup at SS -12.0 ps at ``link_errors[9]``, through the      ``AO22x2``.
    counter hold's ``AO22x1``
4   Equivalence INCONCLUSIVE, "no relation between the           The counter hold was not gated by the counter's reset,
    registers was found"                                         so from a start in reset with a valid packet at
                                                                 address 6 the netlist held where the RTL clears.
                                                                 The hold now takes the reset into account.
5   Equivalence INCONCLUSIVE again                               A write whose strobes miss byte 0 is refused by the
                                                                 RTL when the mask is already zero (the merged value is
                                                                 zero), which no reachable state has but a free start
                                                                 has. The refused-write decode now uses the merged
                                                                 value: byte 0 of the data where its strobe is set,
                                                                 else the mask.
6   Sign-off ``frozen`` ERROR: "Cannot add cell                  A new cell and its output net had one name; the nets
    eco_mask_addr_mid because a signal with the same name"       now end in ``_out``.
7   Setup repair at the flow's 14 ps margin added 69, then at    The lockup latches end at zero slack by design. Setup
    0 ps 21 buffers on base nets and sized 23 new cells down     is now judged at the flops, and repaired only where
                                                                 one misses (none did).
8   Sign-off ``parasitics`` FAIL: 21 nets on the new flops'      The flops' names carried unescaped brackets, which the
    pins with no or partial parasitics                           DEF writes as bus bits that do not match the netlist.
                                                                 They now keep the base's escaped form.
9   Sign-off ``electrical`` FAIL: 18 pins of one ``scan_en``     All eight flops had taken the scan enable branch of
    branch at 347 ps of slew at SS (limit 320 ps)                ``link_errors[0]``. Each now takes the branch of the
                                                                 nearest base flop (0.3 to 1.1 um away), and the ECO
                                                                 stage fails on any slew or load violation that its own
                                                                 check finds with the scan enable's tree timed (it had
                                                                 shown 365.7 ps and was not read).
==  ===========================================================  ======================================================

A first hook for the repair was added to the base's ECO hook file, which is an input of the base top's own ECO stage, and make began to redo that stage; the run was stopped before it wrote a final file, the hook file was restored, and the ECO's hooks went into a file of their own.

Equivalence
-----------

``make eco-equiv`` proves the ECO's routed netlist equal to the patched RTL, with every slice compared at its pins and ``scan_en`` held at 0::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not
  paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves

Sign-off's ``equiv`` (against the synthesized patched RTL) and ``rtl`` (against the patched RTL) pass on the same netlist.

Timing after the ECO
--------------------

The flow's own check of the finished top, each corner in a session of its own (``build/eco/reports/final_*.txt``), against the base's:

==========================================  ============  ============
Figure, ps                                  Base          ECO
==========================================  ============  ============
Setup at SS, worst end (lockup latches)     0.00          0.00
Hold at SS                                  23.57         27.44
Setup at FF                                 61.15         61.11
Hold at FF                                  8.30          9.04
Hold cells at the top (``layout-metrics``)  3,030, 3.57%  3,048, 3.58%
Longest spine scan hop (``eco-top-check``)  47.0 um       47.0 um
==========================================  ============  ============

Sign-off
--------

``make signoff`` of this content in the working tree: the slice's run, then ``signoff run signoff/vru_eco.toml`` on the ECO's top, then the own checks on it (``make -k signoff-own``, exit 0)::

  SIGNOFF PASS vru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       3 of 3 items passed
  figures: cells_added=151 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=551
  OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 6471 of 'M4 vertical width may not be an even integer multiple of its minimum width'
  OPEN  goals        6 of 7 items passed
          fail bench_depth_pixels_per_clock_interleaved: 59.93 (at least 60.8)
  figures: bench_depth_pixels_per_clock=63.97 bench_depth_pixels_per_clock_masked=56.01 power_mw=578.78
    setup_slack_ns=0 hold_slack_ns=0.008448

The first whole run of the ECO's top ended with ``record`` in error, because ``runs/signoff.csv`` had no row for ``vru_eco`` yet; its rows were recorded by ``signoff run signoff/vru_eco.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,record --record``.
A run before it had failed ``electrical`` (row 9 above), and the layout was built again with the fix before this one.
The worst setup at SS is +15.0 ps at a flop (``sur_ready`` into ``u_sur_buffer.sur_data[18]``, as in release 1.1.1) and 0.0 ps at the lockup latches that borrow into their low phase; the worst hold is +8.4 ps at FF.
The M4.W.3 markers are the 6,471 of release 1.1.1, all over the memories inside the slices (``make eco-drc-markers``).

==================================================  ======================  ======================
Figure                                              Release 1.1.1           Release 1.2 (ECO)
==================================================  ======================  ======================
Top verdict (working tree, with lock)               OPEN, 28 passed         OPEN, 29 passed
Top setup at SS, worst flop / hold at FF            +15.1 ps / +8.4 ps      +15.0 ps / +8.4 ps
Flat timing, setup into the top / hold at FF        +7.7 ps / +7.9 ps       +8.6 ps / +7.9 ps
Latest clock arrival, both levels, SS / FF          614.5 ps / 395.2 ps     614.6 ps / 395.2 ps
Station pairs beyond the 25 ps target               0                       0
East port registers at SS; the chip's delay         533.1 ps; 116.9 ps      533.2 ps; 116.8 ps
Hold buffers of the top                             3,030 (3.57%)           3,048 (3.58%)
Longest spine scan hop                              47.0 um                 47.0 um
Block power, sign-off                               511.3 mW, whole run     578.8 mW, sustained window
Top IR drop, sign-off's model, VDD / VSS            1.77% / 1.71%           2.01% / 1.94%, window
Top IR drop with the slices' maps, VDD / VSS        0.51% / 0.57%           0.51% / 0.57%
``scan_en`` before the next edge, SS / FF           3,352 ps / 2,059 ps     3,353 ps / 2,060 ps
Crosstalk bound, setup at SS x2 / hold at FF x0     -120.1 ps / +0.7 ps     -120.1 ps / +0.7 ps
Masked depth-test rate                              (no mask)               56.01
==================================================  ======================  ======================

Not run on the ECO's top: the hand-off views were built (``make handoff``) but no chip-level check reads them here, and the masked rate with a binner that picks its open bins at random was not measured.
