#!/usr/bin/env bash
# every level to GDS, the sign-off command at each level, then the project's own scripts
set -u
cd "$(dirname "$0")/.."
cores=${SIGNOFF_CORES:-8}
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
step build make final views

# the partitions first, since the top reads their verdicts
for level in pyr_lane pyr_gather pyr_top; do
  signoff run "signoff/$level.toml" -j "$cores" > "$out/$level.log" 2>&1
  verdict=$(tail -n 1 "$out/$level.log")
  case "$verdict" in
    "SIGNOFF PASS"*) result PASS "$level: $verdict" ;;
    *) result FAIL "$level: $verdict (log: $out/$level.log)" ;;
  esac
done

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
