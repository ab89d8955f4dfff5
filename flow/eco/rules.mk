# release 1.2: the slice mask as an ECO on the routed top of release 1.1.1
# the frozen RTL, testbench and cases are copied under build/ and patched there; the base top is built as before

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_FROZEN_SOURCES = design.json $(VRU_RTL) $(wildcard tb/* tests/*.sv tests/cases/* macros/*)
ECO_DESIGN = $(ECO_BUILD)/design.json

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_FROZEN_SOURCES) flow/eco/patched_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests macros design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 flow/eco/patched_design.py --design design.json --source $(ECO_SRC) --output $@

# reference netlist of the ECO: the patched RTL synthesized as the base top was
ECO_RTL = $(if $(wildcard $(ECO_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/vru.v

$(ECO_BUILD)/synth/vru.v: $(ECO_DESIGN) constraints/vru.sdc tools/vru_synth.tcl $(VRU_SLICE_LIB) $(VRU_SLICE_FAST_LIB) \
  | $(VRU_SLICE_TARGET)
	@mkdir -p $(@D)
	@echo synthesis: $@
	@$(VRU_ENV) VRU_SYNTH_LIBS="$(VRU_LIBS)" $(VRU_SYNTHESIS) $@ $(@D) vru constraints/vru.sdc $(ECO_RTL) > $(@D)/log.txt 2>&1 \
	  || { tail -20 $(@D)/log.txt; exit 1; }

# the ECO on the routed top of the base: new cells by name, placement in free sites, clock, scan and routes of the
# touched nets, each step saved
ECO_ENV = $(VRU_ENV) ECO_BASE=$(VRU_BUILD)/final.odb ECO_OUT=$(ECO_BUILD) ECO_SCAN_MAX_HOP=$(VRU_SCAN_MAX_HOP)

# setup slack that the repair aims at, in ps: no base path misses, and at the flow's 14 ps the repair buffered 69
# nets of the base around the lockup latches, which end at zero slack by design
ECO_SETUP_MARGIN = 0

.PHONY: eco-insert
eco-insert: $(ECO_BUILD)/route.odb

$(ECO_BUILD)/route.odb: $(VRU_BUILD)/final.def flow/eco/insert.tcl
	@mkdir -p $(ECO_BUILD)
	@echo ECO insertion: $@
	@$(ECO_ENV) $(VRU_LAYOUT) flow/eco/insert.tcl > $(ECO_BUILD)/insert.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/insert.log; exit 1; }
	@grep "^eco:" $(ECO_BUILD)/insert.log

$(ECO_BUILD)/repair.odb: $(ECO_BUILD)/route.odb flow/eco/repair.tcl flow/vru/read_corners.tcl $(VRU_LAYOUT_HOOKS) $(VRU_MASK_ECO_HOOKS)
	@echo ECO repair: $@
	@$(ECO_ENV) VRU_MASK_ECO_HOOKS=$(VRU_MASK_ECO_HOOKS) VRU_ECO_HOLD_MARGIN=$(VRU_ECO_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(VRU_LAYOUT) flow/eco/repair.tcl \
	  > $(ECO_BUILD)/repair.log 2>&1 || { tail -20 $(ECO_BUILD)/repair.log; exit 1; }
	@cat $(ECO_BUILD)/reports/repair_before.txt

$(ECO_BUILD)/final.def: $(ECO_BUILD)/repair.odb flow/eco/finish.tcl flow/vru/eco_check.tcl $(VRU_LAYOUT_HOOKS)
	@echo ECO views: $@
	@$(ECO_ENV) ECO_IN=$(ECO_BUILD)/repair.odb $(VRU_LAYOUT) flow/eco/finish.tcl > $(ECO_BUILD)/finish.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/finish.log; exit 1; }
	@$(VRU_ECO_ENV) VRU_OUT=$(ECO_BUILD) VRU_ECO_CORNER=slow VRU_ECO_LIBS="$(VRU_LIBS) $(VRU_SLICE_LIB)" \
	  $(VRU_LAYOUT) flow/vru/eco_check.tcl > $(ECO_BUILD)/check_slow.log 2>&1 || { tail -20 $(ECO_BUILD)/check_slow.log; exit 1; }
	@$(VRU_ECO_ENV) VRU_OUT=$(ECO_BUILD) VRU_ECO_CORNER=fast VRU_ECO_LIBS="$(VRU_FAST_LIBS) $(VRU_SLICE_FAST_LIB)" \
	  $(VRU_LAYOUT) flow/vru/eco_check.tcl > $(ECO_BUILD)/check_fast.log 2>&1 || { tail -20 $(ECO_BUILD)/check_fast.log; exit 1; }
	@cat $(ECO_BUILD)/reports/final_slow.txt $(ECO_BUILD)/reports/final_fast.txt
	@awk '$$1 ~ /_wns_/ && $$2 < 0 { print "negative slack: " $$0; failed = 1 } END { exit failed }' \
	  $(ECO_BUILD)/reports/final_slow.txt $(ECO_BUILD)/reports/final_fast.txt
	@! grep -q VIOLATED $(ECO_BUILD)/reports/final_slow_electrical.txt || { echo "slew or load over in final_slow_electrical.txt"; exit 1; }
	@for report in insert repair final; do \
	  test -f $(ECO_BUILD)/reports/$${report}_drc.rpt || exit 1; \
	  test ! -s $(ECO_BUILD)/reports/$${report}_drc.rpt || { echo "router violations in $${report}_drc.rpt"; exit 1; }; \
	done

# equivalence of the ECO's routed netlist with the patched RTL, every slice compared at its pins
ECO_EQUIV_NETLIST = $(EQUIV_BUILD)/eco/netlist.v

$(ECO_EQUIV_NETLIST): $(ECO_BUILD)/final.def flow/equiv/write_netlist.tcl
	mkdir -p $(@D)
	EQUIV_ODB=$(ECO_BUILD)/final.odb EQUIV_VERILOG=$@ $(EQUIV_LAYOUT_RUN) flow/equiv/write_netlist.tcl > $(@D)/write.log 2>&1 \
	  || { tail -n 20 $(@D)/write.log; exit 1; }

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_NETLIST) $(ECO_DESIGN) flow/equiv/functional_copy.py tools/equiv_check.sh
	$(EQUIV_COMMON) $(TOP_EQUIV_SETTINGS) EQUIV_DIR=$(EQUIV_BUILD)/eco/netlist \
	  EQUIV_TOP=vru EQUIV_RTL="$(ECO_RTL)" EQUIV_LIBS="$(VRU_LIBS)" EQUIV_BLACKBOX=vru_slice \
	  EQUIV_BLOCK_LIBS=$(VRU_SLICE_OWN_LIB) EQUIV_TIE_PINS= EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) $(EQUIV_CHECK)

# GDS of the ECO's top, streamed as the base's
$(ECO_BUILD)/klayout.lyt: $(VRU_PLATFORM)/KLayout/asap7.lyt $(VRU_SLICE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(ECO_BUILD) \
	  --lef-files $(VRU_PLATFORM)/lef/asap7_tech_1x_201209.lef $(VRU_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(abspath $(VRU_SLICE_LEF))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(ECO_BUILD)/klayout.lyt flow/vru/merge_gds.py
	@echo GDS: $@
	@for file in $(VRU_GDS_FILES); do test -f $$file || { echo "no layout $$file"; exit 1; }; done
	@python3 flow/vru/merge_gds.py --def $< --tech $(ECO_BUILD)/klayout.lyt --top vru --allow-empty 'fake.*' \
	  --output $@ $(VRU_GDS_FILES) > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

.PHONY: eco-gds eco-layout
eco-gds: $(ECO_BUILD)/final.gds
	python3 flow/vru/check_gds.py --gds $< --def $(ECO_BUILD)/final.def --slice-gds $(VRU_SLICE_GDS)

# the ECO's top and the reference netlist that sign-off compares it with
eco-layout: eco-gds eco-synth

# the dealer's paths through each slice's eligibility gate, on the base's top and on the ECO's, at SS
ECO_DEALER_ENV = VRU_ECO_LIBS="$(VRU_LIBS) $(VRU_SLICE_LIB)" VRU_SDC=$(VRU_SDC) DEALER_GATES=$(ECO_BUILD)/reports/dealer_gates.txt

.PHONY: eco-dealer-paths
eco-dealer-paths: $(ECO_BUILD)/final.def
	$(ECO_DEALER_ENV) DEALER_ODB=$(VRU_BUILD)/final.odb DEALER_SPEF=$(VRU_BUILD)/final.spef \
	  DEALER_REPORT=$(ECO_BUILD)/reports/dealer_base.txt $(VRU_LAYOUT) flow/eco/dealer_paths.tcl > $(ECO_BUILD)/dealer_base.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/dealer_base.log; exit 1; }
	$(ECO_DEALER_ENV) DEALER_ODB=$(ECO_BUILD)/final.odb DEALER_SPEF=$(ECO_BUILD)/final.spef \
	  DEALER_REPORT=$(ECO_BUILD)/reports/dealer_eco.txt $(VRU_LAYOUT) flow/eco/dealer_paths.tcl > $(ECO_BUILD)/dealer_eco.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/dealer_eco.log; exit 1; }
	paste -d '\n' $(ECO_BUILD)/reports/dealer_base.txt $(ECO_BUILD)/reports/dealer_eco.txt

# constraints and taps of the ECO's placed top, before its routes
.PHONY: eco-early
eco-early: $(ECO_BUILD)/route.odb
	signoff run signoff/vru_eco.toml --early $(ECO_BUILD)/insert.def --out $(ECO_BUILD)/early -D slice=$(VRU_SLICE_VIEWS)

# the project's own checks on the ECO's top: the base's checks, pointed at the ECO's files and folders
ECO_SIGNOFF_OUT = build/signoff/vru_eco
ECO_OWN_CHECKS = eco-reset-xcheck eco-scan-shift eco-layout-metrics eco-flat-timing eco-budget-check eco-drc-markers \
  eco-ir-spread eco-top-check
ECO_SELFTESTS = reset-xcheck-selftest eco-scan-shift-selftest layout-metrics-selftest eco-clock-report-selftest \
  eco-budget-check-selftest eco-drc-markers-selftest eco-ir-spread-selftest top-check-selftest
ECO_FLAT = FLAT_BUILD=$(ECO_BUILD)/flat FLAT_TOP_NETLIST=$(ECO_BUILD)/final.v FLAT_TOP_SPEF=$(ECO_BUILD)/final.spef
ECO_BUDGETS = BUDGET_BUILD=$(ECO_BUILD)/budgets BUDGET_TOP_ODB=$(ECO_BUILD)/final.odb BUDGET_TOP_SPEF=$(ECO_BUILD)/final.spef
ECO_SCAN = SCAN_top_NETLIST=$(ECO_BUILD)/final.v SCAN_BUILD=$(ECO_BUILD)/scan
ECO_IR = TOP_IR_TOP=$(ECO_BUILD)/final.odb TOP_IR_TOP_POWER=$(ECO_SIGNOFF_OUT)/power TOP_IR_BUILD=$(ECO_BUILD)/top_ir_spread
ECO_DRC_MARKERS = python3 flow/vru/check_drc_markers.py --rule M4.W.3 \
  --slice-markers $(SLICE_SIGNOFF_OUT)/drc/violations.txt --top-def $(ECO_BUILD)/final.def \
  --slice-def build/vru_slice/final.def --memory-lef $(VRU_MEMORY_LEFS)

.PHONY: eco-own eco-selftest $(ECO_OWN_CHECKS) eco-scan-shift-selftest eco-clock-report-selftest eco-budget-check-selftest \
  eco-drc-markers-selftest eco-ir-spread-selftest eco-crosstalk
eco-own: $(ECO_OWN_CHECKS)
eco-selftest:
	$(MAKE) -k $(ECO_SELFTESTS)

eco-reset-xcheck:
	$(MAKE) --no-print-directory reset-xcheck XCHECK_RTL="$(ECO_RTL)" XCHECK_BUILD=$(ECO_BUILD)/xcheck
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_SCAN)
eco-scan-shift-selftest:
	$(MAKE) --no-print-directory scan-shift-selftest $(ECO_SCAN)
eco-layout-metrics:
	$(MAKE) --no-print-directory layout-metrics METRICS_TOP_DEF=$(ECO_BUILD)/final.def METRICS_OUT=$(ECO_BUILD)/metrics
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing clock-report $(ECO_FLAT)
eco-clock-report-selftest:
	$(MAKE) --no-print-directory clock-report-selftest $(ECO_FLAT)
eco-budget-check:
	$(MAKE) --no-print-directory budget-check $(ECO_BUDGETS)
eco-budget-check-selftest:
	$(MAKE) --no-print-directory budget-check-selftest $(ECO_BUDGETS)
eco-drc-markers:
	$(ECO_DRC_MARKERS) --markers $(ECO_SIGNOFF_OUT)/drc/violations.txt
eco-ir-spread:
	$(MAKE) --no-print-directory top-ir-spread $(ECO_IR)
eco-ir-spread-selftest:
	$(MAKE) --no-print-directory top-ir-spread-selftest $(ECO_IR)

# spine scan hops with the mask register in its chain, and the floorplan targets, on the ECO's routed top
# the utilization target holds the placed top, which the ECO keeps; the routed rows also hold the clock tree, the
# repair and hold cells and the fillers (0.876 in the base's routed top and in the ECO's), so that bound alone is
# lifted here
eco-top-check:
	$(subst --max-utilization $(VRU_MAX_UTILIZATION),--max-utilization 1,$(VRU_CHECK_TOP)) --def $(ECO_BUILD)/final.def \
	  --pending signoff/pending

# one marker moved into the spine, a line cut short and a missing file must fail
eco-drc-markers-selftest:
	mkdir -p $(ECO_BUILD)/selftest
	cp $(ECO_SIGNOFF_OUT)/drc/violations.txt $(ECO_BUILD)/selftest/violations_stray.txt
	echo "M4.W.3 450.000 101.000 450.000 101.096" >> $(ECO_BUILD)/selftest/violations_stray.txt
	! $(ECO_DRC_MARKERS) --markers $(ECO_BUILD)/selftest/violations_stray.txt
	echo "M4.W.3 1.000" > $(ECO_BUILD)/selftest/violations_bad.txt
	! $(ECO_DRC_MARKERS) --markers $(ECO_BUILD)/selftest/violations_bad.txt
	! $(ECO_DRC_MARKERS) --markers $(ECO_BUILD)/selftest/missing.txt

# crosstalk bound of the ECO's top, a finding and no sign-off target
eco-crosstalk:
	$(MAKE) --no-print-directory crosstalk-bound CROSSTALK_TOP_BUILD=$(ECO_BUILD)

# the vector case of the patched bench is the reference model's at release 1.2, which must give it again
.PHONY: eco-vectors
eco-vectors: $(ECO_DESIGN)
	rm -rf $(ECO_BUILD)/vectors && mkdir -p $(ECO_BUILD)/vectors
	python3 -B model/vru_model.py vectors --release 1.2 $(ECO_BUILD)/vectors
	cmp $(ECO_BUILD)/vectors/config_strobes.link.hex $(ECO_SRC)/tests/cases/config_strobes_mask.link.hex
	cmp $(ECO_BUILD)/vectors/config_strobes.expect.hex $(ECO_SRC)/tests/cases/config_strobes_mask.expect.hex
	for case in open_bin_holds_slots random_workload read_in_open_bin stamps_then_repeat; do \
	  cmp $(ECO_BUILD)/vectors/$$case.expect.hex $(ECO_SRC)/tests/cases/$$case.expect.hex || exit 1; \
	done

# flat timing of the scan enable on the ECO's top, for the integration notes
.PHONY: eco-scan-enable-timing
eco-scan-enable-timing:
	$(MAKE) --no-print-directory scan-enable-timing $(ECO_FLAT)

# picture of the ECO's routed top, signal wires without the supply nets
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.def
	$(VRU_ENV) VRU_PICTURE_DEF=$< VRU_PICTURE_PNG=runs/vru_routed.png VRU_PICTURE_RESOLUTION=0.6 \
	  VRU_PICTURE_HIDDEN="Nets/Power Nets/Ground" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(NUM_CORES) -exit flow/vru/picture.tcl
