#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/parameter/bench"
mkdir -p "$work"

python3 "$here/vectors.py" "$work/vectors.hex"

rtl="$root/rtl/parameter_unit.sv $(ls "$root"/rtl/param_*.sv) $root/rtl/engine_adder.sv $root/rtl/engine_sum.sv"

verilator --lint-only -Wall "$here/lint.vlt" --top-module parameter_unit $rtl

verilator --binary --timing --assert -j 2 --top-module parameter_tb -Mdir "$work/obj" \
  "$here/lint.vlt" $rtl "$here/parameter_tb.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

cd "$work"
./obj/Vparameter_tb +vectors="$work/vectors.hex" | tee simulation.log
grep -q "^parameter_tb: PASS" simulation.log
