#!/bin/sh
# Usage: tools/eqcheck.sh NETLIST FOLDER
# Proves a layout netlist equal to the RTL, with scan held off. EQ_CLOCKS lists
# the clocks, clk alone by default.
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
set -e
netlist=$1
mkdir -p "$2/in"
work=$(realpath "$2")
stages=$(realpath "$SYNTH_STAGES")

libs=""
for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
  libs="$libs --lib $lib"
done

# reference and netlist, both without the scan outputs
gatesyn ref --top "$DESIGN_NAME" $libs --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $VERILOG_FILES > "$work/ref.log" 2>&1
python3 tools/remove_port.py scan_out < "$netlist" > "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_NAME'"
  echo "verilog_design2_top: '$DESIGN_NAME'"
  echo "liberty_files: [$(echo $SLOW_LIB_FILES $MACRO_LIB_FILES | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(echo ${EQ_CLOCKS:-clk} | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  # With a second clock the crossings between them are left to sign-off's
  # crossing check, and glitches on clocks and resets are not looked for.
  if [ "$(echo ${EQ_CLOCKS:-clk} | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
    echo "crossings: best_effort"
  fi
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: ['TAPCELL*']"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || {
  status=$?
  tail -20 eqcheck.log
  exit $status
}
tail -5 eqcheck.log
