#!/usr/bin/env bash
# Cache bank unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/bank/unit}
mkdir -p "$build"

# Build the bench against the real ALU, wrappers and macro models
echo "build: $build"
bank_files=()
for file in "$root"/rtl/bank/*.sv; do
  [[ $file == */atc_bank_pkg.sv ]] || bank_files+=("$file")
done
verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_cache_bank --Mdir "$build/obj" -o sim \
  "$root/rtl/atc_pkg.sv" \
  "$root/rtl/bank/atc_bank_pkg.sv" \
  "$root"/rtl/alu/*.sv \
  "$root"/rtl/mem/*.sv \
  "${bank_files[@]}" \
  "$root/models/fakeram_32x46.sv" \
  "$root/models/fakeram_256x128.sv" \
  "$root/models/fakeregfile_64x64.sv" \
  "$root/tb/unit/bank/tb_cache_bank.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

failed=0

# Run one configuration and report its counts
run_case() {
  local name=$1
  shift
  local log="$build/$name.log"
  if "$build/obj/sim" "$@" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "ok    $name ($(grep -m1 '^counts' "$log"))"
  else
    echo "FAIL  $name: $(grep -m1 -E 'ERROR|FAIL|Assertion' "$log" || echo 'no verdict'), see $log"
    failed=1
  fi
}

for seed in 1 2 3; do
  run_case "free_clock_seed$seed" +verilator+seed+$seed
  run_case "gated_clock_seed$seed" +verilator+seed+$seed +gate
  run_case "back_pressure_seed$seed" +verilator+seed+$seed +gate +stall=80
  run_case "short_lease_seed$seed" +verilator+seed+$seed +gate +lease=1 +tick_rate=4
done

# Directed cases with a fixed L2 timing
run_case resource_wait_case +case=resource_wait
run_case short_lease_case_len1 +case=short_lease +lease=1
run_case short_lease_case_len0 +case=short_lease +lease=0

if [[ $failed -ne 0 ]]; then
  echo "tb_cache_bank: FAILED"
  exit 1
fi
echo "tb_cache_bank: all cases passed"
