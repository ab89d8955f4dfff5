Clock report of both levels
===========================

The clock enters at the west pin of the top, runs along the spine trunk to a tap for each pair, and reaches each slice's clock pin and the spine's registers from that tap.
Inside each slice one tree serves the flops and the 34 memory clock pins (``rclk`` and ``wclk`` of the 16 tile-buffer macros and ``clk`` of the two list macros).
``make clock-report`` reads the clock arrival at every register and memory clock pin from the functional sessions of the flat timing at SS and FF (``runs/flat_timing.rst`` describes them), groups the pins, and judges them with ``flow/flat/check_flat.py``.

An arrival is counted from the ``clk`` port with the constraints' derates, and the figures below are taken midway between the early and the late arrival.
Insertion is judged on the late arrival.
A slice's port registers are found by the rule of its layout: the register that captures an input on its D pin, or drives an output, through buffers and inverters only.
The ports that the slice's configuration exempts (``clk``, ``scan_en``, the scan ports, ``slice_id`` and ``sur_ready``) have none.
Placement and hold repair put up to eight repeaters ahead of a port register after the floorplan, so the walk goes through as many, and it finds the same 476 registers a slice as the floorplan did.
Each port register is paired with every top register across the boundary that launches into it or captures from it, 9,540 pairs in all.

==========================================================  ========================  ========
Item                                                        Limit                     Kind
==========================================================  ========================  ========
Insertion from ``clk`` to any flop or memory, SS            650 ps                    limit
Skew within a slice, every flop and memory                  60 ps                     limit
Port register against the top register it talks to          120 ps, both corners      limit
Port register against the spine station it talks to         25 ps, both corners       target
==========================================================  ========================  ========

Final layouts
-------------

On the final layouts (the slice of commit cfb9e6b, the top of commit 10a8108, whose tree is built with a skew bound of 12 ps a tap) every limit and the 25 ps station target are met.

================================  ======================  ======================
Figure                            SS                      FF
================================  ======================  ======================
Latest arrival (late)             605.6 ps                389.6 ps
Skew within each slice            18.1 ps                 14.4 ps
Port register less top register   -22.1 to +8.9 ps        -14.0 to +10.1 ps
Station pairs beyond 25 ps        0 of 9,508              0 of 9,508
================================  ======================  ======================

The latest arrival at SS is at ``u_spine.g_pair[0].u_p2_station.mask_out[0]``, and at FF inside slice 2's compactor.
The slices' port registers are clocked at 545.5 to 550.8 ps at SS on the mean, and the stations of each pair at 555.0 to 560.6 ps, so the stations now lie 5 to 13 ps after the port registers they talk to.

The top before it (commit 130123c) had 306 station pairs at SS and 129 at FF beyond the target, up to 34 ps.
Each pair's tree had come out 29 to 41 ps wide at a bound of 25 ps, because the tree builder keeps about 18 ps of that bound back for routing and spends the rest on timing; the stations that drive a slice's inputs landed late.
With a bound of 12 ps the trees are narrower and no station pair misses the target, at no cost to a port budget (``make budget-check`` passes) and with fewer hold buffers on the slices' outputs (runs/top_repair_buffers.rst).

Run on the second layouts
-------------------------

The figures are from the layouts built from commit fb21372, with the top's netlist of checksum ``cf631c5d`` and the slice's of ``c4b4584b`` (MD5), in the sessions of the flat timing record.
Every limit is met.

================================  ======================  ======================
Figure                            SS                      FF
================================  ======================  ======================
Latest arrival (late)             604.0 ps                390.0 ps
Skew within each slice            26.6 ps                 20.0 ps
Port register less top register   -26.7 to +20.9 ps       -10.1 to +15.2 ps
Station pairs beyond 25 ps        17 of 9,508             0 of 9,508
================================  ======================  ======================

The latest arrival at SS is at ``u_spine.u_event_return.stage[4]$_DFF_P_``, a spine register, and at FF at ``g_slice[4].u_slice/u_survivor_path.u_bitmap.g_slot[1].g_window[9].word[25]$_DFF_P_``.
The skew within a slice is the same in all eight copies to 0.1 ps, since each copy has the same tree and its clock pin sees nearly the same slew.
The 17 station pairs beyond the 25 ps target at SS all join slice 5 to the survivor station of pair 2, whose stations are clocked about 17 ps after the port registers of its slices.
One is the input register of a ``grant_tag`` bit (-25.0 ps), and 16 are the output registers of ``sur_data`` and ``sur_valid`` (down to -26.7 ps).

Arrival by group
----------------

======================  ======  ======  =======  ======  ======  =======  ======
Group                   Pins    SS min  SS mean  SS max  FF min  FF mean  FF max
======================  ======  ======  =======  ======  ======  =======  ======
Slice 0 port registers  476     534.7   539.5    546.6   347.2   350.2    355.1
Slice 0 memories        34      541.7   546.2    550.5   352.2   353.8    357.1
Slice 0 other flops     10,902  532.8   543.5    559.4   342.1   351.3    362.1
Slice 1 port registers  476     532.9   537.6    544.8   345.5   348.5    353.4
Slice 1 memories        34      539.9   544.4    548.7   350.5   352.1    355.4
Slice 1 other flops     10,902  531.0   541.7    557.5   340.3   349.6    360.4
Slice 2 port registers  476     533.5   538.3    545.4   346.4   349.4    354.3
Slice 2 memories        34      540.5   545.0    549.3   351.4   353.0    356.3
Slice 2 other flops     10,902  531.6   542.3    558.1   341.2   350.5    361.3
Slice 3 port registers  476     531.3   536.1    543.2   344.3   347.3    352.2
Slice 3 memories        34      538.3   542.9    547.1   349.3   350.9    354.2
Slice 3 other flops     10,902  529.4   540.1    556.0   339.2   348.4    359.2
Slice 4 port registers  476     539.0   543.7    550.9   350.1   353.1    358.0
Slice 4 memories        34      546.0   550.5    554.7   355.1   356.8    360.0
Slice 4 other flops     10,902  537.1   547.8    563.6   345.0   354.2    365.0
Slice 5 port registers  476     537.6   542.4    549.5   348.9   351.9    356.8
Slice 5 memories        34      544.6   549.2    553.4   353.9   355.5    358.8
Slice 5 other flops     10,902  535.7   546.5    562.3   343.8   353.0    363.8
Slice 6 port registers  476     537.2   542.0    549.1   348.6   351.7    356.5
Slice 6 memories        34      544.2   548.7    553.0   353.7   355.3    358.5
Slice 6 other flops     10,902  535.3   546.0    561.9   343.5   352.8    363.5
Slice 7 port registers  476     534.4   539.2    546.3   346.0   349.0    353.9
Slice 7 memories        34      541.4   545.9    550.2   351.0   352.6    355.9
Slice 7 other flops     10,902  532.5   543.2    559.1   340.9   350.1    360.9
Pair 0 stations         1,176   525.0   534.9    566.2   339.0   345.4    359.4
Pair 1 stations         1,389   534.3   543.5    566.2   343.5   349.1    359.4
Pair 2 stations         1,403   555.5   560.4    566.5   351.5   356.4    359.7
Pair 3 stations         1,402   542.9   547.3    558.8   344.8   348.0    355.4
Other top registers     2,992   520.5   542.5    566.5   337.4   346.5    359.7
======================  ======  ======  =======  ======  ======  =======  ======

Arrivals are in ps.
The stations are the broadcast, survivor and pass-two stations of each pair (``u_spine.g_pair[p].u_bcast_station``, ``u_sur_station`` and ``u_p2_station``).
The other top registers are the link decoder, order queue, survivor buffer, configuration, credits, dealer, status returns and port registers of the spine, and the 96 scan lockup latches.

Across the levels
-----------------

=====  ==========================  ==========================
Slice  SS, ports less stations     FF, ports less stations
=====  ==========================  ==========================
0      +6.3 ps                     +5.6 ps
1      +4.2 ps                     +3.6 ps
2      -3.9 ps                     +0.8 ps
3      -5.3 ps                     -0.9 ps
4      -16.7 ps                    -2.9 ps
5      -18.3 ps                    -4.6 ps
6      -5.3 ps                     +3.8 ps
7      -8.5 ps                     +1.1 ps
=====  ==========================  ==========================

Each figure is the mean arrival of the slice's port registers less the mean arrival of the station registers that they talk to.

======  ==========================  =================  ======  ================  ================
Corner  Top side                    Direction          Pairs   Least             Most
======  ==========================  =================  ======  ================  ================
SS      stations                    into the slice     3,184   -25.0 ps          +20.9 ps
SS      stations                    out of the slice   6,324   -26.7 ps          +7.3 ps
SS      status returns              out of the slice   32      -19.2 ps          +4.0 ps
FF      stations                    into the slice     3,184   -10.1 ps          +15.2 ps
FF      stations                    out of the slice   6,324   -8.3 ps           +10.5 ps
FF      status returns              out of the slice   32      -3.5 ps           +8.1 ps
======  ==========================  =================  ======  ================  ================

What failed or was not checked
------------------------------

The report was made for the layouts of commit fb21372 only.
The slice of commit 94ac53d was replaced in its build folder while this work ran, before a clock report of those layouts was taken.
The typical corner and the shift mode were not reported, because the tree is the same and only the clock gates' test enable changes in shift.
The memories' clock pins are timed with their typical view at both corners, so their arrivals are estimates.
Arrivals carry no reconvergence credit, which the skew between two registers on a common path would get in a timing check.
``make clock-report-selftest`` shows the check failing on a copy of the SS arrivals with one register of slice 3 clocked 100 ps late (insertion 679.0 ps and skew 112.4 ps in that slice, both named at that register), and refusing an arrival table cut short.
