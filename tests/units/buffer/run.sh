#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/buffer
seed=${1:-1}

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ ! -f "$sram/$model" ]; then
    echo "FAIL: SRAM model $sram/$model not found" >&2
    exit 1
  fi
done

mkdir -p "$out/data"
python3 "$here/golden.py" --out "$out/data" --seed "$seed"

verilator --binary --timing --assert -Wall -j 2 \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -DFUNCTIONAL --top-module buffer_tb --Mdir "$out/obj" -o buffer_tb \
  "$here/lint.vlt" \
  "$root/rtl/sram_512x64.sv" "$root/rtl/sram_512x32.sv" "$root/rtl/engine_adder.sv" "$root/rtl/engine_sum.sv" \
  "$root/rtl/line_buffer.sv" "$root/rtl/boxcar.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$here/buffer_tb.sv" > "$out/build.log"

cd "$out/data"
"$out/obj/buffer_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
