#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=build/bad_layout
database=${DATABASE:-8_final.odb}
cases=${CASES:-layout clock}
threads=${THREADS:-2}
openroad="openroad -no_init -no_splash -threads $threads -exit"
levels=${*:-pyr_lane pyr_gather pyr_top}
mkdir -p $out

# a bare name is a stage in build/LEVEL, and {level} in a path stands for the level
level_path() {
  case $2 in
    */*) echo "$2" | sed "s/{level}/$1/g" ;;
    *) echo "build/$1/$2" ;;
  esac
}

# the check must pass the original on the target and fail the copy on it: level, case, target, original, copy
judge() {
  if ! grep -q "^PASS $1 $3:" $4; then
    echo "FAIL $1 $2: the original does not pass $3"
    grep "^FAIL $1 $3" $4
    status=1
  elif ! grep -q "^FAIL $1 $3:" $5; then
    echo "FAIL $1 $2: the check does not fail the bad copy on $3"
    tail -5 $5
    status=1
  else
    echo "PASS $1 $2: $(grep "^FAIL $1 $3:" $5)"
  fi
}

status=0
for level in $levels; do
  source_db=$(level_path $level "$database")
  if [ ! -f "$source_db" ]; then
    echo "FAIL $level: $source_db is missing"
    status=1
    continue
  fi

  # bad copies, each from a fresh read of the original
  rm -f $out/$level.*.odb
  cat > $out/$level.tcl <<EOF
proc fresh {} {
  global db block
  if {[info exists db]} {
    odb::dbDatabase_destroy \$db
  }
  set db [odb::dbDatabase_create]
  odb::read_db \$db $source_db
  set block [[\$db getChip] getBlock]
}
proc save {name} {
  global db
  odb::write_db \$db $out/$level.\$name.odb
}
# every second logic cell in its SLVT twin
fresh
set count 0
set swapped 0
foreach inst [\$block getInsts] {
  set name [[\$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]\$} \$name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} \$name]} continue
  if {[incr count] % 2} continue
  set twin [\$db findMaster \${base}_ASAP7_75t_SL]
  if {\$twin ne "NULL" && [\$inst swapMaster \$twin]} {
    incr swapped
  }
}
puts "slvt_share: \$swapped cells swapped to SLVT"
save slvt_share

# die and core widened by half the core width
fresh
set die [\$block getDieArea]
set core [\$block getCoreArea]
set extra [expr {[\$core dx] / 2}]
\$block setDieArea [odb::new_Rect [\$die xMin] [\$die yMin] [expr {[\$die xMax] + \$extra}] [\$die yMax]]
\$block setCoreArea [odb::new_Rect [\$core xMin] [\$core yMin] [expr {[\$core xMax] + \$extra}] [\$core yMax]]
puts "utilization_final: core widened by [expr {\$extra / 1000.0}] um"
save utilization_final

# the first warp request pin moved to the east end of the south edge
fresh
set bterm [\$block findBTerm warp0_req_valid]
if {\$bterm ne "NULL"} {
  foreach bpin [\$bterm getBPins] {
    odb::dbBPin_destroy \$bpin
  }
  set die [\$block getDieArea]
  set bpin [odb::dbBPin_create \$bterm]
  set x [expr {[\$die xMax] - 1000}]
  odb::dbBox_create \$bpin [[\$db getTech] findLayer M5] \$x [\$die yMin] [expr {\$x + 24}] [expr {[\$die yMin] + 200}]
  \$bpin setPlacementStatus PLACED
  puts "pin_order: warp0_req_valid moved to x [expr {\$x / 1000.0}] um"
  save pin_order
}

# the south-west lane moved 7 um west, away from the gather
fresh
set lanes {}
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getName] eq "pyr_lane"} {
    lappend lanes [list [expr {[lindex [\$inst getLocation] 0] + [lindex [\$inst getLocation] 1]}] \$inst]
  }
}
if {[llength \$lanes]} {
  set lane [lindex [lsort -integer -index 0 \$lanes] 0 1]
  lassign [\$lane getLocation] x y
  \$lane setPlacementStatus PLACED
  \$lane setLocation [expr {\$x - 7000}] \$y
  puts "channel_width: [\$lane getName] moved 7 um west"
  save channel_width
}

# the clock buffer with the most sinks swapped for the weakest buffer
fresh
set weakest [\$db findMaster HB1xp67_ASAP7_75t_L]
set clock [\$block findBTerm clk_core]
set pending [list [\$clock getNet]]
set busiest ""
set most 0
while {[llength \$pending]} {
  set pending [lassign \$pending net]
  foreach iterm [\$net getITerms] {
    set inst [\$iterm getInst]
    if {[\$iterm isInputSignal] && [string match BUF* [[\$inst getMaster] getName]]} {
      set next [[\$inst findITerm Y] getNet]
      if {\$next eq "NULL"} continue
      lappend pending \$next
      if {[llength [\$next getITerms]] > \$most} {
        set most [llength [\$next getITerms]]
        set busiest \$inst
      }
    }
  }
}
if {\$busiest ne "" && [\$busiest swapMaster \$weakest]} {
  puts "clock_buffer: [\$busiest getName] driving [expr {\$most - 1}] pins swapped for HB1xp67"
  save clock_buffer
}
EOF
  if ! $openroad $out/$level.tcl > $out/$level.log 2>&1; then
    tail -5 $out/$level.log
    echo "FAIL $level: the bad copies could not be written"
    status=1
    continue
  fi
  grep -E "^(slvt_share|utilization_final|pin_order|channel_width|clock_buffer):" $out/$level.log

  case " $cases " in
    *" layout "*)
      LEVELS=$level DATABASE=$source_db $openroad checks/layout_targets.tcl > $out/$level.original.txt 2>&1
      targets="slvt_share utilization_final"
      case $level in
        pyr_gather) targets="$targets pin_order" ;;
        pyr_top) targets="$targets pin_order channel_width" ;;
      esac
      for target in $targets; do
        LEVELS=$level DATABASE=$out/$level.$target.odb $openroad checks/layout_targets.tcl > $out/$level.$target.txt 2>&1
        judge $level $target $target $out/$level.original.txt $out/$level.$target.txt
      done
      ;;
  esac

  # one corner and mode on the original's parasitics, against a reference limit just above the original's worst slew,
  # so that the cases show a change being caught whether or not the tree meets the project's own limit
  case " $cases " in
    *" clock "*)
      slew="env LEVELS=$level CORNERS=slow MODES=func SPEF=$(level_path $level "${SPEF:-8_final.spef}")"
      $slew DATABASE=$source_db $openroad checks/clock_slew.tcl > $out/$level.clock.txt 2>&1
      echo "original at the project's limit: $(grep "^[A-Z]* $level clock_slew" $out/$level.clock.txt)"
      worst=$(sed -n "s/^[A-Z]* $level clock_slew[^:]*: worst \([0-9.]*\) ps.*/\1/p" $out/$level.clock.txt)
      if [ -z "$worst" ]; then
        echo "FAIL $level clock cases: the original gives no worst slew"
        status=1
        continue
      fi
      reference=$(awk "BEGIN {print int($worst) + 1}")
      tight=$(awk "BEGIN {print int(0.8 * $worst)}")
      sed "s/\(set_max_transition -clock_path\) [0-9.]*/\1 $reference/" constraints/$level.sdc > $out/$level.reference.sdc
      sed "s/\(set_max_transition -clock_path\) [0-9.]*/\1 $tight/" constraints/$level.sdc > $out/$level.tight.sdc
      if ! grep -q "^ *set_max_transition -clock_path [0-9.]" constraints/$level.sdc; then
        echo "FAIL $level clock cases: constraints/$level.sdc has no clock-path slew limit to set"
        status=1
        continue
      fi
      echo "clock cases: reference limit $reference ps, tightened limit $tight ps"
      $slew DATABASE=$source_db SDC=$out/$level.reference.sdc $openroad checks/clock_slew.tcl > $out/$level.clock_reference.txt 2>&1
      if [ -f $out/$level.clock_buffer.odb ]; then
        $slew DATABASE=$out/$level.clock_buffer.odb SDC=$out/$level.reference.sdc $openroad checks/clock_slew.tcl > $out/$level.clock_buffer.txt 2>&1
        judge $level clock_buffer clock_slew/slow/func $out/$level.clock_reference.txt $out/$level.clock_buffer.txt
      else
        echo "FAIL $level clock_buffer: $source_db has no clock buffer to swap"
        status=1
      fi
      $slew DATABASE=$source_db SDC=$out/$level.tight.sdc $openroad checks/clock_slew.tcl > $out/$level.clock_limit.txt 2>&1
      judge $level clock_limit clock_slew/slow/func $out/$level.clock_reference.txt $out/$level.clock_limit.txt
      ;;
  esac
done
exit $status
