#!/usr/bin/env bash
# Control unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/topctl/unit}
rtl=("$root/rtl/atc_pkg.sv" "$root/rtl/common/atc_sync.sv" "$root/rtl/common/atc_reset_sync.sv" "$root/rtl/common/atc_reset_stage.sv" "$root"/rtl/ctl/*.sv "$root"/tb/cells/*.sv)
mkdir -p "$build"

echo "lint: atc_control"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module atc_control "${rtl[@]}"

echo "build: $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-UNUSEDPARAM --timescale 1ps/1ps \
  --top-module tb_control --Mdir "$build/obj" -o sim \
  "${rtl[@]}" "$root/tb/unit/ctl/tb_control.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "run: $build/sim.log"
"$build/obj/sim" +verilator+seed+${SEED:-1} | tee "$build/sim.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/sim.log"
