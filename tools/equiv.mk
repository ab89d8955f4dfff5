# equivalence checks and the reset simulation: commands and settings of the tools

EQUIV_CHECK = $(TOOLS_DIR)/equiv_check.sh
EQUIV_THREADS = 8
EQUIV_BUDGET_S = 1800
EQUIV_CLOCKS = clk
EQUIV_CONSTANTS = scan_en: 0
EQUIV_IGNORED_CELLS = TAPCELL_ASAP7_75t_L

# the top's scan lockup latches have no partner in the RTL, and the checker's guard against pulses on
# clocks and resets stops at them, so the guard is off there and the verdict line says so
SLICE_EQUIV_SETTINGS = EQUIV_CONTROL_RULE=on
TOP_EQUIV_SETTINGS = EQUIV_CONTROL_RULE=off

# four-state simulation from X
XCHECK_SIMULATE = $(POPPY) sim --threads 8 --seed 1 --top
