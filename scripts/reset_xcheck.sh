#!/usr/bin/env bash
# Usage: scripts/reset_xcheck.sh LEVEL rtl|NETLIST WORK [CHANNEL_NETLIST]
set -uo pipefail

level=${1:-}
source=${2:-}
work=${3:-}
channel_netlist=${4:-}
fail() {
  echo "FAIL reset X-check $level $source: $*"
  exit 1
}
[ -n "$work" ] || fail "usage: scripts/reset_xcheck.sh LEVEL rtl|NETLIST WORK [CHANNEL_NETLIST]"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not installed"

# SOURCES
bench=tests/reset_xcheck/${level}_tb.v
[ -f "$bench" ] || fail "no testbench $bench"
if [ "$source" = rtl ]; then
  design=(rtl/*.v)
else
  [ -f "$source" ] || fail "no netlist $source"
  design=("$source")
  if [ "$level" = bhs_top ]; then
    [ -f "$channel_netlist" ] || fail "the top's netlist needs the partition's netlist, not found: '$channel_netlist'"
    design+=("$channel_netlist")
  fi
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for sram in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models+=("$kit/sg13g2_sram/verilog/$sram.v")
done
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no kit model $file"
done

# SIMULATION
# The kit's cell models print a 'sorry' for each edge path with ifnone in
# their specify blocks, which Icarus leaves out without changing function.
mkdir -p "$work"
iverilog -g2012 -s reset_xcheck_tb -o "$work/xcheck.vvp" "$bench" "${design[@]}" "${models[@]}" > "$work/compile.log" 2>&1 \
  || fail "Icarus did not compile, see $work/compile.log"
vvp -n "$work/xcheck.vvp" > "$work/simulation.log" 2>&1 || fail "the simulation stopped, see $work/simulation.log"
grep "^UNKNOWN" "$work/simulation.log" | head -40
result=$(grep -o "XCHECK OUTPUTS [0-9]* UNKNOWN [0-9]*" "$work/simulation.log") \
  || fail "the simulation did not finish, see $work/simulation.log"
read -r _ _ outputs _ unknown <<< "$result"

# VERDICT
summary="$unknown of $outputs control output bits unknown within 64 cycles after each reset of 8 cycles"
if [ "$unknown" -ne 0 ]; then
  fail "$summary"
fi
echo "PASS reset X-check $level $source: $summary"
