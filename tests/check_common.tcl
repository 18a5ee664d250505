# ============================================================================
# check_common.tcl : database choice and verdicts of the target checks
# ============================================================================

set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : ""}]
if {$level ni {subid_slice subid_top}} {
  puts "FAIL setup: FLOW_LEVEL is '$level', subid_slice or subid_top wanted"
  exit 1
}

# ----------------------------------------------------------------------------
# Last database
# ----------------------------------------------------------------------------
# FLOW_DATABASE names the database outright. Otherwise final.odb is taken
# where it exists, and else the stage that FLOW_STAGE names.
if {[info exists ::env(FLOW_DATABASE)] && $::env(FLOW_DATABASE) ne ""} {
  set database $::env(FLOW_DATABASE)
} elseif {[file exists $::env(FLOW_RESULTS)/final.odb]} {
  set database $::env(FLOW_RESULTS)/final.odb
} else {
  set database $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).odb
}
if {![file exists $database]} {
  puts "FAIL setup: no database $database"
  exit 1
}
read_db $database
puts "database $database"

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  if {$::failed > 0 || $::passed == 0} {
    exit 1
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

# Logic cells: no macro, tap, end cap, filler or decap.
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
