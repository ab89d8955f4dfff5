# flat timing of the routed top with the routed slice in all eight places
ifndef LAYOUT_RUN
include tools/tools.mk
endif

FLAT_BUILD ?= build/flat
FLAT_CORES = 8
FLAT_TOP_NETLIST = $(VRU_BUILD)/final.v
FLAT_TOP_SPEF = $(VRU_BUILD)/final.spef
FLAT_SLICE_RESULTS = $(patsubst $(CURDIR)/%,%,$(SLICE_RESULTS))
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
# (CROSSTALK_TOP_BUILD holds final.v and final.spef, CROSSTALK_SLICE_RESULTS 6_final.v and 6_final.spef)
CROSSTALK_TOP_BUILD ?= $(VRU_BUILD)
CROSSTALK_TOP_DATABASE ?= $(CROSSTALK_TOP_BUILD)/final.odb
CROSSTALK_TOP_NETLIST ?= $(CROSSTALK_TOP_BUILD)/final.v
CROSSTALK_TOP_SPEF ?= $(CROSSTALK_TOP_BUILD)/final.spef
CROSSTALK_SLICE_RESULTS ?= $(FLAT_SLICE_RESULTS)
CROSSTALK_SLICE_NETLIST ?= $(CROSSTALK_SLICE_RESULTS)/6_final.v
CROSSTALK_SLICE_SPEF ?= $(CROSSTALK_SLICE_RESULTS)/6_final.spef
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

# the database is not timed, and is listed so that the record names the top
CROSSTALK_INPUTS = $(CROSSTALK_TOP_DATABASE) $(CROSSTALK_TOP_NETLIST) $(CROSSTALK_TOP_SPEF) $(CROSSTALK_SLICE_NETLIST) \
  $(CROSSTALK_SLICE_SPEF) $(VRU_SDC) $(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS)

.PHONY: crosstalk-bound crosstalk-judge crosstalk-bound-selftest crosstalk-inputs

$(CROSSTALK_BUILD)/inputs.txt: crosstalk-inputs
	@mkdir -p $(@D)
	@for file in $(CROSSTALK_INPUTS); do test -f $$file || { echo "crosstalk bound: no $$file" >&2; exit 1; }; done
	@md5sum $(sort $(CROSSTALK_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

crosstalk_session = \
  FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) CROSSTALK_LATE_FACTOR=$(3) CROSSTALK_EARLY_FACTOR=$(4) \
  FLAT_LIBS="$(if $(filter slow,$(1)),$(FLAT_SLOW_LIBS),$(FLAT_FAST_LIBS))" \
  FLAT_CLOCKS=0 FLAT_OUT=$(@D) FLAT_TOP=vru FLAT_SLICE=vru_slice \
  FLAT_TOP_NETLIST=$(CROSSTALK_TOP_NETLIST) FLAT_TOP_SPEF=$(CROSSTALK_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(CROSSTALK_SLICE_NETLIST) FLAT_SLICE_SPEF=$(CROSSTALK_SLICE_SPEF) FLAT_SDC=$(VRU_SDC) \
  FLAT_MACROS="$(FLAT_MACROS)" FLAT_PORT_SKIP="$(FLAT_PORT_SKIP)" FLAT_PORT_CELLS="$(FLAT_PORT_CELLS)" \
  FLAT_PHYSICAL_CELLS="DECAP* FILLER* TAPCELL*" FLAT_STATIONS='$(FLAT_STATIONS)' \
  CROSSTALK_FLOPS="$(CROSSTALK_FLOPS)" CROSSTALK_LATCHES="$(CROSSTALK_LATCHES)" CROSSTALK_GATES="$(CROSSTALK_GATES)" \
  $(5) $(LAYOUT_RUN) -threads $(CROSSTALK_CORES) flow/flat/crosstalk.tcl > $(@D)/log.txt 2>&1 \
  || { rm -f $@; tail -20 $(@D)/log.txt; exit 1; }

CROSSTALK_SCRIPTS = flow/flat/crosstalk.tcl flow/flat/timing.tcl flow/vru_slice/config.mk

$(CROSSTALK_BUILD)/%/summary.txt: $(CROSSTALK_BUILD)/inputs.txt $(CROSSTALK_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo crosstalk bound: $*
	@$(call crosstalk_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(CROSSTALK_LATE_FACTOR),$(CROSSTALK_EARLY_FACTOR))

$(CROSSTALK_BUILD)/probe_%/summary.txt: $(CROSSTALK_BUILD)/slow_func/summary.txt $(CROSSTALK_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo crosstalk bound: slow func, coupling $* alone
	@$(call crosstalk_session,slow,func,$(CROSSTALK_$(call uc,$*)_FACTOR),$(CROSSTALK_$(call uc,$*)_FACTOR),CROSSTALK_PROBE=$<)

uc = $(subst early,EARLY,$(subst late,LATE,$(1)))

CROSSTALK_JUDGE = python3 flow/flat/check_bound.py --inputs $(CROSSTALK_BUILD)/inputs.txt \
  --slices $(FLAT_SLICES) --late $(CROSSTALK_LATE_FACTOR) --early $(CROSSTALK_EARLY_FACTOR) \
  --flops "$(CROSSTALK_FLOPS)" --latches "$(CROSSTALK_LATCHES)" --gates "$(CROSSTALK_GATES)" --macros "$(FLAT_MACROS)" \
  $(foreach session,$(FLAT_SESSIONS),--session $(CROSSTALK_BUILD)/$(session)) \
  --probe-late $(CROSSTALK_BUILD)/probe_late --probe-early $(CROSSTALK_BUILD)/probe_early \
  $(if $(CROSSTALK_PLAIN),--plain $(CROSSTALK_PLAIN)) --report $(CROSSTALK_BUILD)/crosstalk_bound.txt

# a miss at either level, in either mode, fails, as does a session that can't be read or was timed otherwise
crosstalk-bound: $(CROSSTALK_SESSIONS)
	$(CROSSTALK_JUDGE)

# the sessions as they stand, judged again
crosstalk-judge:
	$(CROSSTALK_JUDGE)
