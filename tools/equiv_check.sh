#!/bin/sh
# proof of one level's netlist against its RTL, or against another netlist of the level where EQUIV_GOLDEN names
# one, from the EQUIV_* variables that tools/equiv.mk passes
# exit 0 only on a proof; eqcheck's 1 (a difference), 2 (no answer) and any other code fail the target
set -eu

mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")
root=$(pwd)

if [ -n "${EQUIV_GOLDEN:-}" ]; then
  # reference: a netlist of the same level, compared register by register from the first frame
  cp "$EQUIV_GOLDEN" "$work/in/ref.v"
  cp "$EQUIV_NETLIST" "$work/in/netlist.v"
  mode=strict
  coarse=false
else
  # reference: the RTL as word-level cells, without the scan outputs
  options=""
  for port in $EQUIV_SCAN_OUTPUTS; do options="$options --remove-port $port"; done
  for module in $EQUIV_BLACKBOX; do options="$options --blackbox $module"; done
  for lib in $EQUIV_LIBS; do options="$options --lib $lib"; done
  gatesyn ref --top "$EQUIV_TOP" $options --threads "$EQUIV_THREADS" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

  # candidate: the netlist in its functional form
  options=""
  for port in $EQUIV_SCAN_OUTPUTS; do options="$options --drop-output $port"; done
  for pin in $EQUIV_TIE_PINS; do options="$options --tie-pin $pin"; done
  python3 "$root/flow/equiv/functional_copy.py" --top "$EQUIV_TOP" $options "$EQUIV_NETLIST" "$work/in/netlist.v"
  mode=replace
  coarse=true
fi

# hardened blocks are compared at their pins, through a copy of their timing view below the work folder,
# since the checker refuses inputs in the folder itself
liberty=""
for lib in $EQUIV_LIBS; do liberty="$liberty, $(realpath "$lib")"; done
for lib in $EQUIV_BLOCK_LIBS; do
  cp "$lib" "$work/in/"
  liberty="$liberty, in/$(basename "$lib")"
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - in/ref.v
  - in/netlist.v
verilog_design1_top: $EQUIV_TOP
verilog_design2_top: $EQUIV_TOP
liberty_files: [${liberty#, }]
mode: $mode
golden_x: free
coarse_cells: $coarse
clock: [$EQUIV_CLOCKS]
constants: {$EQUIV_CONSTANTS}
ignored_cells: [$EQUIV_IGNORED_CELLS]
control_rule: $EQUIV_CONTROL_RULE
report_json: report.json
log_file: log.txt
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if grep -q "Verdict" run.log; then grep -e "Verdict" -e "Found difference" run.log | cut -c1-2000; else tail -n 20 run.log; fi
exit $status
