# Douro-VRU: synthesis, layout and checks of both levels
# the commands of the tools are in tools/tools.mk

.DEFAULT_GOAL := help
FLOW_HOME ?= /opt/orfs/flow
# the layout scripts that run outside the flow's own make read it from the environment
export FLOW_HOME

include tools/tools.mk
include flow/vru_slice/rules.mk
-include flow/vru/rules.mk
-include model/rules.mk
-include flow/equiv/rules.mk
-include tests/scan/rules.mk
-include flow/metrics/rules.mk
-include flow/budgets/rules.mk
-include flow/flat/rules.mk
-include flow/power/rules.mk
-include flow/eco/rules.mk

.PHONY: help
help:
	@echo "sign-off: make signoff (the slice and the ECO's top built and signed off, then the project's own checks); make signoff-selftest signoff-release"
	@echo "hand-off: make handoff (the ECO's top)"
	@echo "slice: make slice-synth slice-place slice-early slice-check slice-picture"
	@echo "top:   make top-synth top-place top-early top-check top-picture (the base top of release 1.1.1)"
	@echo "ECO:   make eco-source eco-synth eco-insert eco-layout eco-early eco-equiv eco-dealer-paths eco-own eco-selftest"

# checks of every landing: the function of the patched RTL, both levels and the ECO through detailed routing
CI_OUT = build/ci
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-own
ci: tools-check ci-function ci-layout ci-own

ci-function: eco-source
	signoff run signoff/vru_eco.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/vru_eco_function
	signoff run signoff/vru_slice.toml --only lock,design,bench --out $(CI_OUT)/vru_slice_function

ci-layout:
	$(MAKE) slice-place slice-early
	$(MAKE) slice-route slice-views
	$(MAKE) top-place top-check top-early
	$(MAKE) top-route
	$(MAKE) eco-insert eco-early
	$(MAKE) eco-layout eco-equiv

# own checks of the ECO's routed top that need no sign-off run, and the self-tests of the checks
ci-own:
	$(MAKE) -k reset-xcheck-selftest eco-reset-xcheck eco-scan-shift eco-scan-shift-selftest eco-layout-metrics \
	  layout-metrics-selftest eco-flat-timing eco-clock-report-selftest eco-budget-check-selftest eco-top-check eco-vectors \
	  top-check-selftest

# sign-off of release 1.2: the slice and the base top built to GDS, the ECO on the base's routed top, the slice's
# whole run, then the ECO top's, then the project's own checks of what the sign-off command does not measure, on the
# ECO's top
SIGNOFF_OWN_CHECKS = $(ECO_OWN_CHECKS)

.PHONY: signoff signoff-slice signoff-top signoff-eco signoff-own signoff-selftest
signoff: signoff-slice signoff-eco
	$(MAKE) -k signoff-own

# each level is built to GDS first; on built layouts make redoes nothing
signoff-slice: slice-layout slice-views
	signoff run signoff/vru_slice.toml

# the base top of release 1.1.1 alone, as that release signed it off
signoff-top: signoff-slice top-layout
	signoff run signoff/vru.toml

signoff-eco: signoff-slice top-layout eco-layout
	signoff run signoff/vru_eco.toml

signoff-own: $(SIGNOFF_OWN_CHECKS)

# the figures that sign-off's record check holds later runs to, from the last whole runs of the slice and the ECO's top
.PHONY: signoff-record
signoff-record:
	python3 flow/signoff_record.py --csv runs/signoff.csv build/signoff/vru_slice build/signoff/vru_eco

# the release bars at each level, on the layouts that make signoff built; an open row fails them
.PHONY: signoff-release
signoff-release:
	signoff run signoff/vru_slice.toml --release --out build/release/vru_slice
	signoff run signoff/vru_eco.toml --release --out build/release/vru_eco

# each own check on a bad input, where it must fail
signoff-selftest:
	$(MAKE) -k eco-selftest

# release 1.2 hands off the ECO's top: the base's hand-off rules read the ECO's files, and its views follow them,
# while the base's own GDS check keeps its own top
handoff: VRU_BUILD = $(ECO_BUILD)
handoff: eco-gds
top-gds: VRU_BUILD := $(VRU_BUILD)
$(foreach view,vru_slow.lib vru_typical.lib vru_fast.lib vru_func.sdc vru_shift.sdc,$(VRU_HANDOFF)/$(view)): $(ECO_BUILD)/final.def
