Crosstalk classes of release 1.4
================================

Release 1.4 lays both levels out again to meet the crosstalk bound, with no change of logic.
Four changes act on its classes: the clock trunk and its split are kept clear of other wires (runs/trunk_shield.rst), the scan paths are false for setup in ``func`` with a proof at both levels (runs/scan_exceptions.rst), the slice is repaired under the bound after routing (runs/slice_1_4.rst), and the top's ECO repairs setup and pads hold under the bound on the routed layout (runs/bound_hold_eco.rst).
The bound itself now judges hold at SS as well as at FF and grounds couplings to a supply net (runs/crosstalk_bound_1_4.rst).

Classes before and after
------------------------

Worst slack in ps, with the failing ends in brackets.
Release 1.3 is its layout under the corrected bound (runs/crosstalk_bound_1_4.rst); release 1.4 is ``make crosstalk-bound`` on the layout of the release commit.

=====================  ==============  ==============  ==============  ===========  ===========  ===========  =====================================
Class                  1.3 setup SS    1.3 hold SS     1.3 hold FF     1.4 setup    1.4 hold SS  1.4 hold FF  Change that acted
=====================  ==============  ==============  ==============  ===========  ===========  ===========  =====================================
main_data              -89.5 (130)     -57.7 (319)     -51.9 (324)     -4.5 (2)     met          -2.7 (2)     keep-out, setup repair
skid_data              -51.6 (52)      -57.5 (316)     -52.3 (324)     met          met          met          keep-out, setup repair
link_control           -75.8 (2)       -40.8 (3)       -44.5 (4)       met          met          met          keep-out
p2_req_q               -49.8 (31)      -50.8 (31)      -52.9 (31)      met          met          met          keep-out
sur_data               -61.8 (74)      -63.6 (73)      -54.5 (74)      met          met          met          keep-out
outputs                met             -27.3 (72)      -38.6 (82)      met          met          met          keep-out
broadcast_hops         met             -36.3 (28)      -42.5 (322)     -4.0 (1)     met          met          keep-out, hold step
survivor_hops          -57.8 (210)     -26.6 (15)      -37.5 (78)      -1.3 (1)     met          met          keep-out, both repairs
pass_two_hops          met             -52.0 (8)       -45.2 (14)      met          met          met          keep-out, hold step
spine_returns          -18.0 (4)       -50.7 (13)      -39.4 (24)      -17.0 (13)   met          met          keep-out, both repairs
survivor_bitmap        -12.1 (16)      met             met             met          met          met          slice repair
compactor_read         -26.1 (40)      met             met             met          met          met          slice repair
depth_test             -22.0 (8)       met             met             met          met          met          slice repair
lockup_latches         -175.2 (60)     met             -25.3 (7)       met          met          met          scan exceptions, keep-out
scan_inputs            -48.3 (3)       -8.1 (3)        -29.4 (8)       met          met          met          scan exceptions, keep-out
slice_mask_eco         met             met             met             met          met          met
memory_gate_enables    met             met             met             met          met          met
memory_write_data      met             met             met             met          met          met
=====================  ==============  ==============  ==============  ===========  ===========  ===========  =====================================

Five of the 36 keys miss on release 1.4 against 24 on release 1.3, each under its row in ``signoff/pending`` with its figure, its cause and four attempts: the west inputs' setup and hold, and the setup of the broadcast hops, the survivor hops and the spine returns.
The broadcast hops' setup is new: one reset stage from pair 1 to pair 2 (``east_rst_out_n``), -4.0 ps.

Causes of what is left
----------------------

With the trunk kept clear the early and late clocks no longer part by 85 to 100 ps at the split, and what is left of the spread lies below the taps.
The west inputs' setup and hold miss on different bits of the same ports by under 5 ps, so a cell can't widen the window either way, and the hold step leaves them alone.
The spine returns are logic paths inside the spine, the order queue's next pointers and the survivor buffer's read multiplexer, with 13.8 ps and more of plain slack at SS, so that the bound takes 31 ps or more from the worst of them; the setup repair under the bound took them from -60.8 to -17.0 ps and stopped where a path needed its logic rebuilt, which the repair is not allowed to do on the routed top.
The hops' two setup ends are single stages, each a few picoseconds short; their paths were not read further.
