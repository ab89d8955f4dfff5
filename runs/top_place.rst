Top level floorplan, scan and placement
=======================================

The top was taken from synthesis to placement at the slow corner (``make top-place``, 4 threads), first on the spine and top RTL of commit ``ebc6d92`` and then, after the reset change that its worst paths called for, on that of commit ``8f10faa``.
The slice abstract did not exist yet, so a provisional view stood in for it.
It has the slice outline of the slice floorplan (212.76 x 85.86 um), every signal pin on the north edge on M5, M6 supply straps at a 5.4 um pitch, and at SS a setup of -120 ps, a hold of 170 ps and a clock-to-output of 260 ps at every port.
Every figure at the slice boundary below is therefore an estimate.

Floorplan
---------

The outline follows from the abstract: four pairs of 212.76 um slices with 5.016 um channels between them, end columns of 21.06 um, and a spine channel of 32.13 um between two slice rows, for a die of 908.1 x 203.9 um.
Even slices sit south of the spine in R0 and odd slices north of it in MX.
The rows in the channels between slices are too short for a tap and were dropped.
Standard cells fill 7.9% of the 38,979 um2 outside the slices on the first RTL and 14.9% on the second.

Each pair's broadcast and survivor stations and the inner stages of its pass-two station are fenced to a 16 um band in the middle of the channel in front of the pair.
Stage k of pair p's status return is fenced in front of pair p - k.
The port registers (431 on the first RTL: the direct capture and skid registers of the link, ``p2_req_q``, and the output registers) are fenced to the end column of their pin's edge.

Runs
----

Each run starts from the same netlist and changes one setting.
The worst slack from registers leaves out the paths that start at input ports.

===  ==========================================================  ========  ==========  ============  ==============
Run  Setting                                                     WNS (ps)  TNS (ns)    Failing ends  From registers
===  ==========================================================  ========  ==========  ============  ==============
A    no fences                                                   -99.8     -7.80       326           -61.3
B    station fences, every pass-two stage                        -150.3    -61.54      570           -146.9
C    B, with the status returns fenced stage by stage            -173.6    -0.83       9             +8.0
D    C, with the reset's wire on M6 and M7 and reachable ends    -120.9    -0.72       9             +20.9
E    D, with the outer pass-two stages free                      -146.1    -0.69       9             +34.1
F    E, with the port registers in the end columns               -237.6    -2.04       9             +26.4
G    F, with the slices' clock pins 150 ps early                 -237.1    -2.06       9             +34.4
===  ==========================================================  ========  ==========  ============  ==============

Run G was the committed flow on the first RTL.
In run B the status returns were left to the placer, which kept each return's stages together, so the far pairs' returns reached the credit and tag logic at the west end over hundreds of um in their last hop.
In run D the outer stages of every pass-two station were still in front of their pairs, so the far pair's mask crossed the spine in one cycle with 21 ps to spare; freeing them gave that path 431 ps.
End columns of 10 um instead of 21 um were also tried on run E and rejected (-62.0 ps, -3.58 ns and 84 failing ends), because the link registers then crowd the channel's west end.

Worst paths
-----------

The 9 failing ends of run G all start at ``rst_n``::

    u_spine.u_sur_buffer.sur_valid$_SDFFE_PP0P_/D (SDFHx3_ASAP7_75t_L)  655.91  892.97 -237.06 (VIOLATED)
    u_spine.p2_mask[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  657.25  886.52 -229.27 (VIOLATED)
    u_spine.p2_mask[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  657.28  886.47 -229.19 (VIOLATED)

The interface specification (section Reset) has ``sur_valid`` low and ``p2_mask`` zero from the cycle after the first edge at which ``rst_n`` is sampled low.
The RTL therefore takes the raw ``rst_n`` from its west pin, after its 250 ps input budget, into registers next to the east pins, about 890 um away.
The buffered wire took about 570 ps even on M6 and M7, against the 400 ps that the input budget, uncertainty and setup leave.
No placement can close this path, so it needs a change to the RTL and the specification, for example letting the east outputs follow the reset pipelined through the stations a few cycles later.
The same flow on the RTL built for fewer slices shows how the miss grows with the die's width:

======  ==========  ========  ========
Slices  Die width   WNS (ps)  TNS (ns)
======  ==========  ========  ========
4       472.6 um    +24.4     0
6       690.3 um    -114.1    -1.00
8       908.1 um    -237.1    -2.06
======  ==========  ========  ========

With ``rst_n`` set aside in a local copy of the constraints, the same flow meets at SS with 28.3 ps to spare.
In run G itself the paths from registers keep 34.4 ps, and the tightest are these:

==============================================================  ==========  ============================================================
Path                                                            Slack (ps)  Cause
==============================================================  ==========  ============================================================
``u_credits.fifo_credits`` to ``u_link_decode.open_tag``        +34.4       15 levels of logic from the credit count to the open-bin tags
``u_link_decode.main_data`` to ``u_credits.fifo_credits``       +36.1       15 levels of logic (565 ps) from the decoded packet to the credit count
``g_pair[1].u_status_return`` to ``u_link_decode.open_tag``     +67.1       deep logic after the last hop of a status return
``g_pair[0].u_p2_station.mask_out`` to ``p2_mask``              +72.3       the far pair's mask over half the spine
``p2_req_q`` to ``g_pair[0].u_p2_station.req_near``             +91.8       the far pair's request over half the spine
==============================================================  ==========  ============================================================

The loop between the credit count and the open-bin tags in the link decoder is the one to watch, since the clock tree and routing still have to come.
Registering the decoded credit spend would give it most of a cycle.

With the slice's own placed views
---------------------------------

Once the slice flow reached placement, an abstract and a slow timing view were written from its placed database (ideal clocks, so ``VRU_SLICE_LATENCY`` was 0) into ``build/``.
The top's flow ran unchanged on them: the floorplan checks passed, the same 9 reset ends failed (-290.6 ps, -2.57 ns), and hold kept +20.6 ps without hold buffers.
The paths from registers kept 14.7 ps, and a new tight one appeared: the far pairs' returned slot status through the dealer to the tag of the broadcast word (``g_pair[2].u_status_return`` to ``g_pair[0].u_bcast_station.out_data[356]``, +15.0 ps).
Paths into and out of the slices kept at least 73 ps.

After the reset change
----------------------

In commit ``8f10faa`` the east outputs follow the reset through two relay registers in the stations, as the interface specification (section Reset) now allows, and the survivor stations buffer their slices' words.
The reset's layer rule and the closing of reachable ends of run D then no longer served (+18.5 ps with them, +20.8 ps without, on the slice's placed views) and were dropped.
The committed flow then meets at SS:

=======================================  ========  ========  ==========  ===========
Slice views                              WNS (ps)  TNS (ns)  Hold (ps)   Std. cells
=======================================  ========  ========  ==========  ===========
provisional, clock pins 150 ps early     +53.9     0         +20.2       5,321 um2
the slice's placed views                 +20.8     0         +20.5       5,825 um2
=======================================  ========  ========  ==========  ===========

The worst paths on the slice's placed views are the saturating error counters of the configuration registers::

    u_spine.u_config_regs.link_errors[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  669.10  648.32   20.79 (MET)
    u_spine.u_config_regs.p2_errors[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  669.57  641.43   28.14 (MET)

They run from the decoded packet (``u_link_decode.main_data``) through 18 cells into the 16-bit count, in which an error and a write of the same edge meet.
Inputs keep 52.1 ps (``sur_ready`` into the survivor buffer's count), the slices' ``rst_n`` inputs 68.9 ps, and the survivor stations 123.1 ps.
No hold buffer was added.

Scan and checks
---------------

All 8,266 spine flops became scan flops, and the 8 chains run from ``scan_in`` through their spine flops and every slice in pair order to ``scan_out``, with 96 lockup latches where a chain enters or leaves a pair's slices.
Ties and port buffers that held the slices' scan pins before stitching were removed.
``make top-check`` passed all 9 of its checks on the RTL of commit ``8f10faa`` and the slice's placed views:

.. code-block:: text

    PASS  channels between slices: 5.016 to 5.016 um, limit 10.0 um
    PASS  keep-outs: no cell in the slice rows outside the end columns, halo 1.08 um
    PASS  utilization: 0.149 of 38979 um2 outside the slices, limit 0.6
    PASS  scan chains: 8 chains through every slice in order, 1032 to 1035 spine flops each
    9 passed, 0 failed

It was seen to fail on three damaged copies of a placed DEF: slice 1 turned to R0 and ``scan_out[3]`` moved to the north edge, with tighter channel and utilization limits (4 failed); one flop returned to a plain flop and the signal layers raised to M8 (3 failed); one scan input moved to another pin (2 failed, the chain ending after ``u_spine.p2_mask[1]``); and one station flop moved into the channel between slices 0 and 2 (the keep-out check failed).

The early sign-off run (``make top-early``, ``signoff run --early`` on the placed DEF) ended PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing, on ``design.json`` and the slice's placed views.

Placed cells
------------

On the RTL of commit ``8f10faa`` and the slice's placed views the placed top holds 37,656 cells besides 4,832 tap and end cells: 8,266 scan flops, 96 lockup latches and 17,406 buffers and inverters, port buffers included.
On the provisional view it held 31,429 cells, with 11,211 buffers and inverters, so the slice's real pin loads and slew limits cost about 6,200 buffers.
Until run F, setup repair also inserted about 1,000 hold buffers at the slice inputs, because under ideal clocks the provisional view's 170 ps hold was not offset by the slices' own insertion delay.
From run G the slices' clock pins are taken to lead by 150 ps until the tree is built, as the top's tree will lead the stations by that much; the worst hold slack is then +20.8 ps and no hold buffer is added.
The 150 ps is an estimate to be replaced by the slice's measured insertion delay.

Not run
-------

The clock tree, routing, the fast corner, the shift mode after placement, and the power sources of the bumps (the M9 straps are laid out under them, but ``signoff/vru.toml`` names no sources yet) were not run.
The whole sign-off was not run.
