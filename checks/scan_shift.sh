#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
out=${OUT_DIR:-build/scan_shift}
build=${BUILD_DIR:-build}
table=${TABLE:-runs/scan.txt}
stage=${STAGE:-8_final}
levels=${LEVELS:-pyr_lane pyr_gather pyr_top}
limit=800
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
: > "$out/verdicts.txt"

say() {
  echo "$*"
  echo "$*" >> "$out/verdicts.txt"
}

# chains that cross the top to a partition, as instance, first chain and count
declare -A partitions=(
  [pyr_top]="g_lane[0].u_lane 0 8 g_lane[1].u_lane 8 8 g_lane[2].u_lane 16 8 g_lane[3].u_lane 24 8 u_gather 32 6"
)

# empty model of a macro or partition from its abstract
# a partition passes its chains straight through, so that the top's wiring of them is measured without their flops
macro_stub() {
  local macro=$1
  local lef
  for lef in "$FLOW_HOME/platforms/asap7/lef/$macro.lef" "$build/$macro/views/$macro.lef"; do
    [ -f "$lef" ] && break
  done
  [ -f "$lef" ] || return 1
  awk -v macro="$macro" '
    $1 == "MACRO" { inside = ($2 == macro) }
    inside && $1 == "PIN" { pin = $2; base = pin; bit = -1
      if (match(pin, /\[[0-9]+\]$/)) {
        base = substr(pin, 1, RSTART - 1)
        bit = substr(pin, RSTART + 1, RLENGTH - 2) + 0
      }
      if (!(base in width)) { order[++count] = base; width[base] = 0 }
      if (bit + 1 > width[base]) width[base] = bit + 1
    }
    inside && $1 == "DIRECTION" { direction[base] = tolower($2) }
    inside && $1 == "USE" && ($2 == "POWER;" || $2 == "POWER" || $2 == "GROUND" || $2 == "GROUND;") { supply[base] = 1 }
    END {
      if (count == 0) exit 1
      ports = ""
      for (i = 1; i <= count; i++) if (!(order[i] in supply)) ports = ports (ports == "" ? "" : ", ") order[i]
      print "module " macro " (" ports ");"
      for (i = 1; i <= count; i++) {
        name = order[i]
        if (name in supply) continue
        range = width[name] > 0 ? "[" width[name] - 1 ":0] " : ""
        print "  " direction[name] " " range name ";"
      }
      if (width["scan_in"] > 0 && width["scan_in"] == width["scan_out"]) {
        print "  assign scan_out = scan_in;"
        print "  always @(scan_shift_tb.probe) if (|scan_in) $display(\"pin %m %b\", scan_in);"
      }
      print "endmodule"
    }' "$lef"
}

# netlist of the level, every threshold flavour read through the kit's RVT models
prepare() {
  local level=$1
  local source=$build/$level/8_final.v
  input=$source
  if [ "$stage" != 8_final ]; then
    input=$build/$level/$stage.odb
    source=$out/$level.$stage.v
  fi
  if [ ! -f "$input" ]; then
    say "FAIL $level: $input is missing"
    return 1
  fi
  if [ "$stage" != 8_final ]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$source" > "$out/$level.tcl"
    if ! openroad -no_init -no_splash -threads 2 -exit "$out/$level.tcl" > "$out/$level.openroad.log" 2>&1; then
      say "FAIL $level: no netlist could be written from $input (log: $out/$level.openroad.log)"
      return 1
    fi
  fi

  local report=$build/$level/reports/scan_chains.txt
  if [ ! -f "$report" ]; then
    say "FAIL $level: the stitching report $report is missing"
    return 1
  fi
  cp "$report" "$out/$level.scan_chains.txt"

  # taps and fill have no ports and go
  # a buffer and its net may share a name, which Verilog forbids, so instances get a suffix
  sed -E -e '/^ [A-Za-z0-9_]+ [^ ]+ +\(\);$/d' \
    -e 's/^( [A-Za-z0-9_]+ )(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*)( +\()/\1\2_cell\3/' \
    -e 's/^( [A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' "$source" > "$out/$level.v" || return 1

  local macro
  : > "$out/$level.macros.v"
  for macro in $(grep -oE '^ [A-Za-z_][A-Za-z0-9_]* ' "$out/$level.v" | sort -u | grep -vE '^ (input|output|inout|wire|assign)|_ASAP7_75t_R $'); do
    if ! macro_stub "$macro" >> "$out/$level.macros.v"; then
      say "FAIL $level: no abstract for macro $macro"
      return 1
    fi
  done

  local msb
  msb=$(sed -nE 's/^ input \[([0-9]+):0\] scan_in;$/\1/p' "$out/$level.v")
  if [ -n "$msb" ]; then
    chains=$((msb + 1))
  elif grep -q '^ input scan_in;$' "$out/$level.v"; then
    chains=1
  else
    say "FAIL $level: the netlist has no scan_in port"
    return 1
  fi
  flops=$(grep -cE '^ (DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_R ' "$out/$level.v")
}

# compile and shift one netlist, leaving the bench's lines in $out/<tag>.txt
simulate() {
  local level=$1
  local netlist=$2
  local tag=$3
  local defines=(-DLEVEL="$level")
  grep -q '^ input clk_ring;$' "$netlist" && defines+=(-DRING_CLOCK)
  rm -f "$out/$tag.txt" "$out/$tag.vvp"
  if ! iverilog -g2012 "${defines[@]}" -Pscan_shift_tb.CHAINS="$chains" -o "$out/$tag.vvp" \
      checks/scan_shift_tb.sv "$models"/asap7sc7p5t_*.v "$out/$level.macros.v" "$netlist" \
      > "$out/$tag.compile.log" 2>&1; then
    tail -20 "$out/$tag.compile.log"
    say "FAIL $level: $tag does not compile"
    return 1
  fi
  vvp -n "$out/$tag.vvp" > "$out/$tag.txt" 2>&1
}

# every chain against its clock, the stitching report and the limit
judge() {
  local level=$1
  local measured=$2
  local report=$3
  local chain_limit=$4
  local partition_map=$5
  local rows=${6:-}
  awk -v level="$level" -v netlist="$input" -v chains="$chains" -v flops="$flops" \
    -v partitions="$partition_map" -v limit="$chain_limit" -v report="$report" -v rows="$rows" \
    -f checks/scan_shift.awk "$report" "$measured"
}

# a bad input must fail for the expected reason
expect_fail() {
  local level=$1
  local what=$2
  local reason=$3
  local output=$4
  local status=$5
  grep '^FAIL' "$output" | grep -v 'faults in the scan shift$' | head -4 | sed "s/^/  /"
  if [ "$status" != 0 ] && grep -q "^FAIL .*$reason" "$output"; then
    say "PASS $level: $what fails"
    passed=$((passed + 1))
  else
    say "FAIL $level: $what does not fail for \"$reason\""
    failed=$((failed + 1))
  fi
}

passed=0
failed=0
begin=$SECONDS
rm -f "$out"/*.rows
for level in $levels; do
  start=$SECONDS
  if ! prepare "$level"; then
    failed=$((failed + 1))
    continue
  fi
  map=${partitions[$level]:-}

  # a copy with the SI of the middle scan flop tied to scan_en
  middle=$(( $(grep -c '^    \.SI(' "$out/$level.v") / 2 ))
  awk -v target="$middle" '/^    \.SI\(/ && ++count == target { sub(/\.SI\([^)]*\)/, ".SI(scan_en)") } { print }' \
    "$out/$level.v" > "$out/$level.broken.v"

  simulate "$level" "$out/$level.v" "$level" &
  original=$!
  simulate "$level" "$out/$level.broken.v" "$level.broken" &
  broken=$!
  wait $original
  original_status=$?
  wait $broken
  broken_status=$?

  if [ "$original_status" != 0 ]; then
    say "FAIL $level: the simulation did not run (log: $out/$level.txt)"
    failed=$((failed + 1))
  else
    judge "$level" "$out/$level.txt" "$out/$level.scan_chains.txt" "$limit" "$map" "$out/$level.rows" > "$out/$level.summary"
    status=$?
    cat "$out/$level.summary"
    grep -E '^(PASS|FAIL)' "$out/$level.summary" >> "$out/verdicts.txt"
    if [ "$status" = 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi

    # the same shift judged against a wrong report, a wrong pin map and a lower limit
    awk 'NR == 1 { $4 = $4 + 1 } { print }' "$out/$level.scan_chains.txt" > "$out/$level.wrong_length.txt"
    judge "$level" "$out/$level.txt" "$out/$level.wrong_length.txt" "$limit" "$map" > "$out/$level.wrong_length.summary"
    expect_fail "$level" "a stitching report with one length changed" "stitched with" "$out/$level.wrong_length.summary" $?

    awk 'NR == 1 { $3 = $3 == "clk_ring" ? "clk_core" : "clk_ring" } { print }' "$out/$level.scan_chains.txt" > "$out/$level.wrong_clock.txt"
    judge "$level" "$out/$level.txt" "$out/$level.wrong_clock.txt" "$limit" "$map" > "$out/$level.wrong_clock.summary"
    expect_fail "$level" "a stitching report with one clock changed" "stitched on" "$out/$level.wrong_clock.summary" $?

    if [ -n "$map" ]; then
      swapped=$(echo "$map" | awk '{ first = $1; $1 = $4; $4 = first; print }')
      judge "$level" "$out/$level.txt" "$out/$level.scan_chains.txt" "$limit" "$swapped" > "$out/$level.wrong_pins.summary"
      expect_fail "$level" "a pin map with two partitions swapped" "reaches" "$out/$level.wrong_pins.summary" $?
    fi

    longest=$(sed -nE 's/.*, longest ([0-9]+) of at most.*/\1/p' "$out/$level.summary")
    judge "$level" "$out/$level.txt" "$out/$level.scan_chains.txt" $((longest - 1)) "$map" > "$out/$level.short.summary"
    expect_fail "$level" "a limit one below the longest chain" "over the limit" "$out/$level.short.summary" $?
  fi

  if cmp -s "$out/$level.v" "$out/$level.broken.v"; then
    say "FAIL $level: the broken copy could not be made"
    failed=$((failed + 1))
  elif [ "$broken_status" != 0 ]; then
    say "FAIL $level: the broken copy did not run (log: $out/$level.broken.txt)"
    failed=$((failed + 1))
  else
    judge "$level" "$out/$level.broken.txt" "$out/$level.scan_chains.txt" "$limit" "$map" > "$out/$level.broken.summary"
    expect_fail "$level" "the copy with the SI of flop $middle tied to scan_en" "broken" "$out/$level.broken.summary" $?
  fi
  echo "$level took $((SECONDS - start)) s"
done

echo "$passed passed, $failed failed in $((SECONDS - begin)) s"

# results table, with the length of a partition chain taken from that level's own flush
{
  echo "Scan chains of the final netlists, flushed in shift mode"
  echo "Generated by checks/scan_shift.sh, do not edit."
  echo
  for level in $levels; do
    netlist=$build/$level/8_final.v
    [ "$stage" != 8_final ] && netlist=$build/$level/$stage.odb
    echo "$level: $(realpath -ms --relative-to=. "$netlist"), sha256 $(sha256sum "$netlist" 2>/dev/null | cut -c1-16)"
    echo "  stitching report $(realpath -ms --relative-to=. "$build/$level/reports/scan_chains.txt")"
  done
  echo
  echo "A chain of the top that passes through a partition holds no flop of the top. Its length is that of"
  echo "the partition chain that it reaches, from the partition's own flush."
  echo
  printf '%-10s  %5s  %-12s  %-13s  %-8s  %5s  %5s  %s\n' level chain "scan input" "scan output" clock flops limit flush
  for level in $levels; do
    if [ ! -f "$out/$level.rows" ]; then
      printf '%-10s  %5s  %-12s  %-13s  %-8s  %5s  %5s  %s\n' "$level" - - - - - "$limit" "not run"
      continue
    fi
    while IFS=$'\t' read -r chain clock length stitched reached result; do
      flops=$length
      if [ "$reached" != - ]; then
        set -- $reached
        case $1 in
          g_lane*) partition=pyr_lane ;;
          u_gather) partition=pyr_gather ;;
          *) partition="" ;;
        esac
        flops=$(awk -F '\t' -v chain="$2" '$1 == chain && $3 != "-" { print $3 }' "$out/$partition.rows" 2>/dev/null)
        result="$result, through $1 scan_in[$2]"
        clock=$(awk -F '\t' -v chain="$2" '$1 == chain { print $2 }' "$out/$partition.rows" 2>/dev/null)
        [ -z "$flops" ] && result="$result, whose length this run did not measure"
      fi
      printf '%-10s  %5s  %-12s  %-13s  %-8s  %5s  %5s  %s\n' "$level" "$chain" "scan_in[$chain]" "scan_out[$chain]" \
        "${clock:--}" "${flops:--}" "$limit" "$result"
    done < "$out/$level.rows"
  done
  echo
  cat "$out/verdicts.txt"
  echo "$passed passed, $failed failed"
} > "$table" || {
  echo "FAIL the table $table could not be written"
  failed=$((failed + 1))
}

[ "$failed" = 0 ]
