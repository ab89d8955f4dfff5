Slice layout of release 1.3
===========================

The slice is laid out again for release 1.3 so that its own paths hold under the crosstalk bound (Crosstalk bound of flat timing), with the outline, pins and port budgets of release 1.2 kept.
The synthesized netlist is that of release 1.2, and the layout flow with the scripts of release 1.2 rebuilds the release 1.2 slice exactly (the same MD5 checksums of the routed netlist and SPEF, ``ed582757`` and ``39103b2b``), so the "before" column below is that slice.

Every figure of the bound comes from ``make crosstalk-bound slice-bound-classes CROSSTALK_TOP_BUILD=<release 1.2 ECO top>``, with the bound of the merged branch (late paths at twice the coupling, early paths without it, in one session of on-chip variation).
The top is the routed ECO top of release 1.2, read only, with the routed slice in all eight places.
``make slice-bound-classes`` sorts every path that is launched and captured inside one slice copy by its end.
Paths between the levels (the top's lockup latches and the slices' port registers on the scan chains) belong to the top and are counted apart.

Causes and fixes
----------------

The bitmap's set paths run from the 80 index registers through the one-hot decode to the mask of every window of both slots.
The index registers lay where their sources pulled them, from x = 45 to 175 um, so each column of the decode reached the whole bitmap (about 70 by 50 um) from its lower edge.
The placement repair added to this, since the placement stage does not apply the barred cells and the repair put cells of the weakest drive (``NOR2xp33``, ``AOI21xp33``) and delay cells on those wires.
On the worst path the decode nets drove 28 and 22 fF at slews of 150 to 220 ps, and the launch branch of the clock, outside every gate, took 35 ps more at twice the coupling than the gated capture branch took without it.
The fixes are in the slice's flow scripts:

* the index registers and the compactor's read select and fetched word are held in a region of 14 by 8.1 um at the bitmap's centre (``bitmap.tcl``);
* each net of the index fan-out, and each net that the memories of a slot share along the tile row, gets a buffer for every cluster of loads within 25 um, placed at the cluster's centre (``repeaters.tcl``); the enables of the memory clock gates are clustered apart from the memory pins, so that the hold cells of the memories stay off the gates' enables;
* the placement repair applies the flow's barred cells (``repair_place.tcl``);
* every level of the clock tree above the registers gets the tree builder's spacing rule (``-apply_ndr full``), where half of the levels had it before;
* the nets of 15 um or more on paths within 140 ps of failing, 551 of the slice's 51,000 nets, get double spacing before global routing (``spacing.tcl``).

The list memories' write data met hold at FF partly on wire delay: each data register drives both list memories, which stand at the two ends of the slice, and the memory's clock arrives about 45 ps after the register's at FF, against a hold time of 50 ps.
Without the coupling 19 ps of that wire delay went.
The list memories' clock pins now ask the repair for 28 ps of hold uncertainty instead of 8 ps (``post_cts.tcl``), which is paid with cells.
One hold cell that this added drove a long wire into a list memory pin (38 fF, 0.73 ns at SS) and failed sign-off's electrical check, so the design repair runs once more behind the hold repair on the global routes (``post_grt.tcl``).

The compactor's read multiplexer is a chain of AND and OA gates per bit across the bitmap, and the repair leaves x1 cells on its 10 to 12 fF wires, since at plain timing those paths have slack; under the bound such a stage took 80 to 120 ps.
Behind the repairs on the global routes, the drivers of the spaced nets that are x1 cells take their x2 twins (158 cells).

No repair margin of the whole slice was changed.
The pins and the abstract's pin shapes are those of release 1.2 (500 pins, identical ``PIN`` sections), and the budgets of the SDC and the sign-off configuration are unchanged.

Figures
-------

Slice paths under the bound, worst slack in ps and ends missed over the eight copies:

=====================================  ==================  ==================
Class                                  Release 1.2 slice   This layout
=====================================  ==================  ==================
Setup, bitmap words (sets)             -43.6 (80 ends)     -12.1 (16 ends)
Setup, compactor's fetched word        +4.0                -26.2 (40 ends)
Setup, depth test equal-clear compare  met (above +4.0)    -22.0 (8 ends)
Setup, memory clock gate enables       +61.1               +82.0
Setup, other clock gate enables        +54.8               +69.4
Setup, list memory write data          +256.2              +161.8
Setup, other memory pins               +62.6               +4.2
Setup, slice port registers            +54.3               +72.0
Hold, list memory write data           -6.4 (72 ends)      +8.3
Hold, memory clock gate enables        +73.4               +63.0
Hold, other memory pins                +3.5                +4.3
Hold, bitmap words                     +25.9               +25.2
Hold, slice port registers             +6.2                +1.9
Hold, all other slice paths            +2.4                +0.7
=====================================  ==================  ==================

The bound's table by kind of check, whole block, SS setup and FF hold in func mode:

==========  ==========  ==========  ==========  ==========
Kind        Setup, 1.2  Setup, 1.3  Hold, 1.2   Hold, 1.3
==========  ==========  ==========  ==========  ==========
clock_gate  +54.8       +69.4       +73.4       +62.9
memory      +62.6       +4.2        -6.4        +4.3
flop        -218.3      -217.4      -68.0       -67.1
==========  ==========  ==========  ==========  ==========

The flop rows are set by the top's stations and links and by the paths between the levels, which the old top gives.
The factor-1 rows are the bound's sessions read with both factors at 1 (``CROSSTALK_LATE_FACTOR=1 CROSSTALK_EARLY_FACTOR=1``, ``build/crosstalk/final_one``).
Between the levels 117 setup ends miss (125 before), from the top's lockup latches into the port registers' scan inputs and from the port registers into the latches, and 15 hold ends (15 before), from ``scan_in`` into the same scan inputs.

The layout, with the bound's sessions read at a factor of 1 for flat timing and from the flow's and sign-off's own reports:

=======================================  ==================  ==================
Figure                                   Release 1.2 slice   This layout
=======================================  ==================  ==================
Slice paths, setup at SS, factor 1       +32.9               +20.9
Slice paths, hold at FF, factor 1        +7.9                +7.7
Sign-off setup at SS (``slack``)         +41.5               +29.7
Sign-off hold at FF (``slack``)          +7.8                +7.7
Flow setup at SS, routed                 +32.9               +21.8
Flow hold at FF, routed                  +7.9                +7.5
Clock skew, no derates, SS and FF        28.1, 17.3          30.1, 22.3
Mean clock arrival at SS and FF          200.9, 119.0        193.5, 114.7
Hold buffers                             3,729, 2.98%        3,863, 3.06%
SLVT share                               6.06%               5.88%
Utilization                              62.92%              63.76%
Router violations                        0                   0
=======================================  ==================  ==================

Run: ``make slice-layout slice-views SLICE_CORES=4 NUM_CORES=4``, then ``make crosstalk-bound slice-bound-classes`` into ``build/crosstalk/trial13``, ``make layout-metrics`` with the release 1.2 ECO top's DEF, and ``signoff run signoff/vru_slice.toml --only slack,electrical,clocks,sdc --out build/so_slice_3``, all on commit ``662b58e``.
Sign-off gave::

  PASS  electrical   13 of 13 items passed, 138 s
  PASS  slack        36 of 36 items passed, 139 s
  PASS  clocks       10 of 10 items passed, 463 s
  PASS  sdc          20 of 20 items passed, 464 s
  figures: period_ns=0.714 setup_slack_ns=0.029661 hold_slack_ns=0.007708

The release 1.2 sign-off figures are those of its whole run.

Trials
------

Thirteen routed trials were timed under the bound, each a few minutes.
The bitmap's set paths moved from -39 ps to between +14 and -25 ps, and the compactor's read multiplexer, a chain of AND gates across the bitmap with wires of 10 to 12 fF between single x1 stages, moved between +4 and -78 ps from one trial to the next, with the same placement.
Repeaters on the compactor's read select and on the depth test's slot select each made the read paths worse (-58 and -71 ps), and keeping the repeaters from the repairs with ``set_dont_touch`` made both bitmap classes worse, so none of these is in the flow.
Two trials before this one, the layout without the repairs behind hold met the bitmap's set paths at +6.6 ps and missed the depth test's slot select at -20.9 ps (48 ends) and a list memory address at -0.8 ps (8 ends), but failed sign-off's electrical check on the hold cell above.
The trial with the repair behind hold but without the x2 drivers passed the same four sign-off groups (``build/so_slice_2``) and missed the bound on the bitmap's set paths by 1.9 ps (24 ends), the fetched word by 38.7 ps (40 ends) and the equal-clear compare by 18.1 ps (8 ends).

Open
----

* The compactor's fetched word (-26.2 ps, 40 ends), the bitmap's set paths (-12.1 ps, 16 ends) and the depth test's equal-clear compare (-22.0 ps, 8 ends) still miss the bound.
  The read multiplexer's stages zigzag over the bitmap, and a compact bitmap, with its multiplexer built as a tree, is the likely fix; a region that holds the whole bitmap was not tried, because the placer keeps other cells out of a region and the bitmap's logic has no names to add to it.
* The layout's utilization is 63.76%, 0.8 points over release 1.2's, from the repeaters and hold cells; the layout metrics ask for at least 62%.
* The mean clock arrival is 7.4 ps earlier at SS and 4.3 ps at FF than in release 1.2, which the top's next layout must take from the new views.
  With the old top, flat timing at factor 1 now misses setup by 1.8 ps at one end between the levels, the scan input of ``u_ports.bcast_data_q[129]`` in slice 6 from the lockup latch of chain 2 behind slice 5, in func mode (+8.6 ps at the worst flop of the block before).
* Only the ``slack``, ``electrical``, ``clocks`` and ``sdc`` groups of the slice's sign-off were run; IR drop, DRC, LVS, equivalence and the other checks were not.
