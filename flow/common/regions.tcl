# ============================================================================
# regions.tcl : placement regions of units and their cells
# ============================================================================

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Instance names come from the database with escaped brackets.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# A region is a fence: the placer and the legalizer keep its group's cells
# inside its boxes and every other cell outside. Boxes are in microns.
proc create_region {block name boxes} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  $region setRegionType EXCLUSIVE
  return [odb::dbGroup_create $region $name]
}

proc region_area {region} {
  set dbu [[$region getBlock] getDbUnitsPerMicron]
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
  }
  return $area
}

proc cell_area {inst {master ""}} {
  if {$master eq ""} {
    set master [$inst getMaster]
  }
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]}]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Units are given as regular expressions on the instance names.
proc unit_cells {block patterns} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# A cell counts at its scan twin's size, since the swap follows the
# floorplan.
proc unit_area {block patterns} {
  set area 0.0
  foreach inst [unit_cells $block $patterns] {
    set twin [scan_twin [$inst getMaster]]
    set area [expr {$area + ($twin ne "" ? [cell_area $inst $twin] : [cell_area $inst])}]
  }
  return $area
}

proc add_units {block group patterns} {
  set count 0
  foreach inst [unit_cells $block $patterns] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  return $count
}

# Cells outside every unit, such as the output inverters that synthesis
# puts beside a unit's registers at the top level, join the group of the
# cell that drives them. Repeated until nothing changes, so that chains of
# such cells follow their first driver.
proc add_followers {block} {
  set added 0
  while 1 {
    set changed 0
    foreach inst [$block getInsts] {
      if {![is_logic $inst] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential]} {
        continue
      }
      set group "NULL"
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getGroup] ne "NULL"} {
          set group [[$driver getInst] getGroup]
          break
        }
      }
      if {$group ne "NULL"} {
        $group addInst $inst
        incr added
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  return $added
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# Repairs put a new buffer into the group of the cell that drives it,
# wherever it stands, and the legalizer would then carry it back into that
# fence, hundreds of microns from its net. A buffer or inverter outside its
# fence therefore leaves its group. A cell outside every group that stands
# in a fence joins that fence's group, so that the legalizer keeps it where
# the repair put it, as long as the fence stays below the given fill. A
# cell in a full fence, or just outside every fence, goes into the nearest
# fence with room within the given reach, since the legalizer would take it
# to the nearest free site, which can lie far outside a channel that its
# fences fill.
proc fence_boxes {block} {
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  return $boxes
}

proc fence_at {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $group
    }
  }
  return "NULL"
}

proc group_area {group} {
  set area 0.0
  foreach inst [$group getInsts] {
    set area [expr {$area + [cell_area $inst]}]
  }
  return $area
}

# The nearest fence with room within the given distance, and the point
# inside it nearest to the cell.
proc nearest_fence {boxes room inst x y limit} {
  set best "NULL"
  set best_point {}
  set distance $limit
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 group
    if {[dict get $room $group] <= [cell_area $inst]} {
      continue
    }
    set inside_x [expr {min(max($x, $x0 + 500), $x1 - 500)}]
    set inside_y [expr {min(max($y, $y0 + 500), $y1 - 500)}]
    set gap [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $group
      set best_point [list $inside_x $inside_y]
    }
  }
  return [list $best {*}$best_point]
}

proc adopt_new_cells {block {fill 0.85} {reach 20.0}} {
  set boxes [fence_boxes $block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set room [dict create]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      dict set room $group [expr {$fill * [region_area $region] - [group_area $group]}]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_logic $inst] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set here [fence_at $boxes $x $y]
    set group [$inst getGroup]
    if {$group ne "NULL" && $group ne $here && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $group removeInst $inst
      dict set room $group [expr {[dict get $room $group] + [cell_area $inst]}]
      set group "NULL"
    }
    if {$group ne "NULL"} {
      continue
    }
    if {$here eq "NULL" || [dict get $room $here] <= [cell_area $inst]} {
      lassign [nearest_fence $boxes $room $inst $x $y $limit] here inside_x inside_y
      if {$here eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {$left + $inside_x - $x}] [expr {$bottom + $inside_y - $y}]
    }
    $here addInst $inst
    dict set room $here [expr {[dict get $room $here] - [cell_area $inst]}]
    incr moved
  }
  return $moved
}

proc report_regions {block} {
  foreach region [$block getRegions] {
    set area 0.0
    set count 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set area [expr {$area + [cell_area $inst]}]
        incr count
      }
    }
    puts [format "region %-16s %6d cells %8.1f um2 of %8.1f, %5.1f%%" \
      [$region getName] $count $area [region_area $region] [expr {100.0 * $area / [region_area $region]}]]
  }
}

# ----------------------------------------------------------------------------
# Bit lanes
# ----------------------------------------------------------------------------
# Splits a datapath into lanes by bit. Each register whose lane the given
# command names seeds that lane, all others the control, and every cell in
# the fan-in of registers of one lane alone joins that lane. Cells that
# feed several lanes, such as selects and pointers, stay with the control.
# Returns a dict from lane (control or a number) to instances.
proc bit_lanes {block scope lane_command} {
  set lane_of [dict create]
  set work {}
  foreach inst [$block getInsts] {
    if {![is_logic $inst] || ![regexp $scope [plain_name $inst]]} {
      continue
    }
    if {[[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} {
      set lane [{*}$lane_command [plain_name $inst]]
      dict set lane_of $inst $lane
      lappend work $inst
    }
  }
  while {[llength $work] > 0} {
    set next {}
    foreach inst $work {
      set lane [dict get $lane_of $inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential] || [$source findITerm GCLK] ne "NULL" || ![is_logic $source]} {
          continue
        }
        if {![regexp $scope [plain_name $source]]} {
          continue
        }
        if {![dict exists $lane_of $source]} {
          dict set lane_of $source $lane
          lappend next $source
        } elseif {[dict get $lane_of $source] ne $lane && [dict get $lane_of $source] ne "control"} {
          dict set lane_of $source control
          lappend next $source
        }
      }
    }
    set work $next
  }
  set lanes [dict create]
  dict for {inst lane} $lane_of {
    dict lappend lanes $lane $inst
  }
  return $lanes
}
