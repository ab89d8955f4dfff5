Design review
=============

The plan was reviewed against the statement of work by reviewers who had no part in it, from the requirements and the plan alone.
Each finding gives a failing case that the reviewers worked through, and the plan was changed before the RTL was written.
A second review of the plan added the cases S1 to S6, and the rows C1 to C3 are changes that later models, layouts and tests called for.
The rows T1 to T4 (named L1 to L4 until release 1.3) are the review of the scan chains' move into the top's RTL after RTL freeze, and P1 to P2 the review of a 40-entry primitive FIFO, which was not kept.
For release 1.1 the plan's decisions were reviewed again (E1 to E4), and the memory clock gating as specified had a review of its own (G1 to G5).
For release 1.2 the decisions on the slice mask and its ECO were reviewed (F1 to F5), and then the changed interface specification, by a reviewer who had no part in the change and had the requirements and the specification alone (F6 to F15).
For release 1.3 the decisions on the crosstalk bound, the spine channel's tracks, the spine clock, the slice's budgets and the fold of the slice mask into the RTL were reviewed (H1 to H5), and then the changed design specification and its run records by a reviewer who had no part in the change (K1 to K12).
For release 1.4 the decisions on the trunk's shielding, the scan paths in functional mode and the bound's corrections were reviewed (L1 to L5), and then the changed design specification, constraints and run records by a reviewer who had no part in the change (M1 to M10).
For release 1.5 the decisions on spare cells were reviewed (N1 to N5), and then the changed design specification, the spare scripts and their first layouts by a reviewer who had no part in the change (Q1 to Q12).
The last column names the testbench run (``+test=NAME``) or the layout run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A bin cost N + 2 link clocks (begin, N primitives, end), so bins of 16 primitives of 8 stamps gave 56.9 pixels a clock.
     - The bin identifier and the first and last flags ride on the primitives, and an empty bin is one packet.
     - ``link`` (framing), ``workload`` (rate)
   * - R2
     - high
     - One pass-two link at one request a clock could not serve fully covered bins, and pass one settled at 32 pixels a clock.
     - The full-rate conditions include eight stamps of pass one for each request and a slot turnaround shorter than the other slot's pass one.
     - ``workload``
   * - R3
     - high
     - A request for a bin still streaming its list was refused, and refusing it instead deadlocked against ``sur_ready``.
     - Pass two answers from the end of the resolve, and an early release is held until the list has left the slice.
     - ``pass_two``, ``early_release``
   * - R4
     - high
     - A bin with no survivors never got a release, and after 16 such bins the link stopped.
     - Such a bin frees its slot when its one word has left, and the resolve starts on the end marker.
     - ``link``, ``random``
   * - R5
     - medium
     - Stamps 1 and 3 on one word: stamp 3 read before stamp 1 wrote, and the youngest in-flight value missed it.
     - The compare stage forwards from the write stage and every write that landed after its read was issued.
     - ``depth``, ``vectors`` (model cases)
   * - R6
     - medium
     - Reset in mid-compaction left bitmap bits set, bitmaps are unknown at power-up, and gated flops missed their reset.
     - The clearing after reset clears both bitmaps and every tile word, and clock gates are enabled during reset.
     - ``reset``, ``reset_random``
   * - R7
     - medium
     - A reset with ``sur_valid`` high or with the binner in mid-bin left the partners in mid-packet.
     - A reset of the block alone drops every bin and may end a word, and the decoder discards primitives until a bin opens.
     - ``reset``
   * - R8
     - medium
     - A registered ``scan_en`` sat on a chain and took chain data as its own enable.
     - Scan ports are not registered, and ``scan_en`` is held by case analysis in each mode.
     - Sign-off ``sdc`` and ``constrained`` in both modes (early run)
   * - R9
     - high
     - The top's 2.0% IR budget left nothing for the cells under 2.0 W/mm2 of macros.
     - The drop is shared out as 0.5% in the slice and 2.5% at the top, with bumps modelled as feed points under each pad.
     - Sign-off ``ir``: the slice drops 1.67% against its 0.5% (open); the top is not run yet
   * - R10
     - medium
     - The 182 x 71 um slice came out at 66%, with 12 um beside the macros.
     - The slice is sized at about 196 x 78 um from its register count.
     - Slice placement and routing runs (62.7% utilization routed)
   * - R11
     - medium
     - A slice input captured 120 ps after its station needed 3.8% of cell area in hold buffers, breaking 7% with the macro inputs.
     - The design target between a station and its slice port registers is 25 ps, and each level has a hold-area budget of 5%.
     - Top routing run: stations land -21 to +17 ps from the slice port registers, and hold buffers take 3.1% (slice) and 3.5% (top) of cell area
   * - R12
     - low
     - A header word per bin cut the stream to 3.2 indices a clock.
     - Every word carries the tag and flags with its four indices.
     - ``stream``
   * - R13
     - low
     - A quad pair across two words could not be read with one shared address.
     - Stamps and quad pairs are aligned, and a request names its word.
     - ``pass_two``
   * - S1
     - high
     - A registered ``sur_ready`` decides a cycle late whether the word was taken, so a word is lost or sent twice.
     - ``sur_ready`` drives the survivor output register directly.
     - ``stream``
   * - S2
     - high
     - Configuration reads inside an open bin queue behind it and stop the link once the queue is full.
     - Reads are taken only while no bin is open, and others are discarded and counted.
     - ``config``
   * - S3
     - medium
     - Pixels on an edge shared by two triangles were owned by one in the block and shaded by the other, so none was shaded.
     - Covered means all three edge values are zero or more, with the binner applying the top-left rule, and the shader uses the same rule.
     - ``depth``
   * - S4
     - medium
     - Port budgets measured from the block's own mean clock arrival hid an 80 ps hold miss against clusters balanced to 650 ps.
     - Aligning the block with the clusters is a rule of integration: the budgets count from the block's mean arrival as sign-off times them, the insertion stays within 650 ps, and the chip's tree delays ``clk`` by 650 ps less the budget reference's arrival (integration notes, Clocking).
     - Hand-off views' clock figures; integration notes, Clocking
   * - S5
     - medium
     - Bins of more than 16 primitives held the link for one slice, and the rate fell to about 17 pixels a clock.
     - The binner may interleave up to ``NUM_SLICES`` open bins, and bins leave in the order in which they close. The interleaved rate is 57.32 to 60.55 pixels a clock, median 59.09, over seeds 1 to 256 against 60.8, since the in-order link waits on one slice's full FIFO while the random binner starves others; a 40-entry FIFO reached 61.44 but was not kept (runs/interleaved_rate.rst).
     - ``workload`` (open), ``link`` (one long bin beside 15 short ones)
   * - S6
     - medium
     - After a reset of the block alone, old pass-two requests matched new bins with the same tag.
     - The shader forgets every tag at a reset, as the specification states.
     - ``reset``
   * - C1
     - high
     - With interleaved bins streamed in the order of their first packets, an open bin held every later bin's slot until the packet that closes it could not be placed (found by the lifecycle model).
     - Bins leave in the order in which they close; without interleaving this is link order.
     - ``make model`` (lifecycle), ``link``, vector case ``open_bin_holds_slots``
   * - C2
     - medium
     - The raw reset could not reach the east port registers, 890 um from its pin, in one cycle (placed top, -237 ps).
     - ``sur_valid`` and ``p2_mask`` follow the reset three cycles later, through the spine's stations.
     - ``reset``, top placement run
   * - C3
     - medium
     - The interface freed a released slot once its list had left the block, which the slice cannot see; requests after an early release came back zero (``early_release``).
     - The slot is freed once the list has left the slice, as the plan has it; a request after a release is outside the protocol and its two possible outcomes are stated.
     - ``early_release``
   * - T1
     - medium
     - The plan gave the lockup latches' reason backwards: a capture clocked earlier than its launch eases hold. The latches, clocked by the spine's tree at 495 to 602 ps at SS against slice registers at 524 to 620 ps, needed 28 hold buffers at their own D pins.
     - The reason now reads that the next slice or the spine flops can be clocked after the slice that feeds them, in the plan, the RTL and the sign-off entry; the flow repairs hold at the latches.
     - Top routing run, flat timing in ``shift``
   * - T2
     - low
     - Bands of the spine's flops cut by equal count left hops of up to 631 um, one chain of 4.4 mm against about 2.5 mm, and 1,845 hold buffers on the spine's scan paths.
     - None in this change; ordering each band by clock leaf would cut the hold buffers.
     - ``make scan-shift``, ``make layout-metrics``
   * - T3
     - low
     - A slice's scan input is fed by a latch that opens at the falling edge, about 517 ps after the mean arrival, against the slice's functional budget of 400 ps; it passes only because the chain's first flop sits at the pin.
     - None in this change; a later slice build should take the budget from the half cycle.
     - Slice sign-off ``slack``
   * - T4
     - low
     - Two pending rows and the tool notes still described the stitched scan inputs, and the scan simulation read two models of the latch cell.
     - Rows removed once sign-off passed them, notes updated, and the simulation reads one model.
     - Top sign-off ``equiv`` and ``rtl``, ``make scan-shift``
   * - P1
     - medium
     - With 40 entries a finished bin can wait behind an older bin with up to 640 clocks of work, and the third full-rate condition leaves that wait out.
     - Measured: the sustained workload stayed at 63.97 pixels a clock with 40 entries. The change was not kept (runs/interleaved_rate.rst).
     - ``workload``
   * - P2
     - low
     - Every FIFO entry keeps its own copy of the bin's configuration, and all entry clock gates are on during reset, which with 40 entries would cost about 1,060 flops and 11 mW a slice in reset.
     - Not kept with the change; both apply at 16 entries in smaller measure.
     - None
   * - E1
     - high
     - The 156.7 mW and 130 mW that motivate the memory clock gating come from the kit's placeholder memory models with the specification's 1.2 and 3.5 mW added, so a saving stated as fact would be a model figure.
     - The plan marks the memories' power and the saving as estimates, and the release record gives each port's measured clock share beside the power.
     - Slice sign-off ``power``, runs/release_1_1.rst
   * - E2
     - high
     - An enable registered a cycle early that resets to 0 gives the first clearing write after reset no edge, so after a reset in mid-bin word 0 keeps the dropped bin's index, which a later bin can stream.
     - No enable is taken early: every gate follows its access stage's own enable, and each wrapper asserts that every access has its gate open.
     - Assertions in every run; extra bench ``+case=reset_mid_pass``, ``+case=first_write``
   * - E3
     - medium
     - 59,074 placed top cells against the cells ceiling of 52,000, which a register for each load would raise.
     - No fault: the ceiling applies to the synthesized netlist.
     - Top sign-off ``size``
   * - E4
     - low
     - A gate shared by a lane pair saves nothing, because one slot is in pass one on nearly every clock, and it cannot sit inside a wrapper.
     - One gate a clock pin, 34 a slice, each in its memory's wrapper and beside its macro.
     - ``make slice-check`` (memory gates)
   * - G1
     - medium
     - The wrapper's assertion sees only the enable that the tile buffer hands it, so a read source left out of the read enable would return a stale word without a failed assertion.
     - None in the RTL: the assertion holds the gate to the macro's own port enable, which is what the wrapper sees. A missing source changes the survivor lists and masks, which the testbench compares with its model.
     - Every testbench run, ``gatesim``, ``mutants``
   * - G2
     - medium
     - The IR split was sized on 26.2 mW of memory power a slice, while sign-off charged 156.7 mW to the memories.
     - With the gates the slice's sign-off power is 60.2 mW, of which 42.7 mW in its memories, and the drop is measured at both levels on that power; the split stands.
     - Sign-off ``ir`` at both levels, ``make top-ir-spread``
   * - G3
     - low
     - Clock activity propagated through a gate without simulation would charge the gated pins at the full clock rate and show no saving.
     - Sign-off annotates each pin with the workload simulation's activity, so the gated pins carry their measured rates (17.8% and 6.0% of clock edges on a tile macro's read and write pins).
     - Slice sign-off ``power``
   * - G4
     - low
     - If the list memory's chip-enable register had no reset, its gate's latch would stay unknown through reset in a four-state simulation.
     - It resets to 0, and the plan now says so.
     - ``make reset-xcheck``
   * - G5
     - low
     - The slice's port budgets and the stations' delays were derived from the ungated tree, and the gates move the slice's mean clock arrival.
     - The budgets are derived again from the top built on the gated slice, and the top's tree is balanced to the new views.
     - ``make slice-budgets budget-check clock-report``
   * - F1
     - high
     - With ``SLICE_MASK`` at ``0x7F`` the binner could still keep eight bins open; the eighth finds no slice, ``pri_ready`` falls, and the packets that would close the seven wait behind it for good.
     - The interface limits open bins to the number of slices in the mask: a bin may open only while fewer are open, and a write that lowers the count leaves open bins open.
     - Model variants ``lifecycle_mask`` and ``lifecycle_mask_open_limit`` (deadlock when the binner breaks the limit), ``+test=mask`` (count lowered under open bins, masked workload over at most seven open bins)
   * - F2
     - medium
     - An AND with the mask on each slice's eligibility, on the late slice status from the far pairs, adds a logic level to a path with about 15 ps of setup margin, which sizing and buffers can't take out again.
     - The mask joins each slice's eligibility at the gate that combines its own two busy bits, an early input; the late status keeps its path.
     - ``make eco-dealer-paths``: the worst path through each slice's gate starts at the mask for six slices, the worst of them at +12.7 ps (slice 0), and where the status stays the worst start it keeps its slack (slice 7, +79.0 against +80.2 ps); sign-off ``slack``
   * - F3
     - medium
     - A stuck flop in one slice's part of a top chain makes the chain unusable for every slice, and a slice whose clearing never ends keeps ``pri_ready`` low, so the write that would mask it is never taken.
     - No change to the reset or the scan chains: the integration notes list the defects that the mask can and can't leave out.
     - Integration notes, Slice mask
   * - F4
     - low
     - At a legal ``NUM_SLICES`` of 6, bits 7 and 6 would be writable, so a write of ``0xC0`` is taken and no built slice can take a bin.
     - Only bits ``NUM_SLICES``-1:0 are writable and reset to one, and the refused write counts built bits alone.
     - ``+test=mask`` (a write with unbuilt bits alone is refused), ``make model-test`` at six slices
   * - F5
     - low
     - The nearest leaf buffer can lie below a clock gate that opens only for writes to other registers, and the new flops would never take a write.
     - The new flops take a leaf with no gate above it, and the ECO script walks each leaf's path to the clock root and skips a gated one.
     - ECO insertion log (each flop's path to the root), sign-off ``clocks``, ``+test=mask`` on the routed netlist in sign-off ``gatesim``
   * - F6
     - medium
     - A first packet that the binner was offering when a reset began is taken as soon as ``pri_ready`` rises, before the mask write, and is dealt by the reset mask, possibly to the defective slice.
     - After a reset the binner sends the mask write before any packet that opens a bin; ``pri_valid`` may fall while ``pri_ready`` is low, so a packet offered at the reset is withdrawn or held back.
     - Interface, Reset and Slice mask; integration notes; ``+test=mask`` (reset with a slice masked)
   * - F7
     - medium
     - The sentence that a configuration write changes bins opened after it, including bins open at the time of the write, read as changing open bins.
     - A bin open at the time of a write keeps the configuration and the slice that it opened with.
     - Interface, Bins; ``+test=config``
   * - F8
     - medium
     - A stuck flop output in a slice's idle logic breaks the chain that runs through it, while the defect table called such logic maskable.
     - The table limits the mask to memory arrays and to logic faults that leave every chain shifting.
     - Integration notes, Slice mask
   * - F9
     - low
     - A write of zero to address 6 with a legal size met the general rule for a taken write.
     - The rule for a taken write carries the mask's condition.
     - Interface, Configuration packets; ``+test=mask``
   * - F10
     - low
     - A read of ``SLICE_MASK`` while a bin is open was said to be uncounted.
     - Such a read is discarded and counted like any read in an open bin.
     - Interface, Slice mask; ``+test=mask``
   * - F11
     - low
     - After a write that raises k, a bin beyond the old limit is dealt, while the interface said such a bin stops the link.
     - A bin beyond the limit may find no slice; the limit is the binner's rule and the dealing rule decides the outcome.
     - Interface, Bins; model variant ``lifecycle_mask``
   * - F12
     - low
     - A read of an address from 7 to 15 while a bin is open is both discarded and refused, and the count was not stated.
     - Every refused or discarded packet adds exactly one.
     - Interface, Configuration packets; ``+test=mask``
   * - F13
     - low
     - The value that a read returns after a write in the link clock before it was not stated, and the integration notes rely on reading the mask back.
     - A read returns the register as it stands after every earlier link packet.
     - Interface, Configuration packets; ``+test=mask``
   * - F14
     - low
     - With one slice in the mask the pass-two section and the mask section disagreed on how long the generation catches a request sent after a release.
     - The rule is stated once, in Pass two, and the mask section gives the case of one slice.
     - Interface, Pass two
   * - F15
     - low
     - The design specification's dealer, registers and open-bin sentence left out the mask.
     - The three places name ``SLICE_MASK``.
     - Design specification, Rate and Spine
   * - H1
     - high
     - One coupling factor on every net moves the launch and capture clocks together, so a clock branch whose coupling is large on one side only is credited back; at FF the launch branch timed without coupling against a capture branch with it makes the old +0.7 ps hold figure optimistic by about 14 ps.
     - The bound is one on-chip-variation session a corner and mode, with every SPEF read late with the coupling counted twice and early with it left out, and the common clock path credited back: setup at SS takes the launch clock and the data late and the capture clock early, hold at FF the reverse. Each run checks the clock arrivals of its worst path against sessions read at each factor alone.
     - ``make crosstalk-bound``; its self-test couples two clock leaves of one station path, which one factor on every net passes and the split fails (runs/crosstalk_bound_1_2.rst)
   * - H2
     - medium
     - The old bound moved the port budgets' reference with the doubled clock coupling, from 521.2 to 607.1 ps, which the west inputs' misses then carried, and its causes covered only part of the failing ends.
     - The bound keeps each port's budget at plain timing's reference, port by port, and refuses to judge unless every port path matches plain timing before the coupling is split; it was first run on release 1.2's layout, and every failing end is put into a class with a cause, or the run fails.
     - ``make crosstalk-bound`` (reference and port-path check, ``no class`` verdict); class table of release 1.2 (runs/crosstalk_bound_1_2.rst)
   * - H3
     - medium
     - Doubled spacing for all of the spine's east-west wires fits the channel's gross tracks only on paper, since the clock rule's wires, the via stacks to stations and repeaters, local routing and a fill limit of about 85% leave about 990 tracks.
     - The free tracks at a station and at mid-hop are derived from release 1.2's routed usage in the design specification, the spacing rule goes to the hop wires in order of their slack under the bound, and the routed trial's overflow confirms the count.
     - Design specification, Spine channel tracks; runs/track_budget.rst; the layout's global-route overflow and router violations
   * - H4
     - medium
     - Slice port budgets taken again from the new top would be budgets that the slice was never laid out against, and a budget taken from the top that is checked against it checks nothing.
     - Release 1.2's slice budgets are the contract; a budget changes only before the slice is laid out, with a written reason, and the final top is held to the slice's final budgets.
     - ``make budget-check`` on the final top with the slice's committed budgets; slice sign-off ``slack`` and ``sdc``
   * - H5
     - medium
     - "Every flop and memory end" leaves out the enables of the 34 memory clock gates in each slice, where a late enable drops an access's clock pulse while the bound and the assertions pass.
     - The bound holds every timing check: flops, lockup latches, clock-gating enables, memory pins and port paths, and reports the worst slack of each kind.
     - ``make crosstalk-bound`` (table by kind of check; class ``memory_gate_enables``)
   * - K1
     - high
     - The hop chains' last wires are hold-padded to the plain margin of about 8 ps, and hold recovery takes out cells that plain timing can spare, while the bound moves the launch branch about 70 ps early and the capture branch 70 ps late with an 85 ps credit, so a padded hop lands near -47 ps under the bound.
     - None in release 1.3: a hold margin taken from the bound on the chains' capture pins would cost setup at SS on the same paths and was not tried; the hop classes' hold misses are listed with their figures.
     - ``make crosstalk-bound`` (classes ``*_hops_hold``, ``spine_returns_hold``), pending rows
   * - K2
     - high
     - The slice's mean clock arrival moved 7.4 ps earlier at SS with its new layout, and the clock branches' rule moved the top's arrivals, while the slice keeps release 1.2's port budgets.
     - The budgets stay the contract, and the final top is held to them in both modes; the reference pins and their arrivals are recorded from the release run.
     - ``make budget-check`` and ``make flat-timing`` in ``make signoff`` (release record)
   * - K3
     - medium
     - The lockup latches' class misses on the clock alone (launch +98 ps, capture -98 ps), on paths that carry data only in shift, which func mode times at 714 ps.
     - No exception was added, since a false path inside one clock needs a proof; the class is listed with its figure and this reason.
     - ``make crosstalk-bound`` (class ``lockup_latches``), pending row
   * - K4
     - medium
     - The track budget gives 5 tracks to via stacks at the station cut, while all 1,556 first repeaters stand next to their launching registers there.
     - Not measured: the routed trial's overflow and router violations stand in, and the count of via landings a cut is left open.
     - Routed top: global-route overflow, router violations; ``make channel-tracks`` counts wires only
   * - K5
     - medium
     - The track budget predates the clock branches' rule, whose 421 nets take double spacing mostly at the station cut.
     - The routed top with the rule has no router violation; the budget was not counted again with the rule.
     - Router violations of the release top
   * - K6
     - medium
     - The spacing rule ranks chains at 1.4 times the wire capacitance and on setup alone, while the hop wires extract at 52% coupling and the bound also splits the clock.
     - Left as is in release 1.3; the survivor hops' setup class is listed with its figure.
     - ``make crosstalk-bound`` (class ``survivor_hops_setup``)
   * - K7
     - medium
     - A pass that moves the first spine flop of a chain would leave its lockup latch a hop away, and the spine's share of each chain sets its inversion.
     - Neither pass moves a chain's first or last spine flop; the chains' lengths and inversions of the release top are taken from its scan-shift run for the integration notes.
     - ``make scan-shift``, ``make top-final-check``
   * - K8
     - medium
     - The bound judges hold at FF alone and reports hold at SS, and slew under doubled coupling is not checked.
     - The bound's corners are those of its definition; hold at SS is reported in its table and listed among what the bound leaves out, with slew under doubled coupling.
     - ``make crosstalk-bound`` (session table); README, Status
   * - K9
     - medium
     - Odd repeater parity can leave one INVx8 driving most of a 150 um hop.
     - Not checked in release 1.3; such hops fall in the survivor and grant chains, whose classes are listed.
     - ``make hop-plan`` prints 160, 230 and 290 um only
   * - K10
     - low
     - Repair replaced 35 of the scan enable's 131 leaves, while the specification said the tree's cells were kept.
     - The specification now keeps the driver, trunk and branches alone; the leaves are left to repair, and the tree's timing is measured flat.
     - ``make scan-enable-timing``
   * - K11
     - medium
     - The specification gave only the benefits of the clock branches' rule and of the slice's layout, not the classes that got worse or still miss.
     - The run records give them, and the specification points to the records for the classes left open.
     - runs/spine_clock.rst, runs/slice_1_3.rst, ``make crosstalk-bound``
   * - K12
     - low
     - Six rows of release 1.2's class table do not add up from plain slack and the changes on the path, since the plain column's worst path to an end can differ from the bound's.
     - Noted in the record; the class figures are the bound's own.
     - ``make crosstalk-classes``
   * - L1
     - high
     - Both flows read their constraints in ``func`` alone, and the hold repair fixes the scan hops through the SI default arc of ``SDFHx1`` (1,624 hold buffers drive SI pins in a slice trial). Full false paths on the SI pins in ``func`` would leave a hop from a gated flop clocked 20 ps early at FF into an ungated flop about 3 ps short of hold with nothing to repair it, and ``shift`` hold, which is the same check, would then fail in sign-off and flat timing.
     - The exceptions are setup-only, so hold into every SI pin stays timed and repaired in ``func``.
     - Flat timing and sign-off ``slack`` in both modes at SS and FF, runs/scan_exceptions.rst
   * - L2
     - high
     - Release 1.3's insertion was 634.4 ps at SS, and each 0.01 fF/um along the 779 um route to the farthest tap costs about 7.7 ps, so two M6 shields at 0.19 um (about 0.047 fF/um) could take it to 649 to 670 ps. An M4 shield eight tracks wide is no legal width, and the next legal width on a VSS rail comes within 0.054 um of the grid's VDD via pads.
     - The trunk's delay is derived before the trial (design specification, Trunk keep-out), which chose a keep-out of switching wires over shields, with BUFx12f every 160 um kept; no shield is drawn.
     - ``make trunk-plan``, ``make clock-report``, runs/trunk_shield.rst
   * - L3
     - medium
     - The bound reads each SPEF with a coupling factor of 2 and of 0. If the extractor wrote a shield's capacitance as couplings to VSS, the late read would double it and the early read drop it, and no self-test case would show it, since the cases grounded every coupling first.
     - The bound grounds every coupling to a supply net before its reads and counts them in its report (none on release 1.3 or 1.4), and a self-test case couples a clock leaf to VSS and holds its early and late arrivals to plain timing's within 0.01 ps.
     - ``make crosstalk-bound``, ``make crosstalk-bound-selftest``, runs/crosstalk_bound_1_4.rst
   * - L4
     - medium
     - A coupling scaled to the chosen path's slack found no working value on release 1.3: with 71.6 ps of plain slack the split failed that end only above about 29 fF, while the one-factor case already missed hold at 45 fF.
     - The case keeps 20 fF and sets the chosen path's plain slack to 25 ps by an assigned net delay in every session of the case; the judge refuses an assigned delay in any other run.
     - ``make crosstalk-bound-selftest``, runs/crosstalk_bound_1_4.rst
   * - L5
     - medium
     - The top's routed netlist holds ``vru_slice`` as a black box, so a proof there covers only the lockup latches, and the SI pins inside the slices, to which flat timing and the bound apply the false paths, are never reached.
     - The proof runs at both levels: the slice's routed netlist with every SI pin and ``scan_in`` tied, and the top with the slices at their pins, after the slice's proof.
     - ``make slice-scan-proof top-scan-proof``, ``make scan-proof-selftest``
   * - M1
     - high
     - The keep-out, the hold stage and the slice's repair were each tried alone on release 1.3's parts, none with the new constraints, so the stage's figures (470 cells, survivor hops at -22.8 ps) described no layout of this release, and the 24 pending rows of the bound stood at release 1.3's figures.
     - Both levels were built together with every change, the bound was run on that layout, and its rows were refreshed from it with ``make crosstalk-pending-rows``; the records give that layout's figures.
     - ``make signoff``, ``make crosstalk-bound``, runs/release_1_4.rst
   * - M2
     - medium
     - The integration notes kept the chip's delay of ``clk`` at 94.0 ps (650 less 556.0), though the keep-out moved the east port registers about 50 ps earlier at SS, and the specification said the taps move together, while pair 0's stations moved 32.4 ps and pair 3's 49.3 ps.
     - The delay is taken again from this release's layout, and the sentence gives the taps' moves.
     - ``make clock-report``; integration notes, Clocking
   * - M3
     - medium
     - The hold stage fixed its list of excluded ends before its first repair, so an end of another class that the rerouted wires took under the margin would have been padded by the second repair, as the outputs were in a trial (``p2_mask`` at -118.5 ps of setup under the bound).
     - Before the second repair the ends are classed again on the routed wires, and those of other classes are taken out of it too.
     - ``make top-layout`` (``eco_bound.log``), ``make crosstalk-bound``
   * - M4
     - medium
     - The lockup latches and scan inputs were left unpadded because a latch would pass the delay on to a failing path, a reason that no longer holds once that path is false in ``func``; and hold paths that start at a latch fall in no class.
     - None in this release: on this layout neither class misses hold under the bound at either corner, so there is nothing to pad; a hold path from a latch would fail the bound as unclassed.
     - ``make crosstalk-bound`` (shift sessions)
   * - M5
     - low
     - The slice's proof assumes its ``scan_en`` pin low, while the top's proof only showed both copies driving the slices' ``scan_en`` pins alike, so an inverting ``scan_en`` tree would pass both proofs.
     - The top's copy ties the slices' ``scan_en`` pins low, so the proof shows them low whenever ``scan_en`` is, and the self-test holds one slice's pin high.
     - ``make top-scan-proof``, ``make scan-proof-selftest``
   * - M6
     - low
     - The bound's self-test fixes only the late delay of its chosen path, so its one-factor case still depends on the layout's hold slack at that path's registers (+0.74 ps at FF on release 1.3 with 20 fF).
     - None in this release; the case is run on this layout and its result recorded.
     - ``make crosstalk-bound-selftest``
   * - M7
     - low
     - The track budget leaves out the busiest cut at x = 295 um, where release 1.3's wires, the keep-out, the ruled wires and the via stacks take about 818 of 995 tracks.
     - From release 1.5 the cut is counted by script, with the ruled wires, the via stacks and the keep-out: on release 1.4's routed top 246 of 995 tracks are free at x = 295 um, and 202 at x = 625 um, the fewest of a sweep at a 5 um step. The estimate of 177 rests on a trial layout that no longer exists and is marked as such.
     - ``make channel-tracks trunk-tracks``, ``make track-scripts-selftest``, runs/track_budget.rst
   * - M8
     - low
     - The tree nets' coupling (74.4 to 11.5 fF) and the ruled-wire counts of the track budget came from scripts outside the repository.
     - From release 1.5 ``channel_tracks.py --ruled`` counts the ruled wires (it gives release 1.3's 30 and 6, 62 and 2 again), and ``trunk_coupling.py --tree-length`` prints the tree nets' count and coupling (45 nets and 21.7 fF on release 1.4). The trial figures of 74.4 and 11.5 fF are marked as estimates that no committed script reproduces.
     - ``make trunk-coupling``, ``make track-scripts-selftest``, runs/trunk_shield.rst, runs/track_budget.rst
   * - M9
     - low
     - The keep-out reroutes nets of the ``scan_en`` tree, whose timing was not run on the keep-out's trials.
     - ``make scan-enable-timing`` is run on this release's layout.
     - ``make scan-enable-timing``
   * - M10
     - low
     - The specification and the README still said that the bound judges hold at FF alone, and the hold stage's paragraph that its ends keep 26 ps of setup and more, though three of them miss setup.
     - Corrected.
     - ``make crosstalk-bound``
   * - N1
     - high
     - A reach of 40 gates and 4 flops within 50 um of a spine register cannot hold the one functional change the block has had: release 1.2's slice mask put 8 flops at the dealer with 125 gates and 18 hold cells. Holding 44 spares within 50 um of a register at the channel's edge needs about 0.48 spare cells per um, about 1.5% of the top's cells and 1% of its cell area, not under 1% of area.
     - Within 50 um of every register of the dealer, the configuration registers and the link decoder's control the free spares hold 8 flops and about 48 gates; elsewhere in the spine 40 gates and 4 flops; within 30 um of every control register of the slice 20 gates and 2 flops, counted by kind against the mix.
     - ``make spare-reach``, ``make spare-reach-selftest``
   * - N2
     - medium
     - Spares sized from the synthesized control logic would be ``SDFHx1`` and x1 gates, and a metal-only change can resize nothing; release 1.2 closed only after ``SDFHx1`` became ``SDFHx3`` and ``AO22x1`` became ``AO22x2``, and the mix had no delay cell for hold.
     - Sizes come from the wire load at the reach radius: ``SDFHx4``, x2 gates, a ``BUFx4`` and an HB cell in every group (Spare cells, Sizes).
     - ``make spare-sizes``
   * - N3
     - medium
     - A relayout of both levels with spares cannot promise that no crosstalk key gets worse, since release 1.4's relayout with no change of logic newly missed the broadcast hop's setup and put 67 station pairs of pair 1 beyond 25 ps, and its classes move by up to 30 ps between thread counts.
     - The spares go into free sites of release 1.4's routed databases in a scripted stage, with every other cell held and only tie nets and spare clock leaves routed; a ``[frozen]`` table at each level keeps placement, pins and outline.
     - sign-off ``frozen`` at both levels, ``make crosstalk-bound``
   * - N4
     - low
     - The kit's LVT and SLVT libraries have no two-input multiplexer, and OA211 exists only as ``OA211x2``.
     - A multiplexer is counted as an AO22 with an inverter on its select, and ``OA211x2`` is named.
     - ``flow/spares/mix.tsv``, ``make spare-reach``
   * - N5
     - low
     - Spares inserted after global placement could not see the trunk's keep-out, which is laid as routing obstructions after detailed routing, so groups would land on the trunk's row and its repeaters.
     - Moot with the stage on the routed databases, where the trunk and its obstructions exist; the stage still bars the trunk's rows and the keep-out's footprint by query.
     - ``make top-layout`` (``spares.log``), runs/spare_stage.rst
   * - Q1
     - high
     - The stage said it routed only the tie nets and the spare flops' leaves, but the router moved the wires beside its own: 278 other nets changed at the top (77 of them to station registers) and 237 in the slice, and the ``[frozen]`` table, which keeps placement, pins and outline, cannot see wiring.
     - While the router works, every net near the new wiring is special with its shapes as special wiring, and the stage stops if any other net's wiring differs from the start; spares go only where their pins keep free M2 tracks, and one that the router still finds shut in is moved.
     - ``make top-layout`` and ``make slice-layout`` (``spares.log``: no other net routed again), runs/spare_stage.rst
   * - Q2
     - high
     - No sign-off or own check had run on the layouts with spares, and the stage's run record did not exist.
     - Both levels' sign-off and every own check run on release 1.5's layouts, and the stage has its record.
     - ``make signoff``, runs/spare_stage.rst, runs/release_1_5.rst
   * - Q3
     - medium
     - The reach does not hold release 1.2's change as its ECO built it (125 gates with 41 inverters and 18 hold cells against 8 groups a link register reaches), and a byte register is within reach only in the link class; elsewhere 8 spare flops lie up to 135 um from a spine register and 86 um from a slice register.
     - The specification states what each class holds and that a change of release 1.2's size takes spares from beyond the radius; no more spares were planned.
     - ``make spare-reach``; open
   * - Q4
     - medium
     - The spares a change takes can lie on opposite sides of its register, up to twice the radius apart, where an HB1xp67 reaches 422 ps of slew and an SDFHx4 133 to 159 ps of delay.
     - The specification says that a net between far spares takes a group's BUFx4; the sizes stay those of one radius.
     - ``make spare-sizes``; open
   * - Q5
     - medium
     - The worst registers hold exactly their counts (8 of 8 flops in the link class), so a change that takes a spare beside them fails ``spare-reach`` in sign-off and CI.
     - The specification and the integration notes say that the change's own run gives the reach that is left; the check holds release 1.5's layouts.
     - ``make spare-reach``; open
   * - Q6
     - medium
     - ``dont_touch`` on the spares and tie nets stops a change from connecting them (``ODB-0369``), and the flag is only in the layout database, so a chip flow could remove the spares as logic without a load.
     - The integration notes say that a change clears the flag on what it takes and sets it again, and that the chip's flow must keep every ``spare_*`` instance.
     - integration notes, Spare cells
   * - Q7
     - low
     - The specification named a net ``spare_g<group>_tiehi``, which no layout has; the tie-high output is open.
     - Corrected.
     - ``make spare-reach`` (tie cells by group)
   * - Q8
     - low
     - The reach check only notes a spare flop on a net not marked as a clock and a group whose cells differ from the mix, and checks neither the leaf's gating nor the keep-outs on the final DEF.
     - None in this release; the stage takes only ungated leaves and keeps the keep-outs at placement.
     - ``make top-layout`` (``spare_clocks.tsv``); open
   * - Q9
     - low
     - The gates of the reach include the buffer and the hold cell, which the figures did not say, and the documents gave three sets of gate counts.
     - The specification says that 48 gates are 40 logic gates with 4 buffers and 4 hold cells, and the integration notes give the counts by group.
     - design specification, Spare cells
   * - Q10
     - low
     - The planner keeps a margin of 3 um for the stage, which may place a cell up to 12 um from its point, so a group can straddle a register's radius (a slice datapath register counts two flops but one buffer).
     - None; the reach is measured on the final layout, cell by cell.
     - ``make spare-reach``
   * - Q11
     - low
     - The shares gave no denominator, and the keep-outs and margins of the placement were not in the specification.
     - Both are stated.
     - design specification, Spare cells
   * - Q12
     - low
     - Up to four spare flops share a leaf and one sits 19.7 um from its leaf, with no bound in the specification.
     - Insertion, skew and power are measured with the spare flops as sinks on release 1.5's layouts.
     - ``make clock-report``, sign-off ``clocks`` and ``power``

Checked and found to hold: the byte-strobe formula for sizes 1, 2 and 4; compaction in 32 to 88 clocks; the 10-cycle pass-two path and its 230 um hops; the 34 macro clock pins; the track count of the spine channel on M4 and M6; and the pin pitch on the slice and block edges.

For release 1.1 the review also found to hold: the first clearing write at the second edge of a slice reset, forwarding with separate read and write gates, the resolve write-back, pass-two reads of an idle slot, the survivor list under stalls, scan shift with every gate open, and the gates' enable setup.

For release 1.2 the reviews also found to hold: every size and offset of a write to address 6, the reset values at four, six and eight slices, the dealing example with the mask ``0x25``, a mask write followed in the next link clock by a bin's first packet, the safety of the open-bin limit after writes that lower or raise the count, a masked slice that holds bins in both slots with pass-two requests and a release outstanding, the generation wrap with one slice in the mask, the peak rate of 8k pixel positions a clock, the ECO's size (about 80 cells against 500 in the plan, 151 in the layout) and the ``[frozen]`` table that keeps pins, outline and placement.

For release 1.4 the review also found to hold: the count of excepted ends against the tied SI pins at both levels (11,378 in the slice, 8,274 SI pins and 64 latches in and out at the top), every scan flop's and clock gate's SE on ``scan_en``, the slice's timing view unchanged by the exceptions, the judge's latch setup taken from ``shift``, the trunk's derivation arithmetic, the track budget at the station and mid-hop cuts, the small coupling of the top's wires over the slices, and equal results of the slice flow and the bound at different thread counts.

For release 1.5 the review also found to hold: the reach at both levels on the first layouts with spares, the placed counts against the specification's (58 groups, 870 cells, 106.6 um2 at the top; 34, 510, 62.5 um2 in the slice), the sizes table, which ``make spare-sizes`` gives again, and release 1.2's gate counts; every spare input on its own group's tie net with every output open; every spare flop's leaf traced to ``clk`` through buffers alone; the keep-outs, measured on the final DEFs (no spare in a channel between slices or on the trunk's row, at least 1 um from the keep-out, 2 um from a memory and 5 um from a pin edge); and the top's DEF before the stage, equal to release 1.4's.
