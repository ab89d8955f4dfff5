Spare stage
===========

Release 1.5 places spare groups in free sites of both levels' routed databases of release 1.4, as a stage after routing (design specification, Spare cells).
The figures below are from the working tree's build of the stage's commit, whose top before the stage has the same DEF as release 1.4's routed top; the release run repeats them (runs/release_1_5.rst).

Plan against placement
----------------------

The planner draws its groups on the routed DEF before the stage, and the stage places every group that it draws.

=========  ===========================  ==========================  ======  =====  ==========
Level      Groups by class              Registers by class          Groups  Cells  Area (um2)
=========  ===========================  ==========================  ======  =====  ==========
vru        link 11, control 34,         link 266, control 377,      58      870    106.6
           datapath 13                  datapath 7,631
vru_slice  control 13, datapath 21      control 766,                34      510    62.5
                                        datapath 10,612
=========  ===========================  ==========================  ======  =====  ==========

The specification's estimate for the top, about 58 groups from one group every 17.5 um of the 870 um channel and about 8 in the link class's region, is what the cover drew.
Most of the top's groups stand in the channel's middle rows (y = 96 to 108 um), five in the west and east columns.
The greedy cover drew one more group at the top and two more in the slice before the redundant ones came out again.
At the top 64 lockup latches fall in no class and are held to no reach.

Stage
-----

=========================================  ===========  ===========
Item                                       vru          vru_slice
=========================================  ===========  ===========
Start cells besides fillers                40,885       50,985
Fillers out / back                         123,669 /    52,362 /
                                           124,929      52,696
Spare cells added                          870          510
Start cells moved or removed               0            0
Start cells of another master              1            0
Nets routed                                105          66
Nets held while routing                    31,767       48,047
Other nets with changed wiring             0            0
Spares moved for pins shut in              1            0
Router violations after the stage          0            0
=========================================  ===========  ===========

The nets routed are the tie nets (58 and 34), the spare flops' leaves (45 and 32, each routed again whole) and, at the top, the two nets of pair 1's tap root.
A first version of the stage let the router make way as it does for any route: it moved 278 other nets at the top, 77 of them to station registers, and 237 in the slice, which the ``[frozen]`` table cannot see because it keeps placement, pins and outline.
The stage now makes every net near the new wiring special while the router works, with its shapes as special wiring, and compares each net's wiring with the start's at the end.
Held so, the router found the pins of 31 spares shut in by the start's M2 wires; a spare now goes only where two M2 tracks over each pin and its own M2 shapes are clear, with a free site on either side, and one flop (``spare_g022_flop_0``, its D pin) was still shut in and moved.
The router's count during the held route (about 497,000 at the top) counts the held nets' special shapes against their own wires; the check after they are plain again finds none.

The spare flops take the nearest ungated leaf: at the top 58 flops on 45 leaves, 4.7 um from a sink of the leaf on average and 16.3 um at most, with up to four flops on one leaf; in the slice 34 flops on 32 leaves, 2.7 um on average and 19.7 um at most.

The root buffer below pair 1's tap, ``clkbuf_0_clk_tap_1``, is a BUFx5 in place of a BUFx4, and its two nets (``clk_tap_1`` and ``clknet_0_clk_tap_1``) are routed again.
A trial on a copy of release 1.4's routed top gave these figures for the swap alone:

================================================  ============  ==============  ==============
Figure                                            Release 1.4   Root BUFx5      Root BUFx8
================================================  ============  ==============  ==============
Station pairs beyond 25 ps, SS / FF               67 / 0        0 / 0           0 / 0
Latest clock arrival at SS (limit 650 ps)         582.5 ps      574.0 ps        571.5 ps
Bound, broadcast hops' setup                      -3.96 ps      +0.44 ps        +9.3 ps
Bound, survivor hops' setup                       -1.29 ps      -1.37 ps        -3.87 ps
Bound, west link's inputs, setup / hold           -4.54 /       -5.61 /         -6.77 /
                                                  -2.70 ps      -3.52 ps        -3.72 ps
================================================  ============  ==============  ==============

The west link's figures move with the budget reference, the register nearest the mean clock arrival, which the swap changed, and by the amount that its arrival moved; no path of theirs grew.

Timing
------

The flow's own check of the top in a session for each corner (``flow/vru/eco_check.tcl``):

===================  ============  ============
Figure (ps)          Release 1.4   Release 1.5
===================  ============  ============
Setup at SS          13.88         14.60
Hold at SS           25.37         25.12
Setup at FF          174.85        178.73
Hold at FF           8.10          7.92
===================  ============  ============

On the layouts with spares
--------------------------

Both levels' sign-off and every own check were run on the layouts of the stage (runs/vru_signoff.rst, runs/vru_slice_signoff.rst).
The crosstalk bound misses the same five class keys as release 1.4 and no other, at the pinned thread count:

===================================  ===================  ===================
Key                                  Release 1.4          Release 1.5
===================================  ===================  ===================
West inputs' setup                   -4.54 ps, 2 ends     -6.54 ps, 2 ends
West inputs' hold                    -2.70 ps, 2 ends     -2.92 ps, 2 ends
Broadcast hops' setup                -3.96 ps, 1 end      -0.69 ps, 1 end
Survivor hops' setup                 -1.29 ps, 1 end      -1.29 ps, 1 end
Spine returns' setup                 -17.00 ps, 13 ends   -16.58 ps, 14 ends
Every other key (31)                 met                  met
===================================  ===================  ===================

The west inputs move with the register that the port budgets take as their reference, which the tap root's swap changed, as in the trial; the rows in ``signoff/pending`` take the new figures (``make crosstalk-pending-rows``).
The clock report counts the spare flops among the sinks: insertion 576.3 ps at SS and 374.9 ps at FF, skew in a slice 17.2 and 16.3 ps, across levels -22.4 to +12.2 ps at SS and -13.2 to +14.6 ps at FF, and no station pair beyond 25 ps.
Flat timing keeps setup at +13.8 ps at SS, and hold at +22.1 ps at SS and +7.0 ps at FF (+23.2 and +7.8 ps in release 1.4).

Reach
-----

``make spare-reach`` on the final DEFs passes at both levels, with no margin at the worst register of each spine class:

=========  ========  =========  ================================================  ==========================
Level      Class     Registers  Worst register                                    Its free spares
=========  ========  =========  ================================================  ==========================
vru        link      266        ``u_spine.u_config_regs.clear_depth[10]``         8 flops, 96 gates
vru        control   377        ``u_spine.g_pair[0].u_bcast_station.out_resp``    4 flops, 48 gates
vru        datapath  7,631      ``u_spine.u_sur_buffer.entry[0][11]``             1 flop, 12 gates
vru_slice  control   766        ``u_depth_test.compare_equal_clear[2]``           2 flops, 24 gates or more
vru_slice  datapath  10,612     ``u_fifo.g_entry[0].stored[114]``                 1 flop, 12 gates or more
=========  ========  =========  ================================================  ==========================

The self-test fails the check on each level's final DEF with one region's groups taken out, on a DEF cut off in its components and on a missing file (``make spare-reach-selftest``).

Not checked
-----------

* The reach check does not fail on a group whose cells differ from the mix or on a spare flop whose leaf is not marked as a clock; it prints them.
* The swap's trial figures come from a copy of release 1.4's top without spares; a BUFx8 was tried there too and not kept.
* The router's counts while the nets are held are not read; the check after the stage is.
