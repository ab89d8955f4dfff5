# pass-two requests and releases whose slice field names no built slice, at four and six slices

P2_UNBUILT_BUILD = build/p2_unbuilt
P2_UNBUILT_SLICES = 4 6
P2_UNBUILT_RUNS = $(addprefix p2-unbuilt-,$(P2_UNBUILT_SLICES))
P2_UNBUILT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
P2_UNBUILT_BENCH = tests/p2_unbuilt/p2_unbuilt_tb.sv

# $(1) folder with the package copy, $(2) pass-two test source
p2_unbuilt_files = tests/cell_models.sv macros/fakeregfile_32x46.sv macros/fakeram_256x64.sv \
  $(subst rtl/vru_p2_test.sv,$(2),$(subst rtl/vru_pkg.sv,$(1)/vru_pkg.sv,$(P2_UNBUILT_RTL))) $(P2_UNBUILT_BENCH)

# $(1) slice count, $(2) folder
define p2_unbuilt_package
	@mkdir -p $(2)
	sed 's/^\(  parameter int NUM_SLICES = \)[0-9]*;/\1$(1);/' rtl/vru_pkg.sv > $(2)/vru_pkg.sv
	grep -qx "  parameter int NUM_SLICES = $(1);" $(2)/vru_pkg.sv
	! cmp -s rtl/vru_pkg.sv $(2)/vru_pkg.sv
endef

.PHONY: p2-unbuilt p2-unbuilt-selftest $(P2_UNBUILT_RUNS)
p2-unbuilt: $(P2_UNBUILT_RUNS)

$(P2_UNBUILT_RUNS): p2-unbuilt-%:
	$(call p2_unbuilt_package,$*,$(P2_UNBUILT_BUILD)/slices_$*)
	@start=$$(date +%s); \
	$(XCHECK_SIMULATE) p2_unbuilt_tb $(call p2_unbuilt_files,$(P2_UNBUILT_BUILD)/slices_$*,rtl/vru_p2_test.sv) \
	  > $(P2_UNBUILT_BUILD)/slices_$*/sim.log 2>&1 || { tail -n 30 $(P2_UNBUILT_BUILD)/slices_$*/sim.log; exit 1; }; \
	echo "p2-unbuilt at $* slices: $$(( $$(date +%s) - start )) s"
	grep "^PASS p2_unbuilt: $* slices" $(P2_UNBUILT_BUILD)/slices_$*/sim.log

# without the refusal of unbuilt slice fields, the first P2_ERRORS read must fail
P2_UNBUILT_SELFTEST = $(P2_UNBUILT_BUILD)/selftest

p2-unbuilt-selftest:
	$(call p2_unbuilt_package,4,$(P2_UNBUILT_SELFTEST))
	sed 's/fetch_error <= (addressed & !accepted) | unbuilt;/fetch_error <= addressed \& !accepted;/' \
	  rtl/vru_p2_test.sv > $(P2_UNBUILT_SELFTEST)/vru_p2_test.sv
	! cmp -s rtl/vru_p2_test.sv $(P2_UNBUILT_SELFTEST)/vru_p2_test.sv
	@start=$$(date +%s); \
	$(XCHECK_SIMULATE) p2_unbuilt_tb \
	  $(call p2_unbuilt_files,$(P2_UNBUILT_SELFTEST),$(P2_UNBUILT_SELFTEST)/vru_p2_test.sv) \
	  > $(P2_UNBUILT_SELFTEST)/sim.log 2>&1; \
	echo "p2-unbuilt-selftest: $$(( $$(date +%s) - start )) s"; \
	if grep -q "^PASS p2_unbuilt" $(P2_UNBUILT_SELFTEST)/sim.log; then \
	  echo "p2-unbuilt passed with unbuilt slice fields left unrefused"; exit 1; fi
	grep "^FAIL p2_unbuilt: P2_ERRORS read" $(P2_UNBUILT_SELFTEST)/sim.log
