Top level synthesis and slice count
===================================

The top level ``vru`` was synthesized with the spine flat and every ``vru_slice`` kept as a black box, at the slow corner with LVT cells, against ``constraints/vru.sdc`` in the ``func`` mode (``make top-synth``).
Registers keep their names and polarity, and only plain flops are mapped, so that each one later becomes the scan flop of the same drive.
For 4 and 6 slices the same RTL was synthesized with ``NUM_SLICES`` changed in a copy of the package.

The slice figure is that of the slice's first synthesis (41,530 cells, of which 11,002 are registers).
It is multiplied by the slice count and added to the top's own cells.

Results
-------

==========  =========  ==========  ==========  ===========  =========
Slices      Top cells  Registers   Top area    Slice cells  All cells
==========  =========  ==========  ==========  ===========  =========
4           11,075     3,664       1,746 um2   166,120      177,195
6           12,568     4,254       1,980 um2   249,180      261,748
8           14,032     4,852       2,209 um2   332,240      346,272
==========  =========  ==========  ==========  ===========  =========

The top's cells exclude the slice instances, and its area excludes their outlines.
The spine came out at about half of the planned 26,000 cells, and the slice about 15% above its planned 36,000.

Slice count
-----------

``NUM_SLICES`` should stay at 8.
At 8 slices the block holds 346,272 cells, 10% above the planned 314,000, against 17% below at 6 slices.
Eight slices are also the only count that reaches the sustained rate of 60.8 pixels per clock in the specification's limits, since every slice tests 8 pixel positions a clock.

Placement adds cells to the top: at 8 slices the placed top holds 17,314 cells (4,852 scan flops, 96 lockup latches, 448 port buffers and the repair buffers), besides 4,832 tap and end cells.
