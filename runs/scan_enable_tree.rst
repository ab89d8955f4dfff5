Scan enable tree
================

``scan_en`` enters at the west edge and reaches 100,210 pins: 8,274 scan flops of the spine and, through each slice's ``scan_en`` pin, the scan flops and clock gates inside the eight slices.
Until this change the top level had no tree of its own for it.
The placement and global-route repairs buffered the one net from the pin to every spine flop and slice pin, and left a chain of 18 small repeaters and inverters from the pin to slice 7.
The flow now builds a tree after global placement and the scan stitch (flow/vru/scan_enable_tree.tcl, sourced by the placement script), before the repairs that had made the chain.

The tree
--------

=================  =======================  ===================================================================
Level              Cell                     Place and loads
=================  =======================  ===================================================================
Driver             ``BUFx12f_ASAP7_75t_L``  next to the pin, driving the first trunk segment and the branch of pair 0
Trunk repeaters    ``BUFx12f_ASAP7_75t_L``  five, 130.4 um apart on M6 along the spine, south of the stations'
                                            band, as far as the branch of pair 3
Branches           ``BUFx24_ASAP7_75t_L``   one a pair on the trunk net that passes it, midway along the span of
                                            its loads, driving the pair's two slice pins and twigs on M5 to M7
Twigs              ``BUFx12f_ASAP7_75t_L``  the square root of the pair's leaf count, rounded up (24 in all)
Leaves             ``BUFx12f_ASAP7_75t_L``  at most 64 spine sinks each, cut west to east (131 in all)
=================  =======================  ===================================================================

Each spine sink belongs to the pair whose slices' middle is nearest along the spine.
The driver, the trunk repeaters and the branches, and their nets, carry ``set_dont_touch``, as the clock trunk does.
Twigs and leaves are left to the repairs like any other net.
On the committed top the placement and clock-tree stages replaced 35 of the 131 leaves with buffers of their own, and the tree from the pin has 268 buffers and 11 levels at its deepest.
A census of the database after placement, the clock tree, the global-route repair and the ECO finds the same ten protected cells at each stage, with the same masters, nets and loads and ``dont_touch`` kept, and the 96 leaves and 268 buffers unchanged from the clock tree on::

  scan_en_branch_3   BUFx24_ASAP7_75t_L       784.51   92.34 dont_touch 1  in scan_en_trunk_5_out      out scan_en_branch_3_out     dont_touch 1  10 loads
  scan_en_trunk_5    BUFx12f_ASAP7_75t_L      653.94   92.34 dont_touch 1  in scan_en_trunk_4_out      out scan_en_trunk_5_out      dont_touch 1  1 loads

Trunk spacing
-------------

The trunk runs along the spine on M6, the horizontal signal layer with the least resistance below the supply layers.
The platform's layer values give r = 11.9 ohm/um and c = 0.176 fF/um, so rc = 2.09e-3 ps/um2.
At SS the repeater's delay table gives a drive of R = 0.45 ps/fF, an intrinsic delay d0 = 18.2 ps and an input of Cin = 2.26 fF.
A segment of length L then takes

  d(L) = d0 + R (c L + Cin) + r L (c L / 2 + Cin),

and the delay per micron, d(L) / L, is least at

  L = sqrt(2 (d0 + R Cin) / (r c)) = sqrt(2 x 19.2 / 2.09e-3) = 136 um,

where a segment takes 53 ps and the trunk 0.39 ps/um.
``VRU_SCAN_ENABLE_SEGMENT`` is 135 um, and the 782 um from the pin to the branch of pair 3 take six segments of 130.4 um.
The minimum is flat, and 100 um or 180 um cost 3% more.
``BUFx16f`` and ``BUFx24`` repeaters give 146 and 161 um at no less delay per micron (0.39 and 0.41 ps/um).
The extraction gives the routed segment 1,952 ohm over 130 um with its vias (15 ohm/um), which would move the optimum to 121 um at under 1% of the trunk's delay.

A leaf at 64 flops drives about 67 fF of pins and 30 fF of wire, well inside the ``BUFx12f``'s 368 fF.
A first trial left the branch nets to the router, which put one of them largely on M2, and the far leaves of pairs 2 and 3 saw up to 1 ns of slew, so the branches are now held to M5 to M7 and the leaves go behind twigs.

Runs
----

Before is the top of commit ``2a83399``, built by ``make top-layout NUM_CORES=4 SLICE_CORES=4 VRU_BUILD=build/vru_base`` and timed by ``make flat-timing scan-enable-timing VRU_BUILD=build/vru_base FLAT_BUILD=build/flat_base FLAT_CORES=4``.
After is the top of commit ``add5d69``, built by ``make top-layout NUM_CORES=4 SLICE_CORES=4`` in ``build/vru`` and timed by ``make flat-timing scan-enable-timing FLAT_CORES=4``.
Its final DEF, netlist and parasitics are identical to those of trial 5 below, and the base top built twice gave the same netlist.
Both use the same slice, built once in ``build/vru_slice``.
Sign-off ran ``--only slack,electrical`` on each (``build/signoff_base`` and ``build/signoff_scan_tree``), and the hold buffers come from ``make layout-metrics``.
The ``scan_en`` times are the period less the setup slack of ``make scan-enable-timing``.
A hold slack under 0 is the time that ``scan_en`` must stay unchanged after the reference edge.

===================================================  ==============================  ==============================
Figure                                               Before                          After
===================================================  ==============================  ==============================
``scan_en`` before the next edge, SS                 2,380.5 ps                      1,523.9 ps
``scan_en`` before the next edge, FF                 1,426.5 ps                      1,029.7 ps
``scan_en`` hold slack, SS / FF                      -46.8 ps / -29.8 ps             +46.7 ps / +45.5 ps
Latest pin, SS                                       slice 7, survivor bitmap flop   the same flop
Earliest pin                                         link decoder skid register      slice 0, ``p2_req_q[29]``
Worst slew on the tree, SS (case analysis lifted)    177.6 ps                        233.4 ps
Sign-off ``slack``, setup / hold                     PASS, 0 / +7.1 ps               PASS, 0 / +5.9 ps
Sign-off ``electrical``                              PASS                            PASS
Flow check at SS, setup / hold                       -0.00 / +25.63 ps               -0.00 / +29.44 ps
Flow check at FF, setup / hold                       +79.97 / +8.36 ps               +70.90 / +9.48 ps
Slew or load violations, flow check at SS            none                            none
Router violations (route, ECO)                       none                            none
Flat, setup WNS SS / FF, ``func``                    -0.00 / +80.29 ps               -0.00 / +71.28 ps
Flat, worst setup into the top from a port, SS       +21.1 ps (``pri_data[158]``)    +14.5 ps (``sur_ready``)
Flat, hold WNS SS / FF                               +21.33 / +7.94 ps               +21.33 / +7.94 ps
Flat, setup WNS SS / FF, ``shift``                   +4,544.25 / +4,723.29 ps        +4,533.73 / +4,714.28 ps
Hold buffers of the top (layout metrics)             2,820, 3.43%                    2,620, 3.04%
Spine scan hops over 50 um, longest (final check)    5, 57.3 um                      2, 63.8 um
===================================================  ==============================  ==============================

The setup WNS of 0 ps in ``func`` is at the last lockup latches of chains 0 to 3, which borrow into their low phase.
The scan hops come from the floorplan check of ``make top-final-check``, run on each final DEF, and miss the 50 um target on both tops; the longest now runs between the status returns of pairs 1 and 2, across the sparse stretch between their stations.
The latest pin stays inside slice 7.
At SS the top now takes ``scan_en`` from the port to the output of the branch of pair 3 in 429 ps, against 1,330 ps to the last spine repeater ahead of slice 7 before, and the wire into slice 7 and the slice's own tree take 945 ps more.
The slow path after the change::

     1    6.5   28.2   10.3  625.3 ^ scan_en (in)
     2   30.3   40.3   29.4  654.7 ^ scan_en_entry/Y (BUFx12f_ASAP7_75t_L)
     1   20.0   31.7   59.7  714.4 ^ scan_en_trunk_1/Y (BUFx12f_ASAP7_75t_L)
     ...
     1   32.4   44.8   69.1  975.9 ^ scan_en_trunk_5/Y (BUFx12f_ASAP7_75t_L)
    12   59.1   48.5   78.0 1053.9 ^ scan_en_branch_3/Y (BUFx24_ASAP7_75t_L)
     6   35.7   49.7   83.1 1136.9 ^ g_slice[7].u_slice/rebuffer1445/Y (BUFx12f_ASAP7_75t_L)
     ...  (10 more buffers of the slice)
                            1998.8   data arrival time

The slow path before it::

     1    4.2   21.2    6.9  620.4 ^ scan_en (in)
     4   13.9   27.8   15.2  635.5 v rebuffer2992/Y (INVx6_ASAP7_75t_L)
     ...  (16 more repeaters and inverters of the spine)
    33   41.4  109.3   92.3 1950.7 ^ load_slew541/Y (BUFx5_ASAP7_75t_L)
     6   35.7   49.0   42.4 1993.1 ^ g_slice[7].u_slice/rebuffer1445/Y (BUFx12f_ASAP7_75t_L)

Its earliest pin missed hold behind two inverters::

     1    3.2   17.9    4.5  539.1 v scan_en (in)
     4   12.2   31.3   15.1  554.2 ^ rebuffer2992/Y (INVx6_ASAP7_75t_L)
     7    7.9   72.1   41.0  595.2 v rebuffer2993/Y (INVx1_ASAP7_75t_L)
                             -46.8   slack (VIOLATED)

and the earliest pin now has the driver and a branch ahead of it::

     1    5.9   23.8    8.0  541.9 v scan_en (in)
     2   29.1   30.7   26.6  568.4 v scan_en_entry/Y (BUFx12f_ASAP7_75t_L)
    10   70.0   48.3   69.6  638.0 v scan_en_branch_0/Y (BUFx24_ASAP7_75t_L)
               133.5   38.4  676.5 v g_slice[0].u_slice/u_ports.p2_req_q[29]$_DFF_P_/SE (SDFHx2_ASAP7_75t_L)

Trials
------

Every trial starts from the synthesis and floorplan of the base, and the flat figures are those of ``make scan-enable-timing`` on each top.
Sign-off ran on trials 3 and 5 alone.

=====  ====================================================  ==========  ==========  ============  ====================
Trial  Tree                                                  SS          FF          Hold buffers  Checks
=====  ====================================================  ==========  ==========  ============  ====================
1      leaves of 48, no twigs, branches on any layer         1,874 ps    1,401 ps    3,003, 3.45%  flow check, slew up
                                                                                                   to 1,002 ps
2      leaves of 48 behind twigs, branches on M5 to M7       1,523 ps    1,029 ps    3,242, 3.71%  flow check met
3      leaves of 96 behind twigs                             1,533 ps    1,037 ps    2,738, 3.40%  sign-off setup
                                                                                                   -4.3 ps
4      as 3, the buffers' pins connected in another order    1,546 ps    1,050 ps    2,760, 3.30%  flow check, setup
                                                                                                   -4.26 ps
5      leaves of 64 behind twigs (this change)               1,524 ps    1,030 ps    2,620, 3.04%  sign-off met
=====  ====================================================  ==========  ==========  ============  ====================

Trial 2 met every target of the tree but took 422 more hold buffers than the base.
Trial 3 halved the leaves and kept the hold buffers, but sign-off found setup at SS 4.3 ps short on ``p2_req[4]`` into ``p2_req_q[4]``, an east input whose path runs through five delay cells (243 ps), and flat timing had it at +0.8 ps.
Trial 4 differed from trial 3 only in the order in which the script connected each buffer's pins, and the placement, clock tree and repairs that followed came out differently.
Its flow check missed setup at SS by 4.26 ps on ``p2_req_q[8]``, whose capture register's tap-3 clock came out earlier against the budget reference.
The worst input path into the top thus moved by 11 ps in flat timing between two layouts that differ in nothing but that order.
The pass-two inputs are padded for hold at FF to within a few picoseconds of their setup at SS, so any change that moves the tap-3 clock can cost them setup.
The script keeps the order of trial 3.

Not checked
-----------

The whole sign-off run, scan shift, equivalence and the crosstalk bound were not run on the new top.
The slice was not changed, and its own ``scan_en`` tree, which brings the signal to its latest flop through 11 buffers, now sets most of the figure.
