# pgc_group floorplan check

foreach name {CHECK_ODB CHECK_UTILIZATION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: set $name (CHECK_ODB=database, CHECK_UTILIZATION=\"target tolerance\" in percent)"
    exit 2
  }
}
lassign $::env(CHECK_UTILIZATION) target_utilization tolerance
if {![string is double -strict $target_utilization] || ![string is double -strict $tolerance]} {
  puts "ERROR: CHECK_UTILIZATION must hold two numbers, not '$::env(CHECK_UTILIZATION)'"
  exit 2
}

puts "Reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]

set failures 0
proc report_check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_text {box} {
  return "([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]] [microns [$box yMax]])"
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report_check "macros found" [expr {[llength $macros] > 0}] "[llength $macros] block instances"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  report_check "macro inside the core" $inside "$name [box_text $box]"

  set on_grid 1
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      set on_grid 0
    }
  }
  report_check "macro on the manufacturing grid" $on_grid "$name, grid [microns $grid] um"

  set status [$inst getPlacementStatus]
  report_check "macro fixed" [expr {$status eq "FIRM"}] "$name is $status"
}

foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    report_check "macros apart" [expr {!$overlap}] "[$first getName] and [$second getName]"
  }
}

# Mask SRAM stack
# The macro's pins lie on its bottom edge, so the upper SRAM must be R0 and
# the lower one MX for the pin edges to face each other.
set srams {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend srams $inst
  }
}
report_check "two mask SRAMs" [expr {[llength $srams] == 2}] "[llength $srams] found"
if {[llength $srams] == 2} {
  set srams [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $srams]
  lassign $srams upper lower
  report_check "upper SRAM orientation" [expr {[$upper getOrient] eq "R0"}] "[$upper getName] is [$upper getOrient], pins face down"
  report_check "lower SRAM orientation" [expr {[$lower getOrient] eq "MX"}] "[$lower getName] is [$lower getOrient], pins face up"
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set channel [expr {[$upper_box yMin] - [$lower_box yMax]}]
  report_check "shared channel between the SRAMs" [expr {$channel > 0 && [$upper_box xMin] == [$lower_box xMin]}] \
    "[microns $channel] um"
  set top_gap [expr {[$core yMax] - [$upper_box yMax]}]
  set east_gap [expr {[$core xMax] - [$upper_box xMax]}]
  report_check "SRAM stack at the north-east corner" \
    [expr {$top_gap < [ord::microns_to_dbu 4.0] && $east_gap < [ord::microns_to_dbu 50.0]}] \
    "[microns $top_gap] um below the core's top, [microns $east_gap] um from its east edge"
}

# Pins
set metal5_level [[$tech findLayer Metal5] getRoutingLevel]
set spine_limit [expr {[$die yMin] + [ord::microns_to_dbu 150.0]}]
set compare_low ""
set drive_high ""
set counts {socket 0 socket_off 0 spine 0 spine_off 0 unplaced 0 high 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0} {
    puts "      $name has no pin shape"
    dict incr counts unplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $metal5_level} {
    puts "      $name is on [$layer getName]"
    dict incr counts high
  }
  if {[string match skt_* $name]} {
    dict incr counts socket
    if {[$box xMin] != [$die xMin]} {
      puts "      $name is off the west edge at [box_text $box]"
      dict incr counts socket_off
    }
    if {[string match skt_compare* $name]} {
      if {$compare_low eq "" || [$box yMin] < $compare_low} {
        set compare_low [$box yMin]
      }
    } elseif {$drive_high eq "" || [$box yMax] > $drive_high} {
      set drive_high [$box yMax]
    }
  } else {
    dict incr counts spine
    if {[$box xMax] != [$die xMax] || [$box yMax] > $spine_limit} {
      puts "      $name is outside the east edge's southern 150 um at [box_text $box]"
      dict incr counts spine_off
    }
  }
}
set total [expr {[dict get $counts socket] + [dict get $counts spine]}]
report_check "signal pins placed" [expr {[dict get $counts unplaced] == 0 && $total == 289}] \
  "$total placed, [dict get $counts unplaced] without a shape, 289 expected"
report_check "signal pins on Metal1 to Metal5" [expr {[dict get $counts high] == 0}] \
  "[dict get $counts high] of $total on another layer"
report_check "socket pins on the west edge" [expr {[dict get $counts socket_off] == 0}] \
  "[dict get $counts socket_off] of [dict get $counts socket] elsewhere"
report_check "compare pins north of the drive pins" \
  [expr {$compare_low ne "" && $drive_high ne "" && $compare_low > $drive_high}] \
  "lowest compare pin at [microns $compare_low] um, highest drive pin at [microns $drive_high] um"
report_check "spine-side pins on the east edge within 150 um of the south-east corner" \
  [expr {[dict get $counts spine_off] == 0}] "[dict get $counts spine_off] of [dict get $counts spine] elsewhere"

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
report_check "standard-cell utilization" [expr {abs($utilization - $target_utilization) <= $tolerance}] \
  [format "%.1f%% of the core outside macros, target %.1f%% +- %.1f" $utilization $target_utilization $tolerance]

if {$failures > 0} {
  puts "Floorplan check failed: $failures failures"
  exit 1
}
puts "Floorplan check passed"
