#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=build/control/unit
mkdir -p $build

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -j 2 \
  --top-module control_tb -Mdir $build -o control_tb \
  tests/units/control/control_tb.sv \
  rtl/clock_reset.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/register_port.sv rtl/config_regs.sv \
  -v $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v > $build/build.log

status=0
$build/control_tb > $build/run.log 2>&1 || status=$?
cat $build/run.log
[ $status -eq 0 ]
grep -q "^CONTROL PASS" $build/run.log
! grep -q "FAIL" $build/run.log
