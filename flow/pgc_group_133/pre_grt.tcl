# pgc_group before global routing

# Protect every input pin with an antenna diode
# The top's wires reach the group's pins on Metal3 and add to the group's own metal on the
# same net, which the group's antenna repair cannot see. From the group's own Metal3 alone,
# cfg_wdata[17], cfg_wdata[20] and vec_data[25] already come within 7% of the stricter
# deck's limit of 200, so each input but the clock gets a diode beside its pin, whatever
# the top adds.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 945 "Input diodes: no master sg13g2_antennanp."
}
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set diode_sites [expr {[$diode_master getWidth] / $site_width}]

# Collect the free site runs of every row, by row height
set ::diode_levels [dict create]
foreach row $rows {
  set box [$row getBBox]
  dict lappend ::diode_levels [$box yMin] [dict create row $row x0 [$box xMin] \
    runs [list [list 0 [$row getSiteCount]]]]
}
set base_y [tcl::mathfunc::min {*}[dict keys $::diode_levels]]

proc diode_block_out {x1 y1 x2 y2 base_y row_height site_width} {
  for {set y [expr {$base_y + (($y1 - $base_y) / $row_height) * $row_height}]} {$y < $y2} {incr y $row_height} {
    if {![dict exists $::diode_levels $y] || $y + $row_height <= $y1} {
      continue
    }
    set segments {}
    foreach segment [dict get $::diode_levels $y] {
      set first [expr {int(floor(double($x1 - [dict get $segment x0]) / $site_width))}]
      set last [expr {int(ceil(double($x2 - [dict get $segment x0]) / $site_width))}]
      set runs {}
      foreach run [dict get $segment runs] {
        lassign $run start end
        if {$last <= $start || $first >= $end} {
          lappend runs $run
          continue
        }
        if {$start < $first} {
          lappend runs [list $start $first]
        }
        if {$last < $end} {
          lappend runs [list $last $end]
        }
      }
      dict set segment runs $runs
      lappend segments $segment
    }
    dict set ::diode_levels $y $segments
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    diode_block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax] $base_y $row_height $site_width
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  diode_block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax] $base_y $row_height $site_width
}

# Find the free sites nearest a pin
# The search starts 20 um round the pin and doubles until it finds room. Returns
# {distance row_y segment_index site} or an empty list.
proc diode_nearest {pin_x pin_y sites row_height site_width reach_limit} {
  set best {}
  for {set reach [ord::microns_to_dbu 20]} {[llength $best] == 0 && $reach < 2 * $reach_limit} {set reach [expr {2 * $reach}]} {
    dict for {y segments} $::diode_levels {
      set centre_y [expr {$y + $row_height / 2.0}]
      if {abs($centre_y - $pin_y) > $reach} {
        continue
      }
      set index 0
      foreach segment $segments {
        set x0 [dict get $segment x0]
        set wanted [expr {int(round(($pin_x - $x0) / $site_width - $sites / 2.0))}]
        foreach run [dict get $segment runs] {
          lassign $run start end
          if {$end - $start < $sites} {
            continue
          }
          set site [expr {max($start, min($wanted, $end - $sites))}]
          set centre_x [expr {$x0 + ($site + $sites / 2.0) * $site_width}]
          set distance [expr {hypot($centre_x - $pin_x, $centre_y - $pin_y)}]
          if {$distance <= $reach && ([llength $best] == 0 || $distance < [lindex $best 0])} {
            set best [list $distance $y $index $site]
          }
        }
        incr index
      }
    }
  }
  return $best
}

# Collect the inputs with the free sites nearest each
set core [$block getCoreArea]
set reach_limit [expr {max([$core dx], [$core dy])}]
set waiting [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "pat_clk"} {
    continue
  }
  if {[$bterm getNet] eq "NULL"} {
    utl::error FLW 946 "Input diodes: the port [$bterm getName] has no net."
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set best [diode_nearest $pin_x $pin_y $diode_sites $row_height $site_width $reach_limit]
  if {[llength $best] == 0} {
    utl::error FLW 947 "Input diodes: no room for a diode at [$bterm getName]."
  }
  dict set waiting $bterm [list $pin_x $pin_y $best]
}

# Choose the diodes' sites, the pin farthest from free sites first
# The inputs stand 0.84 um apart on the east edge, about four to a row, so they compete for
# the same sites. Serving the worst placed pin first keeps the largest distance down.
set chosen {}
while {[dict size $waiting] > 0} {
  set bterm ""
  dict for {candidate entry} $waiting {
    if {$bterm eq "" || [lindex $entry 2 0] > [lindex [dict get $waiting $bterm] 2 0]} {
      set bterm $candidate
    }
  }
  lassign [dict get $waiting $bterm] pin_x pin_y best
  dict unset waiting $bterm
  lassign $best distance y index site
  set segment [lindex [dict get $::diode_levels $y] $index]
  set x [expr {[dict get $segment x0] + $site * $site_width}]
  lappend chosen [list $bterm $pin_x $pin_y $x $y [dict get $segment row]]
  diode_block_out $x $y [expr {$x + [$diode_master getWidth]}] [expr {$y + $row_height}] $base_y $row_height $site_width

  # Look again for the pins that wanted the same row
  dict for {other entry} $waiting {
    lassign $entry other_x other_y other_best
    if {[lindex $other_best 1] == $y} {
      set other_best [diode_nearest $other_x $other_y $diode_sites $row_height $site_width $reach_limit]
      if {[llength $other_best] == 0} {
        utl::error FLW 947 "Input diodes: no room for a diode at [$other getName]."
      }
      dict set waiting $other [list $other_x $other_y $other_best]
    }
  }
}

# Swap pairs of sites where that shortens the two distances together
# A swap never takes a diode past the largest distance so far.
proc diode_distance {entry x y width row_height} {
  expr {hypot($x + $width / 2.0 - [lindex $entry 1], $y + $row_height / 2.0 - [lindex $entry 2])}
}
set width [$diode_master getWidth]
set limit 0
foreach entry $chosen {
  set limit [expr {max($limit, [diode_distance $entry [lindex $entry 3] [lindex $entry 4] $width $row_height])}]
}
set count [llength $chosen]
for {set pass 0} {$pass < 20} {incr pass} {
  set swaps 0
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set first [lindex $chosen $i]
      set second [lindex $chosen $j]
      lassign [lrange $first 3 5] x1 y1 row1
      lassign [lrange $second 3 5] x2 y2 row2
      set now [expr {[diode_distance $first $x1 $y1 $width $row_height] + [diode_distance $second $x2 $y2 $width $row_height]}]
      set first_swapped [diode_distance $first $x2 $y2 $width $row_height]
      set second_swapped [diode_distance $second $x1 $y1 $width $row_height]
      if {$first_swapped + $second_swapped < $now - 1 && max($first_swapped, $second_swapped) <= $limit} {
        lset chosen $i [lreplace $first 3 5 $x2 $y2 $row2]
        lset chosen $j [lreplace $second 3 5 $x1 $y1 $row1]
        incr swaps
      }
    }
  }
  if {$swaps == 0} {
    break
  }
}

# Create the diodes
set diodes 0
set farthest 0
set farthest_port ""
foreach entry $chosen {
  lassign $entry bterm pin_x pin_y x y row
  set name "antenna_input_[string map {[ _ ] {}} [$bterm getName]]"
  set inst [odb::dbInst_create $block $diode_master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 948 "Input diodes: cannot create $name."
  }
  [$inst findITerm A] connect [$bterm getNet]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
  set distance [diode_distance $entry $x $y $width $row_height]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port [$bterm getName]
  }
}
puts [format "Input diodes: %d placed, the farthest %.2f um from its pin (%s)" \
  $diodes [ord::dbu_to_microns [expr {int($farthest)}]] $farthest_port]

# Legalize and connect the diodes
detailed_placement
global_connect
