Interleaved depth-test rate
===========================

The workload run of the testbench sends 380 bins of 32 to 48 primitives (16 stamps each) with up to eight open and their primitives interleaved, the binner picking an open bin at random for each packet.
It measured 59.93 pixels a clock on the committed RTL (58.88 to 59.93 over seeds 1 to 4), against the specification's 60.8.

Measurement
-----------

A probe in a copy of the testbench sorted every slice's clocks over the interleaved window, on the committed RTL in the simulator that sign-off uses:

=========================================================  ==========  ==========  ==========  ==========
Slice clocks, sum over eight slices                        Seed 1      Seed 2      Seed 3      Seed 4
=========================================================  ==========  ==========  ==========  ==========
Busy (a stamp in the walk)                                 93.8%       92.3%       93.3%       92.2%
Idle: open bin, FIFO empty, link held on another slice     48%         50%         48%         50%
Idle: open bin, FIFO empty, link sending to other slices   28%         29%         29%         29%
Idle: refill after running dry                             12%         11%         11%         11%
Idle: word on its way to the slice                         4%          4%          4%          4%
Idle: no open bin, the binner has not opened the next      7%          6%          8%          6%
Idle: waiting for a free slot                              0           0           0           0
=========================================================  ==========  ==========  ==========  ==========

The idle rows are shares of the idle clocks.
On seed 1 the link stalled 16,744 clocks on a primitive whose slice had no credit (10,043 with the FIFO full, 6,701 with 15 entries and the credit on its way back) and 258 on first packets.
Each slice idled about 16 clocks for every packet that it received fewer than the best-fed slice.
With the same bins but the binner taking open bins in turn, the rate was 63.64, 63.69, 63.52 and 63.37.

Cause
-----

Each open bin sits on a slice of its own, so a binner that picks open bins at random gives each slice a share of the link that wanders like a random walk.
The link is in order, so the packet at its head waits for its own slice's full FIFO while other slices run dry.
The three suspects were judged by the counts:

* Dealer: ruled out. Of 370 deals on seed 1, 58 had a choice of slice, and 5 went to a slice with queued work while an empty one was eligible; none went to a full slice.
* FIFO depth against stamps per primitive: ruled out as stated, since every primitive has 16 stamps; what the FIFO must absorb is the spread of arrivals per slice.
* Head-of-line wait of the in-order link: the cause.

Attempts
--------

=====================================================  =====================================  ===============================================
Attempt                                                Interleaved rate, seeds 1 to 4         Outcome
=====================================================  =====================================  ===============================================
Dealer prefers a slice whose FIFO has drained (RTL)    59.89, 59.28, 60.16, 58.58             no gain; spine +185 cells
A second open bin a slice (queue model)                44 to 52                               worse
Shared skid buffer in the spine (queue model)          about half the gain of per-slice       breaks close order unless bins are ordered at
                                                       entries                                the link; not built
Primitive FIFO of 24, 32, 40 and 48 entries (RTL)      40 entries: 62.12, 61.82, 61.42, 61.20  meets 60.8; layout not closed (below)
=====================================================  =====================================  ===============================================

At 40 entries the sustained rate stays 63.97, and the workload's window has to grow to 900 bins to keep the FIFO contents under 1% of it (sign-off's bench then gave 61.44).
The slice synthesized to 8,963 um2 of standard cells against 6,222 (44% more), so by the 62% rule it needed a die of 246.402 by 99.36 um against 212.76 by 85.86, and the block about 1,042.8 by 230.9 um, both beyond the outlines locked at RTL freeze.
That slice was laid out: setup met (+15.1 ps at SS after routing) but the reset input missed hold at FF by 8.4 ps.
Its port register is clocked 21 ps after the mean arrival that the budgets count from, and between the derived bounds (565 ps late, 0 early) its path had only 7.5 ps of window, so hold repair, which keeps setup, left it; a tighter tree (-8.4 ps hold, -2.9 ps setup), hold repair on the routed design, and repairing the inputs against bounds 12 ps earlier (-8.5 ps) did not close it.
The slice's budgets would have to be derived again from a top built around the larger slice, which did not fit this session, so the committed design keeps 16 entries and the goal stays open with the figure 59.93.
