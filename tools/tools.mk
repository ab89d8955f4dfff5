# tool command lines, for every level of the flow

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis: the script reads SYNTH_* from the environment
SYNTHESIZE = $(GATESYN) $(TOOLS_DIR)/synth_block.tcl

# the layout flow runs its OpenROAD scripts in the place-and-route tool
LAYOUT_EXE = $(LAYPNR)
LAYOUT_RUN = $(LAYPNR) -exit -no_init

# simulation and equivalence
SIMULATE = $(POPPY) sim
PROVE = $(EQCHECK) --config

# cells that synthesis may not use
# the plain flops map to DFFHQN, which scan insertion swaps for SDFH, and no flop without a scan twin
SYNTH_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# every tool of the flow must be installed before CI starts
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done

# gate-level simulation of routed netlists with the kit's cell models, zero delay
NETLIST_SIMULATE = $(POPPY) sim --threads 8 --seed 1 -nospecify --top
