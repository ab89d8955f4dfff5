Slice static IR drop
====================

The slice's static IR drop is limited to 0.5% of the 0.7 V supply (3.5 mV) on each rail.
It is measured by ``signoff run signoff/vru_slice.toml --only power,ir,grid,routing,slack`` on the routed slice, with each supply fed over its 16 M6 pin shapes as ideal sources and the power of the typical corner (174.6 mW, of which each tile-buffer macro takes 8.87 mW and each list macro 7.40 mW).
Every layout below was built from the committed netlist through placement, the clock tree, routing and the GDS, in a build folder of its own.

Cause
-----

The first full sign-off run of the routed slice failed the drop check on both rails::

  drop/VDD: 1.667 % (at most 0.5), 11.7 mV at u_tile_buffer.g_slot[0].g_lane[2].u_ram.u_macro (56.77, 9.648)
  drop/VSS: 1.729 % (at most 0.5), 12.1 mV at u_tile_buffer.g_slot[1].g_lane[4].u_ram.u_macro (129.665, 8.88)

The sixteen worst points of each rail were the sixteen tile-buffer macros, at 8.4 to 11.7 mV, while no standard cell dropped more than 2.6 mV.
In the analysis a macro's current is drawn from one node that is tied to the middle of each of its eleven M4 supply rails.
The current map shows it reaching those midpoints from the two 0.12 um M5 straps of the slice grid that cross each macro, 1.2 and 1.5 um to either side, over two-cut M4-M5 vias and 0.096 um M4 rails (5.1 ohm per um).
Each rail carried 0.9 to 1.7 mA, and the V5 vias under the M6 pins carried up to 2.1 mA each.
A resistor model of one macro, built from the layer resistances of the analysis and calibrated on that run (it gives 11.7 mV), puts the drop in the M4 run from strap to midpoint, the M4-M5 vias and the M5 run from the nearest M6 strap, in about equal parts.
The V5 vias, bars that count as eight cuts each, add little.

Fix
---

The tile-buffer macros have a grid of their own.
Each is covered with 0.216 um M5 straps that alternate VSS and VDD at 0.288 um, placed symmetrically about the macro's centre line and 0.2 um clear of both edges, and connected to the macro's M4 rails and to the M6 straps above.
At this width the M4-M5 connection is made by the kit's wide power via, two eight-cut bars for every rail crossing, and the M5-M6 connection by four bars.
The model gave 2.1 to 2.3 mV for this grid, and the routed slice gave 1.98 mV on VDD and 1.99 mV on VSS at the macros.
The worst point then moved to clock leaf buffers in the rows beside the tile buffer (3.18 mV on VDD at ``clkbuf_leaf_32_clk``, 34.6 um by 17.0 um).
Those rows end at the macro halo and are fed from one side only, over the 0.018 um M1 and M2 rails, from a slice strap up to 2.7 um away.
Widening the slice's M5 straps to 0.216 um, which gives the stacked vias from M2 about twice as many cuts, left that point at 3.14 mV.
Halving the M5 pitch of the slice grid to 1.35 um brings every row end within reach of a strap, and the standard cells then drop less than the macros.

The M6 straps, which are the slice's supply pins, are unchanged.
The DEF pins of both supplies and the abstract written by ``make slice-views`` are identical to those of the committed layout, so the top needs no change.

Results
-------

==============================  ==============  ==============  ==============  ==============
Figure                          Before          Macro grid      Wide M5         M5 at 1.35 um
==============================  ==============  ==============  ==============  ==============
Drop on VDD (sign-off)          1.67%, 11.7 mV  0.45%, 3.18 mV  0.45%, 3.14 mV  0.28%, 1.98 mV
Drop on VSS (sign-off)          1.73%, 12.1 mV  0.40%, 2.82 mV  0.41%, 2.90 mV  0.28%, 1.99 mV
Worst point                     tile macros     leaf buffers    leaf buffers    tile macros
Setup slack at SS (sign-off)    +29.7 ps        +24.1 ps        +35.3 ps        +20.8 ps
Hold slack at FF (sign-off)     +5.4 ps         +6.4 ps         +4.8 ps         +5.4 ps
Setup slack at SS (flow)        +25.0 ps        +16.8 ps        +30.6 ps        +14.7 ps
Hold slack at FF (flow)         +5.5 ps         +6.4 ps         +4.9 ps         +4.9 ps
M5 tracks after the reserve     402,851         372,777         342,479         289,522
Edges over the route reserve    3               3               17              15
Router violations               0               0               0               0
Utilization                     62.7%           62.6%           62.6%           62.7%
Wire length (sign-off)          342,879 um      345,495 um      348,198 um      348,554 um
==============================  ==============  ==============  ==============  ==============

The last column is the committed grid.
Its global routing ends with ``15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks``, so no edge is over the tracks themselves, and detailed routing left no violation.
Setup at SS is 9 ps below the first routed slice in sign-off, which is within the spread between placements that differ only slightly in the grid (the macro grid gave +24.1 ps, and +39.6 ps with one more strap pair per macro).
Power moved only with the added buffers, from 174.5 to 174.7 mW.
A run of the macro grid with one more strap pair per macro, which fell on the pin edge of the mirrored macros, gave 0.36% and 0.42%. It was dropped for the pin edge, not for the drop.

What failed or was not checked
------------------------------

Only the power, ir, grid, routing and slack checks were run on each layout.
DRC and LVS of the GDS, the clock, electrical and parasitic checks, equivalence and the remaining checks were not run on the new grid, and a whole sign-off run is still needed.
The macro power is the Liberty figure plus the locked allowance, and the analysis models each macro as one node on the middle of its rails, so the macro drop is an estimate of the analysis and not of the real memories.
The top level was not rerun, because its view of the slice has not changed.
