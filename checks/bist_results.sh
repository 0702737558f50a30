#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build}
out=${OUT_DIR:-build/bist_results}
table=${TABLE:-runs/bist.txt}
limit=6000
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
begin=$SECONDS
status=0

fail() {
  echo "FAIL $*"
  status=1
}

wrappers=(u_l0_bank0 u_l0_bank1 u_l0_bank2 u_l0_bank3 u_up_bank0 u_up_bank1 u_up_bank2 u_up_bank3 u_lb0 u_lb1)
sizes=(256x64 256x64 256x64 256x64 128x64 128x64 128x64 128x64 32x46 32x46)

# one fault run per macro unless FAULTS names suffixes
faults=()
if [ -n "${FAULTS:-}" ]; then
  read -r -a faults <<< "$FAULTS"
else
  for lane in 0 1 2 3; do
    for macro in "${wrappers[@]}"; do
      faults+=("[$lane].u_lane.$macro.u_macro")
    done
  done
fi

# the project bench's own BIST runs on the same netlists, and its fault run for each fault above
bench_runs=("+test=workload" "+test=bist" "+test=bist_fault +macro_fault=bank1.u_macro")
for suffix in "${faults[@]}"; do
  bench_runs+=("+test=bist_fault +macro_fault=$suffix")
done

# final netlists, every threshold flavour read through the kit's RVT models
# a buffer and its net may share a name, which Verilog forbids, so standard cells get a suffix
netlists=()
for level in pyr_lane pyr_gather pyr_top; do
  source=$build/$level/8_final.v
  if [ ! -f "$source" ]; then
    fail "$level: $source is missing"
    continue
  fi
  sed -E -e '/^ [A-Za-z0-9_]+ [^ ]+ +\(\);$/d' \
    -e 's/^( [A-Za-z0-9]+)_ASAP7_75t_(L|SL|R) (\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*)( +\()/\1_ASAP7_75t_R \3_cell\4/' \
    "$source" > "$out/$level.v"
  netlists+=("$out/$level.v")
done
if [ "$status" != 0 ]; then
  exit 1
fi

# the kit's combinational cells, with its sequential ones replaced
cells=()
for file in "$models"/asap7sc7p5t_*.v; do
  case $file in
    *_SEQ_*) ;;
    *) cells+=("$file") ;;
  esac
done

# both benches, built side by side with one job each
# the generated C++ is compiled file by file at low optimization, to keep the build to minutes
verilate() {
  local top=$1
  shift
  verilator --binary --timing -j 1 --build-jobs 1 --output-groups 0 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module "$top" -Mdir "$out/$top" "$@" \
    rtl/sim/*.sv checks/bist_cells.sv "${cells[@]}" "${netlists[@]}" > "$out/$top.build.log" 2>&1
}
rm -rf "$out/pyr_tb" "$out/bist_results_tb"
start=$SECONDS
verilate pyr_tb -Itb tb/pyr_ref_pkg.sv tb/pyr_tb.sv &
bench_build=$!
verilate bist_results_tb checks/bist_results_tb.sv &
driver_build=$!
wait $bench_build || fail "the gate-level bench does not build (log: $out/pyr_tb.build.log)"
wait $driver_build || fail "the BIST driver does not build (log: $out/bist_results_tb.build.log)"
echo "built in $((SECONDS - start)) s"
if [ "$status" != 0 ]; then
  exit 1
fi

# every run with its log, two at a time, the longest first
: > "$out/jobs.txt"
printf 'driver clean %s\n' "+mode=both" >> "$out/jobs.txt"
for index in "${!bench_runs[@]}"; do
  printf 'bench bench%d %s\n' "$index" "${bench_runs[$index]}" >> "$out/jobs.txt"
done
for index in "${!faults[@]}"; do
  printf 'driver fault%d %s\n' "$index" "+mode=all +macro_fault=${faults[$index]}" >> "$out/jobs.txt"
done
run_job() {
  local kind=$1
  local name=$2
  shift 2
  local binary=$out/bist_results_tb/Vbist_results_tb
  [ "$kind" = bench ] && binary=$out/pyr_tb/Vpyr_tb
  local start=$SECONDS
  timeout 3600 "$binary" "$@" +period_ns=0.8889 > "$out/$name.log" 2>&1
  echo "exit $? after $((SECONDS - start)) s" >> "$out/$name.log"
}
export -f run_job
export out
start=$SECONDS
xargs -P 2 -L 1 bash -c 'run_job "$@"' _ < "$out/jobs.txt"
echo "ran $(wc -l < "$out/jobs.txt") simulations in $((SECONDS - start)) s"

# a run must have finished and printed its last line
finished() {
  local log=$1
  local word=$2
  grep -q "^exit 0 after" "$log" && grep -q "^$word" "$log"
}

# clean run: every macro alone, then all 40 within the limit
judge_clean() {
  local log=$1
  awk -v limit="$limit" '
    $1 == "RESULT" {
      count[$2]++
      if ($8 != 1 || $10 != 0 || $12 <= 0) bad = bad " " $2 "/" $4 "/" $6
    }
    $1 == "TOTAL" && $2 == "all" { total = $6 }
    $1 == "ERROR" { errors++ }
    END {
      if (count["alone"] != 40 || count["all"] != 40) { print "FAIL results for " count["alone"] + 0 " macros alone and " count["all"] + 0 " together, not 40 and 40"; exit 1 }
      if (bad != "") { print "FAIL macros that did not pass:" bad; exit 1 }
      if (errors) { print "FAIL " errors " errors of the ring or status"; exit 1 }
      if (total == "" || total > limit) { print "FAIL all 40 macros took " total " cycles, at most " limit; exit 1 }
      print "PASS every macro passes alone and all 40 pass together in " total " cycles, at most " limit
    }' "$log"
}

# fault run: the named macro fails, and no other
judge_fault() {
  local log=$1
  local lane=$2
  local macro=$3
  awk -v lane="$lane" -v macro="$macro" -v names="${wrappers[*]}" '
    BEGIN { split(names, wrapper) }
    $1 == "RESULT" && $2 == "all" {
      count++
      if ($10 == 1) flagged = flagged (flagged == "" ? "" : ", ") "lane " $4 " macro " $6 " (" wrapper[$6 + 1] ")"
      if ($8 != 1 || ($10 == 1) != ($4 == lane && $6 == macro)) wrong++
    }
    $1 == "ERROR" { errors++ }
    END {
      if (count != 40) { print "FAIL " count + 0 " macros reported, not 40"; exit 1 }
      if (wrong || errors) { print "FAIL flagged " (flagged == "" ? "none" : flagged); exit 1 }
      print "PASS flagged " flagged
    }' "$log"
}

# macro of a fault suffix, as lane and index
locate() {
  local suffix=$1
  local lane=${suffix:1:1}
  local macro
  for macro in "${!wrappers[@]}"; do
    if [ "$suffix" = "[$lane].u_lane.${wrappers[$macro]}.u_macro" ]; then
      echo "$lane $macro"
      return 0
    fi
  done
  return 1
}

clean=$out/clean.log
if ! finished "$clean" "DRIVER DONE"; then
  fail "the clean run did not finish (log: $clean)"
  clean_verdict="FAIL did not finish"
else
  clean_verdict=$(judge_clean "$clean") || status=1
fi
echo "clean: $clean_verdict"

fault_rows=()
for index in "${!faults[@]}"; do
  log=$out/fault$index.log
  if ! place=$(locate "${faults[$index]}"); then
    verdict="FAIL names no single macro"
  elif ! finished "$log" "DRIVER DONE"; then
    verdict="FAIL did not finish"
  else
    verdict=$(judge_fault "$log" $place)
  fi
  case $verdict in FAIL*) status=1 ;; esac
  fault_rows+=("$(printf '%-32s  %s' "${faults[$index]}" "$verdict")")
  echo "fault ${faults[$index]}: $verdict"
done

# the judges must reject a fault run taken as clean, and a fault pinned on the wrong macro
if [ "${#faults[@]}" -gt 0 ] && [ -f "$out/fault0.log" ]; then
  if judge_clean "$out/fault0.log" > /dev/null; then
    fail "the clean judge passes the run with a fault in ${faults[0]}"
  else
    echo "PASS the clean judge rejects the run with a fault in ${faults[0]}"
  fi
  read -r lane macro <<< "$(locate "${faults[0]}")"
  if judge_fault "$out/fault0.log" "$lane" $(((macro + 1) % 10)) > /dev/null; then
    fail "the fault judge takes the fault in ${faults[0]} for one in macro $(((macro + 1) % 10))"
  else
    echo "PASS the fault judge rejects the fault in ${faults[0]} taken for one in macro $(((macro + 1) % 10))"
  fi
fi

bench_rows=()
for index in "${!bench_runs[@]}"; do
  log=$out/bench$index.log
  if grep -q "^exit 0 after" "$log" && [ "$(grep -v '^exit ' "$log" | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ]; then
    verdict="BENCH PASS"
  else
    verdict="FAIL $(grep -m 1 '^ERROR' "$log" || tail -n 1 "$log")"
    status=1
  fi
  figure=$(sed -nE 's/^FIGURE bist_cycles ([0-9]+)$/, bist_cycles \1/p' "$log")
  bench_rows+=("$(printf '%-60s  %s%s' "${bench_runs[$index]}" "$verdict" "$figure")")
  echo "bench ${bench_runs[$index]}: $verdict$figure"
done

# results table
{
  echo "Memory BIST of the 40 macros on the final netlists, assembled into pyr_top"
  echo "Generated by checks/bist_results.sh, do not edit."
  echo
  for level in pyr_lane pyr_gather pyr_top; do
    netlist=$build/$level/8_final.v
    echo "$level: $(realpath -ms --relative-to=. "$netlist"), sha256 $(sha256sum "$netlist" | cut -c1-16)"
  done
  echo "cells: the platform's ASAP7 RVT Verilog models, with SDFH and ICG cells from checks/bist_cells.sv"
  echo "macros: rtl/sim; clk_core 0.888 ns, clk_ring 10 ns; Verilator $(verilator --version | cut -d' ' -f2)"
  echo
  echo "Each macro started alone over the ring, then all 40 together. Cycles are clk_core edges from the"
  echo "edge that takes the last beat of the start frame to the answer of the first status read that"
  echo "shows the macro done, so they include the status crossing and the polling interval."
  echo
  printf '%4s  %5s  %-10s  %-6s  %4s  %4s  %6s  %9s\n' lane macro wrapper size done fail alone together
  for lane in 0 1 2 3; do
    for macro in "${!wrappers[@]}"; do
      alone=$(awk -v lane=$lane -v macro=$macro '$1 == "RESULT" && $2 == "alone" && $4 == lane && $6 == macro { print $8, $10, $12 }' "$clean")
      together=$(awk -v lane=$lane -v macro=$macro '$1 == "RESULT" && $2 == "all" && $4 == lane && $6 == macro { print $12 }' "$clean")
      read -r done failed cycles <<< "${alone:-- - -}"
      printf '%4s  %5s  %-10s  %-6s  %4s  %4s  %6s  %9s\n' $lane $macro "${wrappers[$macro]}" "${sizes[$macro]}" \
        "$done" "$failed" "$cycles" "${together:--}"
    done
  done
  echo
  echo "All 40 together: $(sed -nE 's/^TOTAL all lanes 1111 cycles ([0-9]+)$/\1/p' "$clean") cycles, at most $limit"
  echo "clean run: $clean_verdict"
  echo
  echo "Fault runs, read bit 0 inverted in the named macro, all 40 macros tested"
  printf '%-32s  %s\n' "+macro_fault" "result"
  printf '%s\n' "${fault_rows[@]}"
  echo
  echo "Project bench on the same netlists"
  printf '%-60s  %s\n' "plusargs" "result"
  printf '%s\n' "${bench_rows[@]}"
  echo
  if [ "$status" = 0 ]; then
    echo "PASS BIST results"
  else
    echo "FAIL BIST results"
  fi
} > "$table" || fail "the table $table could not be written"

echo "took $((SECONDS - begin)) s"
if [ "$status" = 0 ]; then
  echo "PASS BIST results"
else
  echo "FAIL BIST results"
fi
exit $status
