#!/usr/bin/env bash
# Usage: scripts/clock_gate_glitch.sh slow|fast SDF TOP_NETLIST CHANNEL_NETLIST WORK [DEFINE]
set -uo pipefail

corner=${1:-}
sdf=${2:-}
top_netlist=${3:-}
channel_netlist=${4:-}
work=${5:-}
define=${6:-}
fail() {
  echo "FAIL clock gate glitch $corner: $*"
  exit 1
}
[ -n "$work" ] || fail "usage: scripts/clock_gate_glitch.sh slow|fast SDF TOP_NETLIST CHANNEL_NETLIST WORK [DEFINE]"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not installed"

# SOURCES
# The slow corner runs on the late delays of its SDF, the fast corner on the
# early ones, chosen when Icarus compiles.
case $corner in
  slow) delays=maximum ;;
  fast) delays=minimum ;;
  *) fail "unknown corner '$corner'" ;;
esac
bench=tests/clock_gate_glitch/bhs_top_tb.v
[ -f "$bench" ] || fail "no testbench $bench"
for file in "$sdf" "$top_netlist" "$channel_netlist"; do
  [ -f "$file" ] || fail "no file '$file'"
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for sram in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models+=("$kit/sg13g2_sram/verilog/$sram.v")
done
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no kit model $file"
done

# RENAMED COPIES
# Icarus splits an SDF path at every dot, escaped or not, so the dots inside
# escaped names become double underscores in the netlists and the SDF alike.
# Icarus cannot place a wire delay across a module boundary or read an SDF
# port with a bit index, so the SDF keeps the cell delays, which carry each
# wire's load, and drops the INTERCONNECT entries and the SRAMs, which keep
# their models' own 1 ns read delay. Timing checks are dropped as well,
# since Icarus makes none.
mkdir -p "$work"
rename='s/\\(\S+)/"\\" . ($1 =~ s!\.!__!gr)/ge'
perl -pe "$rename" "$top_netlist" > "$work/bhs_top.v" || fail "could not copy $top_netlist"
perl -pe "$rename" "$channel_netlist" > "$work/bhs_channel.v" || fail "could not copy $channel_netlist"
perl -0777 -ne '
  s/\)\n\z//;
  for my $cell (split /^(?= \(CELL$)/m) {
    next if $cell =~ /\(CELLTYPE "RM_IHPSG13_/;
    $cell =~ s/^ *\(INTERCONNECT .*\n//mg;
    $cell =~ s/^  \(TIMINGCHECK\n.*?^  \)\n//msg;
    $cell =~ s/^  \(DELAY\n   \(ABSOLUTE\n   \)\n  \)\n//mg;
    next if $cell =~ /^ \(CELL$/m && $cell !~ /\(IOPATH/;
    $cell =~ s/\\\./__/g;
    print $cell;
  }
  print ")\n";' "$sdf" > "$work/cells.sdf" || fail "could not copy $sdf"
paths=$(grep -c "(IOPATH" "$work/cells.sdf")
[ "$paths" -gt 0 ] || fail "no cell delay in $sdf"

# SIMULATION
defines=()
[ -n "$define" ] && defines=("-D$define")
iverilog -g2012 -gspecify -T"${delays:0:3}" "${defines[@]}" -s clock_gate_glitch_tb -o "$work/glitch.vvp" \
  "$bench" "$work/bhs_top.v" "$work/bhs_channel.v" "${models[@]}" > "$work/compile.log" 2>&1 \
  || fail "Icarus did not compile, see $work/compile.log"
vvp -n "$work/glitch.vvp" "+sdf=$work/cells.sdf" > "$work/simulation.log" 2>&1 \
  || fail "the simulation stopped, see $work/simulation.log"

# ANNOTATION
# Every cell of the clock path must take its delays from the SDF.
errors=$(grep -c "SDF ERROR" "$work/simulation.log")
[ "$errors" -eq 0 ] || fail "$errors SDF errors, see $work/simulation.log"

# VERDICT
grep "^SHORT\|^UNKNOWN\|^FAULT\|^GLITCH channel" "$work/simulation.log" | head -60
result=$(grep -o "GLITCH SHORT [0-9]* UNKNOWN [0-9]* FAULTS [0-9]*" "$work/simulation.log") \
  || fail "the simulation did not finish, see $work/simulation.log"
read -r _ _ short _ unknown _ faults <<< "$result"
stops=$(grep -c "^STOP channel" "$work/simulation.log")
summary="$short short and $unknown unknown pulses on the four gated root clocks over $stops stops and restarts, $faults handshake faults"
if [ "$short" -ne 0 ] || [ "$unknown" -ne 0 ] || [ "$faults" -ne 0 ]; then
  fail "$summary"
fi
echo "PASS clock gate glitch $corner: $summary"
