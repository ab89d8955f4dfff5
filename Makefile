# Douro-VRU: synthesis, layout and checks of both levels
# the commands of the tools are in tools/tools.mk

.DEFAULT_GOAL := help
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/vru_slice/rules.mk
-include flow/vru/rules.mk
-include model/rules.mk
-include flow/equiv/rules.mk
-include tests/scan/rules.mk
-include flow/metrics/rules.mk
-include flow/budgets/rules.mk

.PHONY: help
help:
	@echo "slice: make slice-synth slice-place slice-early slice-check slice-picture"
	@echo "top:   make top-synth top-place top-early top-check top-picture"

# checks of every landing
CI_OUT = build/ci
CI_FUNCTION_CHECKS = lock,design,bench,mutants

.PHONY: ci ci-function ci-layout
ci: tools-check ci-function ci-layout

ci-function:
	signoff run signoff/vru.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/vru_function
	signoff run signoff/vru_slice.toml --only lock,design,bench --out $(CI_OUT)/vru_slice_function

ci-layout:
	$(MAKE) slice-place slice-early
	$(MAKE) slice-route slice-views
	$(MAKE) top-place top-check top-early
	$(MAKE) top-route
