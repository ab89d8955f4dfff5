# top level vru: synthesis, floorplan, scan and placement
include tools/vru.mk

NUM_CORES ?= 4
VRU_BUILD = build/vru
VRU_PLATFORM = $(FLOW_HOME)/platforms/asap7
VRU_LIB_DIR = $(VRU_PLATFORM)/lib/NLDM
VRU_DESIGN ?= design.json
VRU_RTL = $(if $(wildcard $(VRU_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VRU_DESIGN)))

# views of the hardened slice, from the slice flow
VRU_SLICE_TARGET ?= slice-views
VRU_SLICE_VIEWS ?= build/vru_slice/views
VRU_SLICE_LEF = $(VRU_SLICE_VIEWS)/vru_slice.lef
VRU_SLICE_LIB = $(VRU_SLICE_VIEWS)/vru_slice_slow.lib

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
# the slice's clock insertion to its port registers at SS, in ps, which its views count in their arcs once its
# tree is built; 0 for views written from a slice placed with ideal clocks
VRU_SLICE_LATENCY = 150
VRU_MAX_UTILIZATION = 0.6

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
  VRU_SPINE_HEIGHT=$(VRU_SPINE_HEIGHT) \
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
  VRU_SLICE_LATENCY=$(VRU_SLICE_LATENCY) \
  VRU_LOCKUP_CELL=DLLx1_ASAP7_75t_L

.PHONY: top-synth top-floorplan top-place top-early top-check top-picture

top-synth: $(VRU_BUILD)/synth/vru.v
top-floorplan: $(VRU_BUILD)/floorplan.odb
top-place: $(VRU_BUILD)/placed.def

$(VRU_BUILD)/synth/vru.v: $(VRU_DESIGN) $(VRU_RTL) constraints/vru.sdc tools/vru_synth.tcl $(wildcard $(VRU_SLICE_LIB)) \
  | $(VRU_SLICE_TARGET)
	@mkdir -p $(@D)
	@echo synthesis: $@
	@$(VRU_ENV) VRU_SYNTH_LIBS="$(VRU_LIBS)" $(VRU_SYNTHESIS) $@ $(@D) vru constraints/vru.sdc $(VRU_RTL) > $(@D)/log.txt 2>&1 \
	  || { tail -20 $(@D)/log.txt; exit 1; }

$(VRU_BUILD)/floorplan.odb: $(VRU_BUILD)/synth/vru.v flow/vru/read.tcl flow/vru/floorplan.tcl flow/vru/pdn.tcl \
  flow/vru/scan_swap.tcl flow/vru/port_registers.tcl $(wildcard $(VRU_SLICE_LEF))
	@echo floorplan: $@
	@$(VRU_ENV) $(VRU_LAYOUT) flow/vru/floorplan.tcl > $(VRU_BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(VRU_BUILD)/floorplan.log; exit 1; }

$(VRU_BUILD)/placed.def: $(VRU_BUILD)/floorplan.odb flow/vru/place.tcl flow/vru/scan_stitch.tcl
	@echo placement: $@
	@$(VRU_ENV) $(VRU_LAYOUT) flow/vru/place.tcl > $(VRU_BUILD)/place.log 2>&1 \
	  || { tail -20 $(VRU_BUILD)/place.log; exit 1; }
	@cat $(VRU_BUILD)/reports/place_wns.txt

top-early: $(VRU_BUILD)/placed.def
	signoff run signoff/vru.toml --early $< --out $(VRU_BUILD)/early -D slice=$(VRU_SLICE_VIEWS)

top-check: $(VRU_BUILD)/placed.def
	python3 flow/vru/check_top_floorplan.py --def $< --lef $(VRU_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --slice-lef $(VRU_SLICE_LEF) --flow flow/vru/floorplan.tcl --max-utilization $(VRU_MAX_UTILIZATION) \
	  --max-channel 10 --halo $(VRU_SLICE_HALO) --top-layer M7

top-picture: $(VRU_BUILD)/placed.def
	$(VRU_ENV) VRU_PICTURE_DEF=$< VRU_PICTURE_PNG=runs/vru_placed.png VRU_PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/vru/picture.tcl
