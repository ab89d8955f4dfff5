# port budgets of the slice, derived from the routed top
# slice-budgets writes them into the slice's SDC and sign-off entries, which are committed; budget-check holds a later
# routed top to them

BUDGET_BUILD = build/budgets
# the top's flow takes its budget views from the routed slice before its spares; budget-check and slice-budgets take
# their tables in a folder of their own from the final slice and its views
BUDGET_SLICE_RESULTS = $(SLICE_RESULTS)
BUDGET_SLICE_VIEWS = $(VRU_SLICE_VIEWS)
BUDGET_FINAL = BUDGET_BUILD=build/budgets/final BUDGET_SLICE_RESULTS=$(SLICE_SPARE_RESULTS) \
  BUDGET_SLICE_VIEWS=$(SLICE_FINAL_VIEWS)
BUDGET_TOP_ODB ?= $(VRU_BUILD)/final.odb
BUDGET_TOP_SPEF ?= $(VRU_BUILD)/final.spef
BUDGET_PERIOD = 714
BUDGET_ARGS = --top-slow $(BUDGET_BUILD)/top_slow.tsv --top-fast $(BUDGET_BUILD)/top_fast.tsv \
  --slice-slow $(BUDGET_BUILD)/slice_slow.tsv --slice-fast $(BUDGET_BUILD)/slice_fast.tsv --period $(BUDGET_PERIOD)

$(BUDGET_BUILD)/top_slow.tsv: BUDGET_LIBS = $(VRU_LIBS) $(BUDGET_SLICE_VIEWS)/vru_slice_slow.lib
$(BUDGET_BUILD)/top_fast.tsv: BUDGET_LIBS = $(VRU_FAST_LIBS) $(BUDGET_SLICE_VIEWS)/vru_slice_fast.lib
$(BUDGET_BUILD)/top_fast_shift.tsv: BUDGET_LIBS = $(VRU_FAST_LIBS) $(BUDGET_SLICE_VIEWS)/vru_slice_fast.lib
$(BUDGET_BUILD)/top_fast_shift.tsv: BUDGET_MODE = shift
$(BUDGET_BUILD)/slice_slow.tsv: BUDGET_LIBS = $(SLICE_SLOW_LIBS) $(SLICE_MACRO_LIBS)
$(BUDGET_BUILD)/slice_fast.tsv: BUDGET_LIBS = $(SLICE_FAST_LIBS) $(SLICE_MACRO_LIBS)

# each corner in a session of its own
# the top's tables are always taken again; the slice's follow its layout, and the budget views depend on them
BUDGET_TOP_TABLES = $(BUDGET_BUILD)/top_slow.tsv $(BUDGET_BUILD)/top_fast.tsv $(BUDGET_BUILD)/top_fast_shift.tsv
BUDGET_TABLES = $(BUDGET_TOP_TABLES) $(BUDGET_BUILD)/slice_slow.tsv $(BUDGET_BUILD)/slice_fast.tsv
.PHONY: budget-tables
budget-tables:
	mkdir -p $(BUDGET_BUILD)
	rm -f $(BUDGET_TOP_TABLES)
	$(MAKE) --no-print-directory $(BUDGET_TABLES)

$(BUDGET_BUILD)/top_%.tsv:
	BUDGET_LIBS="$(BUDGET_LIBS)" BUDGET_ODB=$(BUDGET_TOP_ODB) BUDGET_SPEF=$(BUDGET_TOP_SPEF) BUDGET_SDC=$(VRU_SDC) \
	  SIGNOFF_MODE=$(or $(BUDGET_MODE),func) BUDGET_BLOCK=vru_slice BUDGET_TABLE=$@ $(LAYOUT_RUN) -threads 4 flow/budgets/top_ports.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

# the slice's latency is measured without the driver on its clock, as its views are written
$(BUDGET_BUILD)/slice_%.tsv: $(wildcard $(BUDGET_SLICE_RESULTS)/6_final.odb $(BUDGET_SLICE_RESULTS)/6_final.spef) $(SLICE_SDC) \
  | $(VRU_SLICE_TARGET)
	mkdir -p $(@D)
	BUDGET_LIBS="$(BUDGET_LIBS)" BUDGET_ODB=$(BUDGET_SLICE_RESULTS)/6_final.odb BUDGET_SPEF=$(BUDGET_SLICE_RESULTS)/6_final.spef \
	  BUDGET_SDC=$(SLICE_SDC) SIGNOFF_MODE=func TIMING_VIEW=1 BUDGET_TABLE=$@ $(LAYOUT_RUN) -threads 4 \
	  flow/budgets/slice_latency.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

.PHONY: slice-budgets budget-check budget-check-selftest slice-budgets-run budget-check-run budget-check-selftest-run
slice-budgets budget-check budget-check-selftest:
	$(MAKE) --no-print-directory $@-run $(BUDGET_FINAL)

slice-budgets-run: budget-tables
	python3 flow/budgets/slice_budgets.py derive $(BUDGET_ARGS) --sdc constraints/vru_slice.sdc \
	  --toml signoff/vru_slice.budgets.toml --source "the routed top of commit $$(git rev-parse --short HEAD)" \
	  --report $(BUDGET_BUILD)/report.tsv

budget-check-run: budget-tables
	python3 flow/budgets/slice_budgets.py check $(BUDGET_ARGS) --top-fast-shift $(BUDGET_BUILD)/top_fast_shift.tsv \
	  --sdc constraints/vru_slice.sdc --report $(BUDGET_BUILD)/report.tsv

# the committed budgets less 100 ps on every late bound, a garbled line and every earliest input time at 100 ps must
# fail
budget-check-selftest-run: budget-tables
	mkdir -p $(BUDGET_BUILD)
	sed -E 's/-max ([0-9]+) /-max -100 /' constraints/vru_slice.sdc > $(BUDGET_BUILD)/tight.sdc
	! python3 flow/budgets/slice_budgets.py check $(BUDGET_ARGS) --sdc $(BUDGET_BUILD)/tight.sdc
	sed -E '/derived port budgets/,/end of derived/s/(-min -?[0-9]+) \[/\1 x[/' constraints/vru_slice.sdc > $(BUDGET_BUILD)/garbled.sdc
	! python3 flow/budgets/slice_budgets.py check $(BUDGET_ARGS) --sdc $(BUDGET_BUILD)/garbled.sdc
	sed -E '/earliest input times/,/end of derived/s/-min -?[0-9]+ /-min 100 /' constraints/vru_slice.sdc > $(BUDGET_BUILD)/early.sdc
	! python3 flow/budgets/slice_budgets.py check $(BUDGET_ARGS) --top-fast-shift $(BUDGET_BUILD)/top_fast_shift.tsv \
	  --sdc $(BUDGET_BUILD)/early.sdc

# budget views of the slice for the top's flow, from its own views, its latency and its budgets
.SECONDARY: $(BUDGET_BUILD)/views/vru_slice_slow.lib $(BUDGET_BUILD)/views/vru_slice_fast.lib $(BUDGET_BUILD)/slice_slow.tsv \
  $(BUDGET_BUILD)/slice_fast.tsv
# the slice's views and layout are no prerequisites, so that the top's flow never starts the slice's
BUDGET_VIEW_ARGS = --sdc constraints/vru_slice.sdc --period $(BUDGET_PERIOD)
$(BUDGET_BUILD)/views/vru_slice_slow.lib: $(wildcard $(VRU_SLICE_OWN_LIB)) $(BUDGET_BUILD)/slice_slow.tsv constraints/vru_slice.sdc \
  flow/budgets/budget_view.py flow/budgets/slice_budgets.py | $(VRU_SLICE_TARGET)
	mkdir -p $(@D)
	python3 flow/budgets/budget_view.py --view $(VRU_SLICE_OWN_LIB) --corner slow --latency $(BUDGET_BUILD)/slice_slow.tsv \
	  $(BUDGET_VIEW_ARGS) --output $@

$(BUDGET_BUILD)/views/vru_slice_fast.lib: $(wildcard $(VRU_SLICE_OWN_FAST_LIB)) $(BUDGET_BUILD)/slice_fast.tsv constraints/vru_slice.sdc \
  flow/budgets/budget_view.py flow/budgets/slice_budgets.py | $(VRU_SLICE_TARGET)
	mkdir -p $(@D)
	python3 flow/budgets/budget_view.py --view $(VRU_SLICE_OWN_FAST_LIB) --corner fast --latency $(BUDGET_BUILD)/slice_fast.tsv \
	  $(BUDGET_VIEW_ARGS) --output $@
