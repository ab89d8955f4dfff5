# layout targets that sign-off does not measure, held on the routed slice and the routed top

METRICS_DIR = flow/metrics
METRICS_OUT = build/metrics
METRICS_SLICE_DEF ?= $(SLICE_SPARE_RESULTS)/6_final.def
METRICS_TOP_DEF ?= $(VRU_BUILD)/final.def
METRICS_SLICE_LEF ?= $(VRU_SLICE_LEF)
METRICS_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
METRICS_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  fakeregfile_32x46 fakeram_256x64,--lef $(METRICS_LEF_DIR)/$(lef).lef) --lef $(METRICS_SLICE_LEF)
METRICS_SPARES ?= flow/spares/mix.tsv

# limits, from the design specification (Outline, Hold and power)
METRICS_SLVT_MAX = 32
METRICS_HOLD_MAX = 7
METRICS_HOLD_TARGET = 5
METRICS_UTILIZATION = 62
METRICS_CHANNEL_MAX = 10

# every check runs and writes its report, and the target fails if any of them failed
metrics_run = python3 -B $(METRICS_DIR)/$(1).py $(2) --spares $(METRICS_SPARES) > $(METRICS_OUT)/$(1).txt 2>&1 \
  || failed="$$failed $(1)"; \
  cat $(METRICS_OUT)/$(1).txt;

.PHONY: layout-metrics layout-metrics-selftest
layout-metrics:
	@mkdir -p $(METRICS_OUT)
	@failed=""; \
	$(call metrics_run,vt_share,--def $(METRICS_SLICE_DEF) --def $(METRICS_TOP_DEF) --assembled \
	  --max-percent $(METRICS_SLVT_MAX) $(METRICS_LEFS)) \
	$(call metrics_run,hold_buffers,--def $(METRICS_SLICE_DEF) --def $(METRICS_TOP_DEF) \
	  --max-percent $(METRICS_HOLD_MAX) --target-percent $(METRICS_HOLD_TARGET) $(METRICS_LEFS)) \
	$(call metrics_run,utilization,--def $(METRICS_SLICE_DEF) --config flow/vru_slice/config.mk \
	  --min-percent $(METRICS_UTILIZATION) $(METRICS_LEFS)) \
	$(call metrics_run,channels,--def $(METRICS_TOP_DEF) --block vru_slice --min-blocks 8 \
	  --max-channel $(METRICS_CHANNEL_MAX) $(METRICS_LEFS)) \
	test -z "$$failed" || { echo "layout metrics failed:$$failed"; exit 1; }

layout-metrics-selftest:
	python3 -B $(METRICS_DIR)/selftest.py --out $(METRICS_OUT)/selftest

# placed cells by kind at each stage, against the synthesized netlist
CELL_KINDS_TOP_STAGES = placed cts grt route final
CELL_KINDS_SLICE_STAGES = 3_place 4_cts 5_1_grt 5_route 6_final
cell_kinds_run = CELL_KINDS_LEVEL=$(1) CELL_KINDS_ODB=$(2) CELL_KINDS_NETLIST=$(3) CELL_KINDS_OUT=$(4) \
  $(LAYOUT_RUN) -threads 4 $(METRICS_DIR)/cell_kinds.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; };

# logic of the routed layouts by kind, each cell counted with the registers that its output reaches first
CONTROL_KINDS_CLASSES = flow/spares/classes.toml
CONTROL_KINDS_MODULES_vru = $(addprefix u_spine.,u_link_decode u_config_regs u_dealer u_credits u_order_queue u_sur_buffer \
  u_bcast_station u_sur_station u_p2_station u_status_return)
CONTROL_KINDS_MODULES_vru_slice = u_slot_control u_survivor_path.u_compactor u_resolve_scan
control_kinds_run = CONTROL_KINDS_LEVEL=$(1) CONTROL_KINDS_ODB=$(2) CONTROL_KINDS_NETLIST=$(3) CONTROL_KINDS_OUT=$(4) \
  CONTROL_KINDS_CLASSES=$(CONTROL_KINDS_CLASSES) CONTROL_KINDS_MODULES="$(CONTROL_KINDS_MODULES_$(1))" \
  $(LAYOUT_RUN) -threads 4 $(METRICS_DIR)/control_kinds.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }; \
  grep -q '^control kinds done' $(4).log || { tail -5 $(4).log; exit 1; };

.PHONY: cell-kinds
cell-kinds:
	@mkdir -p $(METRICS_OUT)
	@rm -f $(METRICS_OUT)/cell_kinds_vru.txt $(METRICS_OUT)/cell_kinds_vru_slice.txt
	@rm -f $(METRICS_OUT)/control_kinds_vru.txt $(METRICS_OUT)/control_kinds_vru_slice.txt
	@$(foreach stage,$(CELL_KINDS_TOP_STAGES),$(call cell_kinds_run,vru,$(VRU_BUILD)/$(stage).odb,$(VRU_BUILD)/synth/vru.v,$(METRICS_OUT)/cell_kinds_vru.txt))
	@$(foreach stage,$(CELL_KINDS_SLICE_STAGES),$(call cell_kinds_run,vru_slice,$(SLICE_RESULTS)/$(stage).odb,$(SLICE_NETLIST),$(METRICS_OUT)/cell_kinds_vru_slice.txt))
	@$(call control_kinds_run,vru,$(VRU_BUILD)/final.odb,$(VRU_BUILD)/synth/vru.v,$(METRICS_OUT)/control_kinds_vru.txt)
	@$(call control_kinds_run,vru_slice,$(SLICE_RESULTS)/6_final.odb,$(SLICE_NETLIST),$(METRICS_OUT)/control_kinds_vru_slice.txt)
	@cat $(METRICS_OUT)/cell_kinds_vru.txt $(METRICS_OUT)/cell_kinds_vru_slice.txt
	@cat $(METRICS_OUT)/control_kinds_vru.txt $(METRICS_OUT)/control_kinds_vru_slice.txt

# the mask register's paths through the dealer on one routed top at SS, by the flow's timer; a report, not a check
DEALER_BUILD ?= $(METRICS_OUT)/dealer_paths
DEALER_TOP ?= $(VRU_BUILD)
DEALER_ENV = DEALER_LIBS="$(VRU_LIBS) $(VRU_SLICE_LIB)" DEALER_SDC=$(VRU_SDC) DEALER_SLICES=8 \
  DEALER_ODB=$(DEALER_TOP)/final.odb DEALER_SPEF=$(DEALER_TOP)/final.spef DEALER_REPORT=$(DEALER_BUILD)/dealer_paths.txt

.PHONY: dealer-paths
dealer-paths:
	@mkdir -p $(DEALER_BUILD) && rm -f $(DEALER_BUILD)/dealer_paths.txt*
	@for file in $(DEALER_TOP)/final.odb $(DEALER_TOP)/final.spef $(VRU_SLICE_LIB); do \
	  test -f $$file || { echo "dealer paths: no $$file" >&2; exit 1; }; done
	$(DEALER_ENV) $(LAYOUT_RUN) -threads 4 $(METRICS_DIR)/dealer_paths.tcl > $(DEALER_BUILD)/log.txt 2>&1 \
	  || { tail -20 $(DEALER_BUILD)/log.txt; exit 1; }
	@grep -q '^dealer paths done' $(DEALER_BUILD)/log.txt || { tail -20 $(DEALER_BUILD)/log.txt; exit 1; }
	@column -t $(DEALER_BUILD)/dealer_paths.txt

# a mask bit that the top lacks must stop the report
.PHONY: dealer-paths-selftest
dealer-paths-selftest:
	@mkdir -p $(DEALER_BUILD)/selftest
	$(DEALER_ENV) DEALER_SLICES=9 DEALER_REPORT=$(DEALER_BUILD)/selftest/nine.txt $(LAYOUT_RUN) -threads 4 \
	  $(METRICS_DIR)/dealer_paths.tcl > $(DEALER_BUILD)/selftest/nine.log 2>&1; test $$? -ne 0
	grep -q 'no flop for mask bit 8' $(DEALER_BUILD)/selftest/nine.log
	@echo "dealer-paths-selftest: a ninth mask bit, which the top lacks, stopped the report"
