Layout metrics of the routed slice and top
==========================================

Four targets of the layout are not measured by sign-off: the SLVT share, the hold-buffer area, the slice utilization and the plain channels between slices.
``make layout-metrics`` holds the routed layouts to them with the scripts in ``flow/metrics``, which read the DEF of each level and the LEF of every master in it.
Each script prints one line a figure and fails when a figure misses its limit, or when a file is missing, a component does not parse, a master has no LEF or a cell is unplaced.
``make layout-metrics-selftest`` runs them on small made-up layouts, good and damaged.

Final layouts
-------------

On the final layouts (the slice of commit cfb9e6b, the top of commit 10a8108) every figure passes:

====================================  ====================  ==================================================
Figure                                Limit                 Value
====================================  ====================  ==================================================
SLVT share, slice                     at most 32% of cells  3,641 of 49,173 cells, 7.40%
SLVT share, top                       at most 32% of cells  0 of 54,242 cells, 0.00%
SLVT share, block (top and 8 slices)  at most 32% of cells  29,128 of 447,626 cells, 6.51%
Hold buffers, slice                   under 7% (target 5%)  3,750 cells, 243.5 of 8,011.9 um2, 3.04%
Hold buffers, top                     under 7% (target 5%)  6,998 cells, 441.0 of 6,980.0 um2, 6.32%
Slice utilization                     62%                   63.10% (8,083.2 um2 cells, 3,038.8 um2 macros)
Plain channels between slices         at most 10 um         5.016 um, all six, no cell in them
====================================  ====================  ==================================================

The slice uses more SLVT than before (7.4% against 1.9%), because its derived budgets ask more of it at ``bcast_data`` and ``rst_n``, and the top more hold buffers (6.32%, against 3.38% on the top of commit 130123c and 1.76% before that), over the 5% design target: its hold margin went from 5 to 12 ps, its ECO repaired the inputs with 15 ps more, and the spine's scan chains, now one band a chain from the last slice back to the east edge, need about 2,100 of them (runs/top_repair_buffers.rst).

First layouts
-------------

The figures below are from the layouts built at commit ``94ac53d``:

==========  =================================================================  =================
Level       DEF                                                                SHA-256, first 16
==========  =================================================================  =================
Slice       ``build/vru_slice/orfs/results/asap7/vru_slice/base/6_final.def``  c050ec482dca24bb
Top         ``build/vru/final.def``                                            87d166b2612ec030
==========  =================================================================  =================

The slice outline at the top is taken from ``build/vru_slice/views/vru_slice.lef`` (212.76 x 85.86 um), and the cells and macros from the platform's LVT, SLVT and RVT LEFs and the two macro LEFs.

Figures
-------

====================================  ====================  =================================================  ======
Figure                                Limit                 Value                                              Result
====================================  ====================  =================================================  ======
SLVT share, slice                     at most 32% of cells  914 of 48,036 cells, 1.90%                         pass
SLVT share, top                       at most 32% of cells  0 of 48,920 cells, 0.00%                           pass
SLVT share, block (top and 8 slices)  at most 32% of cells  7,312 of 433,208 cells, 1.69%                      pass
Hold buffers, slice                   under 7% (target 5%)  3,827 cells, 249.0 of 7,936.9 um2, 3.14%           pass
Hold buffers, top                     under 7% (target 5%)  1,700 cells, 116.1 of 6,605.6 um2, 1.76%           pass
Slice utilization                     62%                   62.67% (8,008.2 um2 cells, 3,038.8 um2 macros)     pass
Plain channels between slices         at most 10 um         5.016 um, all six, no cell in them                 pass
Spine channel                         not a plain channel   32.130 um, all four pairs, 33,028 to 38,909 cells  shown
====================================  ====================  =================================================  ======

Lines from the report::

    PASS  SLVT share vru assembled: 7312 of 433208 logic cells, 1.69% (top and 8 vru_slice), limit 32%
    PASS  hold buffers vru_slice: 3827 cells, 249.0 of 7936.9 um2, 3.14% of the logic cell area, under the 5% design target, limit under 7%
          other cells on delay-cell masters: 511, 29.9 um2, 3.51% with the hold buffers
    PASS  utilization vru_slice: 62.67%: 8008.2 um2 of cells and taps and 3038.8 um2 of macros over 17627.2 um2 of core, at least 62%
    PASS  plain channel g_slice[0].u_slice | g_slice[2].u_slice: 5.016 um, 0 cells inside, limit 10 um

Counting rules
--------------

Cells are the placed instances whose LEF class is CORE, CORE TIEHIGH or CORE TIELOW.
Fillers and decaps (CORE SPACER), taps (CORE WELLTAP), antenna cells and end caps are left out, and so are macros and slices (BLOCK).
The layouts hold no antenna cell and no end cap.
The cell area so counted is the one that sign-off records as ``cell_area_um2`` at each level.

An SLVT cell is one whose master ends in ``_SL``, the flavour of the SLVT library.
A master with none of the suffixes ``_L``, ``_SL`` and ``_R`` fails the check.
The block's figure adds the slice's counts once for every slice instance that the top places.

A hold buffer is an instance named ``hold<N>``, the name that the hold repair gives every buffer it inserts at both levels.
Later repairs keep the name when they resize such a buffer, so 53 of the top's hold buffers are now ``BUFx2`` and ``BUFx3`` cells and are counted.
The check fails on an instance of that name that is not a buffer, because the name would then not tell the repair's buffers apart.
The name was held against the repair's own counts in the flow logs of both layouts:

=====================================  =========================  ==================
Stage                                  Inserted by hold repair    ``hold<N>`` cells
=====================================  =========================  ==================
Slice, placement                       18                         18
Slice, clock tree                      2,660                      2,678
Slice, global route                    1,149                      3,827
Top, clock tree                        653                        653
Top, global route                      924                        1,570
Top, repair on extracted wires         130                        1,700
=====================================  =========================  ==================

The top's global route stage lost 7 of its hold buffers to the setup repair that followed, which removed 1,245 buffers.
Every other count matches exactly.
The delay cells that the port buffering, the design repair and the setup repair placed (``input<N>``, ``load<N>``, ``rebuffer<N>`` on ``HB`` masters) are not hold buffers and are not counted.
The report gives them separately: with them the share would be 3.51% in the slice and 2.89% at the top.

Utilization is counted as the slice's floorplan check and the flow's report count it: the area of every instance but fillers and decaps, taps and tie cells included, plus the macros, over the core of ``CORE_AREA``.
The check also confirms that the rows span exactly that core.
No tolerance on the 62% is written in the plan, so the check takes 62% as a floor: the figure sized the outline, and a fuller core is a slice no larger than planned.
A ceiling can be passed with ``--max-percent``.
The floorplan check holds the placed slice to 55 to 64%.

Channels are measured between the LEF outlines of the slice instances, without their halo.
Two slices are neighbours where their outlines face each other with no other slice between them.
The channels within each row are plain, since the floorplan drops their rows, so each is held to 10 um and must hold no cell.
The spine channel between the rows holds the stations and the repair buffers, so it is reported and not held to the channel limit.

Earlier figures
---------------

The run records of the two layouts counted on earlier layouts and by other rules, so their figures differ from these:

========================  ==========================  ================================  ===============
Figure                    Earlier record              Flow report, these layouts        These checks
========================  ==========================  ================================  ===============
SLVT share, slice         3.0%                        1.8% (taps counted as cells)      1.90%
Hold buffers, slice       3,825, 3.1%                 3,827, 3.11% (taps in the area)   3,827, 3.14%
Hold buffers, top         3,531, 3.5%                 2,979, 2.89% (every HB cell)      1,700, 1.76%
Slice utilization         62.7%                       62.7%                             62.67%
Plain channels            5.016 um (placed top)                                         5.016 um
========================  ==========================  ================================  ===============

The top's flow report counts every cell on an ``HB`` master with the hold buffers, which takes in the 1,279 port and repair buffers named above.

Checks of the checks
--------------------

The self-test ran 26 cases and all behaved as expected: 4 good layouts passed, and each check failed on a tightened limit, on a damaged layout (15 SLVT cells of 21, nine hold buffers, a hold name on an inverter, a core that the rows do not fill, a slice 11 um from its neighbour, a cell in a plain channel, overlapping slices) and on unreadable input (a missing DEF or LEF, no ``END COMPONENTS``, a wrong component count, an unknown component option, a master without a LEF, an unplaced cell).
On the real layouts, ``make layout-metrics`` with the limits tightened to 1.8% SLVT, 3% hold buffers, a 63% utilization floor and 5 um channels failed all four checks, and with the top's DEF path pointing at no file it failed the three checks that read it.

What was not checked
--------------------

The hold-buffer count rests on the repair's naming, and the agreement with the logs was checked by hand on these two layouts only, so a hold buffer inserted under another name would be missed.
The figures come from the DEF alone. The GDS and the database were not compared with it.
The SLVT share counts cells, not area.
The checks are not yet part of the CI target.
