# top level vru: synthesis, floorplan, scan and placement
include tools/vru.mk

NUM_CORES = 8
VRU_BUILD = build/vru
VRU_PLATFORM = $(FLOW_HOME)/platforms/asap7
VRU_LIB_DIR = $(VRU_PLATFORM)/lib/NLDM
VRU_DESIGN ?= design.json
VRU_RTL = $(if $(wildcard $(VRU_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VRU_DESIGN)))

# views of the hardened slice, from the slice flow
VRU_SLICE_TARGET ?= slice-views
VRU_SLICE_VIEWS ?= build/vru_slice/views
VRU_SLICE_LEF = $(VRU_SLICE_VIEWS)/vru_slice.lef
VRU_SLICE_OWN_LIB = $(VRU_SLICE_VIEWS)/vru_slice_slow.lib
# the final slice, with its spares, for sign-off, hand-off and the checks of the routed top
VRU_SLICE_FINAL_VIEWS = build/vru_slice/final_views
VRU_SLICE_FINAL_LIB = $(VRU_SLICE_FINAL_VIEWS)/vru_slice_slow.lib
# the top's flow times the slice by its budget views, so that it keeps to its share of each boundary path
VRU_SLICE_LIB = build/budgets/views/vru_slice_slow.lib

# slow corner, low threshold voltage
VRU_LIBS = $(VRU_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
           $(VRU_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
           $(VRU_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
           $(VRU_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
           $(VRU_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# floorplan, in um
VRU_SPINE_HEIGHT = 32
VRU_SLICE_GAP = 5
VRU_END_WIDTH = 21
VRU_SLICE_HALO = 1.08
VRU_PIN_SPAN = 120
VRU_STATION_BAND = 16
# cells of each pair's stations, the first group giving the pair; the pass-two station's outer stages
# (req_near, mask_out) are left free, so that they sit between the pair and the east port registers
VRU_STATION_PATTERN = g_pair\\?\[(\d+)\\?\]\.u_(bcast_station|sur_station|p2_station\.(req_out|mask_near|error_near))
# registers of each pair's status return, the groups giving the pair and the bit
VRU_RETURN_PATTERN = g_pair\\?\[(\d+)\\?\]\.u_status_return\.stage\\?\[(\d+)\\?\]

VRU_SDC = constraints/vru.sdc

# ports without a register next to their pin, and the gates that may stand ahead of a capture register
VRU_UNREGISTERED_PORTS = sur_ready scan_en scan_in* scan_out*
VRU_PORT_GATES = 1

# placement
VRU_PLACE_DENSITY = 0.6
# lead of the slices' clock pins under ideal clocks, in ps, beyond the insertion that the slice's views state
# (their min and max clock tree paths, 163 to 259 ps at SS), which the timer already puts ahead of the pins
VRU_SLICE_LATENCY = 0
VRU_MAX_UTILIZATION = 0.6

# station hops as repeated wires: INVx8 every 77 um on M4 and M6 (design specification, Spine hops); far loads
# within VRU_HOP_CLUSTER of each other share a chain, and a register with more chains than VRU_HOP_MAX_CHAINS is
# left to repair as a tree
VRU_HOP_LAUNCH_PATTERN = ^u_spine\.(p2_req_q|g_pair\\?\[\d+\\?\]\.u_(bcast_station|sur_station|p2_station)\.(out_data|out_valid|out_resp|grant_tag|grant_valid|req_near|req_out|mask_near|mask_out|error_near|error_out))
VRU_HOP_REPEATER = INVx8_ASAP7_75t_L
VRU_HOP_SPACING = 77
VRU_HOP_MIN_LENGTH = 60
VRU_HOP_CLUSTER = 30
VRU_HOP_MAX_CHAINS = 4
# the chains that get twice the spacing, worst first under the crosstalk bound's late wire capacitance (ground share
# 0.6 and coupling 0.4, counted twice); the count is the spine channel's track budget
VRU_HOP_RULE_COUNT = 200
VRU_HOP_RULE_CAP_SCALE = 1.4

# figures of the spine wiring in the design specification: the repeated wire of a station hop from the SS Liberty and
# the platform's wire RC, and the M4 and M6 tracks that a routed top uses at a station and between two pairs
VRU_HOP_CELLS = INVx4_ASAP7_75t_L INVx6_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CHANNEL_TRACKS_DEF ?= $(VRU_BUILD)/final.def
VRU_CHANNEL = 85.86 117.99
.PHONY: hop-plan channel-tracks
hop-plan:
	python3 flow/vru/hop_repeaters.py --liberty $(firstword $(VRU_LIBS)) --rc $(VRU_PLATFORM)/setRC.tcl \
	  --cells $(VRU_HOP_CELLS) --lengths 160 230 290 --count 3

# cuts at a survivor station, between two pairs' stations, beside the trunk and its split, and where release 1.4 has
# the fewest free tracks
# the trunk's own rule is left out of the ruled wires, since the keep-out already closes the tracks beside it
# a layout without the keep-out is counted with CHANNEL_KEEPOUT_DEF empty, or with a trial's DEF that has it
CHANNEL_KEEPOUT_DEF ?= $(CHANNEL_TRACKS_DEF)
VRU_CHANNEL_CUTS = --channel $(VRU_CHANNEL) --layer M4 0.048 --layer M6 0.064 --cut station 390 --cut mid-hop 550 \
  --cut trunk 295 --cut busiest 625
VRU_CHANNEL_RULES = station_hop clock_branch CTS_NDR_0
channel-tracks:
	python3 flow/vru/channel_tracks.py --def $(CHANNEL_TRACKS_DEF) $(VRU_CHANNEL_CUTS) --ruled $(VRU_CHANNEL_RULES) \
	  $(if $(CHANNEL_KEEPOUT_DEF),--keepout-def $(CHANNEL_KEEPOUT_DEF))

# fast corner
VRU_FAST_LIBS = $(subst _SS_,_FF_,$(VRU_LIBS))
VRU_SLICE_OWN_FAST_LIB = $(VRU_SLICE_VIEWS)/vru_slice_fast.lib
VRU_SLICE_FAST_LIB = build/budgets/views/vru_slice_fast.lib

# clock tree and routing
# the HB delay cells are free for hold repair, which the platform's list bars
VRU_DONT_USE = *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp2_ASAP7* *xp75_ASAP7* \
  INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* ICG* DFF* DLL* DHL* SDFL*
VRU_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
VRU_TRUNK_SEGMENT = 160
# keep-out of the trunk after detailed routing, in um beyond each side of its M6 wires: on M6 beside them and on M4
# under them, with a gap of VRU_TRUNK_GAP each side of every repeater pin (design specification, Trunk keep-out)
VRU_TRUNK_M6_KEEPOUT = 0.288
VRU_TRUNK_M4_KEEPOUT = 0.288
VRU_TRUNK_GAP = 1.0
# the tree's nets below the taps with at least this many um of M6 get the same keep-out; 0 leaves them
VRU_TRUNK_TREE_LENGTH = 20
VRU_TREE_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# a bound of 25 ps left each pair's tree 29 to 41 ps wide after routing, and every late station cost hold buffers on
# the slices' outputs
VRU_TREE_SKEW = 12
# slew that the trees below the taps aim at on register clock pins, in ps: at the libraries' 32.6 ps each tap put a
# buffer ahead of every slice clock pin (6.7 fF with the gated slice, 5.2 fF before), which made the whole block 20 ps
# later and put a station register 20 ps over the 650 ps insertion limit
VRU_TREE_SLEW = 40
VRU_CLOCK_STATION_PATTERN = ^u_spine\.g_pair\\?\[\d+\\?\]\.u_(bcast_station|sur_station|p2_station)\.
# scan enable tree: trunk repeater and its longest spacing in um, from the wire's RC on M6 and the repeater's drive at
# SS; branch and leaf cells, and spine pins behind each leaf
VRU_SCAN_ENABLE_BUFFER = BUFx12f_ASAP7_75t_L
VRU_SCAN_ENABLE_SEGMENT = 135
VRU_SCAN_ENABLE_BRANCH = BUFx24_ASAP7_75t_L
VRU_SCAN_ENABLE_LEAF = BUFx12f_ASAP7_75t_L
VRU_SCAN_ENABLE_FANOUT = 64
# the ECO pads every end to its own hold margin on extracted routes, so the stages before it aim at the same; flat
# timing reads the slices' inputs 7 ps shorter of hold than the top with the slice views, and these keep over 20 ps
# at FF, while 12 ps here padded about 2,000 more ends, most of them survivor stations behind the slices' outputs
VRU_HOLD_MARGIN = 8
VRU_GRT_DESIGN_REPAIR = 1
VRU_GRT_HOLD_MARGIN = -9
# sign-off, which takes the budget reference at each corner in a session of its own, read the west link's inputs about
# 8 ps worse than the flow with both corners loaded
VRU_SETUP_MARGIN = 14
# hold cells come out again on ends under this setup slack at SS, in ps, where the hold slack through them less their
# delay keeps the hold margin and this guard at both corners: the clock tree's hold repair padded the west link's
# inputs for the later of two registers ahead of both, and the earlier one's own padding stayed behind it
VRU_HOLD_RECOVERY_SETUP = 30
VRU_HOLD_RECOVERY_GUARD = 4
VRU_LAYER_ADJUSTMENT = 0.25
VRU_FILL_CELLS = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_L

VRU_ENV = NUM_CORES=$(NUM_CORES) \
  PLATFORM_DIR=$(VRU_PLATFORM) \
  TECH_LEF=$(VRU_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  SC_LEF=$(VRU_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  PLACE_SITE=asap7sc7p5t \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
  VRU_LIBS="$(VRU_LIBS)" \
  VRU_SLICE_LEF=$(VRU_SLICE_LEF) \
  VRU_SLICE_LIB=$(VRU_SLICE_LIB) \
  VRU_SDC=$(VRU_SDC) \
  VRU_NETLIST=$(VRU_BUILD)/synth/vru.v \
  VRU_OUT=$(VRU_BUILD) \
  VRU_SPINE_HEIGHT=$(VRU_SPINE_HEIGHT) VRU_SCAN_STRAY=$(VRU_SCAN_STRAY) VRU_SCAN_ONE_WAY=$(VRU_SCAN_ONE_WAY) \
  VRU_SCAN_HOP_TARGET=$(VRU_SCAN_HOP_TARGET) \
  VRU_SLICE_GAP=$(VRU_SLICE_GAP) \
  VRU_END_WIDTH=$(VRU_END_WIDTH) \
  VRU_SLICE_HALO=$(VRU_SLICE_HALO) \
  VRU_PIN_SPAN=$(VRU_PIN_SPAN) \
  VRU_STATION_BAND=$(VRU_STATION_BAND) \
  VRU_STATION_PATTERN='$(VRU_STATION_PATTERN)' \
  VRU_RETURN_PATTERN='$(VRU_RETURN_PATTERN)' \
  VRU_UNREGISTERED_PORTS='$(VRU_UNREGISTERED_PORTS)' \
  VRU_PORT_GATES=$(VRU_PORT_GATES) \
  VRU_PLACE_DENSITY=$(VRU_PLACE_DENSITY) \
  VRU_HOP_LAUNCH_PATTERN='$(VRU_HOP_LAUNCH_PATTERN)' VRU_HOP_REPEATER=$(VRU_HOP_REPEATER) \
  VRU_HOP_SPACING=$(VRU_HOP_SPACING) VRU_HOP_MIN_LENGTH=$(VRU_HOP_MIN_LENGTH) VRU_HOP_CLUSTER=$(VRU_HOP_CLUSTER) \
  VRU_HOP_MAX_CHAINS=$(VRU_HOP_MAX_CHAINS) VRU_HOP_RULE_COUNT=$(VRU_HOP_RULE_COUNT) \
  VRU_HOP_RULE_CAP_SCALE=$(VRU_HOP_RULE_CAP_SCALE) \
  VRU_SLICE_LATENCY=$(VRU_SLICE_LATENCY) \
  SCAN_ENABLE_PORT=scan_en \
  VRU_FAST_LIBS="$(VRU_FAST_LIBS)" \
  VRU_SLICE_FAST_LIB=$(VRU_SLICE_FAST_LIB) \
  VRU_DONT_USE="$(VRU_DONT_USE)" \
  VRU_CLOCK_BUFFER=$(VRU_CLOCK_BUFFER) \
  VRU_TRUNK_SEGMENT=$(VRU_TRUNK_SEGMENT) VRU_TRUNK_M4_KEEPOUT=$(VRU_TRUNK_M4_KEEPOUT) \
  VRU_TRUNK_M6_KEEPOUT=$(VRU_TRUNK_M6_KEEPOUT) VRU_TRUNK_GAP=$(VRU_TRUNK_GAP) VRU_TRUNK_TREE_LENGTH=$(VRU_TRUNK_TREE_LENGTH) \
  VRU_TREE_BUFFERS="$(VRU_TREE_BUFFERS)" \
  VRU_TREE_SKEW=$(VRU_TREE_SKEW) \
  VRU_CLOCK_STATION_PATTERN='$(VRU_CLOCK_STATION_PATTERN)' \
  VRU_SCAN_ENABLE_BUFFER=$(VRU_SCAN_ENABLE_BUFFER) VRU_SCAN_ENABLE_SEGMENT=$(VRU_SCAN_ENABLE_SEGMENT) \
  VRU_SCAN_ENABLE_BRANCH=$(VRU_SCAN_ENABLE_BRANCH) VRU_SCAN_ENABLE_LEAF=$(VRU_SCAN_ENABLE_LEAF) \
  VRU_SCAN_ENABLE_FANOUT=$(VRU_SCAN_ENABLE_FANOUT) \
  VRU_HOLD_MARGIN=$(VRU_HOLD_MARGIN) \
  VRU_GRT_DESIGN_REPAIR=$(VRU_GRT_DESIGN_REPAIR) \
  VRU_GRT_HOLD_MARGIN=$(VRU_GRT_HOLD_MARGIN) \
  VRU_SETUP_MARGIN=$(VRU_SETUP_MARGIN) \
  VRU_HOLD_RECOVERY_SETUP=$(VRU_HOLD_RECOVERY_SETUP) VRU_HOLD_RECOVERY_GUARD=$(VRU_HOLD_RECOVERY_GUARD) \
  VRU_LAYER_ADJUSTMENT=$(VRU_LAYER_ADJUSTMENT) \
  VRU_FILL_CELLS="$(VRU_FILL_CELLS)" \
  VRU_CTS_ARGS="$(VRU_CTS_ARGS)" \
  VRU_LAYOUT_HOOKS=$(VRU_LAYOUT_HOOKS)

.PHONY: top-synth top-floorplan top-place top-early top-check top-picture top-route-picture top-spare-picture

top-synth: $(VRU_BUILD)/synth/vru.v
top-floorplan: $(VRU_BUILD)/floorplan.odb
top-place: $(VRU_BUILD)/placed.def

$(VRU_BUILD)/synth/vru.v: $(VRU_DESIGN) $(VRU_RTL) constraints/vru.sdc tools/vru_synth.tcl $(VRU_SLICE_LIB) $(VRU_SLICE_FAST_LIB) \
  | $(VRU_SLICE_TARGET)
	@mkdir -p $(@D)
	@echo synthesis: $@
	@$(VRU_ENV) VRU_SYNTH_LIBS="$(VRU_LIBS)" $(VRU_SYNTHESIS) $@ $(@D) vru constraints/vru.sdc $(VRU_RTL) > $(@D)/log.txt 2>&1 \
	  || { tail -20 $(@D)/log.txt; exit 1; }

$(VRU_BUILD)/floorplan.odb: $(VRU_BUILD)/synth/vru.v flow/vru/read.tcl flow/vru/floorplan.tcl flow/vru/pdn.tcl \
  flow/common/scan_swap.tcl flow/vru/port_registers.tcl $(wildcard $(VRU_SLICE_LEF))
	@echo floorplan: $@
	@$(VRU_ENV) $(VRU_LAYOUT) flow/vru/floorplan.tcl > $(VRU_BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(VRU_BUILD)/floorplan.log; exit 1; }

$(VRU_BUILD)/placed.def: $(VRU_BUILD)/floorplan.odb flow/vru/place.tcl flow/vru/scan_stitch.tcl flow/vru/scan_hops.tcl \
  flow/vru/scan_enable_tree.tcl flow/vru/spine_hops.tcl flow/vru/rules.mk $(VRU_LAYOUT_HOOKS)
	@echo placement: $@
	@$(VRU_ENV) $(VRU_LAYOUT) flow/vru/place.tcl > $(VRU_BUILD)/place.log 2>&1 \
	  || { tail -20 $(VRU_BUILD)/place.log; exit 1; }
	@cat $(VRU_BUILD)/reports/place_wns.txt

top-early: $(VRU_BUILD)/placed.def
	signoff run signoff/vru.toml --early $< --out $(VRU_BUILD)/early -D slice=$(VRU_SLICE_VIEWS)

# four slice pairs along the spine, about 4.5 times as wide as high
VRU_ASPECT = 4.3 4.7

# longest hop between the spine's scan flops, in um; the stitch aims under it, since the repairs after it move flops
VRU_SCAN_MAX_HOP = 50
VRU_SCAN_HOP_TARGET = 44
# flops further than this from the middle of the die, in um, start the outermost chain that starts at the east end
# (the spine channel is 32 um high)
VRU_SCAN_STRAY = 30
# outer chains that run one way, east from a latch placed at their west end: about 3,960 of the 8,266 spine flops
# lie west of the sparse stretch between the stations of pairs 2 and 3 (x = 507 to 590 um, some 15 flops), so four
# chains serve them, and out and back they crossed it eight times, where a maximum flow over its flops found fewer
# than eight crossings within 50 um
VRU_SCAN_ONE_WAY = 4
VRU_CHECK_TOP = python3 flow/vru/check_top_floorplan.py --lef $(VRU_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --slice-lef $(VRU_SLICE_LEF) --flow flow/vru/floorplan.tcl --max-utilization $(VRU_MAX_UTILIZATION) \
  --max-channel 10 --halo $(VRU_SLICE_HALO) --top-layer M7 --aspect $(VRU_ASPECT) --max-scan-hop $(VRU_SCAN_MAX_HOP)

.PHONY: top-check-selftest
top-check: $(VRU_BUILD)/placed.def
	$(VRU_CHECK_TOP) --def $< --pending signoff/pending

# spine scan hops and the floorplan targets on the routed top; the utilization target holds the placed top, and the
# routed rows also hold the clock tree, the repair and hold cells and the fillers, so that bound alone is lifted here
.PHONY: top-final-check
top-final-check: $(VRU_BUILD)/final.def
	$(subst --max-utilization $(VRU_MAX_UTILIZATION),--max-utilization 1,$(VRU_CHECK_TOP)) --def $< --pending signoff/pending

# one spine flop moved 200 um along the spine must show as a long scan hop
top-check-selftest: $(VRU_BUILD)/placed.def
	mkdir -p build/selftest
	awk '!done && $$3 ~ /^SDFH/ && $$2 ~ /^u_spine/ && $$5 == "PLACED" { flop = $$2; $$7 += ($$7 < 450000 ? 200000 : -200000); done = 1 } \
	  { print } END { print flop > "build/selftest/moved_flop.txt" }' $< > build/selftest/scan_hop.def
	! $(VRU_CHECK_TOP) --def build/selftest/scan_hop.def > build/selftest/scan_hop.txt
	grep "^FAIL  scan hops: .*$$(sed 's/[][\\$$.]/./g' build/selftest/moved_flop.txt)" build/selftest/scan_hop.txt

# clock tree
.PHONY: top-cts
top-cts: $(VRU_BUILD)/cts.odb

$(VRU_BUILD)/cts.odb: $(VRU_BUILD)/placed.def flow/vru/cts.tcl flow/vru/read_corners.tcl flow/vru/report.tcl flow/vru/rules.mk \
  $(VRU_LAYOUT_HOOKS)
	@echo clock tree: $@
	@$(VRU_ENV) $(VRU_LAYOUT) flow/vru/cts.tcl > $(VRU_BUILD)/cts.log 2>&1 \
	  || { tail -20 $(VRU_BUILD)/cts.log; exit 1; }
	@cat $(VRU_BUILD)/reports/cts.txt

# the trunk's delay from the SS Liberty, the platform's RC and a routed top's coupling (design specification, Trunk
# keep-out), and the coupling of a routed top's trunk by the layer of each neighbour
TRUNK_DEF ?= $(VRU_BUILD)/final.def
TRUNK_SPEF ?= $(VRU_BUILD)/final.spef
TRUNK_COUPLING ?= $(VRU_BUILD)/reports/trunk_coupling.tsv
.PHONY: trunk-coupling trunk-plan trunk-tracks
TRUNK_TREE_COUPLING ?= $(basename $(TRUNK_COUPLING))_tree.tsv
trunk-coupling:
	@mkdir -p $(dir $(TRUNK_COUPLING))
	python3 flow/vru/trunk_coupling.py --def $(TRUNK_DEF) --spef $(TRUNK_SPEF) \
	  --lef $(VRU_PLATFORM)/lef/asap7_tech_1x_201209.lef --report $(TRUNK_COUPLING) $(if $(filter-out 0,$(VRU_TRUNK_TREE_LENGTH)),\
	  --tree-length $(VRU_TRUNK_TREE_LENGTH) --tree-report $(TRUNK_TREE_COUPLING))

# tracks of the spine channel that the trunk's keep-out closes, at the cuts of channel-tracks
trunk-tracks:
	python3 flow/vru/keepout_tracks.py --def $(CHANNEL_KEEPOUT_DEF) $(VRU_CHANNEL_CUTS)

# each script refuses a missing file, a cut outside the channel or a line that it cannot parse
TRACK_SELFTEST ?= build/selftest/tracks
.PHONY: track-scripts-selftest
track-scripts-selftest:
	@mkdir -p $(TRACK_SELFTEST)
	python3 flow/vru/channel_tracks.py --def $(CHANNEL_TRACKS_DEF) $(VRU_CHANNEL_CUTS) --ruled $(VRU_CHANNEL_RULES) \
	  --keepout-def $(CHANNEL_KEEPOUT_DEF) > $(TRACK_SELFTEST)/good.txt
	grep -q "^least free: " $(TRACK_SELFTEST)/good.txt
	! python3 flow/vru/channel_tracks.py --def $(TRACK_SELFTEST)/missing.def $(VRU_CHANNEL_CUTS) \
	  > $(TRACK_SELFTEST)/missing.txt 2>&1
	grep -q "No such file" $(TRACK_SELFTEST)/missing.txt
	! python3 flow/vru/channel_tracks.py --def $(CHANNEL_TRACKS_DEF) $(VRU_CHANNEL_CUTS) --cut east 2000 \
	  > $(TRACK_SELFTEST)/outside.txt 2>&1
	grep -q "cut east at x = 2000.0 um lies outside the channel" $(TRACK_SELFTEST)/outside.txt
	! python3 flow/vru/channel_tracks.py --def $(CHANNEL_TRACKS_DEF) $(VRU_CHANNEL_CUTS) --ruled station_hops \
	  > $(TRACK_SELFTEST)/rule.txt 2>&1
	grep -q "no rule station_hops" $(TRACK_SELFTEST)/rule.txt
	awk '{ print } /^SPECIALNETS / { print "    + ROUTED M4 ( 1 2 ) ( 3 2 ) ;"; print "    stray words ;"; exit }' \
	  $(CHANNEL_TRACKS_DEF) > $(TRACK_SELFTEST)/stray_net.def
	! python3 flow/vru/channel_tracks.py --def $(TRACK_SELFTEST)/stray_net.def $(VRU_CHANNEL_CUTS) \
	  > $(TRACK_SELFTEST)/stray_net.txt 2>&1
	grep -q "unparsed line in SPECIALNETS: stray words" $(TRACK_SELFTEST)/stray_net.txt
	awk '{ print } /^BLOCKAGES / { print "    - LAYER M4 RECT ( 1 2 ) ;"; exit }' \
	  $(CHANNEL_KEEPOUT_DEF) > $(TRACK_SELFTEST)/stray_box.def
	! python3 flow/vru/keepout_tracks.py --def $(TRACK_SELFTEST)/stray_box.def $(VRU_CHANNEL_CUTS) \
	  > $(TRACK_SELFTEST)/stray_box.txt 2>&1
	grep -q "unparsed line in BLOCKAGES" $(TRACK_SELFTEST)/stray_box.txt
	! python3 flow/vru/keepout_tracks.py --def $(TRACK_SELFTEST)/missing.def $(VRU_CHANNEL_CUTS) \
	  > $(TRACK_SELFTEST)/missing_box.txt 2>&1
	grep -q "No such file" $(TRACK_SELFTEST)/missing_box.txt
	! python3 flow/vru/keepout_tracks.py --def $(CHANNEL_KEEPOUT_DEF) $(VRU_CHANNEL_CUTS) --cut west -5 \
	  > $(TRACK_SELFTEST)/outside_box.txt 2>&1
	grep -q "cut west at x = -5.0 um lies outside the channel" $(TRACK_SELFTEST)/outside_box.txt
	! python3 flow/vru/trunk_coupling.py --def $(TRUNK_DEF) --spef $(TRACK_SELFTEST)/missing.spef \
	  --lef $(VRU_PLATFORM)/lef/asap7_tech_1x_201209.lef > $(TRACK_SELFTEST)/missing_spef.txt 2>&1
	grep -q "No such file" $(TRACK_SELFTEST)/missing_spef.txt
	awk '{ print } $$1 == "*CAP" { print "1 stray" }' $(TRUNK_SPEF) > $(TRACK_SELFTEST)/stray.spef
	! python3 flow/vru/trunk_coupling.py --def $(TRUNK_DEF) --spef $(TRACK_SELFTEST)/stray.spef \
	  --lef $(VRU_PLATFORM)/lef/asap7_tech_1x_201209.lef > $(TRACK_SELFTEST)/stray_spef.txt 2>&1
	grep -q "unparsed line in \*CAP of clk_" $(TRACK_SELFTEST)/stray_spef.txt
	! python3 flow/vru/trunk_coupling.py --def $(TRUNK_DEF) --spef $(TRUNK_SPEF) --tree-length 5000 \
	  --lef $(VRU_PLATFORM)/lef/asap7_tech_1x_201209.lef > $(TRACK_SELFTEST)/tree.txt 2>&1
	grep -q "no clock net outside the trunk has 5000 um of M6" $(TRACK_SELFTEST)/tree.txt
	@echo "track scripts self-test: passed"

trunk-plan:
	python3 flow/vru/trunk_plan.py --liberty $(firstword $(VRU_LIBS)) --rc $(VRU_PLATFORM)/setRC.tcl \
	  --rules $(VRU_PLATFORM)/rcx_patterns.rules --coupling $(TRUNK_COUPLING) --def $(TRUNK_DEF) --slice-lef $(VRU_SLICE_LEF) \
	  --cells $(VRU_CLOCK_BUFFER) BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L --segments 110 $(VRU_TRUNK_SEGMENT) 220

# routing
.PHONY: top-grt
top-grt: $(VRU_BUILD)/grt.odb

$(VRU_BUILD)/grt.odb: $(VRU_BUILD)/cts.odb flow/vru/grt.tcl flow/vru/hold_recovery.tcl flow/vru/report.tcl flow/vru/hop_spacing.tcl
	@echo global route: $@
	@$(VRU_ENV) $(VRU_LAYOUT) flow/vru/grt.tcl > $(VRU_BUILD)/grt.log 2>&1 \
	  || { tail -20 $(VRU_BUILD)/grt.log; exit 1; }
	@cat $(VRU_BUILD)/reports/grt.txt

# detailed routing, fillers and extraction
$(VRU_BUILD)/route.odb: $(VRU_BUILD)/grt.odb flow/vru/route.tcl flow/vru/trunk_keepout.tcl flow/vru/report.tcl $(VRU_LAYOUT_HOOKS)
	@echo routing: $@
	@$(VRU_ENV) $(VRU_LAYOUT) flow/vru/route.tcl > $(VRU_BUILD)/route.log 2>&1 \
	  || { tail -20 $(VRU_BUILD)/route.log; exit 1; }
	@cat $(VRU_BUILD)/reports/route.txt

# ECO on the routed top: slew at SS, then hold with both corners, then a check of each corner in a session of its own
# sign-off found 6 scan-enable pins 0.1 ps over the slew limit at SS, and 18 input ports 2.4 ps short of hold at FF
VRU_ECO_MAX_SLEW = 290
VRU_ECO_HOLD_MARGIN = 8
# inputs into port registers are padded for hold as if they changed this much earlier, in ps: sign-off takes the
# budget reference at FF in a session of its own and read p2_req[23] 13 ps shorter of hold than this flow (-0.3 ps
# with 5); with 15 sign-off's hold is +2.5 ps, and flat timing keeps its 28.7 ps of input setup at SS
VRU_ECO_INPUT_HOLD = 15
# hold cells against the crosstalk bound go only to the classes whose ends keep setup slack under the bound, and not
# to the outputs, where the repair's setup margin did not hold (p2_mask went from met to -118 ps under the bound)
VRU_BOUND_HOLD_CLASSES = broadcast_hops survivor_hops pass_two_hops spine_returns
# hold and setup margins under the bound, in ps
VRU_BOUND_HOLD_MARGIN = 3
VRU_BOUND_SETUP_MARGIN = 10
VRU_BOUND_CLASS_RULES = flow/flat/crosstalk_classes.tsv
VRU_ECO_ENV = $(VRU_ENV) VRU_ECO_HOOKS=$(VRU_ECO_HOOKS) VRU_ECO_MAX_SLEW=$(VRU_ECO_MAX_SLEW) VRU_ECO_HOLD_MARGIN=$(VRU_ECO_HOLD_MARGIN) \
  VRU_ECO_INPUT_HOLD=$(VRU_ECO_INPUT_HOLD)
VRU_BOUND_ENV = VRU_BOUND_HOLD_CLASSES="$(VRU_BOUND_HOLD_CLASSES)" VRU_BOUND_HOLD_MARGIN=$(VRU_BOUND_HOLD_MARGIN) \
  VRU_BOUND_SETUP_MARGIN=$(VRU_BOUND_SETUP_MARGIN) VRU_BOUND_CLASS_RULES=$(VRU_BOUND_CLASS_RULES) \
  VRU_BOUND_LATE_FACTOR=$(CROSSTALK_LATE_FACTOR) VRU_BOUND_EARLY_FACTOR=$(CROSSTALK_EARLY_FACTOR)
$(VRU_BUILD)/eco_bound.odb: $(VRU_BUILD)/route.odb flow/vru/eco.tcl flow/vru/bound_hold.tcl flow/vru/read_corners.tcl \
  flow/vru/rules.mk $(VRU_BOUND_CLASS_RULES) $(VRU_LAYOUT_HOOKS) $(VRU_ECO_HOOKS)
	@echo ECO: $@
	@$(VRU_ECO_ENV) VRU_ECO_STEP=design VRU_ECO_IN=$(VRU_BUILD)/route.odb VRU_ECO_OUT=$(VRU_BUILD)/eco_design.odb \
	  $(VRU_LAYOUT) flow/vru/eco.tcl > $(VRU_BUILD)/eco_design.log 2>&1 || { tail -20 $(VRU_BUILD)/eco_design.log; exit 1; }
	@$(VRU_ECO_ENV) VRU_ECO_STEP=hold VRU_ECO_IN=$(VRU_BUILD)/eco_design.odb VRU_ECO_OUT=$(VRU_BUILD)/eco_hold.odb \
	  $(VRU_LAYOUT) flow/vru/eco.tcl > $(VRU_BUILD)/eco_hold.log 2>&1 || { tail -20 $(VRU_BUILD)/eco_hold.log; exit 1; }
	@$(VRU_ECO_ENV) $(VRU_BOUND_ENV) VRU_ECO_IN=$(VRU_BUILD)/eco_hold.odb VRU_ECO_OUT=$@ \
	  $(VRU_LAYOUT) flow/vru/bound_hold.tcl > $(VRU_BUILD)/eco_bound.log 2>&1 || { tail -20 $(VRU_BUILD)/eco_bound.log; exit 1; }
	@cat $(VRU_BUILD)/reports/eco_bound.txt

# spare groups in free sites of the repaired top, planned on its DEF; then a check of each corner in a session of its
# own
# pair 1's tree came out about 18 ps later than the slice registers on the same tap, because the BUFx4 at its root
# drives a root net of about 135 um to its two branches (design specification, Spare cells): the stage gives that
# buffer a BUFx5, which put every station pair within 25 ps and no crosstalk key that was met into a miss
VRU_TAP_ROOTS = clk_tap_1 BUFx5_ASAP7_75t_L
VRU_SPARE_ENV = $(SPARE_STAGE_ENV) SPARE_LIBS="$(VRU_LIBS) $(VRU_SLICE_LIB)" SPARE_IN=$(VRU_BUILD)/eco_bound.odb \
  SPARE_OUT=$(VRU_BUILD)/final.odb SPARE_REPORTS=$(VRU_BUILD)/reports SPARE_POINTS=$(VRU_BUILD)/spare_points.tsv \
  SPARE_LOG=$(VRU_BUILD)/spares.log SPARE_TAP_ROOTS="$(VRU_TAP_ROOTS)" SPARE_BOTTOM_LAYER=M2 SPARE_TOP_LAYER=M7 \
  SPARE_FILL_CELLS="$(VRU_FILL_CELLS)" SPARE_RULES=$(VRU_PLATFORM)/rcx_patterns.rules SPARE_DEF=$(VRU_BUILD)/final.def \
  SPARE_VERILOG=$(VRU_BUILD)/final.v SPARE_SPEF=$(VRU_BUILD)/final.spef
$(VRU_BUILD)/spare_points.tsv: $(VRU_BUILD)/eco_bound.odb $(SPARE_PLAN_FILES)
	$(SPARE_PLAN) --level vru --def $(VRU_BUILD)/eco_bound.def --lef $(VRU_SLICE_LEF) --out $@.part > $(VRU_BUILD)/spare_plan.log 2>&1 \
	  || { tail -20 $(VRU_BUILD)/spare_plan.log; exit 1; }
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

$(VRU_BUILD)/final.def: $(VRU_BUILD)/eco_bound.odb $(VRU_BUILD)/spare_points.tsv flow/spares/stage.tcl flow/vru/eco_check.tcl \
  flow/vru/read_corners.tcl $(VRU_LAYOUT_HOOKS)
	@echo spares: $@
	@$(VRU_SPARE_ENV) $(VRU_LAYOUT) flow/spares/stage.tcl > $(VRU_BUILD)/spares.log 2>&1 || { tail -20 $(VRU_BUILD)/spares.log; exit 1; }
	@$(VRU_ECO_ENV) VRU_ECO_CORNER=slow VRU_ECO_LIBS="$(VRU_LIBS) $(VRU_SLICE_LIB)" $(VRU_LAYOUT) flow/vru/eco_check.tcl \
	  > $(VRU_BUILD)/eco_check_slow.log 2>&1 || { tail -20 $(VRU_BUILD)/eco_check_slow.log; exit 1; }
	@$(VRU_ECO_ENV) VRU_ECO_CORNER=fast VRU_ECO_LIBS="$(VRU_FAST_LIBS) $(VRU_SLICE_FAST_LIB)" $(VRU_LAYOUT) flow/vru/eco_check.tcl \
	  > $(VRU_BUILD)/eco_check_fast.log 2>&1 || { tail -20 $(VRU_BUILD)/eco_check_fast.log; exit 1; }
	@cat $(VRU_BUILD)/reports/spares.txt $(VRU_BUILD)/reports/final_slow.txt $(VRU_BUILD)/reports/final_fast.txt

# the routed top fails on negative slack at either corner or on any violation left by the router
.PHONY: top-route
top-route: $(VRU_BUILD)/final.def
	awk '$$1 ~ /_wns_/ && $$2 < 0 { print "negative slack: " $$0; failed = 1 } END { exit failed }' \
	  $(VRU_BUILD)/reports/route.txt $(VRU_BUILD)/reports/final_slow.txt $(VRU_BUILD)/reports/final_fast.txt
	for report in route eco_design eco_hold eco_bound spare; do \
	  test -f $(VRU_BUILD)/reports/$${report}_drc.rpt || exit 1; \
	  test ! -s $(VRU_BUILD)/reports/$${report}_drc.rpt || { echo "router violations in $${report}_drc.rpt"; exit 1; }; \
	done
	! grep -q "VIOLATED" $(VRU_BUILD)/reports/final_slow_electrical.txt

# GDS: the routed top streamed with the cells' and the slice's layouts
# the slice flow leaves its GDS beside its views or, until it does, in its own build folder
VRU_SLICE_GDS ?= build/vru_slice/final.gds
VRU_GDS_FILES = $(VRU_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(VRU_SLICE_GDS)
.PHONY: top-gds top-layout
top-gds: $(VRU_BUILD)/final.gds
	python3 flow/vru/check_gds.py --gds $< --def $(VRU_BUILD)/final.def --slice-gds $(VRU_SLICE_GDS)
top-layout: top-cts top-route top-gds

# the technology file names its LEFs from the DEF's folder, or the stream loses its vias
$(VRU_BUILD)/klayout.lyt: $(VRU_PLATFORM)/KLayout/asap7.lyt $(VRU_SLICE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(VRU_BUILD) \
	  --lef-files $(VRU_PLATFORM)/lef/asap7_tech_1x_201209.lef $(VRU_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(abspath $(VRU_SLICE_LEF))

# the slice's macros have no layout of their own
# the slice's GDS is no prerequisite, so that this step never starts the slice's own flow
$(VRU_BUILD)/final.gds: $(VRU_BUILD)/final.def $(VRU_BUILD)/klayout.lyt flow/vru/merge_gds.py
	@echo GDS: $@
	@for file in $(VRU_GDS_FILES); do test -f $$file || { echo "no layout $$file"; exit 1; }; done
	@python3 flow/vru/merge_gds.py --def $< --tech $(VRU_BUILD)/klayout.lyt --top vru --allow-empty 'fake.*' \
	  --output $@ $(VRU_GDS_FILES) > $(VRU_BUILD)/gds.log 2>&1 || { tail -20 $(VRU_BUILD)/gds.log; exit 1; }

# pictures: the placed top without wires or supply straps, so that cells and slices show, and the routed top
# with its signal wires and without the supply nets
top-picture: $(VRU_BUILD)/placed.def
	$(VRU_ENV) VRU_PICTURE_DEF=$< VRU_PICTURE_PNG=runs/vru_placed.png VRU_PICTURE_RESOLUTION=0.25 \
	  VRU_PICTURE_HIDDEN="$(foreach layer,M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8,Layers/$(layer))" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(NUM_CORES) -exit flow/vru/picture.tcl

top-route-picture: $(VRU_BUILD)/final.def
	$(VRU_ENV) VRU_PICTURE_DEF=$< VRU_PICTURE_PNG=runs/vru_routed.png VRU_PICTURE_RESOLUTION=0.6 \
	  VRU_PICTURE_HIDDEN="Nets/Power Nets/Ground" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(NUM_CORES) -exit flow/vru/picture.tcl

# the west end of the routed top with its spare cells highlighted in orange and every metal and via layer hidden
# the picture is cropped to x 0 to 250 um and y 60 to 130 um (the end column, the first gap between slices and the
# spine channel beside slices 0 and 1), because the whole top at 0.1 um a pixel would be about 9,100 by 2,000 pixels
top-spare-picture: $(VRU_BUILD)/final.def
	$(VRU_ENV) VRU_PICTURE_DEF=$< VRU_PICTURE_PNG=runs/vru_spares.png VRU_PICTURE_RESOLUTION=0.1 \
	  VRU_PICTURE_AREA="0 60 250 130" VRU_PICTURE_HIGHLIGHT='spare_*' \
	  VRU_PICTURE_HIDDEN="$(foreach layer,M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8,Layers/$(layer))" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(NUM_CORES) -exit flow/vru/picture.tcl

# deck markers of the top that come from the slices' memories, which have no layout of their own
# run after both levels' sign-off runs; the self-test moves one marker into the spine and must fail
VRU_SIGNOFF_OUT ?= build/signoff/vru
SLICE_SIGNOFF_OUT ?= build/signoff/vru_slice
VRU_MEMORY_LEFS = $(VRU_PLATFORM)/lef/fakeregfile_32x46.lef $(VRU_PLATFORM)/lef/fakeram_256x64.lef
VRU_DRC_MARKERS = python3 flow/vru/check_drc_markers.py --rule M4.W.3 --slice-markers $(SLICE_SIGNOFF_OUT)/drc/violations.txt \
  --top-def $(VRU_BUILD)/final.def --slice-def build/vru_slice/final.def --memory-lef $(VRU_MEMORY_LEFS)

.PHONY: top-drc-markers top-drc-markers-selftest
top-drc-markers:
	$(VRU_DRC_MARKERS) --markers $(VRU_SIGNOFF_OUT)/drc/violations.txt

top-drc-markers-selftest:
	mkdir -p build/selftest
	cp $(VRU_SIGNOFF_OUT)/drc/violations.txt build/selftest/violations_stray.txt
	echo "M4.W.3 450.000 101.000 450.000 101.096" >> build/selftest/violations_stray.txt
	! $(VRU_DRC_MARKERS) --markers build/selftest/violations_stray.txt
	echo "M4.W.3 1.000" > build/selftest/violations_bad.txt
	! $(VRU_DRC_MARKERS) --markers build/selftest/violations_bad.txt
	! $(VRU_DRC_MARKERS) --markers build/selftest/missing.txt

# hand-off views of the routed top
# each corner is written in a session of its own, from the SDC without drivers
VRU_HANDOFF = build/handoff
VRU_TYPICAL_LIBS = $(subst _SS_,_TT_,$(VRU_LIBS))
$(VRU_HANDOFF)/vru_slow.lib: VRU_VIEW_LIBS = $(VRU_LIBS) $(VRU_SLICE_FINAL_LIB)
$(VRU_HANDOFF)/vru_typical.lib: VRU_VIEW_LIBS = $(VRU_TYPICAL_LIBS) $(VRU_SLICE_FINAL_VIEWS)/vru_slice_typical.lib
$(VRU_HANDOFF)/vru_fast.lib: VRU_VIEW_LIBS = $(VRU_FAST_LIBS) $(VRU_SLICE_FINAL_VIEWS)/vru_slice_fast.lib
$(VRU_HANDOFF)/vru_slow.lib: VRU_VIEW_LEF = VRU_VIEW_LEF=$(VRU_HANDOFF)/vru.lef
$(VRU_HANDOFF)/vru_%.lib: $(VRU_BUILD)/final.def flow/vru/views.tcl $(VRU_SDC)
	mkdir -p $(@D)
	$(VRU_ENV) VRU_VIEW_LIBS="$(VRU_VIEW_LIBS)" VRU_VIEW_ODB=$(VRU_BUILD)/final.odb VRU_VIEW_SPEF=$(VRU_BUILD)/final.spef \
	  VRU_VIEW_CORNER=$* VRU_VIEW_LIB=$@ VRU_VIEW_CLOCKS=$(@D)/clocks_$*.txt $(VRU_VIEW_LEF) TIMING_VIEW=1 SIGNOFF_MODE=func \
	  $(LAYOUT_RUN) -threads $(NUM_CORES) flow/vru/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# the SDC of each mode, self-contained: written on the routed top, so that each budget names its reference pin
$(VRU_HANDOFF)/vru_%.sdc: $(VRU_BUILD)/final.def flow/vru/mode_sdc.tcl $(VRU_SDC)
	mkdir -p $(@D)
	$(VRU_ENV) VRU_VIEW_LIBS="$(VRU_LIBS) $(VRU_SLICE_FINAL_LIB)" VRU_VIEW_ODB=$(VRU_BUILD)/final.odb VRU_MODE_SDC=$@ SIGNOFF_MODE=$* \
	  $(LAYOUT_RUN) -threads $(NUM_CORES) flow/vru/mode_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || { tail -20 $(@D)/sdc_$*.log; exit 1; }

# what chip integration takes: GDS, abstract, timing views, netlists, parasitics and constraints
# the kit has one set of extraction rules, so the SPEF at SS and at FF is one extraction, given under both names
VRU_HANDOFF_FILES = vru.gds vru.lef vru_slow.lib vru_typical.lib vru_fast.lib vru.v vru_slice.v vru_ss.spef vru_ff.spef \
  vru_slice_ss.spef vru_slice_ff.spef vru_func.sdc vru_shift.sdc
.PHONY: handoff
handoff: $(VRU_HANDOFF)/vru_slow.lib $(VRU_HANDOFF)/vru_typical.lib $(VRU_HANDOFF)/vru_fast.lib \
  $(VRU_HANDOFF)/vru_func.sdc $(VRU_HANDOFF)/vru_shift.sdc top-gds
	cp $(VRU_BUILD)/final.gds $(VRU_HANDOFF)/vru.gds
	cp $(VRU_BUILD)/final.v $(VRU_HANDOFF)/vru.v
	cp $(SLICE_SPARE_RESULTS)/6_final.v $(VRU_HANDOFF)/vru_slice.v
	for corner in ss ff; do \
	  cp $(VRU_BUILD)/final.spef $(VRU_HANDOFF)/vru_$$corner.spef; \
	  cp $(SLICE_SPARE_RESULTS)/6_final.spef $(VRU_HANDOFF)/vru_slice_$$corner.spef; \
	done
	rm -f $(VRU_HANDOFF)/vru.spef $(VRU_HANDOFF)/vru_slice.spef $(VRU_HANDOFF)/vru.sdc
	for file in $(VRU_HANDOFF_FILES); do \
	  test -s $(VRU_HANDOFF)/$$file || { echo "missing hand-off file $$file"; exit 1; }; \
	done
	commit=$$(git rev-parse HEAD) && changed=$$(git status --porcelain --untracked-files=no | wc -l) && \
	  { echo "# built from commit $$commit$$(test $$changed -eq 0 || echo ", with $$changed changed files")"; \
	    cd $(VRU_HANDOFF) && sha256sum $(VRU_HANDOFF_FILES); } > $(VRU_HANDOFF)/manifest.sha256
