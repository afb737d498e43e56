#!/bin/sh
# Build and run the ALU unit testbench at one lane count
set -e

lanes=${1:-4}
shift || true
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${ALU_WORK:-$root/build/alu/sim_lanes$lanes}
rtl=${ALU_RTL:-$root/rtl}
mkdir -p "$work"

# Set the lane count in a copy of the package
sed "s/localparam int ALU_LANES = [0-9]*;/localparam int ALU_LANES = $lanes;/" "$rtl/atc_pkg.sv" > "$work/atc_pkg.sv"

echo "linting ALU RTL with $lanes lanes"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module atc_alu "$work/atc_pkg.sv" "$rtl"/alu/*.sv

echo "building ALU testbench with $lanes lanes in $work"
verilator --binary --timing --assert -j 4 \
  --top-module atc_alu_tb --Mdir "$work/obj" -o atc_alu_tb \
  "$work/atc_pkg.sv" "$rtl"/alu/*.sv \
  "$root/tb/unit/alu/atc_alu_tb.sv" "$root/tb/unit/alu/atc_alu_model.c" > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; exit 1; }

echo "running"
"$work/obj/atc_alu_tb" "$@" | tee "$work/run.log"
grep -q '^PASS' "$work/run.log"
