#!/bin/sh
set -u
cd "$(dirname "$0")/.."
source=${IR_SOURCE:-build}
out=${IR_OUT:-build/ir_floorplan}
levels=${IR_LEVELS:-pyr_lane pyr_gather pyr_top}
load_scale=${IR_LOAD_SCALE:-1}
loads=${IR_LOADS:-checks/ir_loads}
openroad="openroad -no_init -no_splash -threads 1 -exit"
export OPENBLAS_NUM_THREADS=2 OMP_NUM_THREADS=2

# the flow rewrites its databases while it runs, so the check reads copies
passed=0
failed=0
for level in pyr_lane pyr_gather pyr_top; do
  mkdir -p "$out/$level"
  if [ "$source/$level/4_pdn.odb" -ef "$out/$level/4_pdn.odb" ]; then
    continue
  fi
  rm -f "$out/$level/4_pdn.odb"
  if [ -f "$source/$level/4_pdn.odb" ] && ! cp "$source/$level/4_pdn.odb" "$out/$level/4_pdn.odb"; then
    echo "FAIL $level ir_drop: $source/$level/4_pdn.odb could not be copied"
    failed=$((failed + 1))
  fi
done

checked=0
for level in $levels; do
  if [ ! -f "$source/$level/4_pdn.odb" ]; then
    echo "SKIP $level ir_drop: no $source/$level/4_pdn.odb"
    continue
  fi
  checked=$((checked + 1))
  rm -f "$out/$level/grid.txt"
  if ! LEVEL=$level IR_DIR=$out $openroad checks/ir_floorplan.tcl > "$out/$level/grid.log" 2>&1; then
    echo "FAIL $level ir_drop: the grid could not be read ($(grep -m1 -i error "$out/$level/grid.log"))"
    failed=$((failed + 1))
    continue
  fi
  python3 checks/ir_floorplan.py "$out/$level/grid.txt" --loads "$loads" --load-scale "$load_scale" --report "$out/$level/ir.txt" > "$out/$level/ir.log" 2>&1
  grep -v "^  " "$out/$level/ir.log"
  passed=$((passed + $(grep -c "^PASS" "$out/$level/ir.log")))
  failed=$((failed + $(grep -c "^FAIL" "$out/$level/ir.log")))
  if ! grep -q "ir_drop_VSS" "$out/$level/ir.log"; then
    tail -5 "$out/$level/ir.log"
    failed=$((failed + 1))
  fi
done

if [ "$checked" = 0 ]; then
  echo "FAIL ir_drop: no 4_pdn.odb of $levels under $source"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
