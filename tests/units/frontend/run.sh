#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/frontend/bench"
mkdir -p "$work"

python3 "$here/golden.py" "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-UNOPTFLAT --top-module frontend_tb -Mdir "$work/obj" \
  "$root/rtl/engine_adder.sv" "$root/rtl/engine_sum.sv" "$root/rtl/carry_save_products.sv" \
  "$root/rtl/pixel_input.sv" "$root/rtl/calibration.sv" "$root/rtl/coherency.sv" "$here/frontend_tb.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

cd "$work"
./obj/Vfrontend_tb | tee simulation.log
grep -q "^frontend_tb: PASS" simulation.log
