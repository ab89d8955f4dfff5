# hardened slice vru_slice: synthesis to placement

SLICE_BUILD ?= build/vru_slice
SLICE_CORES = 8
SLICE_FLOW := $(abspath flow/vru_slice)
SLICE_COMMON := $(abspath flow/common)
SLICE_SDC := $(abspath constraints/vru_slice.sdc)
SLICE_NETLIST := $(abspath $(SLICE_BUILD))/synth/vru_slice.v
SLICE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vru_slice.json"))["files"]))')
SLICE_PLATFORM = $(FLOW_HOME)/platforms/asap7
SLICE_LIB_DIR = $(SLICE_PLATFORM)/lib/NLDM
SLICE_MACRO_LIBS = $(SLICE_LIB_DIR)/fakeregfile_32x46.lib $(SLICE_LIB_DIR)/fakeram_256x64.lib
SLICE_MACRO_LEFS = $(SLICE_PLATFORM)/lef/fakeregfile_32x46.lef $(SLICE_PLATFORM)/lef/fakeram_256x64.lef
SLICE_LEFS = $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SLICE_MACRO_LEFS)

# slow corner, LVT and SLVT
SLICE_SLOW_LIBS = $(foreach vt,LVT SLVT,\
  $(SLICE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SLICE_FAST_LIBS = $(subst _SS_,_FF_,$(SLICE_SLOW_LIBS))
SLICE_TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLICE_SLOW_LIBS))

# layout flow
# the platform's list of barred cells, less the HB delay cells, which hold repair needs (it overrides any list
# given in the design's configuration, so it goes on the command line)
SLICE_DONT_USE = *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp2_ASAP7* *xp75_ASAP7* \
  INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* SDF* ICG*
SLICE_ORFS_HOME := $(abspath $(SLICE_BUILD))/orfs
SLICE_RESULTS = $(SLICE_ORFS_HOME)/results/asap7/vru_slice/base
# the spare stage's variant, which the flow finishes as it finishes the base
SLICE_SPARE_RESULTS = $(SLICE_ORFS_HOME)/results/asap7/vru_slice/spares
SLICE_ORFS_ARGS = WORK_HOME=$(SLICE_ORFS_HOME) FLOW_VARIANT=base OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(SLICE_CORES) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" SLICE_FLOW=$(SLICE_FLOW) SLICE_COMMON=$(SLICE_COMMON) SLICE_SDC=$(SLICE_SDC) \
  SLICE_NETLIST=$(SLICE_NETLIST) -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc
SLICE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_FLOW)/config.mk $(SLICE_ORFS_ARGS)
SLICE_PLACE_FILES = flow/vru_slice/config.mk $(addprefix flow/vru_slice/,floorplan.tcl pins.tcl macros.tcl memory_gates.tcl pdn.tcl \
  scan_chains.tcl repair_place.tcl bitmap.tcl repeaters.tcl) $(wildcard flow/common/*.tcl)

.PHONY: slice-synth slice-place slice-early slice-check slice-picture slice-route-picture slice-spare-picture slice-views

slice-synth: $(SLICE_NETLIST)
slice-place: $(SLICE_BUILD)/reports/place.txt slice-check

# outline at RTL freeze
SLICE_DIE = 212.76 85.86

slice-check: $(SLICE_BUILD)/placed.def
	python3 flow/check_floorplan.py --def $< --config flow/vru_slice/config.mk --die $(SLICE_DIE) \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(SLICE_LEFS)),--lef $(lef))

$(SLICE_NETLIST): designs/vru_slice.json $(SLICE_RTL) constraints/vru_slice.sdc tools/synth_block.tcl
	mkdir -p $(@D)
	SYNTH_TOP=vru_slice SYNTH_RTL="$(SLICE_RTL)" SYNTH_LIBS="$(SLICE_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
	  SYNTH_SDC=constraints/vru_slice.sdc SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" SYNTH_MEMORY_BITS=65536 \
	  SYNTH_THREADS=$(SLICE_CORES) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) \
	  $(SYNTHESIZE) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	grep FLOW-040 $(@D)/log.txt

$(SLICE_RESULTS)/3_place.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_PLACE_FILES)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/2_* $(SLICE_RESULTS)/3_*
	$(SLICE_ORFS) place

$(SLICE_BUILD)/placed.def: $(SLICE_RESULTS)/3_place.odb flow/vru_slice/write_def.tcl
	SLICE_ODB=$< SLICE_DEF=$@ $(LAYOUT_RUN) -threads $(SLICE_CORES) flow/vru_slice/write_def.tcl

# figures of a stage, in the flow's reports
SLICE_REPORT = mkdir -p $(@D) && SLICE_ODB=$< $(SLICE_REPORT_SPEF) SLICE_SDC=$(SLICE_SDC) SLICE_SLOW_LIBS="$(SLICE_SLOW_LIBS) $(SLICE_MACRO_LIBS)" \
  SLICE_FAST_LIBS="$(SLICE_FAST_LIBS) $(SLICE_MACRO_LIBS)" SLICE_REPORTS=$(@D) SLICE_STAGE=$(basename $(@F)) \
  $(LAYOUT_RUN) -threads $(SLICE_CORES) flow/vru_slice/report.tcl > $(basename $@).log 2>&1 \
  || { tail -20 $(basename $@).log; exit 1; }; cat $@

$(SLICE_BUILD)/reports/place.txt: $(SLICE_RESULTS)/3_place.odb flow/vru_slice/report.tcl
	$(SLICE_REPORT)

slice-early: $(SLICE_BUILD)/placed.def
	signoff run signoff/vru_slice.toml --early $< --out $(SLICE_BUILD)/early -j $(SLICE_CORES)

# pictures: the placed one without supply straps or wires, so that cells, macros and pins show, and the routed one
# with the signal wires and without the supply nets
slice-picture: $(SLICE_BUILD)/placed.def
	SLICE_LEFS="$(SLICE_LEFS)" SLICE_DEF=$< SLICE_PNG=runs/vru_slice_placed.png SLICE_PICTURE_RESOLUTION=0.25 \
	  SLICE_PICTURE_HIDDEN="$(foreach layer,M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5,Layers/$(layer))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(SLICE_CORES) -exit flow/vru_slice/picture.tcl

slice-route-picture: $(SLICE_BUILD)/final.def
	SLICE_LEFS="$(SLICE_LEFS)" SLICE_DEF=$< SLICE_PNG=runs/vru_slice_routed.png SLICE_PICTURE_RESOLUTION=0.25 \
	  SLICE_PICTURE_HIDDEN="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(SLICE_CORES) -exit flow/vru_slice/picture.tcl

# the routed slice with its spare cells highlighted in orange over the outlines of the other cells, with every metal
# and via layer hidden
# the picture fails when no instance is named as a spare
slice-spare-picture: $(SLICE_BUILD)/final.def
	SLICE_LEFS="$(SLICE_LEFS)" SLICE_DEF=$< SLICE_PNG=runs/vru_slice_spares.png SLICE_PICTURE_RESOLUTION=0.18 \
	  SLICE_PICTURE_HIGHLIGHT='spare_*' SLICE_PICTURE_HIDDEN="$(foreach layer,M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6,Layers/$(layer))" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(SLICE_CORES) -exit flow/vru_slice/picture.tcl

# views for the top, from the routed slice and its extracted parasitics
# each corner is written in a session of its own, since a view written with several loaded takes the slow delays
SLICE_VIEWS = $(SLICE_BUILD)/views
slice-views: $(SLICE_VIEWS)/vru_slice_slow.lib $(SLICE_VIEWS)/vru_slice_typical.lib $(SLICE_VIEWS)/vru_slice_fast.lib

# the top's flow lays out against the views of the routed slice before its spares, and signs off and hands off with
# those of the final slice
SLICE_FINAL_VIEWS = $(SLICE_BUILD)/final_views
slice-views: $(SLICE_FINAL_VIEWS)/vru_slice_slow.lib $(SLICE_FINAL_VIEWS)/vru_slice_typical.lib \
  $(SLICE_FINAL_VIEWS)/vru_slice_fast.lib

$(SLICE_VIEWS)/vru_slice_slow.lib: SLICE_VIEW_LIBS = $(SLICE_SLOW_LIBS)
$(SLICE_VIEWS)/vru_slice_typical.lib: SLICE_VIEW_LIBS = $(SLICE_TYPICAL_LIBS)
$(SLICE_VIEWS)/vru_slice_fast.lib: SLICE_VIEW_LIBS = $(SLICE_FAST_LIBS)
$(SLICE_VIEWS)/vru_slice_slow.lib: SLICE_VIEW_LEF = SLICE_VIEW_LEF=$(SLICE_VIEWS)/vru_slice.lef
$(SLICE_VIEWS)/vru_slice_%.lib: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef flow/vru_slice/views.tcl $(SLICE_SDC)
	mkdir -p $(@D)
	SLICE_ODB=$< SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef SLICE_SDC=$(SLICE_SDC) SLICE_VIEW_LIBS="$(SLICE_VIEW_LIBS) $(SLICE_MACRO_LIBS)" SLICE_VIEW_CORNER=$* \
	  SLICE_VIEW_LIB=$@ $(SLICE_VIEW_LEF) TIMING_VIEW=1 $(LAYOUT_RUN) -threads $(SLICE_CORES) flow/vru_slice/views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

$(SLICE_FINAL_VIEWS)/vru_slice_slow.lib: SLICE_VIEW_LIBS = $(SLICE_SLOW_LIBS)
$(SLICE_FINAL_VIEWS)/vru_slice_typical.lib: SLICE_VIEW_LIBS = $(SLICE_TYPICAL_LIBS)
$(SLICE_FINAL_VIEWS)/vru_slice_fast.lib: SLICE_VIEW_LIBS = $(SLICE_FAST_LIBS)
$(SLICE_FINAL_VIEWS)/vru_slice_slow.lib: SLICE_VIEW_LEF = SLICE_VIEW_LEF=$(SLICE_FINAL_VIEWS)/vru_slice.lef
$(SLICE_FINAL_VIEWS)/vru_slice_%.lib: $(SLICE_SPARE_RESULTS)/6_final.odb $(SLICE_SPARE_RESULTS)/6_final.spef flow/vru_slice/views.tcl \
  $(SLICE_SDC)
	mkdir -p $(@D)
	SLICE_ODB=$< SLICE_SPEF=$(SLICE_SPARE_RESULTS)/6_final.spef SLICE_SDC=$(SLICE_SDC) SLICE_VIEW_LIBS="$(SLICE_VIEW_LIBS) $(SLICE_MACRO_LIBS)" \
	  SLICE_VIEW_CORNER=$* SLICE_VIEW_LIB=$@ $(SLICE_VIEW_LEF) TIMING_VIEW=1 $(LAYOUT_RUN) -threads $(SLICE_CORES) flow/vru_slice/views.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# clock tree, routing and GDS
# each stage keeps its database in the flow's results, so a changed stage restarts from the one before it
.PHONY: slice-cts slice-grt slice-route slice-gds slice-layout
SLICE_LOGS = $(SLICE_BUILD)/logs
# the routed slice fails on negative slack in its report or on any violation left by the router
slice_route_gate = awk '$$1 ~ /_wns_/ && $$2 < 0 { print "negative slack: " $$0; failed = 1 } END { exit failed }' $(1) && \
  { test -f $(2) || { echo "no router report $(2)"; exit 1; }; } && \
  { test ! -s $(2) || { echo "router violations in $(2)"; exit 1; }; }
SLICE_STAGE_RUN = mkdir -p $(SLICE_LOGS) && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_FLOW)/layout.mk $(SLICE_ORFS_ARGS)

slice-cts: $(SLICE_BUILD)/reports/cts.txt
slice-grt: $(SLICE_BUILD)/reports/grt.txt
slice-route: $(SLICE_BUILD)/reports/route.txt
	$(call slice_route_gate,$<,$(SLICE_ORFS_HOME)/reports/asap7/vru_slice/base/5_route_drc.rpt)
slice-gds: $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds
slice-layout: slice-cts slice-grt slice-route slice-gds

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb flow/vru_slice/layout.mk \
  flow/vru_slice/post_cts.tcl
	$(SLICE_STAGE_RUN) do-cts > $(SLICE_LOGS)/cts.log 2>&1 || { tail -20 $(SLICE_LOGS)/cts.log; exit 1; }

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb flow/vru_slice/spacing.tcl flow/vru_slice/post_grt.tcl
	$(SLICE_STAGE_RUN) do-grt > $(SLICE_LOGS)/grt.log 2>&1 || { tail -20 $(SLICE_LOGS)/grt.log; exit 1; }

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb flow/vru_slice/post_route.tcl
	$(SLICE_STAGE_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(SLICE_LOGS)/route.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/route.log; exit 1; }

SLICE_FINAL = $(addprefix $(SLICE_RESULTS)/6_final.,odb def spef v)
$(SLICE_FINAL) &: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_STAGE_RUN) do-finish > $(SLICE_LOGS)/finish.log 2>&1 || { tail -20 $(SLICE_LOGS)/finish.log; exit 1; }

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def
	$(SLICE_STAGE_RUN) do-gds > $(SLICE_LOGS)/gds.log 2>&1 || { tail -20 $(SLICE_LOGS)/gds.log; exit 1; }

$(SLICE_BUILD)/final.def: $(SLICE_SPARE_RESULTS)/6_final.def
	cp $< $@

$(SLICE_BUILD)/final.gds: $(SLICE_SPARE_RESULTS)/6_final.gds
	cp $< $@

$(SLICE_BUILD)/reports/cts.txt: $(SLICE_RESULTS)/4_cts.odb flow/vru_slice/report.tcl
	$(SLICE_REPORT)

$(SLICE_BUILD)/reports/grt.txt: $(SLICE_RESULTS)/5_1_grt.odb flow/vru_slice/report.tcl
	$(SLICE_REPORT)

$(SLICE_BUILD)/reports/route.txt: SLICE_REPORT_SPEF = SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef
$(SLICE_BUILD)/reports/route.txt: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef flow/vru_slice/report.tcl
	$(SLICE_REPORT)

# the slice's own paths under the crosstalk bound, by class: setup at SS and hold at FF, each session read as the bound
# reads it (CROSSTALK_TOP_BUILD and CROSSTALK_SLICE_RESULTS name the layouts, as for crosstalk-bound)
.PHONY: slice-bound-classes
SLICE_BOUND = $(CROSSTALK_BUILD)/slice
SLICE_BOUND_PATHS = 200000
slice-bound-classes: $(SLICE_BOUND)/slow_func/classes.txt $(SLICE_BOUND)/fast_func/classes.txt
	@cat $^

$(SLICE_BOUND)/%/classes.txt: $(CROSSTALK_BUILD)/inputs.txt flow/vru_slice/bound_classes.tcl $(CROSSTALK_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo slice bound classes: $*
	@BOUND_SIDE=$(if $(filter slow_%,$*),max,min) BOUND_PATHS=$(SLICE_BOUND_PATHS) \
	  FLAT_SESSION_SCRIPT=flow/flat/crosstalk.tcl \
	  CROSSTALK_LATE_FACTOR=$(CROSSTALK_LATE_FACTOR) CROSSTALK_EARLY_FACTOR=$(CROSSTALK_EARLY_FACTOR) \
	  FLAT_CORNER=$(firstword $(subst _, ,$*)) SIGNOFF_MODE=$(lastword $(subst _, ,$*)) \
	  FLAT_LIBS="$(if $(filter slow_%,$*),$(FLAT_SLOW_LIBS),$(FLAT_FAST_LIBS))" \
	  FLAT_CLOCKS=0 FLAT_OUT=$(@D) FLAT_TOP=vru FLAT_SLICE=vru_slice \
	  FLAT_TOP_NETLIST=$(CROSSTALK_TOP_NETLIST) FLAT_TOP_SPEF=$(CROSSTALK_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(CROSSTALK_SLICE_NETLIST) FLAT_SLICE_SPEF=$(CROSSTALK_SLICE_SPEF) FLAT_SDC=$(VRU_SDC) \
	  FLAT_MACROS="$(FLAT_MACROS)" FLAT_PORT_SKIP="$(FLAT_PORT_SKIP)" FLAT_PORT_CELLS="$(FLAT_PORT_CELLS)" \
	  FLAT_PHYSICAL_CELLS="DECAP* FILLER* TAPCELL*" FLAT_STATIONS='$(FLAT_STATIONS)' \
	  CROSSTALK_FLOPS="$(CROSSTALK_FLOPS)" CROSSTALK_LATCHES="$(CROSSTALK_LATCHES)" CROSSTALK_GATES="$(CROSSTALK_GATES)" \
	  $(LAYOUT_RUN) -threads $(CROSSTALK_CORES) flow/vru_slice/bound_classes.tcl > $(@D)/log.txt 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/log.txt; exit 1; }
