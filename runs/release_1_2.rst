Release 1.2 run
===============

Release 1.2 is built from commit ``75af3fe``.
It adds the register ``SLICE_MASK`` as an ECO on the routed top of release 1.1.1 (commit ``04126c7``, runs/release_1_1_1.rst): the RTL, testbench and scripts of release 1.1.1 are unchanged, the RTL and testbench changes are the patches in ``eco/``, and the ECO's script and sign-off configuration are its own (runs/eco.rst).
The slice is that of release 1.1.1.

A clean clone of commit ``75af3fe``, with ``build/`` an empty folder and an empty ``HOME`` and the environment emptied but for ``PATH``, ran these commands in turn on this machine (15 cores, 8 threads a layout step):

==========================  ==========  ================================================================================
Command                     Result      Time
==========================  ==========  ================================================================================
``make signoff``            exit 0      3,696 s: the slice and the base top from synthesis to GDS, the ECO on the base's routed top, the slice's and the ECO top's whole sign-off runs, every own check on the ECO's top
``make handoff``            exit 0      83 s: the ECO top's views
``make signoff-selftest``   exit 0      104 s: every own check failed on each of its bad inputs, as it must
==========================  ==========  ================================================================================

The base top, rebuilt from the frozen RTL and scripts, came out with a routed DEF identical to that of the release 1.1.1 run (``cmp`` of the two ``final.def`` files), so the ECO starts from the layout that release 1.1.1 signed off.
The ECO's routed DEF and the hand-off LEF are identical to those of the working tree's build, and the sign-off figures of both runs are equal, the simulator's run time aside.
The clone has no locked limits beside it, so each run's ``lock`` check had nothing to compare (N/A); ``signoff lock`` in the working tree passes, and the working tree's runs counted it among 29 passed items at each level.
``make signoff-release`` was not run: the ECO top's two open rows fail its bars, as in the releases before.

A first clean clone, of commit ``481bfca``, built every layout but ended its ECO top's sign-off with every check in error, because ``eco-layout`` built the layout without the patched copy and the reference netlist that sign-off reads (``build/eco/design.json``); commit ``75af3fe`` makes ``eco-layout`` build them, and its base and ECO layouts were already identical to the working tree's.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS vru_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN vru_eco (not signed off): 28 passed; open: drc, goals; not applicable: lock, antenna, rebuilt, faults

The ECO top's open items, each a row of ``signoff/pending`` carried over from release 1.1.1 with its figure::

    OPEN  drc    fail rule/M4.W.3: 6471 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    OPEN  goals  fail bench_depth_pixels_per_clock_interleaved: 59.93 (at least 60.8)

The ECO's own targets pass: ``frozen`` keeps pins, outline and placement with ``cells_added=151 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=551``, and ``goals`` holds ``cells_added`` under 500, ``cells_moved`` at 0 and ``bench_depth_pixels_per_clock_masked`` at 56.01 (at least 53.2).
``equiv`` and ``rtl`` compare the routed netlist with the patched RTL, and the power check counts the sustained window (792.183 to 2,436.53 ns).

Against release 1.1.1
---------------------

=================================================  ===========================  ===========================
Figure                                             Release 1.1.1 (``04126c7``)  Release 1.2 (``75af3fe``)
=================================================  ===========================  ===========================
Top verdict (clean clone)                          OPEN, 27 passed; drc, goals  OPEN, 28 passed (with
                                                                                ``frozen``); drc, goals
Cells added / moved to the base's routed top       (base)                       151 / 0
Top setup at SS, worst flop / hold at FF           +15.1 ps / +8.4 ps           +15.0 ps / +8.4 ps
Flat timing, setup into the top / hold at FF       +7.7 ps / +7.9 ps            +8.6 ps / +7.9 ps
Latest clock arrival, both levels, SS / FF         614.5 ps / 395.2 ps          614.6 ps / 395.2 ps
East port registers at SS; the chip's delay        533.1 ps; 116.9 ps           533.2 ps; 116.8 ps
Hold buffers of the top (layout metrics)           3,030 (3.57%)                3,048 (3.58%)
Longest spine scan hop                             47.0 um                      47.0 um
Top scan chains, flops                             12,409 to 12,418             12,409 to 12,418 (chain 0
                                                                                12,417)
Block power, sign-off                              511.3 mW, whole run          578.8 mW, sustained window
Top IR drop, sign-off's model, VDD / VSS           1.77% / 1.71%                2.01% / 1.94%, window
Depth-test rate, sustained / interleaved           63.97 / 59.93                63.97 / 59.93
Depth-test rate, one slice masked                  (no mask)                    56.01
M4.W.3 markers at the top (all over memories)      6,471                        6,471
Slice                                              SIGNOFF PASS, 60.3 mW        the same layout
=================================================  ===========================  ===========================

The own checks ran in ``make signoff`` and passed; the reports of flat timing, the clock report, the layout metrics and the IR spread equal those of the working tree's build, file paths aside.

CI
--

A second clean clone of commit ``75af3fe`` ran ``.ci/run`` beside the release run, with the environment emptied but for ``PATH`` (``env -i``) and an empty ``HOME``: exit 0 in 1,855 s.
It runs the function checks of the patched RTL, both levels and the ECO through detailed routing with their early runs, the equivalence of both levels and of the ECO (each EQUIVALENT), and the own checks of the ECO's top that need no sign-off run, with their self-tests.
Its ECO's routed DEF was identical to the release run's.
A clone of ``481bfca`` had passed the same in 1,751 s.
