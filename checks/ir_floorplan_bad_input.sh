#!/bin/sh
set -u
cd "$(dirname "$0")/.."
level=${IR_BAD_LEVEL:-pyr_top}
out=build/ir_floorplan/bad_input/$level
openroad="openroad -no_init -no_splash -threads 1 -exit"
case $level in
  pyr_top) layers="M8 M9" ;;
  pyr_lane) layers="M5" ;;
  *) echo "FAIL $level has no macro load to test with"; exit 1 ;;
esac
rm -rf $out
mkdir -p $out

IR_OUT=$out/original IR_LEVELS=$level sh checks/ir_floorplan.sh > $out/original.txt 2>&1
if ! grep -q "^PASS $level ir_drop_VDD" $out/original.txt || ! grep -q "^PASS $level ir_drop_VSS" $out/original.txt; then
  cat $out/original.txt
  echo "FAIL the original $level does not pass, so its bad copies prove nothing"
  exit 1
fi

# three of every four straps of each rail on the upper layers go
for other in pyr_lane pyr_gather pyr_top; do
  mkdir -p $out/stripped/$other
  if [ -f $out/original/$other/4_pdn.odb ] && [ $other != $level ]; then
    cp $out/original/$other/4_pdn.odb $out/stripped/$other/4_pdn.odb
  fi
done
cat > $out/strip.tcl <<TCL
set db [odb::dbDatabase_create]
odb::read_db \$db $out/original/$level/4_pdn.odb
set block [[\$db getChip] getBlock]
set removed 0
foreach name {VDD VSS} {
  foreach layer {$layers} {
    set straps {}
    foreach swire [[\$block findNet \$name] getSWires] {
      foreach box [\$swire getWires] {
        if {![\$box isVia] && [[\$box getTechLayer] getName] eq \$layer} {
          lappend straps [list [\$box xMin] [\$box yMin] \$box]
        }
      }
    }
    set index 0
    foreach strap [lsort -integer -index 0 [lsort -integer -index 1 \$straps]] {
      if {[incr index] % 4} {
        odb::dbSBox_destroy [lindex \$strap 2]
        incr removed
      }
    }
  }
}
puts "removed \$removed straps on $layers"
odb::write_db \$db $out/stripped/$level/4_pdn.odb
TCL
if ! $openroad $out/strip.tcl > $out/strip.log 2>&1; then
  tail -5 $out/strip.log
  echo "FAIL the stripped copy could not be written"
  exit 1
fi

IR_SOURCE=$out/stripped IR_OUT=$out/stripped IR_LEVELS=$level sh checks/ir_floorplan.sh > $out/stripped.txt 2>&1
stripped=$?
IR_SOURCE=$out/original IR_OUT=$out/double_load IR_LEVELS=$level IR_LOAD_SCALE=2 sh checks/ir_floorplan.sh > $out/double_load.txt 2>&1
double_load=$?

# the lane's power table loses a macro, which the lane and the top both hold
mkdir -p $out/short_table/loads
cp checks/ir_loads/*.tsv $out/short_table/loads/
awk '!(/^macro/ && !dropped++)' checks/ir_loads/pyr_lane.tsv > $out/short_table/loads/pyr_lane.tsv
IR_SOURCE=$out/original IR_OUT=$out/short_table IR_LEVELS=$level IR_LOADS=$out/short_table/loads sh checks/ir_floorplan.sh > $out/short_table.txt 2>&1
short_table=$?

# each bad input must fail on the drop, which the original meets
status=0
for case in "stripped $stripped" "double_load $double_load"; do
  set -- $case
  if [ "$2" = 0 ]; then
    echo "FAIL $1: the check passes the bad input"
    status=1
  elif ! grep -q "^FAIL $level ir_drop_V[DS][DS]: " $out/$1.txt; then
    cat $out/$1.txt
    echo "FAIL $1: the check fails, but not on the drop"
    status=1
  else
    echo "PASS $1: $(grep -m1 "^FAIL $level ir_drop_" $out/$1.txt)"
  fi
done
if [ "$short_table" = 0 ]; then
  echo "FAIL short_table: the check passes a power table without one macro"
  status=1
elif ! grep -q "^FAIL cannot evaluate: no power for macro" $out/short_table.txt; then
  cat $out/short_table.txt
  echo "FAIL short_table: the check fails, but not on the missing macro"
  status=1
else
  echo "PASS short_table: $(grep -m1 "^FAIL cannot evaluate" $out/short_table.txt)"
fi
exit $status
