# equivalence checks and the reset simulation: commands and settings of the tools

EQUIV_CHECK = $(TOOLS_DIR)/equiv_check.sh
EQUIV_THREADS = 8
EQUIV_BUDGET_S = 1800
EQUIV_CLOCKS = clk
EQUIV_CONSTANTS = scan_en: 0
EQUIV_IGNORED_CELLS = TAPCELL_ASAP7_75t_L

# the lockup latches behind the last slice feed only scan_out, which is taken off the reference, so they have no
# partner, and with the control rule on the checker ends without an answer; the verdict line says the rule is off
SLICE_EQUIV_SETTINGS = EQUIV_CONTROL_RULE=on
TOP_EQUIV_SETTINGS = EQUIV_CONTROL_RULE=off

# four-state simulation from X
XCHECK_SIMULATE = $(POPPY) sim --threads 8 --seed 1 --top

# scan paths in func: a routed netlist against its copy with the scan paths tied, register by register
SCAN_PROOF_SETTINGS = EQUIV_CONTROL_RULE=on

# the lines of a difference at a register's data input (% the register), which the self-tests look for
EQUIV_DIFFERENT = NOT-EQUIVALENT (exit 1)
EQUIV_DIFFERENCE_AT = Found difference for PO: %:data
