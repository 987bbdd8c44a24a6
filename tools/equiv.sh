#!/bin/sh
# The netlist against the RTL, with scan held off and the scan outputs taken off both sides.
# Reads DESIGN, RTL_FILES, NETLIST, HINTS, WORK, LIB_FILES, MACRO_LIB_FILES, CLOCKS, SCAN_ENABLE, SCAN_OUTPUTS and
# SYNTH_FLAT_ARRAYS.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one below.
set -e
work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work/in"

libraries=""
for lib in $LIB_FILES $MACRO_LIB_FILES; do
  libraries="$libraries --lib $lib"
done
removed=""
for port in $SCAN_OUTPUTS; do
  removed="$removed --remove-port $port"
done
# the reference names array bits as synthesis did
names=""
if [ "${SYNTH_FLAT_ARRAYS:-0}" = 1 ]; then
  names="--names slang"
fi
gatesyn ref --top "$DESIGN" $names $libraries $removed -o "$work/in/ref.v" --findings "$work/in/findings.txt" $RTL_FILES \
  > "$work/ref.log" 2>&1
python3 flow/common/drop_outputs.py "$NETLIST" "$work/in/netlist.v" $SCAN_OUTPUTS
cp -r "$HINTS" "$work/in/hints"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  printf "liberty_files: ["
  separator=""
  for lib in $LIB_FILES $MACRO_LIB_FILES; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  printf "clock: ["
  separator=""
  for clock in $CLOCKS; do
    printf "%s'%s'" "$separator" "$clock"
    separator=", "
  done
  echo "]"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  echo "constants: {$SCAN_ENABLE: 0}"
  echo "hints: ['in/hints']"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -h "Verdict" equiv.log || tail -n 5 equiv.log
exit $status
