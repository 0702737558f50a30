#!/bin/sh
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-2}
openroad="openroad -no_init -no_splash -threads $threads -exit"

status=0
levels=""
for level in ${LEVELS:-pyr_lane pyr_gather pyr_top}; do
  if [ -f build/$level/8_final.odb ]; then
    levels="$levels $level"
  else
    echo "FAIL $level: build/$level/8_final.odb is missing"
    status=1
  fi
done
if [ -z "$levels" ]; then
  exit 1
fi

# the final databases only, whatever DATABASE or PARASITICS say in the caller's environment
unset DATABASE SPEF SDC PARASITICS
LEVELS="$levels" $openroad checks/layout_targets.tcl || status=1
LEVELS="$levels" THREADS=$threads $openroad checks/clock_slew.tcl || status=1
exit $status
