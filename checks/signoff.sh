#!/usr/bin/env bash
# every level to GDS, the sign-off command at each level, then the project's own scripts
set -u
cd "$(dirname "$0")/.."
cores=${SIGNOFF_CORES:-14}
# each level runs at its own pinned thread count, so building the partitions side by side changes no result
jobs=${SIGNOFF_JOBS:-3}
out=build/signoff_summary
mkdir -p "$out"
: > "$out/results.txt"

result() {
  echo "$1 $2" | tee -a "$out/results.txt"
}

step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    result PASS "$name"
  else
    result FAIL "$name (log: $out/$name.log)"
  fi
}

# layouts and partition views
step build make -j "$jobs" final views

# each run writes its figures to runs/signoff.csv
judge() {
  local level=$1 cores=$2
  signoff run "signoff/$level.toml" -j "$cores" --record > "$out/$level.log" 2>&1
}

verdict() {
  local level=$1 line
  line=$(tail -n 1 "$out/$level.log")
  case "$line" in
    "SIGNOFF PASS"*) result PASS "$level: $line" ;;
    *) result FAIL "$level: $line (log: $out/$level.log)" ;;
  esac
}

# the partitions first and side by side, since the top reads their verdicts
judge pyr_lane $((cores / 2)) &
judge pyr_gather $((cores - cores / 2)) &
wait
verdict pyr_lane
verdict pyr_gather
judge pyr_top "$cores"
verdict pyr_top

# the project's own scripts
step four-state bash checks/four_state.sh
step floorplan-targets openroad -no_init -no_splash -exit checks/floorplan.tcl
step layout-targets bash checks/layout_checks.sh
step ir-floorplan bash checks/ir_floorplan.sh
step scan-shift bash checks/scan_shift.sh
step bist-results bash checks/bist_results.sh
step flat-timing bash checks/flat_timing.sh
step macro-paths bash checks/macro_paths.sh
step budgets bash checks/budgets.sh
step timing-excerpts python3 checks/timing_excerpts.py

echo "$(grep -c '^PASS' "$out/results.txt") passed, $(grep -c '^FAIL' "$out/results.txt") failed"
! grep -q '^FAIL' "$out/results.txt"
