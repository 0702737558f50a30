#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
signoff_dir=build/signoff
good=build/macro_paths
out=build/timing_reports_bad_input
while [ $# -gt 0 ]; do
  case $1 in
    --signoff) signoff_dir=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    --good) good=${2:-}; shift 2 ;;
    *) echo "usage: $0 [--signoff FOLDER] [--good MACRO_PATHS_OUTPUT] [--out FOLDER]"; exit 2 ;;
  esac
done
rm -rf "$out"
mkdir -p "$out"
failed=0

expect_fail() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input (log: $out/$name.log)"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m1 FAIL "$out/$name.log")"
  fi
}

# a lane sign-off folder with one report gone, and one whose reports lost their slack lines
for copy in no_report no_slack; do
  mkdir -p "$out/$copy/pyr_lane"
  cp "$signoff_dir/pyr_lane/report.json" "$out/$copy/pyr_lane/"
  cp -r "$signoff_dir/pyr_lane/timing" "$out/$copy/pyr_lane/"
done
rm "$out/no_report/pyr_lane/timing/bist/FF/hold.rpt"
sed -i '/slack (/d' "$out/no_slack/pyr_lane/timing/shift/SS/setup.rpt"
for copy in no_report no_slack; do
  expect_fail "excerpt_$copy" python3 checks/timing_excerpts.py --signoff "$out/$copy" --out "$out/$copy/excerpts" --only pyr_lane --run pyr_lane=0
  if [ -e "$out/$copy/excerpts/pyr_lane.txt" ]; then
    echo "FAIL excerpt_$copy: an excerpt was written"
    failed=$((failed + 1))
  fi
done

# the lane's database with the gather's parasitics at the slow corner
mkdir -p "$out/wrong_spef/pyr_lane/layout" "$out/wrong_spef/pyr_lane/parasitics"
ln -s "$(realpath "$signoff_dir/pyr_lane/layout/final.odb")" "$out/wrong_spef/pyr_lane/layout/final.odb"
ln -s "$(realpath "$signoff_dir/pyr_gather/parasitics/SS.spef")" "$out/wrong_spef/pyr_lane/parasitics/SS.spef"
ln -s "$(realpath "$signoff_dir/pyr_lane/parasitics/FF.spef")" "$out/wrong_spef/pyr_lane/parasitics/FF.spef"
expect_fail macro_wrong_spef bash checks/macro_paths.sh --signoff "$out/wrong_spef" --out "$out/wrong_spef/run" \
  --table "$out/wrong_spef/macro_paths.txt" --run 0
if [ -e "$out/wrong_spef/macro_paths.txt" ]; then
  echo "FAIL macro_wrong_spef: a table was written"
  failed=$((failed + 1))
fi

# the sessions of a good run of checks/macro_paths.sh, with one macro's address row gone
files=""
for mode in func bist; do
  for corner in slow fast; do
    if [ ! -f "$good/$mode/$corner/results.tsv" ]; then
      echo "FAIL macro_no_row: $good/$mode/$corner/results.tsv is missing"
      failed=$((failed + 1))
    fi
    mkdir -p "$out/no_row/$mode/$corner"
    cp "$good/$mode/$corner/results.tsv" "$out/no_row/$mode/$corner/" 2> /dev/null
    files="$files $out/no_row/$mode/$corner/results.tsv"
  done
done
awk -F'\t' '!($1 == "path" && $4 == "address" && $5 == "max" && !dropped++)' "$good/func/slow/results.tsv" > "$out/no_row/func/slow/results.tsv"
expect_fail macro_no_row tclsh checks/macro_paths_table.tcl pyr_lane $files

# the same sessions with one hold slack below zero
cp "$good/func/slow/results.tsv" "$out/no_row/func/slow/results.tsv"
awk -F'\t' -v OFS='\t' '$1 == "path" && $4 == "write data" && $5 == "min" && !changed++ { $6 = -1.0 } { print }' \
  "$good/func/fast/results.tsv" > "$out/no_row/func/fast/results.tsv"
expect_fail macro_negative tclsh checks/macro_paths_table.tcl pyr_lane $files

echo
if [ "$failed" != 0 ]; then
  echo "bad inputs FAIL: $failed bad inputs were not caught"
  exit 1
fi
echo "bad inputs PASS: every bad input failed its check"
