# equivalence of each level's last netlist with its RTL, and the reset check from X
include tools/equiv.mk

EQUIV_BUILD = build/equiv
EQUIV_LAYOUT_RUN = $(LAYOUT_RUN) -threads 8
EQUIV_COMMON = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_CLOCKS=$(EQUIV_CLOCKS) \
  EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_IGNORED_CELLS="$(EQUIV_IGNORED_CELLS)" EQUIV_SCAN_OUTPUTS=scan_out

.PHONY: slice-equiv top-equiv reset-xcheck
ci: reset-xcheck slice-equiv top-equiv

# slice: the routed netlist
SLICE_EQUIV_ODB ?= $(SLICE_RESULTS)/6_final.odb
SLICE_EQUIV_NETLIST ?= $(EQUIV_BUILD)/slice/netlist.v

$(EQUIV_BUILD)/slice/netlist.v: $(SLICE_EQUIV_ODB) flow/equiv/write_netlist.tcl
	mkdir -p $(@D)
	EQUIV_ODB=$< EQUIV_VERILOG=$@ $(EQUIV_LAYOUT_RUN) flow/equiv/write_netlist.tcl > $(@D)/write.log 2>&1 \
	  || { tail -n 20 $(@D)/write.log; exit 1; }

slice-equiv: $(SLICE_EQUIV_NETLIST) $(SLICE_RTL) flow/equiv/functional_copy.py tools/equiv_check.sh
	$(EQUIV_COMMON) $(SLICE_EQUIV_SETTINGS) EQUIV_DIR=$(EQUIV_BUILD)/slice/$(basename $(notdir $(SLICE_EQUIV_NETLIST))) \
	  EQUIV_TOP=vru_slice EQUIV_RTL="$(SLICE_RTL)" EQUIV_LIBS="$(SLICE_SLOW_LIBS) $(SLICE_MACRO_LIBS)" \
	  EQUIV_BLACKBOX= EQUIV_BLOCK_LIBS= EQUIV_TIE_PINS= EQUIV_NETLIST=$(SLICE_EQUIV_NETLIST) $(EQUIV_CHECK)

# top: the routed netlist, with every slice compared at its pins through its view
TOP_EQUIV_ODB ?= $(VRU_BUILD)/final.odb
TOP_EQUIV_STAGE ?= $(VRU_BUILD)/final.def
TOP_EQUIV_NETLIST ?= $(EQUIV_BUILD)/top/netlist.v

$(EQUIV_BUILD)/top/netlist.v: $(TOP_EQUIV_STAGE) flow/equiv/write_netlist.tcl
	mkdir -p $(@D)
	EQUIV_ODB=$(TOP_EQUIV_ODB) EQUIV_VERILOG=$@ $(EQUIV_LAYOUT_RUN) flow/equiv/write_netlist.tcl > $(@D)/write.log 2>&1 \
	  || { tail -n 20 $(@D)/write.log; exit 1; }

top-equiv: $(TOP_EQUIV_NETLIST) $(VRU_RTL) flow/equiv/functional_copy.py tools/equiv_check.sh
	$(EQUIV_COMMON) $(TOP_EQUIV_SETTINGS) EQUIV_DIR=$(EQUIV_BUILD)/top/$(basename $(notdir $(TOP_EQUIV_NETLIST))) \
	  EQUIV_TOP=vru EQUIV_RTL="$(VRU_RTL)" EQUIV_LIBS="$(VRU_LIBS)" EQUIV_BLACKBOX=vru_slice \
	  EQUIV_BLOCK_LIBS=$(VRU_SLICE_OWN_LIB) EQUIV_TIE_PINS= EQUIV_NETLIST=$(TOP_EQUIV_NETLIST) $(EQUIV_CHECK)

# whole block from X: no unknown on the control outputs or the slice status after the reset
XCHECK_BUILD = build/xcheck
XCHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_FILES = tests/cell_models.sv macros/fakeregfile_32x46.sv macros/fakeram_256x64.sv $(XCHECK_RTL) \
  tests/reset_xcheck_tb.sv

reset-xcheck:
	mkdir -p $(XCHECK_BUILD)
	$(XCHECK_SIMULATE) reset_xcheck_tb $(XCHECK_FILES) > $(XCHECK_BUILD)/sim.log 2>&1 \
	  || { tail -n 30 $(XCHECK_BUILD)/sim.log; exit 1; }
	grep "^PASS reset_xcheck" $(XCHECK_BUILD)/sim.log

# the survivor valid register without its reset must fail the check
.PHONY: reset-xcheck-selftest
reset-xcheck-selftest:
	mkdir -p $(XCHECK_BUILD)/selftest
	sed "s/sur_valid <= 1'b0;/sur_valid <= sur_valid;/" rtl/vru_sur_buffer.sv > $(XCHECK_BUILD)/selftest/vru_sur_buffer.sv
	! cmp -s rtl/vru_sur_buffer.sv $(XCHECK_BUILD)/selftest/vru_sur_buffer.sv
	$(XCHECK_SIMULATE) reset_xcheck_tb $(subst rtl/vru_sur_buffer.sv,$(XCHECK_BUILD)/selftest/vru_sur_buffer.sv,$(XCHECK_FILES)) \
	  > $(XCHECK_BUILD)/selftest/sim.log 2>&1; \
	  if grep -q "^PASS reset_xcheck" $(XCHECK_BUILD)/selftest/sim.log; then echo "reset check passed a register without reset"; exit 1; fi
	grep "FAIL reset_xcheck" $(XCHECK_BUILD)/selftest/sim.log
