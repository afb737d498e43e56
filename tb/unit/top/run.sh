#!/usr/bin/env bash
# Top unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/top
build=${BUILD_DIR:-$root/build/unit_top}
top_rtl=${TOP_RTL:-$root/rtl/top}
mkdir -p "$build"

# Take the design's files, leaving out what the stand-ins replace
rtl=()
while read -r file; do
  case $file in
    rtl/bank/*|rtl/alu/*|rtl/mem/*|rtl/ctl/atc_control.sv) ;;
    rtl/top/*) rtl+=("$top_rtl/${file#rtl/top/}") ;;
    *) rtl+=("$root/$file") ;;
  esac
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
rtl+=("$root"/tb/cells/*.sv "$here/stand_in_control.sv" "$here/stand_in_cache_bank.sv")

# Lint the top with the stand-ins, unless a scratch copy of the top is under test
if [[ -z ${TOP_RTL:-} ]]; then
  echo "lint: atomic_cache with the stand-ins"
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --timing --top-module atomic_cache "${rtl[@]}"
fi

echo "build: $build"
verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module atomic_cache_tb --Mdir "$build/obj" -o sim \
  "${rtl[@]}" "$here/atomic_cache_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

passed=0
failed=0

# Run each seed and keep its log
for seed in ${SEEDS:-1 2 3 4}; do
  log=$build/seed$seed.log
  if "$build/obj/sim" +verilator+seed+$seed +seed=$seed > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "ok    seed $seed: $(grep -m1 '^PASS' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL  seed $seed: $(grep -m1 -E 'ERROR|FAIL|Assertion|fatal' "$log" || echo 'no verdict'), see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
