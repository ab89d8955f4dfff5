# Douro-VRU: synthesis, layout and checks of both levels
# the commands of the tools are in tools/tools.mk

.DEFAULT_GOAL := help
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/vru_slice/rules.mk
-include flow/vru/rules.mk
-include model/rules.mk

.PHONY: help
help:
	@echo "slice: make slice-synth slice-place slice-early slice-check slice-picture"
	@echo "top:   make top-synth top-place top-early top-check top-picture"
