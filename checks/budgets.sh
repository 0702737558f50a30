#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
root=build
source_kind=signoff
out=build/budgets
doc=doc/budgets
while [ $# -gt 0 ]; do
  case $1 in
    --root) root=${2:-}; shift 2 ;;
    --source) source_kind=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    --doc) doc=${2:-}; shift 2 ;;
    *) echo "usage: $0 [--root build] [--source signoff|flow] [--out FOLDER] [--doc FOLDER]"; exit 2 ;;
  esac
done
levels="pyr_lane pyr_gather pyr_top"
modes="func shift bist"
mkdir -p "$out"

# final netlists and slow-corner parasitics of each level
declare -A netlist spef
missing=0
for level in $levels; do
  case $source_kind in
    signoff)
      netlist[$level]=$root/signoff/$level/layout/final.v
      spef[$level]=$root/signoff/$level/parasitics/SS.spef
      ;;
    flow)
      netlist[$level]=$root/$level/8_final.v
      spef[$level]=$root/$level/8_final.spef
      ;;
    *)
      echo "FAIL source $source_kind is neither signoff nor flow"
      exit 2
      ;;
  esac
  for file in "${netlist[$level]}" "${spef[$level]}"; do
    if [ ! -f "$file" ]; then
      echo "FAIL $level: $file is missing"
      missing=$((missing + 1))
    elif [ "$root/$level/8_final.odb" -nt "$file" ]; then
      echo "FAIL $level: $file is older than $root/$level/8_final.odb"
      missing=$((missing + 1))
    fi
  done
done
[ "$missing" = 0 ] || exit 1

# one flat session a mode at the slow corner, two at a time
session() {
  local mode=$1
  local folder=$out/$mode
  local netlists=""
  local spefs=""
  local level
  for level in $levels; do
    netlists="$netlists $level ${netlist[$level]}"
    spefs="$spefs $level ${spef[$level]}"
  done
  rm -rf "$folder"
  mkdir -p "$folder"
  SIGNOFF_MODE=$mode FLAT_CORNER=slow FLAT_OUT=$folder FLAT_NETLISTS=$netlists FLAT_SPEFS=$spefs \
    sta -no_init -no_splash -exit checks/budgets.tcl > "$folder/sta.log" 2>&1
  echo $? > "$folder/rc"
}

start=$SECONDS
for mode in $modes; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  session "$mode" &
done
wait

failed=0
for mode in $modes; do
  if [ "$(cat "$out/$mode/rc")" != 0 ] || ! grep -qx 'complete 1' "$out/$mode/budgets.txt" 2>/dev/null; then
    echo "FAIL $mode: $(grep -m1 '^Error' "$out/$mode/sta.log" || echo 'no budgets written') (log: $out/$mode/sta.log)"
    failed=1
  fi
done
[ "$failed" = 0 ] || exit 1
echo "sessions took $((SECONDS - start)) s"

inputs=""
for level in $levels; do
  inputs="$inputs ${netlist[$level]} ${spef[$level]}"
done
command=checks/budgets.sh
[ "$root" = build ] || command="$command --root $root"
[ "$source_kind" = signoff ] || command="$command --source $source_kind"

# a negative margin, a missing figure or a crash fails
python3 checks/budgets.py --out "$out" --doc "$doc" --modes "$modes" --inputs "$inputs" --command "$command"
status=$?
if [ "$status" != 0 ]; then
  echo "FAIL budgets (checks/budgets.py exit $status)"
  exit 1
fi
echo "PASS budgets"
