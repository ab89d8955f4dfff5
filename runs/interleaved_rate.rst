Interleaved depth-test rate
===========================

The workload run of the testbench sends 380 bins of 32 to 48 primitives (16 stamps each) with up to eight open and their primitives interleaved, the binner picking an open bin at random for each packet.
It measured 59.93 pixels a clock on seed 1 and 57.32 to 60.55, median 59.09, over seeds 1 to 256 (Rate over seeds 1 to 256, below), against the goal of 60.8.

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

=====================================================  ========================================  ===============================================
Attempt                                                Interleaved rate, seeds 1 to 4            Outcome
=====================================================  ========================================  ===============================================
Dealer prefers a slice whose FIFO has drained (RTL)    59.89, 59.28, 60.16, 58.58                no gain; spine +185 cells
A second open bin a slice (queue model)                44 to 52                                  worse
Shared skid buffer in the spine (queue model)          about half the gain of per-slice          breaks close order unless bins are ordered at
                                                       entries                                   the link; not built
Primitive FIFO of 24, 32, 40 and 48 entries (RTL)      40 entries: 62.12, 61.82, 61.42, 61.20    meets 60.8; layout not closed (below)
=====================================================  ========================================  ===============================================

At 40 entries the sustained rate stays 63.97, and the workload's window has to grow to 900 bins to keep the FIFO contents under 1% of it (sign-off's bench then gave 61.44).
The slice synthesized to 8,963 um2 of standard cells against 6,222 (44% more), so by the 62% rule it needed a die of 246.402 by 99.36 um against 212.76 by 85.86, and the block about 1,042.8 by 230.9 um, both beyond the outlines locked at RTL freeze.
That slice was laid out: setup met (+15.1 ps at SS after routing) but the reset input missed hold at FF by 8.4 ps.
Its port register is clocked 21 ps after the mean arrival that the budgets count from, and between the derived bounds (565 ps late, 0 early) its path had only 7.5 ps of window, so hold repair, which keeps setup, left it; a tighter tree (-8.4 ps hold, -2.9 ps setup), hold repair on the routed design, and repairing the inputs against bounds 12 ps earlier (-8.5 ps) did not close it.
The slice's budgets would have to be derived again from a top built around the larger slice, which did not fit this session, so the committed design keeps 16 entries and the goal stays open.

Rate over seeds 1 to 8
----------------------

Over seeds 1 to 8 the rate spans 58.52 to 59.93.
Release 1.6 gave 58.52, the lowest of the eight, as the rate that every seed reaches; seeds 1 to 256 (next section) do not bear that out, since 50 of them fall below it.
Seed 1, which sign-off's bench runs, gives the highest of the eight, and the figures above this section were taken over seeds 1 to 4 only.

The interleaved part of the workload run, as the unchanged testbench sends it:

===============================  ===================================================================================
Item                             Value
===============================  ===================================================================================
Bins                             380, sent after 96 bins of 16 primitives that go one bin at a time
Primitives a bin                 32 to 48, uniform, drawn when the bin is opened
Primitive                        a random triangle whose box is 16 pixels wide and 8 high, starting on pixel row 0,
                                 2, 4, 6 or 8 (uniform), so 16 stamps and 128 pixel positions every time
Depth test                       ``LESS`` with writes, clear depth ``ffffff``, as the round-trip part left them
Open bins                        at most 8, one a slice
Binner step                      with no bin open a bin is opened; with 1 to 7 open and bins left, a bin is opened
                                 with probability 1/4, else an open bin is picked uniformly at random and its next
                                 primitive is sent; opening sends nothing, so a bin's first primitive goes when it
                                 is first picked
Pass two                         32 requests a bin with survivors, one a clock to the oldest such bin, from the
                                 clock in which its first survivor word is seen; the 32nd carries the release
``sur_ready``                    high in every clock
Other link traffic               none: no reads, writes, empty bins, bubbles or noise
Window                           from the transfer of the phase's 257th packet to its last transfer; each primitive
                                 counts 8 positions for every stamp of its box when the link takes it
===============================  ===================================================================================

Every packet in the window is a primitive of 16 stamps, and every bin had survivors and received its 32 requests.
The FIFO contents that the window's ends may leave out come to 8 x 18 x 128 = 18,432 positions, 0.96 to 0.97% of the window.
The traffic follows ``+seed`` alone, because the bench's ``$urandom(seed)`` seeds Verilator's generator again, and seeds 1 and 2 gave the same figures with ``+verilator+seed`` changed.

``make interleaved-rate`` builds the unchanged bench in Verilator with the options of the masked-rate bench and runs ``+test=workload +seed=N +verilator+seed+N +period_ns=0.714`` for every N in ``INTERLEAVED_RATE_SEEDS`` (1 to 8), four at a time.
The bench builds in about 3.5 minutes, and a seed runs in 3 to 4.5 s.
From ``make interleaved-rate INTERLEAVED_RATE_PENDING=build/interleaved_rate/pending`` on commit ``432689a`` (``build/interleaved_rate/summary.txt``):

====  ============  ======  =========  =========  =========  ==================
Seed  Pixels/clock  Cycles  Transfers  Positions  FIFO edge  ``pri_ready`` high
====  ============  ======  =========  =========  =========  ==================
1     59.93         31,969  14,967     1,915,776  0.96%      46.8%
2     58.93         32,590  15,004     1,920,512  0.96%      46.0%
3     59.70         32,122  14,981     1,917,568  0.96%      46.6%
4     58.88         32,479  14,941     1,912,448  0.96%      46.0%
5     58.52         32,490  14,855     1,901,440  0.97%      45.7%
6     58.74         32,337  14,840     1,899,520  0.97%      45.9%
7     59.13         32,311  14,927     1,910,656  0.96%      46.2%
8     58.90         32,642  15,021     1,922,688  0.96%      46.0%
====  ============  ======  =========  =========  =========  ==================

Every run ended with ``BENCH PASS``.
The pending file of that run held the goal's row with 58.52, and the verdict was::

  OPEN  vru:goals:bench_depth_pixels_per_clock_interleaved: lowest 58.52, highest 59.93 over 8 seeds against 60.8, pending with 58.52

Against ``signoff/pending`` as committed, whose row gives 59.93 and 58.88 to 59.93, the same runs fail::

  FAIL  vru:goals:bench_depth_pixels_per_clock_interleaved: lowest 58.52, highest 59.93 over 8 seeds against 60.8, and its pending row does not give 58.52

The summary stops with exit code 2 on a run without ``BENCH PASS`` or without the interleaved figure.
A rate short of 60.8 is open only while the goal's row in the pending file gives the run's lowest figure to two decimals, and fails otherwise, and a met rate fails while the row stands.
``make interleaved-rate-selftest`` shows each case on edited copies of the seed 1 log.

This run went to seed 8 only.
Verilator draws every random number of the bench from one stream, so the bins of a seed also depend on the clocks that the round-trip part takes before them, and another simulator sends other bins for the same seed.
The runs were made with the pass-two test's refusal of unbuilt slice fields in place, and a bench without it gave the same logs on all eight seeds.

Rate over seeds 1 to 256
------------------------

``make interleaved-rate`` now runs the same bench over seeds 1 to 256, four at a time, in 3 minutes 44 s after the bench's build (1 minute 43 s at eight at a time).
On commit ``74714c8`` its summary (runs/interleaved_rate_summary.txt, written by tests/interleaved_rate/summary.py) gives 57.32 to 60.55 pixels a clock, median 59.09, and no seed reaches 60.8:

============  =====
Pixels/clock  Seeds
============  =====
57.0 to 57.5  1
57.5 to 58.0  8
58.0 to 58.5  40
58.5 to 59.0  64
59.0 to 59.5  90
59.5 to 60.0  42
60.0 to 60.5  10
60.5 to 61.0  1
============  =====

Each band holds the rates from its lower figure up to, not including, its upper one.
The mean is 59.04 and the standard deviation 0.59.
The lowest seeds are 150 (57.32), 203 (57.58), 113 (57.60), 108 (57.65) and 118 (57.69); the highest are 104 (60.55), 121 (60.47), 62 (60.40), 38 (60.35) and 242 (60.34).
50 of the 256 seeds fall below 58.52, release 1.6's figure; seeds 1 to 64 give 58.04 to 60.40 with 6 below it, and seeds 1 to 128 give 57.60 to 60.55 with 16.
Every run ended with ``BENCH PASS``; the window's edge error was 0.95 to 0.98% and ``pri_ready`` was high in 44.8 to 47.3% of the window's cycles.

The lowest figure of a sample is no bound on the seeds outside it, and the lowest of 256 lies 2.9 standard deviations below the mean, so the documents give the range and the median over seeds 1 to 256 as such and no rate as one that every seed reaches.
The design specification (Rate), the README, the design review (S5), the testbench description and the goal's pending row state 57.32 to 60.55, median 59.09, over seeds 1 to 256.

The summary now judges those figures.
A short rate is open only while the goal's row in the pending file and each document named in ``INTERLEAVED_RATE_STATE`` give the lowest and highest figures as one range, the median and the seeds run; otherwise it fails, naming what is missing.
Against the row and the documents of commit ``74714c8`` the verdict is::

  OPEN  vru:goals:bench_depth_pixels_per_clock_interleaved: 57.32 to 60.55, median 59.09, over seeds 1 to 256 against 60.8, pending with these figures, stated in 4 documents

Against release 1.6's row, which gives 58.52 to 59.93 over seeds 1 to 8, the same runs fail::

  FAIL  vru:goals:bench_depth_pixels_per_clock_interleaved: 57.32 to 60.55, median 59.09, over seeds 1 to 256 against 60.8, and its pending row does not give 57.32 to 60.55; median 59.09; seeds 1 to 256

With the new row and release 1.6's four documents the verdict fails on each document, starting ``... and README.rst does not state 57.32 to 60.55, median 59.09, seeds 1 to 256``.
``make interleaved-rate-selftest`` shows on the logs of seeds 1 to 3 that a row with another median, with other seeds or with an older figure fails, that a document giving another median fails, that a missing document stops the summary, and that the row and a document with the three figures and the seeds, a line break among them, hold the rate open.
