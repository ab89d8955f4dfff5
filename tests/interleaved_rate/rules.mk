# the interleaved rate of the unchanged workload run over seeds, with the bench built in Verilator as sign-off runs it
INTERLEAVED_RATE_BUILD ?= build/interleaved_rate
INTERLEAVED_RATE_SEEDS ?= 1 2 3 4 5 6 7 8
INTERLEAVED_RATE_JOBS ?= 4
INTERLEAVED_RATE_GOAL = 60.8
INTERLEAVED_RATE_PENDING ?= signoff/pending
INTERLEAVED_RATE_BENCH = $(INTERLEAVED_RATE_BUILD)/obj/bench
INTERLEAVED_RATE_RUNS = $(INTERLEAVED_RATE_BUILD)/runs
INTERLEAVED_RATE_SOURCES := $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
INTERLEAVED_RATE_SUMMARY = python3 tests/interleaved_rate/summary.py

.PHONY: interleaved-rate interleaved-rate-selftest

$(INTERLEAVED_RATE_BENCH): design.json $(INTERLEAVED_RATE_SOURCES) $(wildcard tb/*.svh) tests/cell_models.sv \
  macros/fakeregfile_32x46.sv macros/fakeram_256x64.sv
	rm -rf $(INTERLEAVED_RATE_BUILD)/obj && mkdir -p $(INTERLEAVED_RATE_BUILD)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -Itb -Irtl -I. \
	  --Mdir $(INTERLEAVED_RATE_BUILD)/obj -o bench \
	  tests/cell_models.sv macros/fakeregfile_32x46.sv macros/fakeram_256x64.sv $(INTERLEAVED_RATE_SOURCES) \
	  > $(INTERLEAVED_RATE_BUILD)/build.log 2>&1 || { tail -20 $(INTERLEAVED_RATE_BUILD)/build.log; exit 1; }

# a run's exit code is ignored, since the summary fails a log without BENCH PASS
interleaved-rate: $(INTERLEAVED_RATE_BENCH)
	rm -rf $(INTERLEAVED_RATE_RUNS) && mkdir -p $(INTERLEAVED_RATE_RUNS)
	printf '%s\n' $(INTERLEAVED_RATE_SEEDS) | xargs -P $(INTERLEAVED_RATE_JOBS) -I SEED sh -c \
	  '$< +verilator+seed+SEED +seed=SEED +test=workload +period_ns=0.714 > $(INTERLEAVED_RATE_RUNS)/seed_SEED.log 2>&1; true'
	$(INTERLEAVED_RATE_SUMMARY) --goal $(INTERLEAVED_RATE_GOAL) --pending $(INTERLEAVED_RATE_PENDING) \
	  $(foreach seed,$(INTERLEAVED_RATE_SEEDS),--seed $(seed) $(INTERLEAVED_RATE_RUNS)/seed_$(seed).log) \
	  > $(INTERLEAVED_RATE_BUILD)/summary.txt; status=$$?; cat $(INTERLEAVED_RATE_BUILD)/summary.txt; exit $$status

# edited copies of the seed 1 log, and pending files made for the case
INTERLEAVED_RATE_SELFTEST = $(INTERLEAVED_RATE_BUILD)/selftest
INTERLEAVED_RATE_LOG = $(INTERLEAVED_RATE_RUNS)/seed_1.log
INTERLEAVED_RATE_KEY = vru:goals:bench_depth_pixels_per_clock_interleaved
interleaved-rate-selftest:
	test -f $(INTERLEAVED_RATE_LOG)
	rm -rf $(INTERLEAVED_RATE_SELFTEST) && mkdir -p $(INTERLEAVED_RATE_SELFTEST)
	grep -v '^FIGURE depth_pixels_per_clock_interleaved ' $(INTERLEAVED_RATE_LOG) > $(INTERLEAVED_RATE_SELFTEST)/no_figure.log
	$(INTERLEAVED_RATE_SUMMARY) --goal 0 --seed 1 $(INTERLEAVED_RATE_SELFTEST)/no_figure.log \
	  2> $(INTERLEAVED_RATE_SELFTEST)/no_figure.txt; test $$? -eq 2
	grep -q 'prints no FIGURE depth_pixels_per_clock_interleaved' $(INTERLEAVED_RATE_SELFTEST)/no_figure.txt

	sed 's/^BENCH PASS$$/BENCH FAIL 1 errors/' $(INTERLEAVED_RATE_LOG) > $(INTERLEAVED_RATE_SELFTEST)/failed.log
	$(INTERLEAVED_RATE_SUMMARY) --goal 0 --seed 1 $(INTERLEAVED_RATE_LOG) --seed 2 $(INTERLEAVED_RATE_SELFTEST)/failed.log \
	  2> $(INTERLEAVED_RATE_SELFTEST)/failed.txt; test $$? -eq 2
	grep -q 'failed.log: no BENCH PASS' $(INTERLEAVED_RATE_SELFTEST)/failed.txt

	$(INTERLEAVED_RATE_SUMMARY) --goal 0 --seed 1 $(INTERLEAVED_RATE_LOG) > $(INTERLEAVED_RATE_SELFTEST)/low_goal.txt
	grep -q '^PASS ' $(INTERLEAVED_RATE_SELFTEST)/low_goal.txt
	$(INTERLEAVED_RATE_SUMMARY) --goal 1000 --seed 1 $(INTERLEAVED_RATE_LOG) > $(INTERLEAVED_RATE_SELFTEST)/high_goal.txt; \
	  test $$? -eq 1
	grep -q 'SHORT$$' $(INTERLEAVED_RATE_SELFTEST)/high_goal.txt
	grep -q '^FAIL ' $(INTERLEAVED_RATE_SELFTEST)/high_goal.txt

	# the row with the measured figure holds a short rate open, and the same verdict fails on every other row
	figure=$$(sed -n 's/^FIGURE depth_pixels_per_clock_interleaved //p' $(INTERLEAVED_RATE_LOG)) && test -n "$$figure" && \
	  printf '%s  %s pixels a clock on the self-test\n' $(INTERLEAVED_RATE_KEY) $$figure > $(INTERLEAVED_RATE_SELFTEST)/pending_open
	printf '%s  99.99 pixels a clock on an older run\n' $(INTERLEAVED_RATE_KEY) > $(INTERLEAVED_RATE_SELFTEST)/pending_stale
	printf 'masked_rate_random  50.79 to 52.52 pixels a clock\n' > $(INTERLEAVED_RATE_SELFTEST)/pending_none
	$(INTERLEAVED_RATE_SUMMARY) --goal 1000 --pending $(INTERLEAVED_RATE_SELFTEST)/pending_open --seed 1 $(INTERLEAVED_RATE_LOG) \
	  > $(INTERLEAVED_RATE_SELFTEST)/open.txt
	grep -q '^OPEN  $(INTERLEAVED_RATE_KEY): lowest .*, pending with ' $(INTERLEAVED_RATE_SELFTEST)/open.txt
	$(INTERLEAVED_RATE_SUMMARY) --goal 1000 --pending $(INTERLEAVED_RATE_SELFTEST)/pending_stale --seed 1 $(INTERLEAVED_RATE_LOG) \
	  > $(INTERLEAVED_RATE_SELFTEST)/stale.txt; test $$? -eq 1
	grep -q '^FAIL  $(INTERLEAVED_RATE_KEY): .*its pending row does not give' $(INTERLEAVED_RATE_SELFTEST)/stale.txt
	$(INTERLEAVED_RATE_SUMMARY) --goal 1000 --pending $(INTERLEAVED_RATE_SELFTEST)/pending_none --seed 1 $(INTERLEAVED_RATE_LOG) \
	  > $(INTERLEAVED_RATE_SELFTEST)/none.txt; test $$? -eq 1
	grep -q '^FAIL  $(INTERLEAVED_RATE_KEY): .*and no pending row' $(INTERLEAVED_RATE_SELFTEST)/none.txt
	$(INTERLEAVED_RATE_SUMMARY) --goal 0 --pending $(INTERLEAVED_RATE_SELFTEST)/pending_open --seed 1 $(INTERLEAVED_RATE_LOG) \
	  > $(INTERLEAVED_RATE_SELFTEST)/met.txt; test $$? -eq 1
	grep -q '^FAIL  $(INTERLEAVED_RATE_KEY): .*must go' $(INTERLEAVED_RATE_SELFTEST)/met.txt
	@echo "interleaved-rate-selftest: a log without its figure and a failed run stopped the summary, a goal above the rate failed it, and a short rate was open only under a row with its lowest figure, failing under a stale row and with no row, and a met rate failed under a row"
