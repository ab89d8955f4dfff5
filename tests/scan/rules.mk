# scan shift simulation of the routed slice and top

SCAN_BUILD = build/scan
SCAN_CHAINS = 8
SCAN_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SOURCES = rtl/vru_pkg.sv tests/cell_models.sv macros/fakeregfile_32x46.sv macros/fakeram_256x64.sv
SCAN_BENCH = tests/scan/scan_shift_tb.sv

# netlists of each level: the one that the level's faults are made in, and the blocks below it
# they are read as the layout left them and never rebuilt from here, and a missing one fails the check
SCAN_slice_NETLIST ?= $(SLICE_SPARE_RESULTS)/6_final.v
SCAN_slice_BLOCKS =
SCAN_slice_MODULE = vru_slice
SCAN_slice_DEFINES =
SCAN_top_NETLIST ?= $(VRU_BUILD)/final.v
SCAN_top_BLOCKS = $(SCAN_slice_NETLIST)
SCAN_top_MODULE = vru
SCAN_top_DEFINES = -DSCAN_SHIFT_TOP

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-selftest
scan-shift: scan-shift-slice scan-shift-top
.NOTPARALLEL: scan-shift

# chain description and cell models of a level
# the kit models the RVT cells alone, and the clock gate comes from its own model
define scan_prepare
	@for netlist in $(SCAN_$(1)_NETLIST) $(SCAN_$(1)_BLOCKS); do \
	  test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; \
	done
	@mkdir -p $(SCAN_BUILD)/$(1)
	python3 tests/scan/chains.py --top $(SCAN_$(1)_MODULE) --chains $(SCAN_CHAINS) \
	  --report $(SCAN_BUILD)/$(1)/chains.txt --include $(SCAN_BUILD)/$(1)/chains.svh \
	  $(SCAN_$(1)_NETLIST) $(SCAN_$(1)_BLOCKS)
	python3 tests/scan/cell_models.py --models $(SCAN_CELL_MODELS) --exclude ICGx1_ASAP7_75t_L DLLx1_ASAP7_75t_L \
	  --output $(SCAN_BUILD)/$(1)/cells.v $(SCAN_$(1)_NETLIST) $(SCAN_$(1)_BLOCKS)
endef

# $(1) level, $(2) netlists, $(3) log
scan_simulate = $(NETLIST_SIMULATE) scan_shift_tb $(SCAN_$(1)_DEFINES) -I $(SCAN_BUILD)/$(1) $(SCAN_SOURCES) \
  $(SCAN_BUILD)/$(1)/cells.v $(2) $(SCAN_BENCH) > $(3) 2>&1

# $(1) level
define scan_shift
	@start=$$(date +%s); \
	$(call scan_simulate,$(1),$(SCAN_$(1)_BLOCKS) $(SCAN_$(1)_NETLIST),$(SCAN_BUILD)/$(1)/sim.log) \
	  || { tail -n 30 $(SCAN_BUILD)/$(1)/sim.log; exit 1; }; \
	echo "scan shift of the $(1): $$(( $$(date +%s) - start )) s"
	@grep -E "^chain [0-9]+:" $(SCAN_BUILD)/$(1)/sim.log
	@grep "^PASS scan_shift" $(SCAN_BUILD)/$(1)/sim.log
endef

scan-shift-slice:
	$(call scan_prepare,slice)
	$(call scan_shift,slice)

scan-shift-top:
	$(call scan_prepare,top)
	$(call scan_shift,top)

# self-test: each fault is made in a copy of the netlist and checked against the intact netlist's chains, the top's
# in the spine's part of a chain, which follows the eight slices,
# and must end the simulation with a failure and the line given
SCAN_SELFTEST = $(SCAN_BUILD)/selftest

# $(1) name, $(2) level, $(3) fault, $(4) line that the bench must print
# a flop that captures in shift reads its functional input, which stays unknown from an unknown start in some
# netlists, so that fault may show as wrong bits or as an output that never becomes known
define scan_fault
	@mkdir -p $(SCAN_SELFTEST)/$(1)
	python3 tests/scan/break_chain.py --report $(SCAN_BUILD)/$(2)/chains.txt --netlist $(SCAN_$(2)_NETLIST) \
	  --output $(SCAN_SELFTEST)/$(1)/netlist.v $(3)
	@if $(call scan_simulate,$(2),$(SCAN_$(2)_BLOCKS) $(SCAN_SELFTEST)/$(1)/netlist.v,$(SCAN_SELFTEST)/$(1)/sim.log); \
	then echo "$(1): the shift check passed a damaged chain"; exit 1; fi
	@grep -q "^FAIL scan_shift" $(SCAN_SELFTEST)/$(1)/sim.log \
	  || { tail -n 30 $(SCAN_SELFTEST)/$(1)/sim.log; echo "$(1): the bench did not finish"; exit 1; }
	@grep -E -m 3 "$(4)" $(SCAN_SELFTEST)/$(1)/sim.log || { echo "$(1): no line matching $(4)"; exit 1; }
	@echo "$(1): caught"
endef

# $(1) name, $(2) change to the slice netlist, $(3) pass or fail, $(4) pattern of a line that the trace must print
# a flop on no chain stops the trace unless it is a spare flop, whose D, SI and SE are tied low
define scan_trace_case
	@mkdir -p $(SCAN_SELFTEST)/$(1)
	python3 tests/scan/break_chain.py --report $(SCAN_BUILD)/slice/chains.txt --netlist $(SCAN_slice_NETLIST) \
	  --output $(SCAN_SELFTEST)/$(1)/netlist.v $(2)
	@python3 tests/scan/chains.py --top vru_slice --chains $(SCAN_CHAINS) --report $(SCAN_SELFTEST)/$(1)/chains.txt \
	  --include $(SCAN_SELFTEST)/$(1)/chains.svh $(SCAN_SELFTEST)/$(1)/netlist.v > $(SCAN_SELFTEST)/$(1)/chains.log 2>&1; \
	status=$$?; cat $(SCAN_SELFTEST)/$(1)/chains.log; \
	if [ $(3) = pass ] && [ $$status -ne 0 ]; then echo "$(1): the chain trace failed"; exit 1; fi; \
	if [ $(3) = fail ] && [ $$status -eq 0 ]; then echo "$(1): the chain trace passed it"; exit 1; fi
	@grep -qE "$(4)" $(SCAN_SELFTEST)/$(1)/chains.log || { echo "$(1): no line matching $(4)"; exit 1; }
	@echo "$(1): as expected"
endef

scan-shift-selftest:
	$(call scan_prepare,slice)
	$(call scan_prepare,top)
	$(call scan_fault,slice_cut,slice,--cut 3:700,chain 3: scan_out never known)
	$(call scan_fault,slice_stuck,slice,--stuck 6:300,chain 6: [0-9]+ of [0-9]+ unloaded bits wrong)
	$(call scan_fault,slice_capture,slice,--capture 1:200,chain 1: ([0-9]+ of [0-9]+ unloaded bits wrong|scan_out never known))
	$(call scan_fault,slice_swap,slice,--swap 2:500 5:900,chain 2: first known bit after [0-9]+ shifts)
	$(call scan_fault,slice_reorder,slice,--reorder 0:600,chain 0 stage 60[01]: holds)
	$(call scan_fault,top_skip,top,--skip 4:12000,chain 4: first known bit after [0-9]+ shifts)
	@if python3 tests/scan/chains.py --top vru_slice --chains $(SCAN_CHAINS) \
	  --report $(SCAN_SELFTEST)/slice_cut/chains.txt --include $(SCAN_SELFTEST)/slice_cut/chains.svh \
	  $(SCAN_SELFTEST)/slice_cut/netlist.v > $(SCAN_SELFTEST)/slice_cut/chains.log 2>&1; \
	then echo "slice_cut: the chain trace passed a cut chain"; exit 1; fi
	@grep "reaches no scan pin" $(SCAN_SELFTEST)/slice_cut/chains.log
	$(call scan_trace_case,slice_unchained,--add-flop u_unchained_flop,fail,u_unchained_flop .SDFHx4_ASAP7_75t_L. on no chain)
	$(call scan_trace_case,slice_spare_chained,--rename 2:100 spare_g901_flop_0,fail,spare_g901_flop_0 .SDFH.* on a chain)
	@grep -qE "spare_g901_flop_0 .SDFH[^ ]*. with D, SI, SE not tied low" $(SCAN_SELFTEST)/slice_spare_chained/chains.log
	$(call scan_trace_case,slice_spare,--add-flop spare_g900_flop_0,pass,^vru_slice: [0-9]+ spare flops? on no chain)
	@echo "scan shift self-test: 6 faults caught by the bench, 3 by the chain trace, and a spare flop on no chain passed it"
