#!/bin/sh
# unit testbench of the matrix pipeline against the reference model, in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit/matrix}
count=${COUNT:-20000}
seed=${SEED:-1}
mkdir -p "$work"
python3 "$root/tests/unit/matrix/generate.py" --count "$count" --seed "$seed" "$work/vectors.hex"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -o matrix_tb \
  "$root"/rtl/matrix/matrix_pkg.sv "$root"/rtl/matrix/matrix_multiplier.sv "$root"/rtl/matrix/matrix_root.sv \
  "$root"/rtl/matrix/matrix_column0.sv "$root"/rtl/matrix/matrix_column1.sv "$root"/rtl/matrix/matrix_column2.sv \
  "$root"/rtl/matrix/matrix_pipeline.sv "$root"/tests/unit/matrix/matrix_pipeline_tb.sv --top matrix_pipeline_tb > "$work/build.log"
cd "$work"
./obj/matrix_tb +packets="$count" | tee run.log
grep -q "^1 passed, 0 failed" run.log
