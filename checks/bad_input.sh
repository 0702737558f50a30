#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=build/check
placed=build/pyr_lane/5_place.odb
openroad="openroad -no_init -no_splash -threads 2 -exit"
mkdir -p $out

if [ ! -f $placed ]; then
  echo "FAIL $placed is missing"
  exit 1
fi

# two bad copies of the placed lane
cat > $out/bad_input.tcl <<EOF
set db [odb::dbDatabase_create]
odb::read_db \$db $placed
set block [[\$db getChip] getBlock]
set die [\$block getDieArea]
set bterm [\$block findBTerm pix_valid]
foreach bpin [\$bterm getBPins] {
  odb::dbBPin_destroy \$bpin
}
set bpin [odb::dbBPin_create \$bterm]
set x [expr {([\$die xMin] + [\$die xMax]) / 2}]
odb::dbBox_create \$bpin [[\$db getTech] findLayer M5] \$x [expr {[\$die yMax] - 200}] [expr {\$x + 24}] [\$die yMax]
\$bpin setPlacementStatus PLACED
odb::write_db \$db $out/pin_north.odb
odb::dbDatabase_destroy \$db

# the SI pin of one flop moves from its chain to scan_en
set db [odb::dbDatabase_create]
odb::read_db \$db $placed
set block [[\$db getChip] getBlock]
set scan_enable [[\$block findBTerm scan_en] getNet]
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]]} break
}
set iterm [\$inst findITerm SI]
\$iterm disconnect
\$iterm connect \$scan_enable
puts "reconnected [\$inst getName]/SI to scan_en"
odb::write_db \$db $out/chain_broken.odb
EOF
if ! $openroad $out/bad_input.tcl > $out/bad_input.log 2>&1; then
  tail -5 $out/bad_input.log
  echo "FAIL the bad copies could not be written"
  exit 1
fi

LEVELS=pyr_lane $openroad checks/floorplan.tcl > $out/original.txt 2>&1

# each copy must fail on its own target, which the original passes
status=0
for case in "pin_north pin_sides" "chain_broken chain_trace"; do
  set -- $case
  if LEVELS=pyr_lane PLACED_DB=$out/$1.odb $openroad checks/floorplan.tcl > $out/$1.txt 2>&1; then
    echo "FAIL $1: the check passes the bad copy"
    status=1
  elif ! grep -q "^PASS pyr_lane $2:" $out/original.txt; then
    echo "FAIL $1: the original already fails $2"
    status=1
  elif ! grep -q "^FAIL pyr_lane $2:" $out/$1.txt; then
    echo "FAIL $1: the check fails, but not on $2"
    status=1
  else
    echo "PASS $1: $(grep "^FAIL pyr_lane $2:" $out/$1.txt)"
  fi
done
exit $status
