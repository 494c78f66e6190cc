# pgc_top floorplan check

if {![info exists ::env(TOP_CHECK_ODB)] || ![file exists $::env(TOP_CHECK_ODB)]} {
  puts "FAIL: set TOP_CHECK_ODB to a placed pgc_top database"
  exit 1
}
read_db $::env(TOP_CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set failures 0
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sensor_halo 20.0
set channel_limit 25.0
set crossing_limit 160

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a_x1 a_y1 a_x2 a_y2 b_x1 b_y1 b_x2 b_y2} {
  return [expr {$a_x1 < $b_x2 && $b_x1 < $a_x2 && $a_y1 < $b_y2 && $b_y1 < $a_y2}]
}

proc report {ok text} {
  global failures
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc find_one {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  report [expr {[llength $found] == 1}] "one $master_name matches $pattern"
  return [lindex $found 0]
}

# Signal pin shapes of a port: {layer x1 y1 x2 y2} in DBU
proc port_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Signal wire shapes of a net: {layer x1 y1 x2 y2} in DBU, vias left out
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    for {set index 0} {$index < [$wire count]} {incr index} {
      $wire getShape $index $shape
      if {![$shape isVia]} {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

puts "Checking [$block getName] in $::env(TOP_CHECK_ODB)"
puts [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

# Macros: inside the die, on the grid, fixed, apart
puts "Macros"
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report [expr {[llength $macros] == 10}] "[llength $macros] macros, 10 expected"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  report [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] \
    && [$box yMax] <= [$die yMax]}] "$name inside the die at [box_text $box]"
  report [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the [um $grid] um grid"
  report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[overlaps [$a xMin] [$a yMin] [$a xMax] [$a yMax] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
      report 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report 1 "macro overlap check done"

# Groups at the corners in their orientations
puts "Groups"
set groups {}
foreach {index orientation} {0 R0 1 MX 2 MY 3 R180} {
  set inst [find_one pgc_group *u_group$index]
  lappend groups $inst
  if {$inst ne ""} {
    report [expr {[$inst getOrient] eq $orientation}] "u_group$index is [$inst getOrient], $orientation expected"
  }
}
if {[llength $groups] == 4 && [lsearch $groups ""] < 0} {
  lassign $groups north_west south_west north_east south_east
  set west_channel [um [expr {[[$north_west getBBox] yMin] - [[$south_west getBBox] yMax]}]]
  set east_channel [um [expr {[[$north_east getBBox] yMin] - [[$south_east getBBox] yMax]}]]
  report [expr {$west_channel >= 0 && $west_channel <= $channel_limit}] \
    [format "west channel between groups %.2f um, at most %.0f" $west_channel $channel_limit]
  report [expr {$east_channel >= 0 && $east_channel <= $channel_limit}] \
    [format "east channel between groups %.2f um, at most %.0f" $east_channel $channel_limit]
  report [expr {[[$north_west getBBox] xMin] < [[$north_east getBBox] xMin] \
    && [[$south_west getBBox] yMax] <= [[$north_west getBBox] yMin]}] "groups 0 to 3 at the north-west, south-west, north-east and south-east corners"
  set spine_left [[$north_west getBBox] xMax]
  set spine_right [[$north_east getBBox] xMin]
} else {
  set spine_left [$die xMin]
  set spine_right [$die xMax]
}

# SRAMs: orientation and the side that their pins face
# Each SRAM's pins are on one long edge. Bank 0 faces south to bank 1, bank 2 south to bank 3,
# and the fail log north to the center band.
puts "SRAMs"
set srams {}
foreach {role pattern orientation facing} {
  bank0 *u_vector_memory*u_bank0* R0 south
  bank1 *u_vector_memory*u_bank1* MX north
  fail_log *u_fail_log* MX north
  bank2 *u_vector_memory*u_bank2* R0 south
  bank3 *u_vector_memory*u_bank3* MX north
} {
  set inst [find_one $sram_master $pattern]
  if {$inst eq ""} {
    continue
  }
  dict set srams $role $inst
  set box [$inst getBBox]
  set total 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set total [expr {$total + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set pin_side [expr {$total / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
  report [expr {[$inst getOrient] eq $orientation}] "$role ([$inst getName]) is [$inst getOrient], $orientation expected"
  report [expr {$pin_side eq $facing}] "$role pins face $pin_side, $facing expected"
}
if {[dict size $srams] == 5} {
  set order [lmap role {bank0 bank1 fail_log bank2 bank3} {[[dict get $srams $role] getBBox] yMin}]
  report [expr {$order eq [lsort -integer -decreasing $order]}] "SRAMs run north to south as bank 0, bank 1, fail log, bank 2, bank 3"
}

# Sensor at the north edge center, with its halo and no signal over it
puts "Sensor"
set sensor [find_one thermal_sensor *]
if {$sensor ne ""} {
  set box [$sensor getBBox]
  set center_offset [um [expr {abs(([$box xMin] + [$box xMax]) - ([$die xMin] + [$die xMax])) / 2}]]
  set top_gap [um [expr {[$die yMax] - [$box yMax]}]]
  report [expr {$center_offset <= 3.36}] [format "sensor %.2f um from the die's center line, at most 3.36" $center_offset]
  report [expr {$top_gap <= 15.0}] [format "sensor %.2f um below the north edge, at most 15" $top_gap]
  report [expr {[$sensor getOrient] eq "R0"}] "sensor is [$sensor getOrient], R0 expected"

  set halo [ord::microns_to_dbu $sensor_halo]
  set halo_x1 [expr {[$box xMin] - $halo}]
  set halo_y1 [expr {[$box yMin] - $halo}]
  set halo_x2 [expr {[$box xMax] + $halo}]
  set halo_y2 [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[overlaps [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax] $halo_x1 $halo_y1 $halo_x2 $halo_y2]} {
      lappend intruders [$inst getName]
    }
  }
  report [expr {![llength $intruders]}] "no cell within $sensor_halo um of the sensor ([llength $intruders] found: [lrange $intruders 0 4])"

  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set blocked [$obstruction getBBox]
      if {[[$blocked getTechLayer] getName] eq $layer_name \
        && [$blocked xMin] <= [$box xMin] + 2000 && [$blocked xMax] >= [$box xMax] - 2000 \
        && [$blocked yMin] <= [$box yMin] + 2000 && [$blocked yMax] >= [$box yMax] - 2000} {
        set covered 1
      }
    }
    report $covered "routing blockage over the sensor on $layer_name"
  }

  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {[overlaps $x1 $y1 $x2 $y2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend over "[$net getName] on [$layer getName]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach shape [port_shapes $bterm] {
      lassign $shape layer x1 y1 x2 y2
      if {[overlaps $x1 $y1 $x2 $y2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend over "port [$bterm getName]"
      }
    }
  }
  report [expr {![llength $over]}] "no signal wire or pin over the sensor ([llength $over] found: [lrange $over 0 4])"
} else {
  set box ""
}

# Ports by interface and edge
puts "Ports"
set top_level [$tech findLayer TopMetal1]
set edges [dict create]
set misplaced {}
set too_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape [port_shapes $bterm] {
      if {[[lindex $shape 0] getName] ne "TopMetal2"} {
        lappend misplaced "$name supply pin on [[lindex $shape 0] getName]"
      }
    }
    continue
  }
  set shapes [port_shapes $bterm]
  if {![llength $shapes]} {
    lappend misplaced "$name has no pin"
    continue
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  foreach shape $shapes {
    if {[[lindex $shape 0] getRoutingLevel] > [$top_level getRoutingLevel]} {
      lappend too_high "$name on [[lindex $shape 0] getName]"
    }
  }
  if {$y2 == [$die yMax]} {
    set edge north
  } elseif {$y1 == [$die yMin]} {
    set edge south
  } elseif {$x1 == [$die xMin]} {
    set edge west
  } elseif {$x2 == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set expected ""
  set region_ok 1
  switch -glob -- $name {
    ahb_* - fab_clk - fab_rst_n {
      set expected north
      set region_ok [expr {$box ne "" && $x < [$box xMin] - [ord::microns_to_dbu $sensor_halo] && $x > $spine_left}]
    }
    pat_clk - pat_rst_n - run_* {
      set expected north
      set region_ok [expr {$box ne "" && $x > [$box xMax] + [ord::microns_to_dbu $sensor_halo] && $x < $spine_right}]
    }
    ts_ana_* {
      set expected north
      set region_ok [expr {$box ne "" && $x > [$box xMin] && $x < [$box xMax]}]
    }
    sts_* - test_mode - scan_* {
      set expected south
      set region_ok [expr {$x > $spine_left && $x < $spine_right}]
    }
    skt0_* - skt1_* - skt2_* - skt3_* {
      set group_index [string index $name 3]
      set expected [expr {$group_index < 2 ? "west" : "east"}]
      set group [lindex $groups $group_index]
      regsub {^skt[0-3]_} $name skt_ pin_name
      set iterm [expr {$group eq "" ? "NULL" : [$group findITerm $pin_name]}]
      if {$iterm eq "NULL"} {
        set region_ok 0
      } else {
        set pin_box [$iterm getBBox]
        set offset [expr {abs($y - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
        set region_ok [expr {$offset <= [ord::microns_to_dbu 1.0]}]
      }
    }
  }
  if {$expected eq ""} {
    lappend misplaced "$name is not a known port"
  } elseif {$edge ne $expected} {
    lappend misplaced [format "%s on the %s edge at (%.2f %.2f), %s expected" $name $edge [um $x] [um $y] $expected]
  } elseif {!$region_ok} {
    lappend misplaced [format "%s at (%.2f %.2f) is not beside its block" $name [um $x] [um $y]]
  }
  dict incr edges $edge
}
puts "  ports by edge: $edges"
report [expr {![llength $misplaced]}] "every port on its edge and beside its block ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
report [expr {![llength $too_high]}] "no signal pin above TopMetal1 ([llength $too_high] found: [lrange $too_high 0 4])"

# TopMetal2 is for power only
set on_top_metal2 {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [wire_shapes $net] {
    if {[[lindex $shape 0] getName] eq "TopMetal2"} {
      lappend on_top_metal2 [$net getName]
      break
    }
  }
}
report [expr {![llength $on_top_metal2]}] "no signal wire on TopMetal2 ([llength $on_top_metal2] found: [lrange $on_top_metal2 0 4])"

# TopMetal2 spacing beside wide lines
# The kit asks 5 um beside a TopMetal2 line wider than 5 um where the two run side by side for
# more than 50 um. Supply stripes and the feed pins on them are all the top's TopMetal2.
set wide_lines {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach shape [wire_shapes $net] {
    if {[[lindex $shape 0] getName] eq "TopMetal2"} {
      lappend wide_lines [concat [list [$net getName]] [lrange $shape 1 end]]
    }
  }
}
set min_space [ord::microns_to_dbu 5.0]
set min_run [ord::microns_to_dbu 50.0]
set too_close {}
for {set i 0} {$i < [llength $wide_lines]} {incr i} {
  lassign [lindex $wide_lines $i] net_a ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < [llength $wide_lines]} {incr j} {
    lassign [lindex $wide_lines $j] net_b bx1 by1 bx2 by2
    set x_run [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set y_run [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$x_run > 0 && $y_run > 0} {
      if {$net_a ne $net_b} {
        lappend too_close "$net_a and $net_b overlap at ([um $ax1] [um $ay1])"
      }
      continue
    }
    set wide [expr {min($ax2 - $ax1, $ay2 - $ay1) > $min_space || min($bx2 - $bx1, $by2 - $by1) > $min_space}]
    if {$wide && $x_run > $min_run && -$y_run < $min_space} {
      lappend too_close [format "%s and %s %.2f um apart at y %.2f" $net_a $net_b [um [expr {-$y_run}]] [um $ay1]]
    }
    if {$wide && $y_run > $min_run && -$x_run < $min_space} {
      lappend too_close [format "%s and %s %.2f um apart at x %.2f" $net_a $net_b [um [expr {-$x_run}]] [um $ax1]]
    }
  }
}
report [expr {[llength $wide_lines] > 0 && ![llength $too_close]}] \
  "[llength $wide_lines] TopMetal2 shapes keep 5 um beside lines wider than 5 um ([llength $too_close] too close: [lrange $too_close 0 4])"

# Signals across each SRAM stack
# A net crosses a stack, or an SRAM, if it has pins both north and south of it within the
# spine. Over the SRAMs only TopMetal1 is free, and its 1.64 um spacing leaves every other
# 2.28 um track, about 170 over an SRAM.
puts "Signals across the SRAM stacks"
if {[dict size $srams] == 5} {
  set spans [dict create]
  foreach role {bank0 bank1 fail_log bank2 bank3} {
    set sram_box [[dict get $srams $role] getBBox]
    dict set spans $role [list [$sram_box yMin] [$sram_box yMax]]
  }
  lassign [dict get $spans bank1] north_bottom
  lassign [dict get $spans bank0] _ north_top
  lassign [dict get $spans bank3] south_bottom
  lassign [dict get $spans fail_log] _ south_top
  dict set spans north_stack [list $north_bottom $north_top]
  dict set spans south_stack [list $south_bottom $south_top]
  set counts [dict create]
  foreach key [dict keys $spans] {
    dict set counts $key 0
  }
  set margin [ord::microns_to_dbu 2.0]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ys {}
    foreach iterm [$net getITerms] {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {$x >= $spine_left - $margin && $x <= $spine_right + $margin} {
        lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach shape [port_shapes $bterm] {
        lassign $shape layer x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        if {$x >= $spine_left - $margin && $x <= $spine_right + $margin} {
          lappend ys [expr {($y1 + $y2) / 2}]
        }
      }
    }
    if {[llength $ys] < 2} {
      continue
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    dict for {key span} $spans {
      lassign $span bottom top
      if {$low < $bottom && $high > $top} {
        dict incr counts $key
      }
    }
  }
  foreach key {north_stack bank0 bank1 south_stack fail_log bank2 bank3} {
    set count [dict get $counts $key]
    report [expr {$count < $crossing_limit}] [format "%-12s %4d signals cross, under %d" $key $count $crossing_limit]
  }
} else {
  report 0 "signals across the stacks not counted, SRAMs missing"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
