# static IR drop of the routed top, each slice's power spread over its own supply straps by its power map
ifndef LAYOUT_RUN
include tools/tools.mk
endif

TOP_IR_BUILD ?= build/top_ir_spread
TOP_IR_THREADS = 4
TOP_IR_TOP ?= $(or $(VRU_BUILD),build/vru)/final.odb
TOP_IR_SLICE_LEF ?= $(or $(VRU_SLICE_LEF),build/vru_slice/views/vru_slice.lef)
# the slice's sign-off counts power over the sustained window, as the top's does, so its map is the window's
TOP_IR_SLICE_RUN ?= build/signoff/vru_slice
# the top's own cells, from its sign-off run or from an --only power run's folder, and the run's report for its window
TOP_IR_TOP_POWER ?= build/signoff/vru/power
TOP_IR_TOP_REPORT ?= $(patsubst %/,%,$(dir $(TOP_IR_TOP_POWER)))/report.json
TOP_IR_BUMPS ?= signoff/vru.bumps.toml

# a DEF top needs the LEFs, an .odb carries them
TOP_IR_PLATFORM = $(FLOW_HOME)/platforms/asap7/lef
TOP_IR_CELL_LEFS = $(TOP_IR_PLATFORM)/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_IR_PLATFORM)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TOP_IR_PLATFORM)/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_IR_PLATFORM)/asap7sc7p5t_28_SRAM_1x_220121a.lef \
  $(TOP_IR_PLATFORM)/fakeregfile_32x46.lef $(TOP_IR_PLATFORM)/fakeram_256x64.lef
TOP_IR_LEFS = $(TOP_IR_PLATFORM)/asap7_tech_1x_201209.lef $(TOP_IR_CELL_LEFS) $(TOP_IR_SLICE_LEF)

TOP_IR_CHECK = python3 flow/power/top_ir_spread.py --layout-run "$(LAYOUT_RUN)" --threads $(TOP_IR_THREADS) \
  --slice vru_slice --slice-lef $(TOP_IR_SLICE_LEF) --slice-def $(TOP_IR_SLICE_RUN)/layout/final.def \
  $(foreach lef,$(TOP_IR_CELL_LEFS),--cell-lef $(lef)) \
  --slice-power $(TOP_IR_SLICE_RUN)/power --slice-report $(TOP_IR_SLICE_RUN)/report.json --top-report $(TOP_IR_TOP_REPORT) \
  --slice-limits signoff/vru_slice.limits.toml --limits signoff/vru.limits.toml \
  $(if $(filter %.def,$(TOP_IR_TOP)),$(foreach lef,$(TOP_IR_LEFS),--lef $(lef)))

.PHONY: top-ir-spread top-ir-spread-selftest

# the layouts are no prerequisites, so that this never starts a layout flow
top-ir-spread:
	$(TOP_IR_CHECK) --top $(TOP_IR_TOP) --top-power $(TOP_IR_TOP_POWER) --bumps $(TOP_IR_BUMPS) --out $(TOP_IR_BUILD)

# one bump a rail must miss the limit, and bumps moved onto the other rail's straps, a missing power table or a slice
# map over the whole run must stop the check
TOP_IR_SELFTEST = $(TOP_IR_BUILD)/selftest
top-ir-spread-selftest:
	rm -rf $(TOP_IR_SELFTEST) && mkdir -p $(TOP_IR_SELFTEST)
	sed -E 's/^(sources\.(VDD|VSS) = \[\[[^]]*\]).*/\1]/' $(TOP_IR_BUMPS) > $(TOP_IR_SELFTEST)/one_bump.toml
	test $$(grep -o '"M9"' $(TOP_IR_SELFTEST)/one_bump.toml | wc -l) -eq 2
	$(TOP_IR_CHECK) --top $(TOP_IR_TOP) --top-power $(TOP_IR_TOP_POWER) --bumps $(TOP_IR_SELFTEST)/one_bump.toml \
	  --out $(TOP_IR_SELFTEST)/one_bump; test $$? -eq 1
	grep -c 'MISS$$' $(TOP_IR_SELFTEST)/one_bump/summary.txt | grep -qx 2

	perl -pe 's/\["M9", ([\d.]+)/sprintf("[\"M9\", %.3f", $$1 + 3.125)/ge' $(TOP_IR_BUMPS) > $(TOP_IR_SELFTEST)/moved.toml
	$(TOP_IR_CHECK) --top $(TOP_IR_TOP) --top-power $(TOP_IR_TOP_POWER) --bumps $(TOP_IR_SELFTEST)/moved.toml \
	  --out $(TOP_IR_SELFTEST)/moved; test $$? -eq 2
	grep -q 'lie off its M9 straps' $(TOP_IR_SELFTEST)/moved/VDD.log

	$(TOP_IR_CHECK) --top $(TOP_IR_TOP) --top-power $(TOP_IR_SELFTEST)/no_power --bumps $(TOP_IR_BUMPS) \
	  --out $(TOP_IR_SELFTEST)/no_power; test $$? -eq 2

	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["power"]["notes"] = []; \
	  json.dump(report, sys.stdout)' $(TOP_IR_SLICE_RUN)/report.json > $(TOP_IR_SELFTEST)/whole_run.json
	$(TOP_IR_CHECK) --slice-report $(TOP_IR_SELFTEST)/whole_run.json --top $(TOP_IR_TOP) --top-power $(TOP_IR_TOP_POWER) \
	  --bumps $(TOP_IR_BUMPS) --out $(TOP_IR_SELFTEST)/whole_run 2> $(TOP_IR_SELFTEST)/whole_run.log; test $$? -eq 2
	grep -q "the slice's map counts the whole run" $(TOP_IR_SELFTEST)/whole_run.log
	@echo "top-ir-spread-selftest: one bump a rail missed the limit, and moved bumps, a missing power table and a whole-run slice map stopped the check"

# each slice's power over the sustained window, from the slice's own sign-off run, for the top's sign-off to include
# (signoff run signoff/vru.toml -D slice_power=$(SLICE_POWER))
SLICE_POWER_RUN ?= build/signoff/vru_slice
SLICE_POWER = build/power/slice_window.toml
SLICE_POWER_WRITE = python3 flow/power/slice_power.py --macro vru_slice --from-ns depth_window_from_ns \
  --to-ns depth_window_to_ns

.PHONY: slice-power slice-power-selftest
slice-power:
	$(SLICE_POWER_WRITE) --run $(SLICE_POWER_RUN) --out $(SLICE_POWER)

# a missing run, a report cut short, a power figure that is missing or no number, a failed power check and power
# counted over another window must each stop the script and leave no file
SLICE_POWER_SELFTEST = build/power/selftest
slice_power_case = mkdir -p $(SLICE_POWER_SELFTEST)/$(1) && \
  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); $(2); json.dump(report, sys.stdout)' \
  $(SLICE_POWER_RUN)/report.json > $(SLICE_POWER_SELFTEST)/$(1)/report.json && \
  { $(SLICE_POWER_WRITE) --run $(SLICE_POWER_SELFTEST)/$(1) --out $(SLICE_POWER_SELFTEST)/$(1).toml \
    2> $(SLICE_POWER_SELFTEST)/$(1).log; test $$? -eq 2; } && test ! -e $(SLICE_POWER_SELFTEST)/$(1).toml && \
  grep -q $(3) $(SLICE_POWER_SELFTEST)/$(1).log

slice-power-selftest:
	rm -rf $(SLICE_POWER_SELFTEST) && mkdir -p $(SLICE_POWER_SELFTEST)
	$(SLICE_POWER_WRITE) --run $(SLICE_POWER_SELFTEST)/none --out $(SLICE_POWER_SELFTEST)/none.toml \
	  2> $(SLICE_POWER_SELFTEST)/none.log; test $$? -eq 2
	grep -q "can't read" $(SLICE_POWER_SELFTEST)/none.log
	mkdir -p $(SLICE_POWER_SELFTEST)/cut && head -c 300 $(SLICE_POWER_RUN)/report.json > $(SLICE_POWER_SELFTEST)/cut/report.json
	$(SLICE_POWER_WRITE) --run $(SLICE_POWER_SELFTEST)/cut --out $(SLICE_POWER_SELFTEST)/cut.toml \
	  2> $(SLICE_POWER_SELFTEST)/cut.log; test $$? -eq 2
	grep -q 'not JSON' $(SLICE_POWER_SELFTEST)/cut.log
	$(call slice_power_case,no_figure,del report["figures"]["power_mw"],'power_mw is missing')
	$(call slice_power_case,text,report["figures"]["power_mw"] = "68.6 mW",'power_mw is .68.6 mW.')
	$(call slice_power_case,failed,report["checks"]["power"]["status"] = "fail",'the power check ended')
	$(call slice_power_case,whole_run,report["checks"]["power"]["notes"] = [],'counts the whole run')
	$(call slice_power_case,other_window,report["figures"]["bench_depth_window_from_ns"] = 0.0,'not the window')
	$(SLICE_POWER_WRITE) --run $(SLICE_POWER_RUN) --out $(SLICE_POWER_SELFTEST)/good.toml
	sed 's#^slice_power = .*#slice_power = "$(SLICE_POWER_SELFTEST)/good.toml"#' signoff/vru.toml \
	  > $(SLICE_POWER_SELFTEST)/vru.toml
	signoff validate $(SLICE_POWER_SELFTEST)/vru.toml
	@echo "slice-power-selftest: a missing or cut report, a missing or unparsable figure, a failed power check, a whole-run power and another window stopped the script"

# the slice's and the block's power with each memory at the specification's estimate alone, from the sign-off runs
.PHONY: memory-estimate
MEMORY_ESTIMATE_SLICE_RUN ?= build/signoff/vru_slice
MEMORY_ESTIMATE_TOP_RUN ?= build/signoff/vru
memory-estimate:
	python3 flow/power/memory_estimate.py --slice-run $(MEMORY_ESTIMATE_SLICE_RUN) --top-run $(MEMORY_ESTIMATE_TOP_RUN) \
	  --slice-limits signoff/vru_slice.limits.toml --slices 8 --out build/memory_estimate

# share of clocks with each memory enable of slice 0 asserted, over the sustained window of the workload run and over
# the whole run
MEMORY_SHARES_BUILD ?= build/power_window
MEMORY_SHARES_TRACE = $(MEMORY_SHARES_BUILD)/trace
MEMORY_SHARES_VCD = $(MEMORY_SHARES_TRACE)/memory.vcd
MEMORY_SHARES_SOURCES = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
MEMORY_SHARES_COUNT = python3 flow/power/memory_shares.py count
MEMORY_SHARES_RUN_LOG = $(MEMORY_SHARES_TRACE)/run.log

.PHONY: memory-shares memory-shares-selftest

# sign-off's activity comes from a Verilator run of the bench, and the bench's random traffic follows the
# simulator's own generator, so the run is repeated in Verilator with sign-off's seed to see the same bins
$(MEMORY_SHARES_VCD): flow/power/memory_shares.py design.json $(MEMORY_SHARES_SOURCES) $(wildcard tb/*.svh) \
  tests/cell_models.sv macros/fakeregfile_32x46.sv macros/fakeram_256x64.sv
	rm -rf $(MEMORY_SHARES_TRACE) && mkdir -p $(MEMORY_SHARES_TRACE)
	python3 flow/power/memory_shares.py probe --slice 0 --out $(MEMORY_SHARES_TRACE)/memory_probe.sv
	printf '`verilator_config\ntracing_off -scope "vru_tb*"\n' > $(MEMORY_SHARES_TRACE)/probe.vlt
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -Itb -Irtl -I. \
	  --Mdir $(MEMORY_SHARES_TRACE)/obj -o bench $(MEMORY_SHARES_TRACE)/probe.vlt \
	  tests/cell_models.sv macros/fakeregfile_32x46.sv macros/fakeram_256x64.sv $(MEMORY_SHARES_SOURCES) \
	  $(MEMORY_SHARES_TRACE)/memory_probe.sv > $(MEMORY_SHARES_TRACE)/build.log 2>&1
	$(MEMORY_SHARES_TRACE)/obj/bench +verilator+seed+1 +test=workload +period_ns=0.714 +memory_vcd=$@.part \
	  > $(MEMORY_SHARES_RUN_LOG)
	mv $@.part $@

memory-shares: $(MEMORY_SHARES_VCD)
	$(MEMORY_SHARES_COUNT) --vcd $< --log $(MEMORY_SHARES_RUN_LOG) --out $(MEMORY_SHARES_BUILD)/shares

# a missing trace, a trace cut off in its header, a run log whose window is one cycle longer than the trace's
# transfers give, and window figures that the run does not print must all stop the count
MEMORY_SHARES_SELFTEST = $(MEMORY_SHARES_BUILD)/selftest
memory-shares-selftest: $(MEMORY_SHARES_VCD)
	rm -rf $(MEMORY_SHARES_SELFTEST) && mkdir -p $(MEMORY_SHARES_SELFTEST)
	$(MEMORY_SHARES_COUNT) --vcd $(MEMORY_SHARES_SELFTEST)/none.vcd --log $(MEMORY_SHARES_RUN_LOG) \
	  --out $(MEMORY_SHARES_SELFTEST)/none 2> $(MEMORY_SHARES_SELFTEST)/none.log; test $$? -eq 2
	grep -q "can't read" $(MEMORY_SHARES_SELFTEST)/none.log

	head -c 2000 $< > $(MEMORY_SHARES_SELFTEST)/cut.vcd
	$(MEMORY_SHARES_COUNT) --vcd $(MEMORY_SHARES_SELFTEST)/cut.vcd --log $(MEMORY_SHARES_RUN_LOG) \
	  --out $(MEMORY_SHARES_SELFTEST)/cut 2> $(MEMORY_SHARES_SELFTEST)/cut.log; test $$? -eq 2
	grep -q 'no header end' $(MEMORY_SHARES_SELFTEST)/cut.log

	perl -pe 's/^(workload window: )(\d+)/$$1 . ($$2 + 1)/e' $(MEMORY_SHARES_RUN_LOG) > $(MEMORY_SHARES_SELFTEST)/longer_run.log
	$(MEMORY_SHARES_COUNT) --vcd $< --log $(MEMORY_SHARES_SELFTEST)/longer_run.log \
	  --out $(MEMORY_SHARES_SELFTEST)/longer 2> $(MEMORY_SHARES_SELFTEST)/longer.log; test $$? -eq 2
	grep -q 'span .* cycles, the run' $(MEMORY_SHARES_SELFTEST)/longer.log

	$(MEMORY_SHARES_COUNT) --vcd $< --log $(MEMORY_SHARES_RUN_LOG) --from-ns depth_window_from_ns \
	  --to-ns depth_window_to_ns --out $(MEMORY_SHARES_SELFTEST)/figures 2> $(MEMORY_SHARES_SELFTEST)/figures.log; \
	  test $$? -eq 2
	grep -q 'prints no FIGURE depth_window_from_ns' $(MEMORY_SHARES_SELFTEST)/figures.log

	$(MEMORY_SHARES_COUNT) --vcd $< --log $(MEMORY_SHARES_RUN_LOG) --out $(MEMORY_SHARES_SELFTEST)/good \
	  > $(MEMORY_SHARES_SELFTEST)/good.log
	grep -q "^window .* $$(sed -n 's/^workload window: \([0-9]*\) cycles.*/\1/p' $(MEMORY_SHARES_RUN_LOG)) clocks" \
	  $(MEMORY_SHARES_SELFTEST)/good.log
	@echo "memory-shares-selftest: a missing or cut trace, a window that the transfers don't give and unprinted window figures stopped the count"

# the masked rate with the binner picking open bins at random, on a copy of the bench that the added run is patched
# into, in Verilator as sign-off runs the bench; the run of the mask test beside it gives the rate with picks in turn
MASKED_RATE_BUILD ?= build/masked_rate
MASKED_RATE_SEEDS ?= 1 2 3 4 5 6 7 8
MASKED_RATE_GOAL = 53.2
MASKED_RATE_BENCH = $(MASKED_RATE_BUILD)/bench
MASKED_RATE_SOURCES = $(MEMORY_SHARES_SOURCES)
MASKED_RATE_PENDING ?= signoff/pending
MASKED_RATE_SUMMARY = python3 tests/masked_rate/summary.py --goal $(MASKED_RATE_GOAL)

.PHONY: masked-rate-random masked-rate-random-selftest

$(MASKED_RATE_BENCH)/obj/bench: design.json $(MASKED_RATE_SOURCES) $(wildcard tb/*.svh) tests/masked_rate/bench.patch \
  tests/masked_rate/masked_random.svh tests/masked_rate/slice_clocks.sv tests/cell_models.sv \
  macros/fakeregfile_32x46.sv macros/fakeram_256x64.sv
	rm -rf $(MASKED_RATE_BENCH) && mkdir -p $(MASKED_RATE_BENCH)
	cp -r tb $(MASKED_RATE_BENCH)/tb
	patch -d $(MASKED_RATE_BENCH) -p1 --no-backup-if-mismatch < tests/masked_rate/bench.patch
	cp tests/masked_rate/masked_random.svh $(MASKED_RATE_BENCH)/tb/
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  -I$(MASKED_RATE_BENCH)/tb -Irtl -I. --Mdir $(MASKED_RATE_BENCH)/obj -o bench \
	  tests/cell_models.sv macros/fakeregfile_32x46.sv macros/fakeram_256x64.sv \
	  $(patsubst tb/%,$(MASKED_RATE_BENCH)/tb/%,$(MASKED_RATE_SOURCES)) tests/masked_rate/slice_clocks.sv \
	  > $(MASKED_RATE_BENCH)/build.log 2>&1 || { tail -20 $(MASKED_RATE_BENCH)/build.log; exit 1; }

masked-rate-random: $(MASKED_RATE_BENCH)/obj/bench
	rm -rf $(MASKED_RATE_BUILD)/runs && mkdir -p $(MASKED_RATE_BUILD)/runs
	for seed in $(MASKED_RATE_SEEDS); do \
	  $< +verilator+seed+$$seed +seed=$$seed +test=masked_random +period_ns=0.714 \
	    > $(MASKED_RATE_BUILD)/runs/random_$$seed.log 2>&1; \
	  $< +verilator+seed+$$seed +seed=$$seed +test=mask +period_ns=0.714 \
	    > $(MASKED_RATE_BUILD)/runs/turn_$$seed.log 2>&1; \
	done
	$(MASKED_RATE_SUMMARY) --pending $(MASKED_RATE_PENDING) \
	  $(foreach seed,$(MASKED_RATE_SEEDS),--seed $(seed) $(MASKED_RATE_BUILD)/runs/random_$(seed).log \
	  $(MASKED_RATE_BUILD)/runs/turn_$(seed).log) > $(MASKED_RATE_BUILD)/summary.txt; \
	  status=$$?; cat $(MASKED_RATE_BUILD)/summary.txt; exit $$status

# a run without its figure, a failed run and a goal above the measured rate must each stop the summary
MASKED_RATE_SELFTEST = $(MASKED_RATE_BUILD)/selftest
masked-rate-random-selftest:
	test -f $(MASKED_RATE_BUILD)/runs/random_1.log -a -f $(MASKED_RATE_BUILD)/runs/turn_1.log
	rm -rf $(MASKED_RATE_SELFTEST) && mkdir -p $(MASKED_RATE_SELFTEST)
	grep -v '^FIGURE depth_pixels_per_clock_masked_random' $(MASKED_RATE_BUILD)/runs/random_1.log \
	  > $(MASKED_RATE_SELFTEST)/no_figure.log
	$(MASKED_RATE_SUMMARY) --seed 1 $(MASKED_RATE_SELFTEST)/no_figure.log $(MASKED_RATE_BUILD)/runs/turn_1.log \
	  2> $(MASKED_RATE_SELFTEST)/no_figure.txt; test $$? -eq 2
	grep -q 'prints no FIGURE depth_pixels_per_clock_masked_random' $(MASKED_RATE_SELFTEST)/no_figure.txt

	sed 's/^BENCH PASS$$/BENCH FAIL 1 errors/' $(MASKED_RATE_BUILD)/runs/turn_1.log > $(MASKED_RATE_SELFTEST)/failed.log
	$(MASKED_RATE_SUMMARY) --seed 1 $(MASKED_RATE_BUILD)/runs/random_1.log $(MASKED_RATE_SELFTEST)/failed.log \
	  2> $(MASKED_RATE_SELFTEST)/failed.txt; test $$? -eq 2
	grep -q 'no BENCH PASS' $(MASKED_RATE_SELFTEST)/failed.txt

	python3 tests/masked_rate/summary.py --goal 0 --seed 1 $(MASKED_RATE_BUILD)/runs/random_1.log \
	  $(MASKED_RATE_BUILD)/runs/turn_1.log > $(MASKED_RATE_SELFTEST)/low_goal.txt
	python3 tests/masked_rate/summary.py --goal 1000 --seed 1 $(MASKED_RATE_BUILD)/runs/random_1.log \
	  $(MASKED_RATE_BUILD)/runs/turn_1.log > $(MASKED_RATE_SELFTEST)/high_goal.txt; test $$? -eq 1
	grep -q 'SHORT$$' $(MASKED_RATE_SELFTEST)/high_goal.txt

	# a short rate is open under its row with a figure, and fails without one; a met rate fails with a row
	printf 'masked_rate_random  50.10 pixels a clock on the self-test\n' > $(MASKED_RATE_SELFTEST)/pending_open
	printf 'masked_rate_random  open\n' > $(MASKED_RATE_SELFTEST)/pending_figure
	: > $(MASKED_RATE_SELFTEST)/pending_none
	python3 tests/masked_rate/summary.py --goal 1000 --pending $(MASKED_RATE_SELFTEST)/pending_open --seed 1 \
	  $(MASKED_RATE_BUILD)/runs/random_1.log $(MASKED_RATE_BUILD)/runs/turn_1.log > $(MASKED_RATE_SELFTEST)/open.txt
	grep -q '^OPEN  masked_rate_random: .*pending with 50.10' $(MASKED_RATE_SELFTEST)/open.txt
	python3 tests/masked_rate/summary.py --goal 1000 --pending $(MASKED_RATE_SELFTEST)/pending_figure --seed 1 \
	  $(MASKED_RATE_BUILD)/runs/random_1.log $(MASKED_RATE_BUILD)/runs/turn_1.log > $(MASKED_RATE_SELFTEST)/figure.txt; \
	  test $$? -eq 1
	grep -q '^FAIL  masked_rate_random: .*gives no figure' $(MASKED_RATE_SELFTEST)/figure.txt
	python3 tests/masked_rate/summary.py --goal 1000 --pending $(MASKED_RATE_SELFTEST)/pending_none --seed 1 \
	  $(MASKED_RATE_BUILD)/runs/random_1.log $(MASKED_RATE_BUILD)/runs/turn_1.log > $(MASKED_RATE_SELFTEST)/none.txt; \
	  test $$? -eq 1
	grep -q '^FAIL  masked_rate_random: .*and no pending row' $(MASKED_RATE_SELFTEST)/none.txt
	python3 tests/masked_rate/summary.py --goal 0 --pending $(MASKED_RATE_SELFTEST)/pending_open --seed 1 \
	  $(MASKED_RATE_BUILD)/runs/random_1.log $(MASKED_RATE_BUILD)/runs/turn_1.log > $(MASKED_RATE_SELFTEST)/stale.txt; \
	  test $$? -eq 1
	grep -q '^FAIL  masked_rate_random: .*which must go' $(MASKED_RATE_SELFTEST)/stale.txt
	@echo "masked-rate-random-selftest: a run without its figure and a failed run stopped the summary, a goal above the rate failed it, and its verdict held the short rate open under a row with a figure and failed it without a row, on a row without a figure and on a row for a met rate"
