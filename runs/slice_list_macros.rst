Survivor list macros: slice ends or beside the compactor
========================================================

The two ``fakeram_256x64`` macros (16.72 x 42.0 um, every pin on one edge on M4) were placed two ways, with everything else equal (``LIST_PLACEMENT`` in the slice flow), and each layout was placed and then routed globally on M2 to M6 with a layer adjustment of 0.25.

* ends: slot 0 in MY at the west end and slot 1 in R0 at the east end, 3 um above the tile-buffer row, pins facing inwards;
* centre: both in the middle, 24 um apart with their pins facing each other, below the port-register band.

Results
-------

==============================  ===========  ===========
Figure                          Ends         Centre
==============================  ===========  ===========
Setup WNS at SS (ideal clock)   +35.6 ps     +34.8 ps
Hold WNS at FF (before repair)  -10.1 ps     -7.9 ps
Placed cells                    47,958       48,992
Standard-cell area              7,757 um2    7,793 um2
Utilization                     61.2%        61.5%
Global-route wire               430,767 um   436,823 um
Overflow after global route     3 tracks     1 track
Hottest global-route cell       103%         109%
Die area above 100%             0.1%         0.7%
==============================  ===========  ===========

Lines from the router's congestion report (ends, then centre)::

  M4   379947   151444   39.86%   1 / 0 / 3
  Tightest area (156.2, 38.8) (158.5, 41.0) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.

  M6   285970   101375   35.45%   1 / 0 / 1
  Tightest area (167.6, 42.2) (169.9, 44.5) um: 109% of what detailed routing can fill; 0.7% of the die is above 100%.

Decision
--------

The macros stay at the slice ends.
Both layouts meet timing at placement by the same margin, but the ends need 1.4% less wire and 1,000 fewer cells, and their hot spots are smaller.
Neither layout was routed in detail, so the overflow figures are from the global router only.
