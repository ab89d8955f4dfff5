Hold cells on the west link's inputs
====================================

Release 1.1's top missed setup at SS by 2.2 ps on two west link inputs, ``pri_data[118]`` and ``pri_data[83]`` into the link decoder's skid registers (runs/release_1_1.rst).
This record traces the miss to hold cells that the clock tree's hold repair put on those inputs, and gives the step that takes such cells out again.

The failing path
----------------

Sign-off's path at SS, ``func``, from the release 1.1 run (times in ns)::

      0.2500    0.9091 v input external delay
      0.0114    0.9205 v pri_data[118] (in)
      0.0234    0.9439 v input52/Y (BUFx6f_ASAP7_75t_L)
      0.0852    1.0292 v hold5660/Y (HB4xp67_ASAP7_75t_L)
      0.0316    1.0608 v hold5661/Y (BUFx2_ASAP7_75t_L)
      0.0509    1.1117 v _31401_/Y (AO32x2_ASAP7_75t_L)
      0.0827    1.1944 v hold5359/Y (HB4xp67_ASAP7_75t_L)
      0.0603    1.2547 v hold5360/Y (HB3xp67_ASAP7_75t_L)
                1.2547 v u_spine.u_link_decode.skid_data[118]$_DFFE_PP_/D
     ...
               -0.0022   slack (VIOLATED)

Four hold cells give 260 ps of the path's 334 ps, while the same run found 84.7 ps of hold slack on this path at FF.
So the path was not short of setup; it carried far more hold padding than it needed.

Where the cells came from
-------------------------

All four were put in by the hold repair of the clock-tree stage; they stand in its database.
``pri_data[118]`` feeds, through ``_31401_``, both ``skid_data[118]`` and ``main_data[118]`` (a second AO32 ahead of it), and the two registers sit on different leaves of the tree.
Timed in the flow on the release 1.1 global routes, both corners loaded:

* the worst hold path through ``hold5660`` is ``pri_data[118]`` to ``main_data[118]``, at +9.4 ps at FF, so that register needs the two cells ahead of ``_31401_``;
* the worst hold path through ``hold5359`` is ``pri_data[118]`` to ``skid_data[118]``, at +74.8 ps at FF.

The repair pads one end at a time: the skid register got its own two cells behind ``_31401_`` first, and the main register's padding went ahead of both later, so the skid register carries both.

The step
--------

flow/vru/hold_recovery.tcl runs on the global routes, ahead of the stage's repair (flow/vru/grt.tcl).
On every end under 30 ps of setup slack at SS (``VRU_HOLD_RECOVERY_SETUP``), it takes the cells named ``hold<N>`` on the end's worst setup path, the slowest first, and removes one where, at both corners, the hold slack of the worst hold path through it less its own delay on that path stays at least the hold margin (8 ps) plus a guard of 4 ps (``VRU_HOLD_RECOVERY_GUARD``).
It stops on an end once the end has 30 ps.
The hold repairs that follow (global routes, routed, ECO) pad again any end that the removal leaves short; they aim at the same margin.

Runs
----

=============================================  =================  ====================  ====================  =====================
Figure                                         Release 1.1        Release 1.1 grt,      Run A                 Run B
                                                                  step alone
=============================================  =================  ====================  ====================  =====================
Hold cells taken out / ends under 30 ps        (none)             18 / 39               2 / 186               13 / 348
Setup at SS on the global routes (flow)        -5.35 ps           +11.05 ps             0.00 ps               0.00 ps
Sign-off setup at SS, ``func``                 -2.2 ps            (not routed)          +9.1 ps               +2.4 ps
Worst sign-off setup on a skid register        -2.2 ps            (not routed)          +22.5 ps              +34.3 ps
Sign-off hold at FF                            +7.8 ps            (not routed)          +8.7 ps               +8.4 ps
Hold cells on the routed top                   3,121              (not routed)          (not counted)         3,215
=============================================  =================  ====================  ====================  =====================

"Release 1.1 grt, step alone" loads the release 1.1 global-route database, runs the step and times it again: the worst end moved from -5.35 ps to +11.05 ps and the worst hold slack at FF stayed at +0.73 ps.
Runs A and B are the top built again on the work tree at 8 threads from placement, with the step and the new scan order (runs/top_scan_order.rst); run B adds the order's walk from the nearer end of each lane.
Their flow slack of 0.00 ps at SS is a lockup latch that borrows into its low phase.
Their sign-off figures come from ``signoff run signoff/vru.toml --only timing`` on each.

In runs A and B the step took out fewer cells than on the release 1.1 database, since the placement changed with the scan order and the clock-tree stage padded different ends.
The skid registers' worst setup went from -2.2 ps to +22.5 and +34.3 ps.
Run B's worst setup at SS is ``scan_in[5]`` into slice 0's ``scan_in[5]`` at +2.4 ps, in ``func``, where the ECO's hold step had sized the port's input buffer down to an HB1xp67 (see below); the link decoder's worst is ``main_data[209]`` at +7.2 ps.

Flat timing and the ECO's early inputs
--------------------------------------

Flat timing (``make flat-timing``) on run B missed setup at SS by 7.2 ps on ``scan_in[5]`` into slice 0's first chain flop::

  MISS setup between the levels slow func:     -7.2 ps  scan_in[5] (port) -> g_slice[0].u_slice/u_ports.bcast_data_q[263]$_DFF_P_/SI (slice 0)

The ECO's hold step had sized the port's input buffer ``input363`` from BUFx3 down to HB1xp67 (144 ps at SS, 292 ps of slew on the wire to slice 0), because it times every input as if it changed 15 ps early (``VRU_ECO_INPUT_HOLD``).
That allowance was made for the port registers, whose clocks sign-off's extraction once put later than the flow's; ``scan_in`` has no port register.
The ECO now sets the early inputs only on the ports that have a port register, leaving out ``VRU_UNREGISTERED_PORTS`` (run C).

Run C's flat timing missed by 0.6 ps on ``pri_data[209]`` into ``main_data[209]``, a port register, where sign-off had +7.2 ps: flat timing takes the budget reference among all registers, the slices' own included, and put it 11.5 ps after the flow's, and the path carried two hold cells of the ECO (``hold9474``, ``hold10126``) and one of the clock tree's stage.
Sign-off's worst input hold at FF in run C was +20.2 ps, against the flow's aim of 23 ps (the 8 ps margin and the 15 ps allowance), so sign-off now reads the inputs' hold within 3 ps of the flow, not 11.
With an allowance of 5 ps (run D, then run E from the clock tree on, which gave the same database):

==============================================  ==========  ==========  ==========
Figure                                          Run B       Run C       Run E
==============================================  ==========  ==========  ==========
ECO's early inputs                              all, 15 ps  registered  registered
                                                            ports, 15   ports, 5 ps
Sign-off setup at SS, ``func``                  +2.4 ps     +7.2 ps     +15.1 ps
Sign-off hold at FF                             +8.4 ps     +8.4 ps     +8.4 ps
Sign-off's worst input hold at FF               (not read)  +20.2 ps    +9.4 ps
Flat timing, setup at SS                        -7.2 ps     -0.6 ps     met
Flat timing, hold at FF                         (not read)  (not read)  +7.9 ps
Hold cells on the routed top (layout metrics)   3,215       (not read)  3,030 (3.57%)
==============================================  ==========  ==========  ==========

Flat timing's setup figure at SS in run E is a lockup latch that borrows into its low phase (0.0 ps), with no end failing.
Run E is the layout of the release that follows; its whole sign-off run is in the release record.

Not done
--------

* The step runs only on the global routes. The routed repair and the ECO add about 1,900 hold cells after it, which it does not look at again; a trial of the step in the ECO's hold session took out 14 cells and the repair that followed put in 501.
* The flow's setup at SS still differs from sign-off's by several ps either way on the link inputs (run A: the flow -1.5 ps on ``p2_req_q[17]``, sign-off +11.1 ps), as in release 1.1; the budget reference pin that each picks (one pin for both corners in the flow, one a corner at sign-off) and the extraction account for it.
