Crosstalk bound of flat timing
==============================

The timer counts every coupling capacitance as a capacitance to ground at its extracted value, and the top's repair no longer buffers against crosstalk, so the figures of flat timing (Flat timing of both levels) say nothing about it.
The crosstalk bound times the same flat sessions with the coupling capacitance of every SPEF, the top's and each slice copy's, counted twice at SS for setup and left out at FF for hold.
Twice stands for a neighbour that switches the other way during the transition, and zero for one that switches the same way.
A miss of the bound is listed below as a weakness of the layout, with its paths, and is not a sign-off target, since sign-off times without crosstalk.
This bound, with one factor on every SPEF, is replaced by the one of Crosstalk bound on the layouts of release 1.2, which times each wire late or early as the check needs and is a sign-off target; ``make crosstalk-bound`` now runs that one.
From release 1.4 that bound judges hold at SS as well as at FF and puts every coupling to a supply net to ground before both reads (Crosstalk bound corrections and the release 1.3 baseline).

The coupling factor
-------------------

``read_spef -coupling_reduction_factor F`` multiplies each coupling capacitance of the file by F and puts it to ground on both of its nets.
The default of 1 is what flat timing and sign-off use, so a factor of 2 doubles the coupling and 0 leaves it out.
This was measured on the top's net ``_07976_`` (from pair 3's status return into its broadcast station), whose SPEF gives 12.27 fF to ground and 5.75 fF of coupling:

======  =================================
Factor  Wire capacitance of ``_07976_``
======  =================================
0       12.27 fF
1       18.01 fF
2       23.76 fF
======  =================================

Coupling is 40% of the wire capacitance that the top's nets see (53.2 of 132.7 pF, each coupling counted on both of its nets) and 27% in the slice (18.0 of 66.2 pF).

What is run
-----------

``make crosstalk-bound`` runs ``flow/flat/crosstalk.tcl`` in the layout tool once for each session of flat timing (SS and FF, func and shift) on 4 threads, in about 20 s a session.
The commands of this section are those of the old bound; Crosstalk bound on the layouts of release 1.2 describes the target as it now stands.
The script sends every ``read_spef`` of ``flow/flat/timing.tcl`` through the factor and then runs that script unchanged, so the bound times the same paths and writes the same reports, all but the table of clock arrivals.
The SS sessions read at factor 2 and the FF sessions at factor 0.
Each summary also gets the factor it was read at and the worst setup path that ends at an edge-triggered flop, because the scan lockup latches that borrow end at zero slack.
The flat-timing check judges the four sessions as it does for flat timing (hold at both corners, setup at SS, parasitics on every loaded net, the paths between the levels), and the result goes to ``build/crosstalk/<top>/crosstalk_bound.txt``.

A miss is printed as ``crosstalk bound MISS:`` and leaves the exit status at 0.
The target fails if an input is missing, a session of the timer fails, or a summary can't be read or was read at another factor.
``make crosstalk-bound-selftest`` shows it failing on a missing top SPEF, on a SPEF cut short (the timer stops with STA-1670), on a summary without its hold figure and on sessions read at factor 1, and printing a hold slack of -3 ps as a miss with status 0.

The top is named by ``CROSSTALK_TOP_BUILD``, the folder that holds its ``final.odb``, ``final.v`` and ``final.spef`` (``build/vru`` by default), and each top gets its own folder under ``build/crosstalk``.
The database is not timed and is only listed among the checksums.
The slice is the routed slice of flat timing.

With the factor set to 1 (``make build/crosstalk/factor_one/slow_func/summary.txt build/crosstalk/factor_one/fast_func/summary.txt CROSSTALK_BUILD=build/crosstalk/factor_one CROSSTALK_SETUP_FACTOR=1 CROSSTALK_HOLD_FACTOR=1``) the sessions give exactly the figures of flat timing (setup 0.0 ps and +7.72 ps to a flop at SS, hold +7.94 ps at FF), so every difference below comes from the factor.

Run on the base top of release 1.1.1
------------------------------------

The bound was run on the routed top of release 1.1.1 (``build/vru``) with the slice of the same release.
The MD5 checksums, as the run writes them into ``build/crosstalk/vru/inputs.txt``, are ``60317b45`` for the top's netlist, ``a652cb56`` for its SPEF and ``f826e9a9`` for its database, ``ed582757`` for the slice's netlist and ``39103b2b`` for its SPEF.
Plain flat timing is the run of the same layouts in ``build/flat``.

==========================================  ======================  ======================
Figure                                      Flat timing             Crosstalk bound
==========================================  ======================  ======================
Setup at SS, func, worst end at a flop      +7.7 ps                 -120.1 ps
Setup at SS, func, TNS                      0                       -2,823 ps
Setup ends missed at SS, func               0                       160
Setup at SS, shift                          +4,515 ps               +4,442 ps
Hold at FF, func and shift                  +7.9 ps                 +0.7 ps
Hold at SS (coupling twice)                 +21.3 ps                +20.4 ps
Setup at FF (no coupling)                   +61.5 ps                +68.7 ps
==========================================  ======================  ======================

Setup at SS in func mode misses by 120.1 ps at 160 ends.
Hold is met at both corners, by 0.7 ps at FF, and the shift mode meets setup by more than 4 ns.

Setup at SS
-----------

The ten worst setup paths at SS in func mode, as the check lists them::

    setup   -120.1 ps  u_spine.g_pair[1].u_bcast_station.out_data[310]$_DFF_P_/QN (top) -> u_spine.g_pair[2].u_bcast_station.out_data[310]$_DFF_P_/D (top)
    setup    -68.3 ps  u_spine.p2_req_q[27]$_DFF_P_/QN (top) -> u_spine.g_pair[0].u_p2_station.req_near[27]$_DFF_P_/D (top)
    setup    -68.3 ps  u_spine.p2_req_q[27]$_DFF_P_/QN (top) -> u_spine.g_pair[1].u_p2_station.req_near[27]$_DFF_P_/D (top)
    setup    -57.3 ps  u_spine.g_pair[0].u_p2_station.mask_near[1]$_DFF_P_/QN (top) -> u_spine.g_pair[0].u_p2_station.mask_out[1]$_DFF_P_/D (top)
    setup    -52.0 ps  u_spine.g_pair[2].u_sur_station.out_data[17]$_DFFE_PP_/QN (top) -> u_spine.g_pair[3].u_sur_station.out_data[17]$_DFFE_PP_/D (top)
    setup    -47.7 ps  u_spine.g_pair[1].u_bcast_station.out_data[204]$_DFF_P_/QN (top) -> u_spine.g_pair[2].u_bcast_station.out_data[204]$_DFF_P_/D (top)
    setup    -47.0 ps  u_spine.g_pair[0].u_bcast_station.out_data[256]$_DFF_P_/QN (top) -> u_spine.g_pair[1].u_bcast_station.out_data[256]$_DFF_P_/D (top)
    setup    -46.6 ps  u_spine.p2_req_q[24]$_DFF_P_/QN (top) -> u_spine.g_pair[0].u_p2_station.req_near[24]$_DFF_P_/D (top)
    setup    -46.6 ps  u_spine.p2_req_q[24]$_DFF_P_/QN (top) -> u_spine.g_pair[1].u_p2_station.req_near[24]$_DFF_P_/D (top)
    setup    -46.1 ps  u_spine.g_pair[2].u_bcast_station.out_data[291]$_DFF_P_/QN (top) -> u_spine.g_pair[3].u_bcast_station.out_data[291]$_DFF_P_/D (top)

The missed ends, by the logic that captures them:

==============================================================  =====  ===========
Ends                                                            Count  Worst slack
==============================================================  =====  ===========
Broadcast stations                                              21     -120.1 ps
P2 stations                                                     8      -68.3 ps
Survivor stations                                               13     -52.0 ps
Link decoder ``main_data``                                      73     -42.4 ps
Link decoder ``pri_ready_q``, from ``rst_n``                    1      -34.9 ps
Survivor buffer ``sur_data``                                    10     -12.2 ps
``p2_req_q`` and link decoder ``skid_data``                     2      -6.9 ps
Survivor bitmap in every slice (4 ends a slice)                 32     -39.4 ps
==============================================================  =====  ===========

The worst paths run along the spine, where a station drives the next pair's station through a few small repeaters.
On the worst path the data path grows from 495.5 to 699.0 ps, 50 and 68 ps of it on the two INVx1 repeaters ahead of the capture flop, which drive 16.7 and 22.0 fF instead of 10.8 and 13.2 fF.
The launch clock arrives 91.5 ps after the capture clock instead of 77.2 ps, because the coupling of the spine's clock wires is doubled too.
The slices' worst end is ``u_survivor_path.u_bitmap.g_slot[1].g_window[24].word[12]``, from ``u_bitmap.index[73]``, at -39.4 ps in all eight (+54.1 ps in flat timing).
The port budgets are counted from the register nearest the mean clock arrival, which moves from 521.2 to 597.4 ps in flat timing to 607.1 to 692.4 ps in the bound, so the input paths (``pri_data[221]`` at -42.4 ps, +37.4 ps in flat timing) also carry the later clock tree.

Hold at FF
----------

The worst hold path at FF in the bound is the write data of the survivor list memory in every slice::

    hold      0.7 ps  g_slice[2].u_slice/u_survivor_path.u_list_store.data[1]$_DFFE_PP_/QN (slice 2) -> g_slice[2].u_slice/u_survivor_path.u_list_store.g_slot[0].u_ram.u_macro/wd_in[1] (slice 2)
    hold      2.5 ps  g_slice[2].u_slice/u_survivor_path.u_list_store.data[30]$_DFFE_PP_/QN (slice 2) -> g_slice[2].u_slice/u_survivor_path.u_list_store.g_slot[0].u_ram.u_macro/wd_in[30] (slice 2)

It has +19.5 ps in flat timing, and the memory is timed by its typical view, so this figure is an estimate.
The worst hold end of flat timing, the scan input of ``u_fifo.g_entry[15].stored[183]`` in the slices, goes from +7.9 to +7.7 ps.

What the bound leaves out
-------------------------

The bound is no noise analysis.
Glitches on quiet nets are not computed, and there are no timing windows, so every neighbour is taken to switch at the worst moment on every net at once, the clock nets included.
The factors assume a neighbour with the same slew as the victim.
A faster neighbour can couple more than twice its capacitance against a transition, and can speed a transition beyond a factor of 0, so neither figure is a strict limit.
The clock tree takes the same factor at launch and capture, with the common part credited back by the reconvergence pessimism.
The top's extraction sees a slice by its abstract, so couplings between the top's wires over a slice and the slice's own wires are in neither SPEF.
The typical corner was not run, and the memories have a typical view only.

The ECO's top of release 1.2
-----------------------------

``make eco-crosstalk`` (``crosstalk-bound`` with ``CROSSTALK_TOP_BUILD=build/eco``) ran the bound on the ECO's routed top, in ``build/crosstalk/eco``::

  session     factor  setup WNS  hold WNS  flop setup  worst setup path to a flop
  slow_func        2    -120.11     20.37    -120.11  u_spine.g_pair[1].u_bcast_station.out_data[310]$_DFF_P_/QN -> ...
  fast_func        0      68.74      0.67     160.40  ...
  crosstalk bound MISS: setup slow func: WNS -120.11 ps, 167 ends

=========================================  ================  ================
Figure, ps                                 Base top          ECO's top
=========================================  ================  ================
Setup at SS, coupling x2, worst end        -120.1            -120.1
Setup at SS, coupling x2, ends missed      160               167
Setup at SS, coupling x2, total            -2,823            -2,862
Hold at FF, coupling x0                    +0.7              +0.7
Setup at SS, coupling x1, worst flop       +7.7              +8.7
=========================================  ================  ================

The worst paths are those of the base top, since the ECO keeps its placement and routes; the ECO adds seven ends to the miss.
The miss is listed as a weakness in the README, and is no sign-off target.
