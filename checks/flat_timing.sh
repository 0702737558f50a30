#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
out=build/flat_timing
source_kind=${FLAT_SOURCE:-auto}
signoff_dir=build/signoff
stage=5_place
skip_spef=0
while [ $# -gt 0 ]; do
  case $1 in
    --source) source_kind=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    --stage) stage=${2:-}; shift 2 ;;
    --signoff) signoff_dir=${2:-}; shift 2 ;;
    --no-spef) skip_spef=1; shift ;;
    *) echo "usage: $0 [--source auto|signoff|flow|database|FOLDER] [--stage 5_place] [--out FOLDER] [--signoff FOLDER] [--no-spef]"; exit 2 ;;
  esac
done
levels="pyr_lane pyr_gather pyr_top"
modes="func shift bist"
corners="slow fast"
parallel=${FLAT_JOBS:-2}
declare -A signoff_corner=([slow]=SS [fast]=FF)
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
say() {
  echo "$@" | tee -a "$summary"
}

no_spef_banner() {
  say "################################################################"
  say "WARNING: --no-spef, so no net carries extracted parasitics."
  say "These figures are no sign-off result and the run cannot pass."
  say "################################################################"
}
[ "$skip_spef" = 1 ] && no_spef_banner

# netlist written from a copy of a stage's database, physical cells left out
database_netlist() {
  local level=$1
  local folder=$out/$stage
  mkdir -p "$folder"
  cp "build/$level/$stage.odb" "$folder/$level.odb" || return 1
  cat > "$folder/$level.tcl" <<EOF
read_db $folder/$level.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signals 0
    foreach mterm [\$master getMTerms] {
      incr signals [expr {[\$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!\$signals} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $folder/$level.v
EOF
  openroad -no_init -no_splash -threads 1 -exit "$folder/$level.tcl" > "$folder/$level.log" 2>&1
}

# inputs of each level, by default sign-off's own where it has the netlist and both SPEFs and is not older than the flow's final database
declare -A netlist spef
missing=0
for level in $levels; do
  kind=$source_kind
  if [ "$kind" = auto ]; then
    kind=signoff
    for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do
      if [ ! -f "$signoff_dir/$level/$file" ] || [ "build/$level/8_final.odb" -nt "$signoff_dir/$level/$file" ]; then
        kind=flow
      fi
    done
  fi
  case $kind in
    signoff)
      netlist[$level]=$signoff_dir/$level/layout/final.v
      for corner in $corners; do
        spef[$level.$corner]=$signoff_dir/$level/parasitics/${signoff_corner[$corner]}.spef
      done
      ;;
    flow)
      netlist[$level]=build/$level/8_final.v
      for corner in $corners; do
        spef[$level.$corner]=build/$level/8_final.spef
      done
      ;;
    database)
      if [ "$skip_spef" != 1 ]; then
        say "FAIL a database before routing has no extracted parasitics; run with --no-spef to time it without"
        exit 1
      fi
      if ! database_netlist "$level"; then
        say "FAIL no netlist could be written from build/$level/$stage.odb (log: $out/$stage/$level.log)"
        exit 1
      fi
      netlist[$level]=$out/$stage/$level.v
      ;;
    *)
      if [ ! -d "$kind" ]; then
        say "FAIL source $kind is no folder and none of auto, signoff, flow or database"
        exit 2
      fi
      netlist[$level]=$kind/$level.v
      for corner in $corners; do
        spef[$level.$corner]=$kind/$level.spef
      done
      ;;
  esac
  say "input $level from $kind: ${netlist[$level]}"
  files=${netlist[$level]}
  if [ "$skip_spef" != 1 ]; then
    for corner in $corners; do
      files="$files ${spef[$level.$corner]}"
    done
  fi
  for file in $(printf '%s\n' $files | sort -u); do
    if [ ! -f "$file" ]; then
      say "FAIL $level: $file is missing"
      missing=$((missing + 1))
    fi
  done
done
[ "$missing" = 0 ] || exit 1

# one sta session for each mode and corner, two at a time
session() {
  local mode=$1
  local corner=$2
  local folder=$out/$mode/$corner
  local netlists=""
  local spefs=""
  local level
  for level in $levels; do
    netlists="$netlists $level ${netlist[$level]}"
    [ "$skip_spef" = 1 ] || spefs="$spefs $level ${spef[$level.$corner]}"
  done
  rm -rf "$folder"
  mkdir -p "$folder"
  local start=$SECONDS
  SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder FLAT_NETLISTS=$netlists FLAT_SPEFS=$spefs \
    sta -no_init -no_splash -exit checks/flat_timing.tcl > "$folder/sta.log" 2>&1
  echo $? > "$folder/rc"
  echo $((SECONDS - start)) > "$folder/wall"
}

for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      wait -n
    done
    session "$mode" "$corner" &
  done
done
wait

# value of a key in a session's results
value() {
  awk -v key="$2" '$1 == key { $1 = ""; sub(/^ /, ""); print; exit }' "$1"
}

# summary, slack in ps
say ""
say "flat timing, ps"
format="%-6s %-5s %9s %11s %6s %9s %11s %6s %9s %9s %6s  %s"
say "$(printf "$format" mode corner setup_wns setup_tns viol hold_wns hold_tns viol bnd_setup bnd_hold wall status)"
failed=0
errors=0
for mode in $modes; do
  for corner in $corners; do
    folder=$out/$mode/$corner
    results=$folder/results.txt
    if [ "$(cat "$folder/rc" 2>/dev/null)" != 0 ] || [ "$(value "$results" complete 2>/dev/null)" != 1 ]; then
      say "$(printf "%-6s %-5s " "$mode" "$corner")ERROR $(grep -m1 '^Error' "$folder/sta.log" 2>/dev/null || echo 'no result') (log: $folder/sta.log)"
      errors=$((errors + 1))
      continue
    fi
    boundary_setup=$(awk '$1 == "boundary_setup_ps" && $3 != "none" { print $3 }' "$results" | sort -g | head -1)
    boundary_hold=$(awk '$1 == "boundary_hold_ps" && $3 != "none" { print $3 }' "$results" | sort -g | head -1)
    setup=$(value "$results" setup_wns_ps)
    hold=$(value "$results" hold_wns_ps)
    status=PASS
    if awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup < 0 || hold < 0) }'; then
      status=FAIL
      failed=$((failed + 1))
    fi
    say "$(printf "$format" "$mode" "$corner" "$setup" "$(value "$results" setup_tns_ps)" "$(value "$results" setup_violations)" \
      "$hold" "$(value "$results" hold_tns_ps)" "$(value "$results" hold_violations)" "${boundary_setup:-none}" "${boundary_hold:-none}" \
      "$(cat "$folder/wall")s" "$status")"
  done
done

# core clock latency at the top's registers against each partition's mean
say ""
say "core clock latency at the registers, mean of early and late, ps"
say "$(printf "%-6s %-5s %7s %15s %7s %7s %7s %7s %7s %9s %10s" mode corner top top_range lane0 lane1 lane2 lane3 gather top-lanes top-gather)"
for mode in $modes; do
  for corner in $corners; do
    results=$out/$mode/$corner/results.txt
    [ "$(value "$results" complete 2>/dev/null)" = 1 ] || continue
    awk -v mode="$mode" -v corner="$corner" '
      $1 == "latency_ps" && $2 == "pyr_top" { top = $3; range = $4 ".." $5 }
      $1 == "latency_ps" && match($2, /lane\[[0-9]+\]/) { lane[substr($2, RSTART + 5, RLENGTH - 6) + 1] = $3; lanes++; sum += $3 }
      $1 == "latency_ps" && $2 ~ /gather/ { gather = $3 }
      END {
        printf "%-6s %-5s %7.1f %15s %7.1f %7.1f %7.1f %7.1f %7.1f %+9.1f %+10.1f\n", mode, corner, top, range,
          lane[1], lane[2], lane[3], lane[4], gather, top - sum / lanes, top - gather
      }' "$results" | tee -a "$summary"
  done
done

# cells that repair_timing added for hold, named hold<N>
say ""
say "hold buffers"
flat=0
for level in $levels; do
  count=$(grep -cE '^\s*[A-Za-z0-9_]+\s+hold[0-9]+\s*\(' "${netlist[$level]}")
  copies=1
  [ "$level" = pyr_lane ] && copies=4
  flat=$((flat + copies * count))
  say "$(printf "%-10s %6d  x%d  %s" "$level" "$count" "$copies" "${netlist[$level]}")"
done
say "$(printf "%-10s %6d" flat "$flat")"

say ""
if [ "$skip_spef" = 1 ]; then
  no_spef_banner
  say "flat timing INCOMPLETE: $errors sessions could not run, $failed with negative slack, and no parasitics"
  exit 1
fi
if [ "$errors" != 0 ] || [ "$failed" != 0 ]; then
  say "flat timing FAIL: $errors sessions could not run, $failed with negative slack"
  exit 1
fi
say "flat timing PASS"
