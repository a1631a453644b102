#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../../.."
: "${SIM_BUILD:?the simulator command comes from tools/tools.mk; run make unit-control}"
build=${UNIT_BUILD:-build/control/unit}
mkdir -p "$build"

common="tb/models/ICGx1_ASAP7_75t_L.sv rtl/reproject_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv"
passed=0
failed=0

run_test() {
  local name=$1 top=$2 options=$3
  shift 3
  local folder=$build/$name
  rm -rf "$folder"
  if ! $SIM_BUILD --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
       $options --top-module "$top" -Mdir "$folder" $common "$@" > "$build/$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$folder/V$top" > "$build/$name.log" 2>&1
  if grep -q "^$top.*: 1 passed, 0 failed" "$build/$name.log" && ! grep -q "%Error" "$build/$name.log"; then
    echo "$name: passed"
    passed=$((passed + 1))
  else
    echo "$name: failed, see $build/$name.log"
    grep -m 5 "ERROR" "$build/$name.log"
    failed=$((failed + 1))
  fi
}

run_test clock_gate clock_gate_tb "" tests/unit/control/clock_gate_tb.sv
# CONFIG_CROSSING runs the handshake tests on another copy of the crossing.
config_crossing=${CONFIG_CROSSING:-rtl/config_crossing.sv}
run_test apb_control apb_control_tb "" rtl/apb_registers.sv "$config_crossing" rtl/status_crossing.sv \
  tests/unit/control/apb_control_tb.sv
run_test config_crossing config_crossing_tb "" "$config_crossing" tests/unit/control/config_crossing_tb.sv
run_test power_up power_up_tb "" "$config_crossing" rtl/status_crossing.sv tests/unit/control/power_up_tb.sv
run_test latency_monitor latency_monitor_tb "" rtl/latency_monitor.sv tests/unit/control/latency_monitor_tb.sv
run_test output_packer_lanes2 output_packer_tb "-GLANES=2" rtl/output_packer.sv tests/unit/control/output_packer_tb.sv
run_test output_packer_lanes1 output_packer_tb "-GLANES=1" rtl/output_packer.sv tests/unit/control/output_packer_tb.sv

echo "control unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
