Slice port budgets from the routed top
======================================

The slice was first built with a flat budget of 400 ps on every port, in and out, from its mean clock arrival.
The budgets are now derived from the routed top by ``make slice-budgets`` (``flow/budgets``), written into the slice's SDC and its sign-off entries, and held against a later routed top by ``make budget-check``.
The plan's section on port budgets gives the rule and the figures in use.

Each derivation times the routed top with the slice's views, one corner a session, and reads the arrival, required time and slack at every slice pin.
The origin is the arrival at the slice's clock pin plus the slice's mean register latency from that pin (187 ps at SS, 113 ps at FF, measured on the slice without a driver on its clock, as its views are written).

Rounds
------

================================  ======================================  ==========================================================
Rule                              Derived from                            Result
================================  ======================================  ==========================================================
Top's use plus 20 ps              first routed top (commit 94ac53d)       slice routed +7.4 ps setup, +6.2 ps hold; the next top used more than its budget on 7 ports (``ready`` by 108 ps), and shift-mode hold on ``rst_n`` missed by 9 ps in sign-off, since the derived earliest time (50 ps) was above the flat 0 that ``shift`` keeps
Use plus half the gap, 10 ps     second routed top (commit fb21372)      slice routed -0.1 ps setup on ``bcast_data`` (budget 510 ps) and -13.8 ps hold at its inputs (earliest -30 ps); stopped
Use plus 40% of the gap, 5 ps    second routed top (commit fb21372)      committed; slice routed +0.6 ps setup (``rst_n``) and +1.8 ps hold; slice sign-off slack passed
================================  ======================================  ==========================================================

The gap is the slack through the pin, read from the top's side.
The slice's own timing needs more than that view shows, because it assumes a BUFx4 driver at each input pin, so half of the gap on ``bcast_data`` left it short.
Earliest times now take no share of the gap and never rise above 0 ps.

Check on the routed top
-----------------------

The top's flow first timed the slices by their own views, so it spent what those views left it.
On that top (commit 8fd5880, after its ECO) two ports were outside their budgets and ``make budget-check`` failed::

    output p2_mask uses -10.9 ps early at g_slice[4].u_slice/p2_mask[0], budget -10
    output sur_valid uses 528.0 ps late at g_slice[1].u_slice/sur_valid, budget 520
    FAIL slice budgets: 2 ports outside their budgets

The paths themselves were met, in flat timing by +5.7 ps setup and +5.6 ps hold.
The top's flow now reads budget views of the slice (``flow/budgets/budget_view.py``): the slice's own views with every arc of a budgeted port set to its budget, counted from the slice's mean register latency (183.3 ps at SS, 110.9 ps at FF).
An input must arrive by the latency plus its latest time and may change from the latency plus its earliest time, and an output arrives at the latency plus the period less its latest time, or changes at the latency less its earliest time.
Sign-off, flat timing, the hand-off views and the equivalence run keep the slice's own views.
The top so built (commit 130123c) passes::

    PASS slice budgets: 15 ports of every slice within the budgets of constraints/vru_slice.sdc

The check was seen to fail on its self-test, with every latest time set to -100 ps and with a garbled budget line.
