# equivalence of each level's last netlist with its RTL, and the reset check from X
include tools/equiv.mk

EQUIV_BUILD = build/equiv
EQUIV_LAYOUT_RUN = $(LAYOUT_RUN) -threads 8
EQUIV_COMMON = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_CLOCKS=$(EQUIV_CLOCKS) \
  EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_IGNORED_CELLS="$(EQUIV_IGNORED_CELLS)" EQUIV_SCAN_OUTPUTS=scan_out

.PHONY: slice-equiv top-equiv reset-xcheck
ci: reset-xcheck slice-equiv top-equiv

# slice: the routed netlist
SLICE_EQUIV_ODB ?= $(SLICE_SPARE_RESULTS)/6_final.odb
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
	  EQUIV_BLOCK_LIBS=$(VRU_SLICE_FINAL_LIB) EQUIV_TIE_PINS= EQUIV_NETLIST=$(TOP_EQUIV_NETLIST) $(EQUIV_CHECK)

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

# scan paths in func
# each routed netlist against a copy of itself with every SI pin, scan_in and the lockup latches' outputs tied to 0,
# register by register with scan_en at 0; scan_out is compared with the other outputs, since each bit is a flop's state
SCAN_PROOF_BUILD = $(EQUIV_BUILD)/scan
SCAN_PROOF_SLICE_NETLIST ?= $(SLICE_SPARE_RESULTS)/6_final.v
SCAN_PROOF_TOP_NETLIST ?= $(VRU_BUILD)/final.v
SCAN_PROOF_SLICE_VIEW ?= $(VRU_SLICE_FINAL_LIB)
SCAN_PROOF_SLICE_TIES = --tie-pin 'SDFH*/SI' --tie-input scan_in
# the slices' scan_en pins are tied in the copy alone, so that the proof also shows them low whenever scan_en is,
# which the slice's own proof assumes
SCAN_PROOF_TOP_TIES = --tie-pin 'SDFH*/SI' --tie-loads '*u_scan_lockup.u_latch/Q' --tie-input scan_in \
  --tie-pin 'vru_slice/scan_en'

# the top compares each slice at its pins, with the slice's scan_in tied in both copies, which the slice's own proof
# allows
SCAN_PROOF_TOP_SHARED_TIES = --tie-pin 'vru_slice/scan_in'

# $(1) folder, $(2) module, $(3) netlist, $(4) ties of both copies, $(5) ties of the copy
define scan_proof_copies
	@test -f $(3) || { echo "scan proof: no netlist $(3)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	$(if $(4),python3 flow/equiv/scan_copy.py tie --top $(2) $(4) $(3) $(1)/golden.v,cp $(3) $(1)/golden.v)
	python3 flow/equiv/scan_copy.py tie --top $(2) $(5) $(1)/golden.v $(1)/netlist.v
endef

# $(1) folder, $(2) module, $(3) libraries, $(4) views of hardened blocks
scan_proof_check = $(EQUIV_COMMON) $(SCAN_PROOF_SETTINGS) EQUIV_DIR=$(1)/check EQUIV_TOP=$(2) EQUIV_GOLDEN=$(1)/golden.v \
  EQUIV_NETLIST=$(1)/netlist.v EQUIV_LIBS="$(3)" EQUIV_BLOCK_LIBS="$(4)" $(EQUIV_CHECK)

SCAN_PROOF_SLICE_LIBS = $(SLICE_SLOW_LIBS) $(SLICE_MACRO_LIBS)

.PHONY: slice-scan-proof top-scan-proof scan-proof-selftest

slice-scan-proof: flow/equiv/scan_copy.py tools/equiv_check.sh
	$(call scan_proof_copies,$(SCAN_PROOF_BUILD)/slice,vru_slice,$(SCAN_PROOF_SLICE_NETLIST),,$(SCAN_PROOF_SLICE_TIES))
	$(call scan_proof_check,$(SCAN_PROOF_BUILD)/slice,vru_slice,$(SCAN_PROOF_SLICE_LIBS),)

top-scan-proof: slice-scan-proof
	@test -f $(SCAN_PROOF_SLICE_VIEW) || { echo "scan proof: no slice view $(SCAN_PROOF_SLICE_VIEW)"; exit 1; }
	$(call scan_proof_copies,$(SCAN_PROOF_BUILD)/top,vru,$(SCAN_PROOF_TOP_NETLIST),$(SCAN_PROOF_TOP_SHARED_TIES),$(SCAN_PROOF_TOP_TIES))
	$(call scan_proof_check,$(SCAN_PROOF_BUILD)/top,vru,$(VRU_LIBS),$(SCAN_PROOF_SLICE_VIEW))

# each proof must find a difference, with exit code 1, on a netlist in which one scan path carries data in func: the
# slice's first scan flop with SE tied high, so that it takes SI, or with D taken from scan_in[0], and the top's first
# scan flop with D taken from the output of the first lockup latch; the top's must also fail on a slice whose scan_en
# pin is held high
SCAN_PROOF_SELFTEST = $(SCAN_PROOF_BUILD)/selftest

scan-proof-selftest: flow/equiv/scan_copy.py tools/equiv_check.sh
	rm -rf $(SCAN_PROOF_SELFTEST) && mkdir -p $(SCAN_PROOF_SELFTEST)
	python3 flow/equiv/scan_copy.py fault --top vru_slice --pin 'SDFH*/SE' --constant 1 $(SCAN_PROOF_SLICE_NETLIST) \
	  $(SCAN_PROOF_SELFTEST)/slice.v | tee $(SCAN_PROOF_SELFTEST)/slice_fault.txt
	$(call scan_proof_copies,$(SCAN_PROOF_SELFTEST)/slice,vru_slice,$(SCAN_PROOF_SELFTEST)/slice.v,,$(SCAN_PROOF_SLICE_TIES))
	$(call scan_proof_check,$(SCAN_PROOF_SELFTEST)/slice,vru_slice,$(SCAN_PROOF_SLICE_LIBS),) \
	  > $(SCAN_PROOF_SELFTEST)/slice_verdict.txt; test $$? -eq 1
	grep -F "$(EQUIV_DIFFERENT)" $(SCAN_PROOF_SELFTEST)/slice_verdict.txt
	grep -F "$(subst %,$$(sed -n 's/^fault: \(.*\)\/SE .*/\1/p' $(SCAN_PROOF_SELFTEST)/slice_fault.txt),$(EQUIV_DIFFERENCE_AT))" \
	  $(SCAN_PROOF_SELFTEST)/slice_verdict.txt

	python3 flow/equiv/scan_copy.py fault --top vru_slice --pin 'SDFH*/D' --port 'scan_in[0]' $(SCAN_PROOF_SLICE_NETLIST) \
	  $(SCAN_PROOF_SELFTEST)/input.v | tee $(SCAN_PROOF_SELFTEST)/input_fault.txt
	$(call scan_proof_copies,$(SCAN_PROOF_SELFTEST)/input,vru_slice,$(SCAN_PROOF_SELFTEST)/input.v,,$(SCAN_PROOF_SLICE_TIES))
	$(call scan_proof_check,$(SCAN_PROOF_SELFTEST)/input,vru_slice,$(SCAN_PROOF_SLICE_LIBS),) \
	  > $(SCAN_PROOF_SELFTEST)/input_verdict.txt; test $$? -eq 1
	grep -F "$(EQUIV_DIFFERENT)" $(SCAN_PROOF_SELFTEST)/input_verdict.txt
	grep -F "$(subst %,$$(sed -n 's/^fault: \(.*\)\/D .*/\1/p' $(SCAN_PROOF_SELFTEST)/input_fault.txt),$(EQUIV_DIFFERENCE_AT))" \
	  $(SCAN_PROOF_SELFTEST)/input_verdict.txt

	python3 flow/equiv/scan_copy.py fault --top vru --pin 'SDFH*/D' --net-of '*u_scan_lockup.u_latch/Q' \
	  $(SCAN_PROOF_TOP_NETLIST) $(SCAN_PROOF_SELFTEST)/top.v | tee $(SCAN_PROOF_SELFTEST)/top_fault.txt
	$(call scan_proof_copies,$(SCAN_PROOF_SELFTEST)/top,vru,$(SCAN_PROOF_SELFTEST)/top.v,$(SCAN_PROOF_TOP_SHARED_TIES),$(SCAN_PROOF_TOP_TIES))
	$(call scan_proof_check,$(SCAN_PROOF_SELFTEST)/top,vru,$(VRU_LIBS),$(SCAN_PROOF_SLICE_VIEW)) \
	  > $(SCAN_PROOF_SELFTEST)/top_verdict.txt; test $$? -eq 1
	grep -F "$(EQUIV_DIFFERENT)" $(SCAN_PROOF_SELFTEST)/top_verdict.txt
	grep -F "$(subst %,$$(sed -n 's/^fault: \(.*\)\/D .*/\1/p' $(SCAN_PROOF_SELFTEST)/top_fault.txt),$(EQUIV_DIFFERENCE_AT))" \
	  $(SCAN_PROOF_SELFTEST)/top_verdict.txt

	python3 flow/equiv/scan_copy.py fault --top vru --pin 'vru_slice/scan_en' --constant 1 \
	  $(SCAN_PROOF_TOP_NETLIST) $(SCAN_PROOF_SELFTEST)/enable.v | tee $(SCAN_PROOF_SELFTEST)/enable_fault.txt
	$(call scan_proof_copies,$(SCAN_PROOF_SELFTEST)/enable,vru,$(SCAN_PROOF_SELFTEST)/enable.v,$(SCAN_PROOF_TOP_SHARED_TIES),$(SCAN_PROOF_TOP_TIES))
	$(call scan_proof_check,$(SCAN_PROOF_SELFTEST)/enable,vru,$(VRU_LIBS),$(SCAN_PROOF_SLICE_VIEW)) \
	  > $(SCAN_PROOF_SELFTEST)/enable_verdict.txt; test $$? -eq 1
	grep -F "$(EQUIV_DIFFERENT)" $(SCAN_PROOF_SELFTEST)/enable_verdict.txt
	grep -F "$$(sed -n 's/^fault: \([^ ]*\)\/scan_en .*/\1.scan_en/p' $(SCAN_PROOF_SELFTEST)/enable_fault.txt)" \
	  $(SCAN_PROOF_SELFTEST)/enable_verdict.txt
	@echo "scan-proof-selftest: each proof found the scan path that carries data in func, and the top's the slice whose scan_en is held high"
