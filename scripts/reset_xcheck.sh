#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${XCHECK_BUILD:-build/checks/reset_xcheck}
cell_models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
bank_netlist=${BANK_NETLIST:-build/cache_bank/synth/synth.v}
top_netlist=${TOP_NETLIST:-build/atomic_cache/synth/synth.v}
design=${XCHECK_DESIGN:-design.json}
timeout_s=${XCHECK_TIMEOUT:-900}

# SIM_FOUR_STATE is the simulator's command for a four-state run from X with timing off and threads pinned
if [ -z "${SIM_FOUR_STATE:-}" ]; then
  echo "reset_xcheck: SIM_FOUR_STATE is not set (tools/tools.mk defines it)"
  exit 1
fi
read -r -a simulator <<< "$SIM_FOUR_STATE"
if ! command -v "${simulator[0]}" > /dev/null; then
  echo "reset_xcheck: simulator ${simulator[0]} not found"
  exit 1
fi
if ! ls "$cell_models"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1; then
  echo "reset_xcheck: no kit cell models in $cell_models"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build/cells"

# Copy the kit's RVT models under each other threshold voltage's names, since the kit ships RVT alone
for model in "$cell_models"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$model")
  cp "$model" "$build/cells/$name"
  for vt in L SL SRAM; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$build/cells/${name/RVT/$vt}"
  done
done

# Source lists
design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
}

common_files() {
  ls models/*.sv
  ls "$build"/cells/*.v
}

passed=0
failed=0
results=()

# Run one stimulus and judge it by its own verdict line.
# A reset order given as the fourth argument must be echoed in the log, so that a plusarg the
# simulator dropped cannot pass as the default order.
check() {
  local name=$1 top=$2 list=$3 order=${4:-}
  local log="$build/$name.log"
  local plusargs=()
  [ -n "$order" ] && plusargs=("+order=$order")
  echo "Checking $name"
  local status=0
  local started=$SECONDS
  timeout "$timeout_s" "${simulator[@]}" -f "$list" --top "$top" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  grep -E '^(start:|reset:|XCHECK .* unknown)' "$log" | sed 's/^/  /' || true
  echo "  $((SECONDS - started)) s"
  if [ -n "$order" ] && ! grep -q "^order: $order\$" "$log"; then
    echo "  the log does not show the reset order $order"
    if [ "$status" -eq 0 ]; then status=1; fi
  fi
  if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q '^XCHECK FAIL' "$log"; then
    results+=("$(printf '  %-22s pass' "$name")")
    passed=$((passed + 1))
  else
    if [ "$status" -eq 124 ]; then
      echo "  timed out after $timeout_s s"
    elif ! grep -q '^XCHECK' "$log"; then
      if grep -qi 'error' "$log"; then
        grep -i 'error' "$log" | head -10 | sed 's/^/  /'
      else
        tail -10 "$log" | sed 's/^/  /'
      fi
    fi
    results+=("$(printf '  %-22s FAIL (exit code %s, see %s)' "$name" "$status" "$log")")
    failed=$((failed + 1))
  fi
}

# Count a netlist that is not there as a failed run, since the check cannot judge it
missing() {
  echo "No $1 netlist at $2"
  results+=("$(printf '  %-22s FAIL (no netlist at %s)' "netlist_$1" "$2")")
  failed=$((failed + 1))
}

# RTL of the top
{ design_files; common_files; echo tests/cases/reset_xcheck_top.sv; } > "$build/rtl_top.f"
check rtl_top atc_reset_xcheck_top "$build/rtl_top.f" joint
check rtl_top_power_on atc_reset_xcheck_top "$build/rtl_top.f" power_on

# Netlist of the bank
if [ -f "$bank_netlist" ]; then
  { echo rtl/atc_pkg.sv; echo "$bank_netlist"; common_files; echo tests/cases/reset_xcheck_bank.sv; } > "$build/netlist_bank.f"
  check netlist_bank atc_reset_xcheck_bank "$build/netlist_bank.f"
else
  missing bank "$bank_netlist"
fi

# Netlist of the top with the bank's
if [ -f "$top_netlist" ] && [ -f "$bank_netlist" ]; then
  { echo rtl/atc_pkg.sv; echo "$top_netlist"; echo "$bank_netlist"; common_files; echo tests/cases/reset_xcheck_top.sv; } \
    > "$build/netlist_top.f"
  check netlist_top atc_reset_xcheck_top "$build/netlist_top.f" joint
  check netlist_top_power_on atc_reset_xcheck_top "$build/netlist_top.f" power_on
else
  [ -f "$top_netlist" ] || missing top "$top_netlist"
  [ -f "$bank_netlist" ] || results+=("$(printf '  %-22s FAIL (no bank netlist for the top)' netlist_top)")
  [ -f "$bank_netlist" ] || failed=$((failed + 1))
fi

echo "Reset X check"
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
