#!/bin/sh
# The top's netlist against its RTL, with the partitions as boxes of their timing view (MACRO_LIB_FILES) or of a
# ports-only module among RTL_FILES, scan held off and the scan outputs taken off both sides.
# Reads DESIGN, RTL_FILES, NETLIST, HINTS, WORK, LIB_FILES, MACRO_LIB_FILES, CLOCKS, SCAN_ENABLE, SCAN_OUTPUTS,
# OPEN_PINS, BOXES, THREADS and BUDGET.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one below.
set -e
# box pins hold brackets, so no word is taken for a file pattern
set -f
work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work/in/hints"

libraries=""
for lib in $LIB_FILES $MACRO_LIB_FILES; do
  libraries="$libraries --lib $lib"
done
removed=""
for port in $SCAN_OUTPUTS; do
  removed="$removed --remove-port $port"
done
# a box that a library cell describes loses its empty module in the stages (below); a box declared in the RTL
# keeps it, because eqcheck reads each stage without the reference's boxes file
dropped=""
if [ -n "$MACRO_LIB_FILES" ]; then
  for box in $BOXES; do
    dropped="$dropped --drop-module $box"
  done
fi

# the reference, the netlist and every stage of the hints with the same box pins open
gatesyn ref --top "$DESIGN" $libraries $removed -o "$work/in/ref.v" --findings "$work/in/findings.txt" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 4; }
python3 flow/release_1_2/open_box_pins.py "$work/in/ref.v" "$work/in/ref.v" $OPEN_PINS
python3 flow/common/drop_outputs.py "$NETLIST" "$work/in/netlist.v" $SCAN_OUTPUTS
python3 flow/release_1_2/open_box_pins.py "$work/in/netlist.v" "$work/in/netlist.v" $OPEN_PINS

# the top's synthesis writes its black boxes into the stages as empty modules; eqcheck leaves out a stage whose
# module shadows a box's library cell, so the modules go
for stage in $(ls "$HINTS"); do
  case $stage in
    *.v) python3 flow/release_1_2/open_box_pins.py "$HINTS/$stage" "$work/in/hints/$stage" $dropped $OPEN_PINS ;;
    *) cp "$HINTS/$stage" "$work/in/hints/" ;;
  esac
done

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
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -h -E "Found difference for PO|Verdict" equiv.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' || tail -n 5 equiv.log

# the verdict in the flow's own words
case $(grep -h -o "Verdict: [A-Z-]*" equiv.log | head -n 1) in
  "Verdict: EQUIVALENT") verdict="equivalent" ;;
  "Verdict: NOT-EQUIVALENT") verdict="not equivalent" ;;
  *) verdict="undecided" ;;
esac
point=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' equiv.log | head -n 1)
case $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["hints"])' report.json 2>/dev/null) in
  *"ladder: it served"*) stages="the stages of synthesis served" ;;
  *) stages="the stages of synthesis did not serve" ;;
esac
echo "equivalence: $verdict, exit $status, $stages${point:+, first difference at $point}"
exit $status
