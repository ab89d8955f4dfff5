Masked depth-test rate with random picks
========================================

With one slice left out of ``SLICE_MASK`` the block must depth-test at least 0.95 of 56 pixels a clock, 53.2.
The mask run of the testbench measures 56.01 with the binner taking its seven open bins in turn, so that no slice waits for the link while another slice's FIFO is full.
The interleaved phase of the workload run picks an open bin at random for each packet instead, and the same picks were not measured with a slice masked until this run.
With random picks the masked rate is 50.79 to 52.52 over seeds 1 to 8, short of 53.2 on every seed, for the same reason as the interleaved rate of the full block (Interleaved depth-test rate).

Method
------

The testbench and its cases are locked, so ``make masked-rate-random`` copies ``tb/`` to ``build/masked_rate/bench``, applies ``tests/masked_rate/bench.patch`` and adds ``tests/masked_rate/masked_random.svh``.
The patch only includes the added file and names its run, ``+test=masked_random``.

The run keeps what ``masked_workload`` sets: slice 3 left out, bins of 32 to 48 primitives of 16 stamps, 8 pass-two requests a bin with its release, and ``sur_ready`` high.
Only the binner differs.
It sends 380 bins through the bench's own ``send_traffic``, with up to seven open and an open bin picked at random for each packet, as the interleaved phase does.
The window is also the interleaved one, from 256 packets into the phase to the last transfer, because bins picked at random have no rounds to start and end on.
The FIFO contents at the window's ends stay under 1% of its pixel positions (0.84 to 0.85%), and the run fails otherwise.

The bench is built and run in Verilator with the options of sign-off's activity run (Memory enable shares and power at the sustained rate), with ``+seed=N`` and ``+verilator+seed+N`` for seeds 1 to 8.
Each seed also runs the unchanged ``+test=mask``, whose figure is the rate with picks in turn.
Seed 1 gives 56.01 there, the figure of the sign-off bench.
A probe module beside the bench (``tests/masked_rate/slice_clocks.sv``) sorts every slice's clocks in the stall-counting window, and ``tests/masked_rate/summary.py`` collects the figures.
The summary stops with exit code 2 on a run without its figure or without ``BENCH PASS``, and exits 1 on a rate under the goal.
``make masked-rate-random-selftest`` shows all three on edited copies of the seed 1 logs.

Results
-------

From ``make masked-rate-random`` with the bench files of commit ``bc0c48b`` (``build/masked_rate/summary.txt``):

====  ==============  ==============  ==========
Seed  Random picks    Picks in turn   Goal 53.2
====  ==============  ==============  ==========
1     52.20           56.01           short
2     50.79           56.01           short
3     51.21           56.00           short
4     52.04           55.99           short
5     52.37           55.99           short
6     51.32           56.00           short
7     51.55           56.01           short
8     52.52           56.00           short
====  ==============  ==============  ==========

Each random run streamed all 380 bins and ended with ``BENCH PASS``::

  FIGURE depth_pixels_per_clock_masked_random 52.20
  masked random window: slice 3 left out, 380 bins picked at random on 7 slices, 36541 cycles, 14902 transfers,
    1907456 pixel positions, pri_ready high in 40.8% of cycles, FIFO contents at most 0.85% of the positions

Cause
-----

The counts are those of the interleaved rate, taken over the seven slices in the mask.
A slice is busy in a clock with a stamp in its walk, and its idle clocks are sorted in this order: a primitive waits in its FIFO, the slice has no open bin, the link is held on a packet for another slice, or the link is sending to other slices.

=========================================================  =======  =======  =======  =======  =======  =======  =======  =======
Slice clocks, sum over the seven slices                    Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 6   Seed 7   Seed 8
=========================================================  =======  =======  =======  =======  =======  =======  =======  =======
Busy (a stamp in the walk)                                 93.4%    91.1%    91.7%    93.4%    93.6%    91.8%    92.3%    94.3%
Idle: open bin, FIFO empty, link held on another slice     56%      55%      54%      52%      55%      57%      54%      55%
Idle: open bin, FIFO empty, link sending to other slices   34%      31%      32%      31%      33%      34%      32%      33%
Idle: no open bin                                          5%       10%      9%       13%      7%       4%       10%      7%
Idle: primitive in the FIFO, no stamp yet                  5%       5%       5%       4%       5%       5%       5%       5%
Link stall cycles on primitives of open bins               21,126   22,245   22,056   21,365   21,226   21,663   21,272   21,056
Link stall cycles on first packets                         513      487      507      469      560      637      606      538
Packets of the least and the best fed slice                2,045    2,088    2,079    2,072    2,111    2,071    2,046    2,074
                                                           2,190    2,204    2,184    2,229    2,189    2,239    2,195    2,234
=========================================================  =======  =======  =======  =======  =======  =======  =======  =======

The idle rows are shares of the idle clocks.
The picture is that of the full block.
About nine tenths of the idle clocks fall where the slice has an open bin and an empty FIFO while the link is held on, or busy with, other slices' packets, and the link stalls on primitives of open bins forty times as long as on first packets.
Each slice idled 13.5 to 16.7 clocks for every packet that it received fewer than the best-fed slice, about the 16 stamps of one primitive.
With bins picked at random each slice's share of the link wanders, the in-order link waits at its head for a full FIFO, and the slices that are short of packets run dry.
Taken in turn, the same bins keep every slice fed, and the rate is 56.01.

The masked goal and the interleaved goal are both 0.95 of the full rate of the slices in use, and both miss it under random picks (0.907 to 0.938 here, 0.920 to 0.936 for the interleaved rate).
A deeper FIFO met the interleaved goal but did not close in layout (Interleaved depth-test rate), and nothing was changed for the masked rate.

Not run
-------

Only slice 3 was left out, as in the mask run.
Other masks, bins of other sizes and other request counts were not measured.
The probe does not tell a refill after the FIFO ran dry from a word on its way to the slice, which the interleaved record counts apart.
The run is made on the RTL, not on a netlist.

Verdict in sign-off
-------------------

``make signoff`` runs ``make masked-rate-random`` among its own checks, and ``make signoff-selftest`` runs its self-test.
A rate short of 53.2 is open while the row ``masked_rate_random`` with its figure stands in ``signoff/pending``, and fails without it; a met rate fails while the row stands.
Without the row, the run of the working tree at commit ``b8529d4`` failed as it must::

  FAIL  masked_rate_random: worst 50.79 against 53.2, and no pending row

With the row the same figures are open::

  OPEN  masked_rate_random: worst 50.79 against 53.2, pending with 50.79 to 52.52

The self-test holds the verdict to a row with a figure, a row without one, no row, and a row for a rate that meets the goal.
