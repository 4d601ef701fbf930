#!/usr/bin/env bash
# Runs the landing checks in order and prints one line per check and a total.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0

run() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# A signoff run passes on PARTIAL or OPEN with exit 0; the verdict line is shown.
signoff_run() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@"
  local status=$?
  grep -h "^SIGNOFF" "$out"/*.log 2>/dev/null | tail -n 1
  return $status
}

# FUNCTION
run top_bench signoff_run signoff/bhs_top.toml "$OUT/top_bench" --only lock,design,bench
bench_failed=$failed
run channel_bench signoff_run signoff/bhs_channel.toml "$OUT/channel_bench" --only lock,design,bench
run bench_lags8 make bench-lags8

# Mutants are drawn only once the bench passes, since a failing bench catches everything.
if [ "$bench_failed" -eq 0 ]; then
  run top_mutants signoff_run signoff/bhs_top.toml "$OUT/top_mutants" --only mutants
else
  failed=$((failed + 1))
  echo "FAIL  top_mutants  (not run, the bench fails)"
fi

run top_coverage signoff_run signoff/bhs_top.toml "$OUT/top_coverage" --only coverage

# FLOW
run channel_flow make ci-flow
run top_synth make build/bhs_top/1_synth.v
run channel_early signoff_run signoff/bhs_channel.toml "$OUT/channel_early" --early build/bhs_channel/3_1_global_place.odb
run top_early signoff_run signoff/bhs_top.toml "$OUT/top_early" --early build/bhs_top/1_synth.v
run floorplan_check make check-floorplan
run floorplan_check_fails_on_bad_case make check-floorplan-bad-case

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
