Slice scan chains: order by clock branch
========================================

The eight chains are stitched after the first global placement, each through one stripe of the slice, walked in 4 um columns.
A trial clock tree was then built on the placed slice and hold was repaired, to see what the chains cost.
The trial used the flow's clock tree step with a hold margin of 4 ps and the kit's HB delay cells allowed for repair.
It is not part of the committed flow, which ends at placement.

With the chains in plain location order, hold repair inserted 5,872 buffers, and 4,886 of them drive SI pins::

  [INFO RSZ-0032] Inserted 5872 hold buffers.
  4886 SDFHx1/SI
   363 SDFHx1/D

Most flops of the primitive FIFO and the bitmaps sit behind the 80 clock gates, and the tree builder brings those branches in about 20 ps earlier than the ungated one at FF.
A hop from an early flop to a late one then fails hold, since the clock-to-QN of an SDFH is about 32 ps at FF against 8 ps of uncertainty and 7 ps of hold.
In location order the chain changes branch at almost every hop.

The stitch now orders each 10 um window of a column by clock gate, ungated flops first, so that a chain changes branch about once a window.

Results
-------

==========================  ==============  ==============  ==============
Figure                      Location order  10 um windows   20 um windows
==========================  ==============  ==============  ==============
Chain wire (estimate)       20.5 mm         35.7 mm         41.6 mm
Hold endpoints to repair    about 6,100     1,634           1,216
Hold buffers                5,872           2,570           1,972
Area added by hold repair   +3.4%           +1.6%           +1.3%
Utilization after repair    63.6%           62.3%           62.2%
Buffers on SI pins          4,886           1,624           not counted
==========================  ==============  ==============  ==============

The 10 um window is kept: the 20 um window saves another 600 buffers but adds 6 mm of chain wire.
The endpoint count of the first column is from an earlier trial with a 10 ps margin (6,146 endpoints); the other figures are from the 4 ps runs.

The trial also showed that, with the flow's defaults (10 ps margin, HB cells barred), the same placement took 7,868 hold buffers (+5.9%).
The clock tree step should free the HB cells and balance the gated branches against the free one; neither is set yet.
