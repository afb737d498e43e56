#!/usr/bin/env bash
# Memory wrapper and BIST unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/mem/unit}
mkdir -p "$build"

# Build the bench
echo "build: $build"
verilator --binary --timing --assert -j 4 -Wno-UNUSEDPARAM \
  --top-module tb_mem --Mdir "$build/obj" -o sim \
  "$root/rtl/atc_pkg.sv" \
  "$root"/rtl/mem/*.sv \
  "$root/models/fakeram_32x46.sv" \
  "$root/models/fakeram_256x128.sv" \
  "$root/models/fakeregfile_64x64.sv" \
  "$root/tb/unit/mem/tb_mem.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

failed=0

# Run one case and compare its outcome
run_case() {
  local name=$1 expect=$2
  shift 2
  local log="$build/$name.log"
  if "$build/obj/sim" +verilator+seed+1 "$@" > "$log" 2>&1; then
    local outcome=pass
  else
    local outcome=fail
  fi
  if [[ $outcome == "$expect" ]]; then
    echo "ok    $name ($(grep -m1 'done after' "$log" || echo "exits with an error"))"
  else
    echo "FAIL  $name: $outcome, expected $expect, see $log"
    failed=1
  fi
}

# Clean run
run_case clean pass +expect_fail=00

# Stuck-at faults in each kind of macro
run_case tag0_r0_b0_sa1 pass '+sram_fault=g_tag[0].u_tag_ram,0,0,1' +expect_fail=01
run_case tag3_r31_b45_sa0 pass '+sram_fault=g_tag[3].u_tag_ram,31,45,0' +expect_fail=08
run_case tag2_r17_b20_sa1 pass '+sram_fault=g_tag_2_u_tag_ram,17,20,1' +expect_fail=04
run_case data0_r255_b127_sa1 pass '+sram_fault=u_data_ram0,255,127,1' +expect_fail=10
run_case data1_r128_b64_sa0 pass '+sram_fault=tb_mem.u_data_ram1.u_macro,128,64,0' +expect_fail=20
run_case data1_r1_b0_sa0 pass '+sram_fault=u_data_ram1,1,0,0' +expect_fail=20
run_case pend_r63_b63_sa1 pass '+sram_fault=u_pending_ram,63,63,1' +expect_fail=40
run_case pend_r6_b31_sa0 pass '+sram_fault=u_pending_ram,6,31,0' +expect_fail=40

# Bad inputs that must be reported
run_case wrong_flag fail '+sram_fault=g_tag[1].u_tag_ram,3,3,1' +expect_fail=01
run_case row_out_of_range fail '+sram_fault=g_tag[1].u_tag_ram,32,0,1'
run_case malformed fail '+sram_fault=u_data_ram0,5'

if [[ $failed -ne 0 ]]; then
  echo "FAILED"
  exit 1
fi
echo "PASSED"
