Slice mask paths through the dealer
===================================

Each bit of ``SLICE_MASK`` joins its slice's eligibility in the dealer, and the dealer's pick reaches the first pair's broadcast register in the same clock.
On the ECO top of release 1.2 the mask register was the worst start through the eligibility gates of slices 0 to 2, at +12.7 to +18.1 ps at SS by the flow's timer (Slice mask ECO on the routed top, section The dealer's paths), because the ECO placed its flops and gates around a fixed layout.
Release 1.3 holds the mask in the RTL, so synthesis and placement treat its paths like any other.

Method
------

``make dealer-paths`` reads one routed top (``build/vru`` by default, or ``DEALER_TOP=FOLDER``) with its own SPEF in the layout tool, at SS with the slice's budget views, and writes ``build/metrics/dealer_paths/dealer_paths.txt`` and the worst path in ``dealer_paths.txt.path``.
For each slice it reports:

* the worst setup path from the slice's mask flop, with its slack and end;
* the join, which is the first cell on that path with more than one input (an ``OR4x1`` for every slice on this top, where the mask's inverted bit meets the slice's other eligibility terms);
* the worst setup path from any start through the join's output, with its start and slack.

The names of the gates come from synthesis and change with each layout, so the script finds the join on the mask bit's path instead of by name.
It stops if a mask bit has no flop or no path, and ``make dealer-paths-selftest`` shows that for a ninth bit.
The report checks no limit, since sign-off's ``slack`` holds every path of the top.

Results
-------

Top built by ``make slice-layout slice-views top-layout NUM_CORES=4 SLICE_CORES=4`` from commit ``2a83399`` (``build/vru``), reported by ``make dealer-paths`` with the script of commit ``7264b05``.
Times are in ps at SS, and release 1.2's columns are those of the ECO's record.

=====  ==============================  ========  ==========  ==============================  ========
Slice  Release 1.2 ECO: worst start    Slack     Mask bit    This top: worst start           Slack
                                                 slack       through the join
=====  ==============================  ========  ==========  ==============================  ========
0      ``slice_mask[0]``               12.7      37.0        ``open_valid[0]``               35.8
1      ``slice_mask[1]``               13.0      34.8        ``slice_mask[1]``               34.8
2      ``slice_mask[2]``               18.1      55.6        ``open_valid[2]``               29.0
3      ``slice_mask[3]``               51.0      105.7       ``busy`` of slice 3, slot 0     73.5
4      ``slice_mask[4]``               49.6      48.5        ``slice_mask[4]``               48.5
5      ``slice_mask[5]``               62.2      75.9        ``open_valid[5]``               69.5
6      ``slice_mask[6]``               69.2      87.0        ``slice_mask[6]``               87.0
7      status return, pair 3           79.0      119.3       status return, pair 3           108.1
=====  ==============================  ========  ==========  ==============================  ========

Every mask path ends at ``u_spine.g_pair[0].u_bcast_station.out_data[357]`` (``[356]`` for slice 1).
The mask's worst path now has +34.8 ps, against +12.7 ps on the ECO top, and the mask is no longer the worst start for slices 0 and 2; it still is for slices 1, 4 and 6, at +34.8 ps and more.
The worst path through any join starts at the link decoder's ``open_valid[2]``, +29.0 ps::

  Startpoint: u_spine.u_link_decode.open_valid[2]$_DFFE_PP_
  Endpoint: u_spine.g_pair[0].u_bcast_station.out_data[357]$_DFF_P_
    21.3  751.5 ^ _30794_/Y (OR4x1_ASAP7_75t_L)
         29.0   slack (MET)

The flow's own check of the same top gives ``final_max_wns_slow -0.00`` and ``final_min_wns_fast 8.36`` (``build/vru/reports``), the zero being the lockup latches that borrow into their low phase.

Not run
-------

These are trial figures of a layout built in this tree, not of the release's layout, and the final figures will be taken again with ``make dealer-paths`` on it.
Sign-off's ``slack`` was not run on this top, and the report was made at SS only.
The dealer's paths with coupling counted (Crosstalk bound of flat timing) were not measured.
