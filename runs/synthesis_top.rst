Top level synthesis and slice count
===================================

The top level ``vru`` was synthesized with the spine flat and every ``vru_slice`` kept as a black box, at the slow corner with LVT cells, against ``constraints/vru.sdc`` in the ``func`` mode (``make top-synth``).
Registers keep their names and polarity, and only plain flops are mapped, so that each one later becomes the scan flop of the same drive.
For 4 and 6 slices the same RTL was synthesized with ``NUM_SLICES`` changed in a copy of the package.

The counts below are of the spine and top RTL of commit ``8f10faa``, in which the survivor stations buffer their slices' words and the east outputs follow the reset through the stations.
The slice figure is that of the slice's first synthesis (41,530 cells, of which 11,002 are registers).
It is multiplied by the slice count and added to the top's own cells.

Results
-------

==========  =========  ==========  ==========  ===========  =========
Slices      Top cells  Registers   Top area    Slice cells  All cells
==========  =========  ==========  ==========  ===========  =========
4           17,361     5,290       2,654 um2   166,120      183,481
6           22,362     6,774       3,379 um2   249,180      271,542
8           27,622     8,266       4,127 um2   332,240      359,862
==========  =========  ==========  ==========  ===========  =========

The top's cells exclude the slice instances, and its area excludes their outlines.
The spine came out at about the planned 26,000 cells, 3,136 of its registers being the survivor stations' word buffers, and the slice about 15% above its planned 36,000.
On the spine RTL of commit ``ebc6d92``, before those buffers and the reset relays, the top held 14,032 cells at 8 slices.

Slice count
-----------

``NUM_SLICES`` should stay at 8.
By cell count alone, 6 slices (271,542 cells, 13.5% below the planned 314,000) come nearer than 8 (359,862 cells, 14.6% above), by 3,400 cells or about 1%.
With the slice's later synthesis (40,480 cells) the order turns, and 8 slices come nearer (351,462 against 265,242).
Eight slices are also the only count that reaches the sustained rate of 60.8 pixels per clock in the specification's limits, since every slice tests 8 pixel positions a clock and 6 slices give 48 at most.

Placement adds cells to the top: at 8 slices and on the slice's own placed views the placed top holds 37,656 cells (8,266 scan flops, 96 lockup latches and 17,406 buffers and inverters), besides 4,832 tap and end cells.
