# the interleaved rate of the unchanged workload run over seeds, with the bench built in Verilator as sign-off runs it
INTERLEAVED_RATE_BUILD ?= build/interleaved_rate
# 256 seeds show the spread of the binner's random picks; the documents state its lowest, median and highest
INTERLEAVED_RATE_SEEDS ?= $(shell seq 1 256)
INTERLEAVED_RATE_JOBS ?= 4
INTERLEAVED_RATE_GOAL = 60.8
INTERLEAVED_RATE_PENDING ?= signoff/pending
INTERLEAVED_RATE_STATE ?= README.rst doc/plan.rst doc/design_review.rst tb/README.rst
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
	  $(foreach doc,$(INTERLEAVED_RATE_STATE),--state $(doc)) \
	  $(foreach seed,$(INTERLEAVED_RATE_SEEDS),--seed $(seed) $(INTERLEAVED_RATE_RUNS)/seed_$(seed).log) \
	  > $(INTERLEAVED_RATE_BUILD)/summary.txt; status=$$?; cat $(INTERLEAVED_RATE_BUILD)/summary.txt; exit $$status

# edited copies of the seed 1 log, and pending files and documents made for the case from the logs of seeds 1 to 3
INTERLEAVED_RATE_SELFTEST = $(INTERLEAVED_RATE_BUILD)/selftest
INTERLEAVED_RATE_LOG = $(INTERLEAVED_RATE_RUNS)/seed_1.log
INTERLEAVED_RATE_THREE = $(foreach seed,1 2 3,--seed $(seed) $(INTERLEAVED_RATE_RUNS)/seed_$(seed).log)
INTERLEAVED_RATE_KEY = vru:goals:bench_depth_pixels_per_clock_interleaved
interleaved-rate-selftest:
	test -f $(INTERLEAVED_RATE_RUNS)/seed_1.log && test -f $(INTERLEAVED_RATE_RUNS)/seed_2.log && \
	  test -f $(INTERLEAVED_RATE_RUNS)/seed_3.log
	rm -rf $(INTERLEAVED_RATE_SELFTEST) && mkdir -p $(INTERLEAVED_RATE_SELFTEST)
	grep -v '^FIGURE depth_pixels_per_clock_interleaved ' $(INTERLEAVED_RATE_LOG) > $(INTERLEAVED_RATE_SELFTEST)/no_figure.log
	$(INTERLEAVED_RATE_SUMMARY) --goal 0 --seed 1 $(INTERLEAVED_RATE_SELFTEST)/no_figure.log \
	  2> $(INTERLEAVED_RATE_SELFTEST)/no_figure.txt; test $$? -eq 2
	grep -q 'prints no FIGURE depth_pixels_per_clock_interleaved' $(INTERLEAVED_RATE_SELFTEST)/no_figure.txt

	sed 's/^BENCH PASS$$/BENCH FAIL 1 errors/' $(INTERLEAVED_RATE_LOG) > $(INTERLEAVED_RATE_SELFTEST)/failed.log
	$(INTERLEAVED_RATE_SUMMARY) --goal 0 --seed 1 $(INTERLEAVED_RATE_LOG) --seed 2 $(INTERLEAVED_RATE_SELFTEST)/failed.log \
	  2> $(INTERLEAVED_RATE_SELFTEST)/failed.txt; test $$? -eq 2
	grep -q 'failed.log: no BENCH PASS' $(INTERLEAVED_RATE_SELFTEST)/failed.txt

	$(INTERLEAVED_RATE_SUMMARY) --goal 0 $(INTERLEAVED_RATE_THREE) > $(INTERLEAVED_RATE_SELFTEST)/low_goal.txt
	grep -q '^PASS ' $(INTERLEAVED_RATE_SELFTEST)/low_goal.txt
	$(INTERLEAVED_RATE_SUMMARY) --goal 1000 $(INTERLEAVED_RATE_THREE) > $(INTERLEAVED_RATE_SELFTEST)/high_goal.txt; \
	  test $$? -eq 1
	grep -q 'SHORT$$' $(INTERLEAVED_RATE_SELFTEST)/high_goal.txt
	grep -q '^FAIL ' $(INTERLEAVED_RATE_SELFTEST)/high_goal.txt

	# the median of three seeds is the middle one, which the table must also hold
	sed -n 's/^STATED  \(.*\) to \(.*\), median \(.*\), over seeds 1 to 3; .*/\1 \2 \3/p' $(INTERLEAVED_RATE_SELFTEST)/high_goal.txt \
	  > $(INTERLEAVED_RATE_SELFTEST)/stated && read low high median < $(INTERLEAVED_RATE_SELFTEST)/stated && \
	  test -n "$$median" && test $$(awk '$$1 ~ /^[123]$$/ {print $$2}' $(INTERLEAVED_RATE_SELFTEST)/high_goal.txt | sort -n | sed -n 2p) = $$median && \
	  printf '%s  %s to %s pixels a clock, median %s, over seeds 1 to 3 of the self-test\n' \
	    $(INTERLEAVED_RATE_KEY) $$low $$high $$median > $(INTERLEAVED_RATE_SELFTEST)/pending_open && \
	  printf 'The rate is %s to %s pixels\na clock, median %s, over seeds 1\nto 3.\n' $$low $$high $$median \
	    > $(INTERLEAVED_RATE_SELFTEST)/doc_open.rst && \
	  printf '%s  %s to %s pixels a clock, median 99.99, over seeds 1 to 3\n' \
	    $(INTERLEAVED_RATE_KEY) $$low $$high > $(INTERLEAVED_RATE_SELFTEST)/pending_median && \
	  printf '%s  %s to %s pixels a clock, median %s, over seeds 1 to 8\n' \
	    $(INTERLEAVED_RATE_KEY) $$low $$high $$median > $(INTERLEAVED_RATE_SELFTEST)/pending_seeds && \
	  printf 'The rate is %s to %s pixels a clock, median %s0, over seeds 1 to 3.\n' $$low $$high $$median \
	    > $(INTERLEAVED_RATE_SELFTEST)/doc_stale.rst
	printf '%s  99.99 pixels a clock on an older run\n' $(INTERLEAVED_RATE_KEY) > $(INTERLEAVED_RATE_SELFTEST)/pending_stale
	printf 'masked_rate_random  50.79 to 52.52 pixels a clock\n' > $(INTERLEAVED_RATE_SELFTEST)/pending_none
	$(INTERLEAVED_RATE_SUMMARY) --goal 1000 --pending $(INTERLEAVED_RATE_SELFTEST)/pending_open \
	  --state $(INTERLEAVED_RATE_SELFTEST)/doc_open.rst $(INTERLEAVED_RATE_THREE) > $(INTERLEAVED_RATE_SELFTEST)/open.txt
	grep -q '^OPEN  $(INTERLEAVED_RATE_KEY): .*, pending with these figures, stated in 1 document$$' $(INTERLEAVED_RATE_SELFTEST)/open.txt
	$(INTERLEAVED_RATE_SUMMARY) --goal 1000 --pending $(INTERLEAVED_RATE_SELFTEST)/pending_open \
	  --state $(INTERLEAVED_RATE_SELFTEST)/doc_stale.rst $(INTERLEAVED_RATE_THREE) > $(INTERLEAVED_RATE_SELFTEST)/doc.txt; \
	  test $$? -eq 1
	grep -q '^FAIL  $(INTERLEAVED_RATE_KEY): .*doc_stale.rst does not state median' $(INTERLEAVED_RATE_SELFTEST)/doc.txt
	$(INTERLEAVED_RATE_SUMMARY) --goal 1000 --pending $(INTERLEAVED_RATE_SELFTEST)/pending_open \
	  --state $(INTERLEAVED_RATE_SELFTEST)/missing.rst $(INTERLEAVED_RATE_THREE) 2> $(INTERLEAVED_RATE_SELFTEST)/missing.txt; \
	  test $$? -eq 2
	grep -q "can't read .*missing.rst" $(INTERLEAVED_RATE_SELFTEST)/missing.txt
	for case in median seeds stale; do \
	  $(INTERLEAVED_RATE_SUMMARY) --goal 1000 --pending $(INTERLEAVED_RATE_SELFTEST)/pending_$$case $(INTERLEAVED_RATE_THREE) \
	    > $(INTERLEAVED_RATE_SELFTEST)/$$case.txt; test $$? -eq 1 || exit 1; \
	  grep -q '^FAIL  $(INTERLEAVED_RATE_KEY): .*its pending row does not give' $(INTERLEAVED_RATE_SELFTEST)/$$case.txt || exit 1; \
	done
	grep -q 'does not give median' $(INTERLEAVED_RATE_SELFTEST)/median.txt
	grep -q 'does not give seeds 1 to 3$$' $(INTERLEAVED_RATE_SELFTEST)/seeds.txt
	$(INTERLEAVED_RATE_SUMMARY) --goal 1000 --pending $(INTERLEAVED_RATE_SELFTEST)/pending_none $(INTERLEAVED_RATE_THREE) \
	  > $(INTERLEAVED_RATE_SELFTEST)/none.txt; test $$? -eq 1
	grep -q '^FAIL  $(INTERLEAVED_RATE_KEY): .*and no pending row' $(INTERLEAVED_RATE_SELFTEST)/none.txt
	$(INTERLEAVED_RATE_SUMMARY) --goal 0 --pending $(INTERLEAVED_RATE_SELFTEST)/pending_open $(INTERLEAVED_RATE_THREE) \
	  > $(INTERLEAVED_RATE_SELFTEST)/met.txt; test $$? -eq 1
	grep -q '^FAIL  $(INTERLEAVED_RATE_KEY): .*must go' $(INTERLEAVED_RATE_SELFTEST)/met.txt
	@echo "interleaved-rate-selftest: a log without its figure, a failed run and a missing document stopped the summary, a goal above the rate failed it, and a short rate was open only under a row and in documents giving its lowest, median and highest figures over its seeds, failing under a row with another median, other seeds or an older figure, with a document giving another median, and with no row, and a met rate failed under a row"
