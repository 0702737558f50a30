#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
out=build/scan_shift
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
levels=${LEVELS:-pyr_lane pyr_gather}
mkdir -p "$out"

# empty model of a macro from its abstract, since no chain passes through one
macro_stub() {
  local macro=$1
  local lef
  for lef in "$FLOW_HOME/platforms/asap7/lef/$macro.lef" "build/$macro/views/$macro.lef"; do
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
      print "endmodule"
    }' "$lef"
}

# netlist of the placed level, every threshold flavour read through the kit's RVT models
prepare() {
  local level=$1
  cat > "$out/$level.tcl" <<EOF
read_db build/$level/5_place.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.placed.v
EOF
  openroad -no_init -no_splash -threads 2 -exit "$out/$level.tcl" > "$out/$level.openroad.log" 2>&1 || return 1

  # a buffer and its net may share a name, which Verilog forbids, so instances get a suffix
  sed -E -e 's/^( [A-Za-z0-9_]+ )(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*)( +\()/\1\2_cell\3/' \
    -e 's/^( [A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' "$out/$level.placed.v" > "$out/$level.v" || return 1

  local macro
  : > "$out/$level.macros.v"
  for macro in $(grep -oE '^ [A-Za-z_][A-Za-z0-9_]* ' "$out/$level.v" | sort -u | grep -vE '^ (input|output|inout|wire|assign)|_ASAP7_75t_R $'); do
    if ! macro_stub "$macro" >> "$out/$level.macros.v"; then
      echo "FAIL $level: no abstract for macro $macro"
      return 1
    fi
  done
}

# compile and shift one netlist, leaving the bench's lines in $out/<tag>.txt
simulate() {
  local level=$1
  local netlist=$2
  local tag=$3
  local chains flops msb
  rm -f "$out/$tag.txt" "$out/$tag.vvp"
  msb=$(sed -nE 's/^ input \[([0-9]+):0\] scan_in;$/\1/p' "$netlist")
  if [ -n "$msb" ]; then
    chains=$((msb + 1))
  elif grep -q '^ input scan_in;$' "$netlist"; then
    chains=1
  else
    echo "FAIL $level: the netlist has no scan_in port"
    return 1
  fi
  flops=$(grep -cE '^ (DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_R ' "$netlist")

  if ! iverilog -g2012 -DLEVEL="$level" -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.FLOPS="$flops" \
      -o "$out/$tag.vvp" checks/scan_shift_tb.sv "$models"/asap7sc7p5t_*.v "$out/$level.macros.v" "$netlist" \
      > "$out/$tag.compile.log" 2>&1; then
    tail -20 "$out/$tag.compile.log"
    echo "FAIL $level: $tag does not compile"
    return 1
  fi
  vvp -n "$out/$tag.vvp" > "$out/$tag.txt" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL)|passed, ' "$out/$tag.txt" | sed "s/^/$tag: /"
  [ "$status" = 0 ] && grep -qE "^$((chains + 1)) passed, 0 failed$" "$out/$tag.txt"
}

passed=0
failed=0
for level in $levels; do
  if [ ! -f "build/$level/5_place.odb" ]; then
    echo "FAIL $level: build/$level/5_place.odb is missing"
    failed=$((failed + 1))
    continue
  fi
  if ! prepare "$level"; then
    echo "FAIL $level: the netlist could not be written (log: $out/$level.openroad.log)"
    failed=$((failed + 1))
    continue
  fi

  # a copy with the SI of the middle scan flop tied to scan_en must fail
  middle=$(( $(grep -c '^    \.SI(' "$out/$level.v") / 2 ))
  awk -v target="$middle" '/^    \.SI\(/ && ++count == target { sub(/\.SI\([^)]*\)/, ".SI(scan_en)") } { print }' \
    "$out/$level.v" > "$out/$level.broken.v"

  simulate "$level" "$out/$level.v" "$level" > "$out/$level.result" &
  original=$!
  simulate "$level" "$out/$level.broken.v" "$level.broken" > "$out/$level.broken.result" &
  broken=$!

  wait $original
  original_status=$?
  cat "$out/$level.result"
  if [ "$original_status" = 0 ]; then
    echo "PASS $level: every chain shifts"
    passed=$((passed + 1))
  else
    echo "FAIL $level: scan shift"
    failed=$((failed + 1))
  fi

  wait $broken
  broken_status=$?
  cat "$out/$level.broken.result"
  if cmp -s "$out/$level.v" "$out/$level.broken.v"; then
    echo "FAIL $level: the broken copy could not be made"
    failed=$((failed + 1))
  elif [ "$broken_status" = 0 ]; then
    echo "FAIL $level: the copy with a broken chain passes"
    failed=$((failed + 1))
  elif grep -q '^FAIL chain' "$out/$level.broken.txt" 2> /dev/null; then
    echo "PASS $level: the copy with a broken chain fails"
    passed=$((passed + 1))
  else
    echo "FAIL $level: the copy with a broken chain did not run"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
