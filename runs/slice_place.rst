Slice placement
===============

``make slice-place`` takes ``vru_slice`` from synthesis through the floorplan, scan swap, chain stitching, global and detailed placement and setup repair, at the slow and fast corners with LVT and SLVT cells.
Timing below is from the placed database with placement parasitics and ideal clocks, with 21 ps of setup uncertainty and the SDC's derates (5% on cells and nets, 10% on the macros).
Hold is not repaired before the clock tree.

Final placement
---------------

==============================  =========================
Figure                          Value
==============================  =========================
Setup WNS at SS                 +34.6 ps
Setup TNS at SS                 0
Hold WNS at FF                  -6.9 ps
Placed cells                    46,083
SLVT share                      4.4%
Standard-cell area              7,598 um2
Macro area                      3,039 um2
Core                            210.6 x 83.7 um
Utilization                     60.3%
Scan chains                     8 of 1,422 or 1,423 flops
==============================  =========================

The hold misses are the list macros' inputs (``ce_in``, ``we_in``, ``wd_in``), which need 50 ps of hold, for example::

  u_survivor_path.u_list_store.g_slot[1].u_ram.u_macro/ce_in (fakeram_256x64)   58.00   51.02   -6.98 (VIOLATED)

slice_id under the input budget
-------------------------------

With ``slice_id`` false-pathed, the early sign-off run failed ``constrained``: "3 inputs are cut in every mode (give an asynchronous one a set_max_delay)".
Timed instead as an ordinary input with the 400 ps budget, the slice missed by 51 ps, because ``slice_id`` has no register and runs through the tag compare into the FIFO head::

  Startpoint: slice_id[1] (input port clocked by clk)
  Endpoint: u_fifo.head_data[258]$_DFF_P_
    400.0  400.0 ^ input external delay
                 706.8   data arrival time
                 -50.8   slack (VIOLATED)

``slice_id`` is tied to a constant at every copy, so it now has no input delay and is bounded by a one-period ``set_max_delay`` with no hold check.
The early run then passed, and the worst setup path went back to the depth test.

=====================  ==============  ==============
Figure                 Budgeted        Bounded
=====================  ==============  ==============
Setup WNS at SS        -50.8 ps        +34.9 ps
Setup TNS at SS        -14,235 ps      0
=====================  ==============  ==============

Port-register band
------------------

The 476 port registers are bound to a band along the pin edge.
At 8 um the band kept other cells out and stood about 85% empty, so it was cut to 3.24 um (12 rows).
The registers still lie within 4 um of the pin edge, and setup moved from +34.9 to +33.5 ps.

Worst paths
-----------

========  ====================================================  ================================================
Slack     Startpoint                                            Endpoint
========  ====================================================  ================================================
34.6 ps   ``u_depth_test.compare_lane_slot[4]``                 ``u_depth_test.write_lanes[4]``
35.0 ps   ``u_rasterizer.g_function[0].setup_row_value[0]``     ``u_rasterizer.g_function[0].walk_value[28]``
39.9 ps   ``u_depth_test.compare_lane_slot[5]``                 ``u_depth_test.write_lanes[5]``
40.0 ps   ``u_rasterizer.g_function[3].walk_value[18]``         ``u_rasterizer.eval_plane[48]``
========  ====================================================  ================================================

These are from the flow with the scan chains ordered by clock branch (see the scan-order record) and the HB delay cells free for repair.
The order of the first few paths changes from one placement to the next; in the run before it the rasterizer's ``walk_b[0]`` to ``walk_value[27]`` led at +33.7 ps, and the depth test's ``compare_lane_slot`` to ``write_lanes`` has been among the first three in every run.

The long paths in the RTL are these:

* The depth test's forward-and-compare stage (``vru_depth_test``): the path to ``write_lanes`` runs through a chain of about a dozen AO and OA cells, the shape of a ripple compare. A compare built as a tree, or a compare of the upper and lower halves in parallel, would shorten it.
* The depth compares against the forwarded and clear depths (``compare_less_first``, ``fetch_less_second``, ``fetch_less_third``, ``compare_less_clear``), which read ``compare_depth``, ``write_depth`` and ``clear_depth``.
* The rasterizer's edge and plane stepping (``walk_b`` and ``setup_*_value`` to ``walk_value`` and ``walk_row_value``), a chain of full adders.

Paths into the macros have at least 102 ps of slack, paths from the macros 190 ps, and paths to the output ports 98 ps.
An earlier RTL had the pass-two tag compare from ``u_ports.p2_req_q`` to the tile-buffer read address as its worst path at synthesis; in the present RTL that path has 150 ps of slack.

A trial clock tree on this placement, with the flow's clock-tree settings, reached +20.9 ps of setup at SS (placement parasitics) and needed 2,635 hold buffers (+1.7% of area), after which utilization was 62.3%.

What was not run
----------------

No clock tree, hold repair, routing or extraction was run, so the slack here leaves out skew, clock latency and routed wires.
Global routing was run only in the list-macro trial.
The early sign-off run (``make slice-early``) passed lock, placement taps, exceptions, constrained and sdc in both modes.
