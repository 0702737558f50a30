#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=build/four_state
mkdir -p $out

# gather through yosys
# icarus 13 cannot elaborate variable indices into packed arrays of packed
# rows, which the gather uses, so the gather is simulated from the plain
# verilog that yosys writes after elaborating it with slang
if ! yosys -q -l $out/gather.log -p "
  read_verilog -sv -lib checks/four_state_icg.sv
  read_slang --top pyr_gather --blackboxed-module pyr_clock_gate rtl/common/pyr_clock_gate.sv rtl/gather/*.sv
  proc
  opt_clean
  write_verilog -noattr $out/pyr_gather.v
" > /dev/null 2>&1; then
  tail -5 $out/gather.log
  echo "FAIL the gather could not be elaborated"
  exit 1
fi

# compile
# icarus does not run concurrent assertions, so they are left out; any other
# unsupported construct stops the check
if ! iverilog -g2012 -gsupported-assertions -s four_state_tb -o $out/four_state.vvp \
    rtl/common/*.sv rtl/sim/*.sv rtl/lane/*.sv rtl/top/*.sv $out/pyr_gather.v \
    checks/four_state_icg.sv checks/four_state_tb.sv > $out/compile.log 2>&1; then
  grep -v "sorry: constant selects" $out/compile.log | tail -20
  echo "FAIL the design could not be compiled"
  exit 1
fi
if grep -v "sorry: constant selects" $out/compile.log | grep -q "sorry"; then
  grep -v "sorry: constant selects" $out/compile.log | grep "sorry"
  echo "FAIL icarus skipped part of the design"
  exit 1
fi

status=0

# both resets applied
vvp -n $out/four_state.vvp > $out/reset.log 2>&1
result=$?
grep -E "^(PASS|FAIL|traffic)|passed, " $out/reset.log
if [ $result -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed" $out/reset.log; then
  echo "FAIL four-state run with both resets (log: $out/reset.log)"
  status=1
fi
if grep -q "^ERROR" $out/reset.log; then
  grep -m 5 -A 1 "^ERROR" $out/reset.log
  echo "FAIL an assertion of the design fired in the run with both resets"
  status=1
fi

# core reset never asserted, which must leave control outputs unknown
vvp -n $out/four_state.vvp +skip_core_reset > $out/no_core_reset.log 2>&1
result=$?
if [ $result -eq 0 ]; then
  echo "FAIL the run without core reset passes"
  status=1
elif ! grep -q "^FAIL tile_ready: X or Z" $out/no_core_reset.log; then
  tail -5 $out/no_core_reset.log
  echo "FAIL the run without core reset stops, but not on an unknown tile_ready"
  status=1
else
  echo "PASS the run without core reset fails: $(grep "passed, " $out/no_core_reset.log)"
fi

if [ $status -eq 0 ]; then
  echo "PASS four-state check"
else
  echo "FAIL four-state check"
fi
exit $status
