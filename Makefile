# Douro-VRU: synthesis, layout and checks of both levels
# the commands of the tools are in tools/tools.mk

.DEFAULT_GOAL := help
FLOW_HOME ?= /opt/orfs/flow
# the layout scripts that run outside the flow's own make read it from the environment
export FLOW_HOME

include tools/tools.mk
include flow/vru_slice/rules.mk
include flow/spares/stage.mk
-include flow/spares/rules.mk
-include flow/spares/sizes.mk
-include flow/vru/rules.mk
-include model/rules.mk
-include flow/equiv/rules.mk
-include tests/scan/rules.mk
-include flow/metrics/rules.mk
-include flow/budgets/rules.mk
-include flow/flat/rules.mk
-include flow/power/rules.mk
-include tests/interleaved_rate/rules.mk
-include tests/p2_unbuilt/rules.mk

.PHONY: help
help:
	@echo "sign-off: make signoff (both levels built and signed off, then the project's own checks); make signoff-selftest signoff-release"
	@echo "hand-off: make handoff"
	@echo "slice: make slice-synth slice-place slice-early slice-check slice-picture"
	@echo "top:   make top-synth top-place top-early top-check top-picture"

# checks of every landing
CI_OUT = build/ci
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-own
ci: tools-check ci-function ci-layout ci-own

ci-function:
	signoff run signoff/vru.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/vru_function
	signoff run signoff/vru_slice.toml --only lock,design,bench --out $(CI_OUT)/vru_slice_function

ci-layout:
	$(MAKE) slice-place slice-early
	$(MAKE) slice-route slice-views
	$(MAKE) top-place top-check top-early
	$(MAKE) top-route

# own checks of the routed layouts that need no sign-off run, and the self-tests of the checks
ci-own:
	$(MAKE) -k reset-xcheck-selftest scan-shift scan-shift-selftest layout-metrics layout-metrics-selftest \
	  flat-timing clock-report clock-report-selftest budget-check-selftest top-check-selftest top-final-check vectors \
	  slice-scan-proof top-scan-proof scan-proof-selftest spare-reach spare-reach-selftest p2-unbuilt p2-unbuilt-selftest

# sign-off: both levels built to GDS, the slice's whole run, then the top's, then the project's own checks of what the
# sign-off command does not measure
SIGNOFF_OWN_CHECKS = reset-xcheck scan-shift layout-metrics flat-timing clock-report budget-check top-drc-markers \
  top-ir-spread top-final-check crosstalk-bound masked-rate-random interleaved-rate slice-scan-proof top-scan-proof spare-reach \
  p2-unbuilt
SIGNOFF_SELFTESTS = reset-xcheck-selftest scan-shift-selftest layout-metrics-selftest clock-report-selftest \
  budget-check-selftest top-drc-markers-selftest top-ir-spread-selftest top-check-selftest slice-power-selftest \
  dealer-paths-selftest crosstalk-bound-selftest masked-rate-random-selftest scan-proof-selftest spare-reach-selftest \
  track-scripts-selftest interleaved-rate-selftest p2-unbuilt-selftest

.PHONY: signoff signoff-slice signoff-top signoff-own signoff-selftest
signoff: signoff-slice signoff-top
	$(MAKE) -k signoff-own

# each level is built to GDS first (the top with its ECO stage); on built layouts make redoes nothing
signoff-slice: slice-layout slice-views
	signoff run signoff/vru_slice.toml

# the top charges each slice its power over the sustained window from the slice's own sign-off run of the same layout
slice-power: signoff-slice

signoff-top: signoff-slice top-layout slice-power
	signoff run signoff/vru.toml -D slice_power=$(SLICE_POWER)

signoff-own: $(SIGNOFF_OWN_CHECKS)

# the figures that sign-off's record check holds later runs to, from the last whole runs of both levels
.PHONY: signoff-record
signoff-record:
	python3 flow/signoff_record.py --csv runs/signoff.csv build/signoff/vru_slice build/signoff/vru

# the release bars at each level, on the layouts that make signoff built; an open row fails them
.PHONY: signoff-release
signoff-release:
	signoff run signoff/vru_slice.toml --release --out build/release/vru_slice
	signoff run signoff/vru.toml --release --out build/release/vru -D slice_power=$(SLICE_POWER)

# each own check on a bad input, where it must fail
signoff-selftest:
	$(MAKE) -k $(SIGNOFF_SELFTESTS)
