# flat timing of the routed top with the routed slice in all eight places
ifndef LAYOUT_RUN
include tools/tools.mk
endif

FLAT_BUILD ?= build/flat
FLAT_CORES = 8
FLAT_TOP_NETLIST = $(VRU_BUILD)/final.v
FLAT_TOP_SPEF = $(VRU_BUILD)/final.spef
FLAT_SLICE_RESULTS = $(patsubst $(CURDIR)/%,%,$(SLICE_SPARE_RESULTS))
FLAT_SLICE_NETLIST = $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF = $(FLAT_SLICE_RESULTS)/6_final.spef

# the slice adds SLVT to the top's LVT, and the macros have a typical view only, read at both corners
FLAT_SLOW_LIBS = $(sort $(VRU_LIBS) $(SLICE_SLOW_LIBS)) $(SLICE_MACRO_LIBS)
FLAT_FAST_LIBS = $(sort $(VRU_FAST_LIBS) $(SLICE_FAST_LIBS)) $(SLICE_MACRO_LIBS)
FLAT_MACROS = $(basename $(notdir $(SLICE_MACRO_LIBS)))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(VRU_SDC) \
  $(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS)

# the slice's port registers as its layout finds them
FLAT_PORT_SKIP = $(shell sed -n 's/^export PORT_REGISTER_SKIP = //p' flow/vru_slice/config.mk)
FLAT_PORT_CELLS = $(shell sed -n 's/^export PORT_REGISTER_CELLS = //p' flow/vru_slice/config.mk)

# clock limits, in ps
FLAT_INSERTION = 650
FLAT_SLICE_SKEW = 60
FLAT_CROSS_SKEW = 120
FLAT_STATION_TARGET = 25
FLAT_MACRO_PINS = 34
FLAT_STATIONS = ^u_spine\.g_pair\[(\d+)\]\.u_(bcast_station|sur_station|p2_station)\.

FLAT_SLICES = 8
FLAT_SESSIONS = slow_func slow_shift fast_func fast_shift
FLAT_CHECK = python3 flow/flat/check_flat.py --inputs $(FLAT_BUILD)/inputs.txt

.PHONY: flat-timing clock-report clock-report-selftest flat-inputs

# the layouts are no prerequisites, so that these targets never start a layout flow; the list of their checksums
# is rewritten only when one of them changes, and the sessions follow it
$(FLAT_BUILD)/inputs.txt: flat-inputs
	@mkdir -p $(@D)
	@for file in $(FLAT_INPUTS); do test -f $$file || { echo "flat timing: no $$file" >&2; exit 1; }; done
	@md5sum $(sort $(FLAT_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT_BUILD)/%/summary.txt: $(FLAT_BUILD)/inputs.txt flow/flat/timing.tcl flow/vru_slice/config.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo flat timing: $*
	@FLAT_CORNER=$(firstword $(subst _, ,$*)) SIGNOFF_MODE=$(lastword $(subst _, ,$*)) \
	  FLAT_LIBS="$(if $(filter slow_%,$*),$(FLAT_SLOW_LIBS),$(FLAT_FAST_LIBS))" \
	  FLAT_CLOCKS=$(if $(filter %_func,$*),1,0) FLAT_OUT=$(@D) FLAT_TOP=vru FLAT_SLICE=vru_slice \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(VRU_SDC) \
	  FLAT_MACROS="$(FLAT_MACROS)" FLAT_PORT_SKIP="$(FLAT_PORT_SKIP)" FLAT_PORT_CELLS="$(FLAT_PORT_CELLS)" \
	  FLAT_PHYSICAL_CELLS="DECAP* FILLER* TAPCELL*" FLAT_STATIONS='$(FLAT_STATIONS)' \
	  $(LAYOUT_RUN) -threads $(FLAT_CORES) flow/flat/timing.tcl > $(@D)/log.txt 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/log.txt; exit 1; }

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session)/summary.txt)
	$(FLAT_CHECK) timing --slices $(FLAT_SLICES) --report $(FLAT_BUILD)/flat_timing.txt \
	  $(foreach session,$(FLAT_SESSIONS),--session $(FLAT_BUILD)/$(session))

FLAT_CLOCK_CHECK = $(FLAT_CHECK) clocks --slices $(FLAT_SLICES) --insertion $(FLAT_INSERTION) --slice-skew $(FLAT_SLICE_SKEW) \
  --cross-skew $(FLAT_CROSS_SKEW) --station-target $(FLAT_STATION_TARGET) --macro-pins $(FLAT_MACRO_PINS) \
  --macros "$(FLAT_MACROS)" --stations '$(FLAT_STATIONS)'

clock-report: $(FLAT_BUILD)/slow_func/summary.txt $(FLAT_BUILD)/fast_func/summary.txt
	$(FLAT_CLOCK_CHECK) --slow $(FLAT_BUILD)/slow_func --fast $(FLAT_BUILD)/fast_func \
	  --report $(FLAT_BUILD)/clock_report.txt

# both checks must refuse doctored copies of the sessions: one register of slice 3 clocked 100 ps late, an arrival
# table cut short, a hold slack of -3 ps, and a timing summary without its hold figure
FLAT_SELFTEST = $(FLAT_BUILD)/selftest
clock-report-selftest: $(FLAT_BUILD)/slow_func/summary.txt $(FLAT_BUILD)/fast_func/summary.txt
	rm -rf $(FLAT_SELFTEST)
	for case in late cut hold; do \
	  mkdir -p $(FLAT_SELFTEST)/$$case && cp -r $(FLAT_BUILD)/slow_func $(FLAT_BUILD)/fast_func $(FLAT_SELFTEST)/$$case; \
	done

	awk -F '\t' -v OFS='\t' '!done && $$1 ~ /^g_slice\[3\].*_DFF/ && $$2 !~ /^fake/ \
	  { $$3 += 100; $$4 += 100; print $$1 > "$(FLAT_SELFTEST)/late/pin.txt"; done = 1 } { print }' \
	  $(FLAT_BUILD)/slow_func/arrivals.tsv > $(FLAT_SELFTEST)/late/slow_func/arrivals.tsv
	$(FLAT_CLOCK_CHECK) --slow $(FLAT_SELFTEST)/late/slow_func --fast $(FLAT_SELFTEST)/late/fast_func \
	  --report $(FLAT_SELFTEST)/late/report.txt > /dev/null; test $$? -eq 1
	grep '^MISS' $(FLAT_SELFTEST)/late/report.txt | grep -F -f $(FLAT_SELFTEST)/late/pin.txt

	head -c 100000 $(FLAT_BUILD)/fast_func/arrivals.tsv > $(FLAT_SELFTEST)/cut/fast_func/arrivals.tsv
	$(FLAT_CLOCK_CHECK) --slow $(FLAT_SELFTEST)/cut/slow_func --fast $(FLAT_SELFTEST)/cut/fast_func \
	  --report $(FLAT_SELFTEST)/cut/report.txt; test $$? -eq 2

	sed 's/^wns_min .*/wns_min -3.0/' $(FLAT_BUILD)/fast_func/summary.txt > $(FLAT_SELFTEST)/hold/fast_func/summary.txt
	$(FLAT_CHECK) timing --slices $(FLAT_SLICES) --report $(FLAT_SELFTEST)/hold/timing.txt \
	  --session $(FLAT_SELFTEST)/hold/slow_func --session $(FLAT_SELFTEST)/hold/fast_func > /dev/null; test $$? -eq 1
	grep '^MISS hold fast func' $(FLAT_SELFTEST)/hold/timing.txt

	grep -v '^wns_min' $(FLAT_BUILD)/slow_func/summary.txt > $(FLAT_SELFTEST)/cut/slow_func/summary.txt
	$(FLAT_CHECK) timing --slices $(FLAT_SLICES) --report $(FLAT_SELFTEST)/cut/timing.txt \
	  --session $(FLAT_SELFTEST)/cut/slow_func --session $(FLAT_SELFTEST)/cut/fast_func; test $$? -eq 2
	@echo "clock-report-selftest: the doctored inputs were refused"

# timing of scan_en at SS and FF, flat, for the integration notes: a report, not a check
.PHONY: scan-enable-timing
scan-enable-timing: $(FLAT_BUILD)/scan_enable_slow.txt $(FLAT_BUILD)/scan_enable_fast.txt
	cat $^

$(FLAT_BUILD)/scan_enable_%.txt: $(FLAT_BUILD)/inputs.txt flow/flat/scan_enable.tcl
	@mkdir -p $(@D)
	@FLAT_CORNER=$* SIGNOFF_MODE=func FLAT_LIBS="$(if $(filter slow,$*),$(FLAT_SLOW_LIBS),$(FLAT_FAST_LIBS))" \
	  FLAT_OUT=$@ FLAT_TOP=vru FLAT_SLICE=vru_slice FLAT_SLICES=$(FLAT_SLICES) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(VRU_SDC) \
	  $(LAYOUT_RUN) -threads 4 flow/flat/scan_enable.tcl > $(@D)/scan_enable_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/scan_enable_$*.log; exit 1; }

# crosstalk bound: flat timing on chip variation with every SPEF read for late paths with the coupling counted twice
# and for early paths with it left out, the port budgets kept at their plain reference; on any top and slice
# (CROSSTALK_TOP_BUILD holds final.v, final.spef and final.def, CROSSTALK_SLICE_RESULTS 6_final.v, 6_final.spef and
# 6_final.def)
CROSSTALK_TOP_BUILD ?= $(VRU_BUILD)
CROSSTALK_TOP_DATABASE ?= $(CROSSTALK_TOP_BUILD)/final.odb
CROSSTALK_TOP_NETLIST ?= $(CROSSTALK_TOP_BUILD)/final.v
CROSSTALK_TOP_SPEF ?= $(CROSSTALK_TOP_BUILD)/final.spef
CROSSTALK_TOP_DEF ?= $(CROSSTALK_TOP_BUILD)/final.def
CROSSTALK_SLICE_RESULTS ?= $(FLAT_SLICE_RESULTS)
CROSSTALK_SLICE_NETLIST ?= $(CROSSTALK_SLICE_RESULTS)/6_final.v
CROSSTALK_SLICE_SPEF ?= $(CROSSTALK_SLICE_RESULTS)/6_final.spef
CROSSTALK_SLICE_DEF ?= $(CROSSTALK_SLICE_RESULTS)/6_final.def
CROSSTALK_BUILD ?= build/crosstalk/$(notdir $(CROSSTALK_TOP_BUILD))
CROSSTALK_CORES = 4
CROSSTALK_LATE_FACTOR ?= 2
CROSSTALK_EARLY_FACTOR ?= 0
CROSSTALK_FLOPS = SDF* DFF*
CROSSTALK_LATCHES = DLL* DHL*
CROSSTALK_GATES = ICG*

# plain flat timing of the same layouts, whose port budgets' reference the bound must keep (optional)
CROSSTALK_PLAIN ?=

# the slow func session is also read with each factor alone, to show that the timer keeps both sides apart
CROSSTALK_SESSIONS = $(foreach session,$(FLAT_SESSIONS) probe_late probe_early,$(CROSSTALK_BUILD)/$(session)/summary.txt)

# the database is not timed, and is listed so that the record names the top; the DEFs name the supply nets
CROSSTALK_INPUTS = $(CROSSTALK_TOP_DATABASE) $(CROSSTALK_TOP_NETLIST) $(CROSSTALK_TOP_SPEF) $(CROSSTALK_TOP_DEF) \
  $(CROSSTALK_SLICE_NETLIST) $(CROSSTALK_SLICE_SPEF) $(CROSSTALK_SLICE_DEF) $(VRU_SDC) $(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS)

# a supply is quiet, so its couplings are put to ground in a copy of each SPEF and count once in both reads
CROSSTALK_GROUNDED = $(CROSSTALK_BUILD)/grounded
CROSSTALK_GROUNDED_TOP_SPEF = $(CROSSTALK_GROUNDED)/top.spef
CROSSTALK_GROUNDED_SLICE_SPEF = $(CROSSTALK_GROUNDED)/slice.spef

# options of the self-test alone, never set on the command line of a run that is judged: a file with a driver pin, an
# end pin and a late delay for one net arc; the setup slack in ps that a session's station branch is annotated to;
# a clock leaf whose register arrivals a session writes
CROSSTALK_ANNOTATION =
CROSSTALK_ANNOTATE_SLACK =
CROSSTALK_LEAF =

.PHONY: crosstalk-bound crosstalk-judge crosstalk-bound-selftest crosstalk-inputs

$(CROSSTALK_BUILD)/inputs.txt: crosstalk-inputs
	@mkdir -p $(@D)
	@for file in $(CROSSTALK_INPUTS); do test -f $$file || { echo "crosstalk bound: no $$file" >&2; exit 1; }; done
	@md5sum $(sort $(CROSSTALK_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CROSSTALK_GROUNDED)/%.spef: $(CROSSTALK_BUILD)/inputs.txt flow/flat/spef_coupling.py
	@mkdir -p $(@D)
	@echo crosstalk bound: couplings of the $* to a supply put to ground
	@python3 flow/flat/spef_coupling.py --ground supply --def $(CROSSTALK_$(call uc,$*)_DEF) \
	  $(CROSSTALK_$(call uc,$*)_SPEF) $@ --count $(@:.spef=.txt)

crosstalk_session = \
  FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) CROSSTALK_LATE_FACTOR=$(3) CROSSTALK_EARLY_FACTOR=$(4) \
  FLAT_LIBS="$(if $(filter slow,$(1)),$(FLAT_SLOW_LIBS),$(FLAT_FAST_LIBS))" \
  FLAT_CLOCKS=0 FLAT_OUT=$(@D) FLAT_TOP=vru FLAT_SLICE=vru_slice \
  FLAT_TOP_NETLIST=$(CROSSTALK_TOP_NETLIST) FLAT_TOP_SPEF=$(CROSSTALK_GROUNDED_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(CROSSTALK_SLICE_NETLIST) FLAT_SLICE_SPEF=$(CROSSTALK_GROUNDED_SLICE_SPEF) FLAT_SDC=$(VRU_SDC) \
  FLAT_MACROS="$(FLAT_MACROS)" FLAT_PORT_SKIP="$(FLAT_PORT_SKIP)" FLAT_PORT_CELLS="$(FLAT_PORT_CELLS)" \
  FLAT_PHYSICAL_CELLS="DECAP* FILLER* TAPCELL*" FLAT_STATIONS='$(FLAT_STATIONS)' \
  CROSSTALK_FLOPS="$(CROSSTALK_FLOPS)" CROSSTALK_LATCHES="$(CROSSTALK_LATCHES)" CROSSTALK_GATES="$(CROSSTALK_GATES)" \
  CROSSTALK_ANNOTATION=$(CROSSTALK_ANNOTATION) CROSSTALK_ANNOTATE_SLACK=$(CROSSTALK_ANNOTATE_SLACK) \
  CROSSTALK_LEAF=$(CROSSTALK_LEAF) \
  $(5) $(LAYOUT_RUN) -threads $(CROSSTALK_CORES) $(or $(6),flow/flat/crosstalk.tcl) > $(@D)/log.txt 2>&1 \
  || { rm -f $@; tail -20 $(@D)/log.txt; exit 1; }

CROSSTALK_SCRIPTS = flow/flat/crosstalk.tcl flow/flat/timing.tcl flow/vru_slice/config.mk \
  $(CROSSTALK_GROUNDED_TOP_SPEF) $(CROSSTALK_GROUNDED_SLICE_SPEF)

$(CROSSTALK_BUILD)/%/summary.txt: $(CROSSTALK_BUILD)/inputs.txt $(CROSSTALK_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo crosstalk bound: $*
	@$(call crosstalk_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(CROSSTALK_LATE_FACTOR),$(CROSSTALK_EARLY_FACTOR))

$(CROSSTALK_BUILD)/probe_%/summary.txt: $(CROSSTALK_BUILD)/slow_func/summary.txt $(CROSSTALK_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo crosstalk bound: slow func, coupling $* alone
	@$(call crosstalk_session,slow,func,$(CROSSTALK_$(call uc,$*)_FACTOR),$(CROSSTALK_$(call uc,$*)_FACTOR),CROSSTALK_PROBE=$<)

uc = $(subst early,EARLY,$(subst late,LATE,$(subst top,TOP,$(subst slice,SLICE,$(1)))))

# each failing end is classed from the start that its session lists, and a class that misses is open while its row
# crosstalk_KEY_CHECK stands in the pending file
CROSSTALK_RULES ?= flow/flat/crosstalk_classes.tsv
CROSSTALK_PENDING ?= signoff/pending
CROSSTALK_JUDGE = python3 flow/flat/check_bound.py --inputs $(CROSSTALK_BUILD)/inputs.txt \
  --slices $(FLAT_SLICES) --late $(CROSSTALK_LATE_FACTOR) --early $(CROSSTALK_EARLY_FACTOR) \
  --flops "$(CROSSTALK_FLOPS)" --latches "$(CROSSTALK_LATCHES)" --gates "$(CROSSTALK_GATES)" --macros "$(FLAT_MACROS)" \
  $(foreach session,$(FLAT_SESSIONS),--session $(CROSSTALK_BUILD)/$(session)) \
  --probe-late $(CROSSTALK_BUILD)/probe_late --probe-early $(CROSSTALK_BUILD)/probe_early \
  --rules $(CROSSTALK_RULES) --pending $(CROSSTALK_PENDING) \
  --grounded $(CROSSTALK_GROUNDED)/top.txt --grounded $(CROSSTALK_GROUNDED)/slice.txt \
  $(if $(CROSSTALK_ANNOTATION),--annotation "$$(cat $(CROSSTALK_ANNOTATION))") \
  $(if $(CROSSTALK_PLAIN),--plain $(CROSSTALK_PLAIN)) --report $(CROSSTALK_BUILD)/crosstalk_bound.txt

# a miss in a class without a pending row fails, as do an end in no class, a row under which nothing misses, and a
# session that can't be read or was timed otherwise
crosstalk-bound: $(CROSSTALK_SESSIONS)
	$(CROSSTALK_JUDGE)

# the sessions as they stand, judged again
crosstalk-judge:
	$(CROSSTALK_JUDGE)

# every failing end in a class with its cause, each class's worst end compared with plain flat timing; an end without
# a class fails
CROSSTALK_CLASSES = python3 flow/flat/crosstalk_classes.py --rules flow/flat/crosstalk_classes.tsv \
  $(foreach session,$(FLAT_SESSIONS),--session $(CROSSTALK_BUILD)/$(session)) --ends $(CROSSTALK_BUILD)/classes/ends.txt
CROSSTALK_CLASS_SCRIPTS = flow/flat/crosstalk_classes.py flow/flat/crosstalk_classes.tsv flow/flat/ends.tcl

.PHONY: crosstalk-classes
crosstalk-classes: $(foreach run,bound plain,$(foreach session,$(FLAT_SESSIONS),$(CROSSTALK_BUILD)/classes/$(run)_$(session)/ends.tsv))
	$(CROSSTALK_CLASSES) --paths $(CROSSTALK_BUILD)/classes --report $(CROSSTALK_BUILD)/classes/classes.txt

$(CROSSTALK_BUILD)/classes/ends.txt: $(CROSSTALK_SESSIONS) $(CROSSTALK_CLASS_SCRIPTS)
	@mkdir -p $(@D)
	@$(CROSSTALK_CLASSES) --report $(@D)/first.txt > /dev/null || { cat $(@D)/first.txt; rm -f $@; exit 1; }

$(CROSSTALK_BUILD)/classes/bound_%/ends.tsv: $(CROSSTALK_BUILD)/classes/ends.txt $(CROSSTALK_SCRIPTS) $(CROSSTALK_CLASS_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo crosstalk classes: paths of the bound, $*
	@$(call crosstalk_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(CROSSTALK_LATE_FACTOR),$(CROSSTALK_EARLY_FACTOR),ENDS_SCRIPT=crosstalk.tcl ENDS_LIST=$< ENDS_SESSION=$*,flow/flat/ends.tcl)

$(CROSSTALK_BUILD)/classes/plain_%/ends.tsv: $(CROSSTALK_BUILD)/classes/ends.txt $(CROSSTALK_SCRIPTS) $(CROSSTALK_CLASS_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo crosstalk classes: paths of plain flat timing, $*
	@$(call crosstalk_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),1,1,ENDS_SCRIPT=timing.tcl ENDS_LIST=$< ENDS_SESSION=$*,flow/flat/ends.tcl)

# the bound must fail on a setup miss, a hold miss, a clock branch that only the split catches, a summary cut short and
# inputs that it can't read, must count a coupling to a supply once in both reads, and its verdict must hold a class
# open under its pending row and fail it without one, on a row under which nothing misses and on an end in no class;
# the branch case couples two clock leaves of the given top, those of its tightest setup path between spine stations
# of different pairs in plain timing, in copies of the SPEFs whose other couplings are put to ground, and every session
# of the case gives that path's last net arc a fixed late delay that leaves it CROSSTALK_BRANCH_SLACK in plain timing,
# so that one factor on every net passes and the split fails at that path on any layout
CROSSTALK_SELFTEST = $(CROSSTALK_BUILD)/selftest
CROSSTALK_BRANCH_CAPACITANCE = 0.02
CROSSTALK_BRANCH_SLACK = 25
CROSSTALK_SUPPLY_CAPACITANCE = 0.02
CROSSTALK_BRANCH = $(MAKE) --no-print-directory CROSSTALK_PLAIN= CROSSTALK_TOP_BUILD=$(CROSSTALK_TOP_BUILD) \
  CROSSTALK_SLICE_NETLIST=$(CROSSTALK_SLICE_NETLIST) CROSSTALK_TOP_SPEF=$(CROSSTALK_SELFTEST)/top.spef \
  CROSSTALK_SLICE_SPEF=$(CROSSTALK_SELFTEST)/slice.spef CROSSTALK_PENDING=$(CROSSTALK_SELFTEST)/pending \
  CROSSTALK_ANNOTATION=$(CROSSTALK_SELFTEST)/annotation.txt
CROSSTALK_SELFTEST_JUDGE = $(MAKE) --no-print-directory crosstalk-judge CROSSTALK_PLAIN= \
  CROSSTALK_ANNOTATION=$(CROSSTALK_SELFTEST)/annotation.txt
CROSSTALK_SELFTEST_SINGLE = $(CROSSTALK_SELFTEST_JUDGE) CROSSTALK_LATE_FACTOR=1 CROSSTALK_EARLY_FACTOR=1
CROSSTALK_SUPPLY = $(MAKE) --no-print-directory CROSSTALK_PLAIN= CROSSTALK_TOP_BUILD=$(CROSSTALK_TOP_BUILD) \
  CROSSTALK_SLICE_NETLIST=$(CROSSTALK_SLICE_NETLIST) CROSSTALK_TOP_SPEF=$(CROSSTALK_SELFTEST)/supply.spef \
  CROSSTALK_SLICE_SPEF=$(CROSSTALK_SELFTEST)/slice.spef CROSSTALK_LEAF=$$(cut -d ' ' -f 2 $(CROSSTALK_SELFTEST)/branch.txt)
CROSSTALK_ROWS = python3 flow/flat/pending_rows.py --ends $(CROSSTALK_SELFTEST)/split/failing_ends.tsv

crosstalk_miss = printf '%s\n\nEndpoint  Required  Arrival  Slack\n%s (SDFHx1_ASAP7_75t_L) 700.00 703.00 -3.00 (VIOLATED)\n' \
  '$(1)' '$(2)' > $(3)/violations_$(4).txt; \
  printf 'end\tstart\tslack\tarrival\trequired\n%s\t%s\t-3.0\t703.0\t700.0\n' '$(2)' '$(5)' > $(3)/failing_$(4).tsv

.PHONY: crosstalk-bound-selftest
crosstalk-bound-selftest:
	rm -rf $(CROSSTALK_SELFTEST) && mkdir -p $(CROSSTALK_SELFTEST)
	grep -v '^crosstalk_' $(CROSSTALK_PENDING) > $(CROSSTALK_SELFTEST)/pending

	# the branch, from a session of the given layouts at one factor, which is plain timing, and the delay of its last
	# net arc that leaves it the case's slack there
	$(MAKE) --no-print-directory CROSSTALK_PLAIN= CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/query CROSSTALK_LATE_FACTOR=1 \
	  CROSSTALK_EARLY_FACTOR=1 CROSSTALK_ANNOTATE_SLACK=$(CROSSTALK_BRANCH_SLACK) $(CROSSTALK_SELFTEST)/query/slow_func/summary.txt
	sed -n 's/^station_branch //p' $(CROSSTALK_SELFTEST)/query/slow_func/summary.txt > $(CROSSTALK_SELFTEST)/branch.txt
	test $$(wc -w < $(CROSSTALK_SELFTEST)/branch.txt) -eq 5
	cut -d ' ' -f 5 $(CROSSTALK_SELFTEST)/branch.txt > $(CROSSTALK_SELFTEST)/branch_end.txt
	sed -n 's/^station_branch_annotation //p' $(CROSSTALK_SELFTEST)/query/slow_func/summary.txt \
	  | cut -d ' ' -f 1-3 > $(CROSSTALK_SELFTEST)/annotation.txt
	test $$(wc -w < $(CROSSTALK_SELFTEST)/annotation.txt) -eq 3
	cat $(CROSSTALK_SELFTEST)/branch.txt $(CROSSTALK_SELFTEST)/annotation.txt
	python3 flow/flat/spef_coupling.py $(CROSSTALK_SLICE_SPEF) $(CROSSTALK_SELFTEST)/slice.spef
	python3 flow/flat/spef_coupling.py $(CROSSTALK_TOP_SPEF) $(CROSSTALK_SELFTEST)/top.spef \
	  --couple $$(cut -d ' ' -f 2,3 $(CROSSTALK_SELFTEST)/branch.txt) --capacitance $(CROSSTALK_BRANCH_CAPACITANCE)

	# one factor on every net
	$(CROSSTALK_BRANCH) crosstalk-bound CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/single CROSSTALK_LATE_FACTOR=1 \
	  CROSSTALK_EARLY_FACTOR=1 > $(CROSSTALK_SELFTEST)/single.txt
	grep '^crosstalk bound met' $(CROSSTALK_SELFTEST)/single.txt
	! grep -F -f $(CROSSTALK_SELFTEST)/branch_end.txt $(CROSSTALK_SELFTEST)/single/slow_func/violations_max.txt

	# the split, whose miss at the branch's end fails without a pending row
	$(CROSSTALK_BRANCH) crosstalk-bound CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/split > $(CROSSTALK_SELFTEST)/split.txt; \
	  test $$? -ne 0
	grep -F -f $(CROSSTALK_SELFTEST)/branch_end.txt $(CROSSTALK_SELFTEST)/split/slow_func/violations_max.txt
	awk -F '\t' 'NR == FNR { end = $$0; next } $$1 == "slow func" && $$2 == "setup" && $$5 == end { print $$3 }' \
	  $(CROSSTALK_SELFTEST)/branch_end.txt $(CROSSTALK_SELFTEST)/split/failing_ends.tsv > $(CROSSTALK_SELFTEST)/branch_key.txt
	grep '^crosstalk_.*_setup$$' $(CROSSTALK_SELFTEST)/branch_key.txt
	grep -F "FAIL  setup  $$(cat $(CROSSTALK_SELFTEST)/branch_key.txt): " $(CROSSTALK_SELFTEST)/split.txt \
	  | grep -F 'and no pending row'
	grep '^crosstalk bound failed' $(CROSSTALK_SELFTEST)/split.txt

	# the split judged without the annotation that its sessions carry
	$(MAKE) --no-print-directory crosstalk-judge CROSSTALK_PLAIN= CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/split \
	  CROSSTALK_PENDING=$(CROSSTALK_SELFTEST)/pending 2> $(CROSSTALK_SELFTEST)/annotated.txt; test $$? -ne 0
	grep -F 'only the self-test may annotate' $(CROSSTALK_SELFTEST)/annotated.txt

	# the split again with a row for each class that misses
	cp $(CROSSTALK_SELFTEST)/pending $(CROSSTALK_SELFTEST)/pending_open
	awk -F '\t' 'NR > 1 && !seen[$$3]++ { print $$3 "  " $$4 " ps on the self-test coupling" }' \
	  $(CROSSTALK_SELFTEST)/split/failing_ends.tsv >> $(CROSSTALK_SELFTEST)/pending_open
	$(CROSSTALK_SELFTEST_JUDGE) CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/split \
	  CROSSTALK_PENDING=$(CROSSTALK_SELFTEST)/pending_open > $(CROSSTALK_SELFTEST)/open.txt
	grep -F "OPEN  setup  $$(cat $(CROSSTALK_SELFTEST)/branch_key.txt): " $(CROSSTALK_SELFTEST)/open.txt
	grep '^crosstalk bound open' $(CROSSTALK_SELFTEST)/open.txt

	# a row without a best figure
	sed "s/^\($$(cat $(CROSSTALK_SELFTEST)/branch_key.txt)\) .*/\1  open/" $(CROSSTALK_SELFTEST)/pending_open \
	  > $(CROSSTALK_SELFTEST)/pending_figure
	$(CROSSTALK_SELFTEST_JUDGE) CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/split \
	  CROSSTALK_PENDING=$(CROSSTALK_SELFTEST)/pending_figure > $(CROSSTALK_SELFTEST)/figure.txt; test $$? -ne 0
	grep -F "FAIL  setup  $$(cat $(CROSSTALK_SELFTEST)/branch_key.txt): " $(CROSSTALK_SELFTEST)/figure.txt \
	  | grep -F 'gives no best figure'

	# the rows' figures refreshed from the split: stale figures are rewritten to the verdict's, and a class without a
	# row, a row without a miss and a row without a figure clause are refused
	cp $(CROSSTALK_SELFTEST)/pending $(CROSSTALK_SELFTEST)/rows
	awk -F '\t' 'NR > 1 && !seen[$$3]++ { print $$3 "  " $$2 " under the crosstalk bound: best -1.00 ps at 1 end, worst at" \
	  " nowhere, in the layout of this commit (make crosstalk-bound); cause kept" }' \
	  $(CROSSTALK_SELFTEST)/split/failing_ends.tsv >> $(CROSSTALK_SELFTEST)/rows
	$(CROSSTALK_ROWS) --pending $(CROSSTALK_SELFTEST)/rows --write > $(CROSSTALK_SELFTEST)/rows.txt
	! grep -F 'worst at nowhere' $(CROSSTALK_SELFTEST)/rows
	test $$(grep -c 'cause kept$$' $(CROSSTALK_SELFTEST)/rows) -eq $$(grep -c '^crosstalk_' $(CROSSTALK_SELFTEST)/rows)
	sed -n "s/^OPEN  setup  $$(cat $(CROSSTALK_SELFTEST)/branch_key.txt): \([0-9]*\) ends\{0,1\}, worst \(\S*\) ps at \(\S*\) .*/best \2 ps at \1 end/p" \
	  $(CROSSTALK_SELFTEST)/open.txt > $(CROSSTALK_SELFTEST)/rows_figure.txt
	test -s $(CROSSTALK_SELFTEST)/rows_figure.txt
	grep "^$$(cat $(CROSSTALK_SELFTEST)/branch_key.txt) " $(CROSSTALK_SELFTEST)/rows | grep -F -f $(CROSSTALK_SELFTEST)/rows_figure.txt
	grep -v "^$$(cat $(CROSSTALK_SELFTEST)/branch_key.txt) " $(CROSSTALK_SELFTEST)/rows > $(CROSSTALK_SELFTEST)/rows_missing
	$(CROSSTALK_ROWS) --pending $(CROSSTALK_SELFTEST)/rows_missing > $(CROSSTALK_SELFTEST)/rows_missing.txt; test $$? -eq 1
	grep -F "MISSING ROW $$(cat $(CROSSTALK_SELFTEST)/branch_key.txt): " $(CROSSTALK_SELFTEST)/rows_missing.txt
	cp $(CROSSTALK_SELFTEST)/rows $(CROSSTALK_SELFTEST)/rows_stale
	echo 'crosstalk_memory_gate_enables_setup  setup under the crosstalk bound: best -1.00 ps at 1 end, worst at nowhere, in the layout of this commit' \
	  >> $(CROSSTALK_SELFTEST)/rows_stale
	$(CROSSTALK_ROWS) --pending $(CROSSTALK_SELFTEST)/rows_stale > $(CROSSTALK_SELFTEST)/rows_stale.txt; test $$? -eq 1
	grep -F 'NO MISS crosstalk_memory_gate_enables_setup' $(CROSSTALK_SELFTEST)/rows_stale.txt
	sed "s/^\($$(cat $(CROSSTALK_SELFTEST)/branch_key.txt)\) .*/\1  open/" $(CROSSTALK_SELFTEST)/rows > $(CROSSTALK_SELFTEST)/rows_clause
	$(CROSSTALK_ROWS) --pending $(CROSSTALK_SELFTEST)/rows_clause 2> $(CROSSTALK_SELFTEST)/rows_clause.txt; test $$? -eq 2
	grep -F 'has no single figure clause' $(CROSSTALK_SELFTEST)/rows_clause.txt

	# the met sessions with the branch's row, under which nothing misses
	grep -F -f $(CROSSTALK_SELFTEST)/branch_key.txt $(CROSSTALK_SELFTEST)/pending_open > $(CROSSTALK_SELFTEST)/pending_stale
	cat $(CROSSTALK_SELFTEST)/pending >> $(CROSSTALK_SELFTEST)/pending_stale
	$(CROSSTALK_SELFTEST_SINGLE) CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/single \
	  CROSSTALK_PENDING=$(CROSSTALK_SELFTEST)/pending_stale > $(CROSSTALK_SELFTEST)/stale.txt; test $$? -ne 0
	grep -F "FAIL  setup  $$(cat $(CROSSTALK_SELFTEST)/branch_key.txt): no failing end, but a pending row, which must go" \
	  $(CROSSTALK_SELFTEST)/stale.txt

	# the split with one class left, which takes none of its ends
	grep -e '^#' -e '^memory_gate_enables' flow/flat/crosstalk_classes.tsv > $(CROSSTALK_SELFTEST)/classes.tsv
	$(CROSSTALK_SELFTEST_JUDGE) CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/split CROSSTALK_RULES=$(CROSSTALK_SELFTEST)/classes.tsv \
	  CROSSTALK_PENDING=$(CROSSTALK_SELFTEST)/pending_open > $(CROSSTALK_SELFTEST)/unclassed.txt; test $$? -ne 0
	grep -F 'FAIL  setup  no class: ' $(CROSSTALK_SELFTEST)/unclassed.txt
	grep '^  setup slow func ' $(CROSSTALK_SELFTEST)/unclassed.txt | grep -F -f $(CROSSTALK_SELFTEST)/branch_end.txt
	python3 flow/flat/crosstalk_classes.py --rules $(CROSSTALK_SELFTEST)/classes.tsv \
	  $(foreach session,$(FLAT_SESSIONS),--session $(CROSSTALK_SELFTEST)/split/$(session)) \
	  --report $(CROSSTALK_SELFTEST)/classes.txt > /dev/null; test $$? -eq 1
	grep -F 'UNCLASSED slow_func setup' $(CROSSTALK_SELFTEST)/classes.txt | grep -F -f $(CROSSTALK_SELFTEST)/branch_end.txt

	# a clock leaf of the branch coupled to a supply, in a copy whose other couplings are put to ground: both reads
	# must time its registers' clocks as plain timing does
	python3 flow/flat/spef_coupling.py $(CROSSTALK_TOP_SPEF) $(CROSSTALK_SELFTEST)/supply.spef \
	  --couple $$(cut -d ' ' -f 2 $(CROSSTALK_SELFTEST)/branch.txt) VSS --capacitance $(CROSSTALK_SUPPLY_CAPACITANCE)
	$(CROSSTALK_SUPPLY) CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/supply $(CROSSTALK_SELFTEST)/supply/slow_func/summary.txt
	$(CROSSTALK_SUPPLY) CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/supply_plain CROSSTALK_LATE_FACTOR=1 CROSSTALK_EARLY_FACTOR=1 \
	  $(CROSSTALK_SELFTEST)/supply_plain/slow_func/summary.txt
	grep '^supply_couplings 1$$' $(CROSSTALK_SELFTEST)/supply/grounded/top.txt
	python3 flow/flat/leaf_arrivals.py --plain $(CROSSTALK_SELFTEST)/supply_plain/slow_func \
	  --bound $(CROSSTALK_SELFTEST)/supply/slow_func > $(CROSSTALK_SELFTEST)/supply.txt
	tail -n 1 $(CROSSTALK_SELFTEST)/supply.txt

	# doctored copies of the met sessions: misses of -3 ps, and a summary cut short
	for case in setup hold cut; do \
	  mkdir -p $(CROSSTALK_SELFTEST)/$$case && cp -r $(CROSSTALK_SELFTEST)/single/* $(CROSSTALK_SELFTEST)/$$case || exit 1; \
	done
	$(call crosstalk_miss,max_delay/setup group clk,g_slice[3].u_slice/u_fifo.g_entry[0].stored[0]$$_DFF_P_/D,$(CROSSTALK_SELFTEST)/setup/slow_func,max,g_slice[3].u_slice/u_fifo.write_pointer[0]$$_DFF_P_/QN)
	sed -i 's/^wns_max .*/wns_max -3.0/' $(CROSSTALK_SELFTEST)/setup/slow_func/summary.txt
	$(CROSSTALK_SELFTEST_SINGLE) CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/setup CROSSTALK_PENDING=$(CROSSTALK_SELFTEST)/pending \
	  > $(CROSSTALK_SELFTEST)/setup.txt; test $$? -ne 0
	grep -F 'MISS setup slow func: WNS -3.00 ps at g_slice[3].u_slice/u_fifo.g_entry[0].stored[0]$$_DFF_P_/D, 1 ends (0 in the top, 1 in the slices)' \
	  $(CROSSTALK_SELFTEST)/setup.txt
	grep '^crosstalk bound failed' $(CROSSTALK_SELFTEST)/setup.txt

	$(call crosstalk_miss,min_delay/hold group clk,u_spine.u_link_decode.main_data[8]$$_DFFE_PP_/D,$(CROSSTALK_SELFTEST)/hold/fast_shift,min,pri_data[8])
	sed -i 's/^wns_min .*/wns_min -3.0/' $(CROSSTALK_SELFTEST)/hold/fast_shift/summary.txt
	$(call crosstalk_miss,min_delay/hold group clk,u_spine.u_link_decode.main_data[9]$$_DFFE_PP_/D,$(CROSSTALK_SELFTEST)/hold/slow_func,min,pri_data[9])
	sed -i 's/^wns_min .*/wns_min -3.0/' $(CROSSTALK_SELFTEST)/hold/slow_func/summary.txt
	$(CROSSTALK_SELFTEST_SINGLE) CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/hold CROSSTALK_PENDING=$(CROSSTALK_SELFTEST)/pending \
	  > $(CROSSTALK_SELFTEST)/hold.txt; test $$? -ne 0
	grep -F 'MISS hold fast shift: WNS -3.00 ps at u_spine.u_link_decode.main_data[8]$$_DFFE_PP_/D, 1 ends (1 in the top, 0 in the slices)' \
	  $(CROSSTALK_SELFTEST)/hold.txt
	grep -F 'MISS hold slow func: WNS -3.00 ps at u_spine.u_link_decode.main_data[9]$$_DFFE_PP_/D, 1 ends (1 in the top, 0 in the slices)' \
	  $(CROSSTALK_SELFTEST)/hold.txt
	grep -F 'FAIL  hold   crosstalk_main_data_hold: 2 ends, worst -3.00 ps at u_spine.u_link_decode.main_data[9]' \
	  $(CROSSTALK_SELFTEST)/hold.txt

	head -n 20 $(CROSSTALK_SELFTEST)/single/fast_func/summary.txt > $(CROSSTALK_SELFTEST)/cut/fast_func/summary.txt
	$(CROSSTALK_SELFTEST_SINGLE) CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/cut CROSSTALK_PENDING=$(CROSSTALK_SELFTEST)/pending \
	  2> $(CROSSTALK_SELFTEST)/cut.txt; test $$? -ne 0
	grep -F "crosstalk bound: can't judge: $(CROSSTALK_SELFTEST)/cut/fast_func/summary.txt: no" $(CROSSTALK_SELFTEST)/cut.txt

	# inputs that the bound can't read
	$(CROSSTALK_BRANCH) crosstalk-bound CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/missing \
	  CROSSTALK_TOP_SPEF=$(CROSSTALK_SELFTEST)/missing.spef 2> $(CROSSTALK_SELFTEST)/missing.txt; test $$? -ne 0
	grep -F 'crosstalk bound: no $(CROSSTALK_SELFTEST)/missing.spef' $(CROSSTALK_SELFTEST)/missing.txt

	head -c 30000000 $(CROSSTALK_SELFTEST)/slice.spef > $(CROSSTALK_SELFTEST)/broken.spef
	$(CROSSTALK_BRANCH) $(CROSSTALK_SELFTEST)/broken/slow_func/summary.txt CROSSTALK_BUILD=$(CROSSTALK_SELFTEST)/broken \
	  CROSSTALK_SLICE_SPEF=$(CROSSTALK_SELFTEST)/broken.spef 2> $(CROSSTALK_SELFTEST)/broken.txt; test $$? -ne 0
	test ! -f $(CROSSTALK_SELFTEST)/broken/slow_func/summary.txt
	grep -F 'spef coupling: $(CROSSTALK_SELFTEST)/broken.spef:' $(CROSSTALK_SELFTEST)/broken.txt
	@echo "crosstalk-bound-selftest: the bound passed one factor on every net and failed the split, the misses, the cut summary and the inputs it can't read, counted a supply coupling once in both reads, and refused an annotation that the judge was not given; its verdict held a class open under its row and failed it without one, on a row without a figure, on a row with no miss and on ends in no class, and the rows' figures were refreshed from the split"

# the figure clause of each crosstalk row refreshed from a run's failing ends, with the classes that miss without a
# row and the rows without a miss; CROSSTALK_WRITE_ROWS=1 rewrites the pending file
.PHONY: crosstalk-pending-rows
crosstalk-pending-rows:
	python3 flow/flat/pending_rows.py --ends $(CROSSTALK_BUILD)/failing_ends.tsv --pending $(CROSSTALK_PENDING) \
	  $(if $(CROSSTALK_WRITE_ROWS),--write)
