#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
out=build/ci
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out"

job() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

# reference model and its proofs
job model python3 model/pyramid.py --check

# no unknown control output after reset, in icarus
job four-state bash checks/four_state.sh

# bench, coverage and mutants at every level
for level in pyr_top pyr_lane pyr_gather; do
  job "$level-function" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 2 --out "$out/signoff/$level"
done

# lane through global placement, its targets, its IR drop at the floorplan, and the early sign-off checks
lane_flow() {
  make pyr_lane-place THREADS="$threads" &&
  LEVELS=pyr_lane openroad -no_init -no_splash -threads 2 -exit checks/floorplan.tcl &&
  sh checks/bad_input.sh &&
  IR_LEVELS=pyr_lane sh checks/ir_floorplan.sh &&
  IR_BAD_LEVEL=pyr_lane sh checks/ir_floorplan_bad_input.sh &&
  signoff run signoff/pyr_lane.toml --early build/pyr_lane/5_place.odb --out "$out/signoff/pyr_lane.early"
}
job lane-flow lane_flow

# the other levels are judged early on their synthesized netlists
other_early() {
  make pyr_gather-synth pyr_top-synth &&
  signoff run signoff/pyr_gather.toml --early build/pyr_gather/1_synth.v --out "$out/signoff/pyr_gather.early" &&
  signoff run signoff/pyr_top.toml --early build/pyr_top/1_synth.v --out "$out/signoff/pyr_top.early"
}
job other-early other_early

wait

passed=0
failed=0
for rc in "$out"/*.rc; do
  name=$(basename "$rc" .rc)
  if [ "$(cat "$rc")" = 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $out/$name.log)"
    tail -25 "$out/$name.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
