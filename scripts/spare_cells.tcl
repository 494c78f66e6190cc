# Spare cell clusters

# The level's hook sets ::spare_area (x1 y1 x2 y2 in um), ::spare_columns and ::spare_rows.
foreach name {spare_area spare_columns spare_rows} {
  if {![info exists ::$name]} {
    utl::error FLW 950 "Spare cells: ::$name is not set."
  }
}
if {$::spare_columns < 1 || $::spare_rows < 1} {
  utl::error FLW 950 "Spare cells: the grid needs at least one column and one row."
}
set ::spare_block [ord::get_db_block]
set block $::spare_block
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 950 "Spare cells: the block already holds spare cells ([$inst getName])."
  }
}

# Look up the cluster's masters
# The tie cell sits between the gates and the flip-flop, so that its net stays short.
set ::spare_mix {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv1 sg13g2_inv_1
  inv4 sg13g2_inv_4
  mux2 sg13g2_mux2_1
  a21o sg13g2_a21o_1
  tie sg13g2_tielo
  buf4 sg13g2_buf_4
  flop sg13g2_sdfrbpq_1
}
set ::spare_tie_pin L_LO
set rows [$block getRows]
if {[llength $rows] == 0} {
  utl::error FLW 951 "Spare cells: the block has no rows."
}
set ::spare_site [[[lindex $rows 0] getSite] getWidth]
set ::spare_row_height [[[lindex $rows 0] getSite] getHeight]
set ::spare_masters [dict create]
set cluster_sites 0
foreach {suffix name} $::spare_mix {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 952 "Spare cells: no master $name."
  }
  if {[$master getWidth] % $::spare_site != 0} {
    utl::error FLW 953 "Spare cells: $name is not a whole number of sites wide."
  }
  dict set ::spare_masters $suffix $master
  incr cluster_sites [expr {[$master getWidth] / $::spare_site}]
}
if {[[dict get $::spare_masters tie] findMTerm $::spare_tie_pin] eq "NULL"} {
  utl::error FLW 952 "Spare cells: sg13g2_tielo has no pin $::spare_tie_pin."
}

lassign [lmap value $::spare_area {ord::microns_to_dbu $value}] area_x1 area_y1 area_x2 area_y2
set cluster_count [expr {$::spare_columns * $::spare_rows}]
puts [format "Spare cells: %d clusters, %d columns by %d rows, in (%.2f %.2f) to (%.2f %.2f)" \
  $cluster_count $::spare_columns $::spare_rows {*}$::spare_area]
puts [format "Spare cells: each cluster holds %s, %.2f um wide" \
  [join [lmap {suffix name} $::spare_mix {set name}] {, }] [expr {$cluster_sites * [ord::dbu_to_microns $::spare_site]}]]

# Collect the row segments inside the area, by row height
# Each segment keeps its free runs as site intervals, clipped to the area.
set ::spare_levels [dict create]
set base_y ""
foreach row $rows {
  set box [$row getBBox]
  if {[$box yMin] < $area_y1 || [$box yMax] > $area_y2 || [$box xMax] <= $area_x1 || [$box xMin] >= $area_x2} {
    continue
  }
  if {[$row getSpacing] != $::spare_site || [[$row getSite] getWidth] != $::spare_site} {
    utl::error FLW 954 "Spare cells: row [$row getName] does not step by one site."
  }
  set x0 [$box xMin]
  set first [expr {max(0, ($area_x1 - $x0 + $::spare_site - 1) / $::spare_site)}]
  set last [expr {min([$row getSiteCount], ($area_x2 - $x0) / $::spare_site)}]
  if {$last <= $first} {
    continue
  }
  dict lappend ::spare_levels [$box yMin] [dict create row $row x0 $x0 runs [list [list $first $last]]]
  if {$base_y eq "" || [$box yMin] < $base_y} {
    set base_y [$box yMin]
  }
}
if {[dict size $::spare_levels] == 0} {
  utl::error FLW 955 "Spare cells: no rows in the area."
}

# Take a site interval out of a segment's free runs
proc spare_cut {segment first last} {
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
  return $segment
}

proc spare_block_out {x1 y1 x2 y2} {
  set first_level [expr {($y1 - $::spare_base_y) / $::spare_row_height - 1}]
  set last_level [expr {($y2 - $::spare_base_y) / $::spare_row_height + 1}]
  for {set level $first_level} {$level <= $last_level} {incr level} {
    set y [expr {$::spare_base_y + $level * $::spare_row_height}]
    if {![dict exists $::spare_levels $y] || $y >= $y2 || $y + $::spare_row_height <= $y1} {
      continue
    }
    set segments {}
    foreach segment [dict get $::spare_levels $y] {
      set x0 [dict get $segment x0]
      set first [expr {int(floor(double($x1 - $x0) / $::spare_site))}]
      set last [expr {int(ceil(double($x2 - $x0) / $::spare_site))}]
      lappend segments [spare_cut $segment $first $last]
    }
    dict set ::spare_levels $y $segments
  }
}

# Block out placed cells, macros with their halos, and placement blockages
set ::spare_base_y $base_y
set obstacles 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x1 [expr {$x1 - [$halo xMin]}]
    set y1 [expr {$y1 - [$halo yMin]}]
    set x2 [expr {$x2 + [$halo xMax]}]
    set y2 [expr {$y2 + [$halo yMax]}]
  }
  spare_block_out $x1 $y1 $x2 $y2
  incr obstacles
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr obstacles
}
puts "Spare cells: [dict size $::spare_levels] row heights in the area, $obstacles placed instances and blockages kept clear"

# Find the start site nearest a wanted one in a segment
# A start that leaves a single free site beside the cluster is skipped, because no cell
# fits there and the legalizer may count it as a gap.
proc spare_fit {segment wanted width} {
  set best ""
  set best_distance ""
  foreach run [dict get $segment runs] {
    lassign $run start end
    if {$end - $start < $width} {
      continue
    }
    set near [expr {max($start, min($wanted, $end - $width))}]
    foreach site [list $start [expr {$end - $width}] $near [expr {$near - 1}] [expr {$near + 1}] \
        [expr {$near - 2}] [expr {$near + 2}]] {
      if {$site < $start || $site > $end - $width || $site - $start == 1 || $end - $width - $site == 1} {
        continue
      }
      set distance [expr {abs($site - $wanted)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $site
        set best_distance $distance
      }
    }
  }
  return $best
}

# Find the best place in one row height for a cluster whose left edge should be at x
# Returns {distance_dbu segment_index site} or an empty list.
proc spare_fit_level {y x width} {
  set best {}
  set index 0
  foreach segment [dict get $::spare_levels $y] {
    set x0 [dict get $segment x0]
    set wanted [expr {int(round(double($x - $x0) / $::spare_site))}]
    set site [spare_fit $segment $wanted $width]
    if {$site ne ""} {
      set distance [expr {abs($x0 + $site * $::spare_site - $x)}]
      if {[llength $best] == 0 || $distance < [lindex $best 0]} {
        set best [list $distance $index $site]
      }
    }
    incr index
  }
  return $best
}

# Create one cluster at a site of a segment
proc spare_cluster {number y index site} {
  set segments [dict get $::spare_levels $y]
  set segment [lindex $segments $index]
  set row [dict get $segment row]
  set x [expr {[dict get $segment x0] + $site * $::spare_site}]
  set prefix [format spare_%02d $number]
  set net [odb::dbNet_create $::spare_block ${prefix}_tie_lo]
  set inputs 0
  set width 0
  foreach {suffix name} $::spare_mix {
    set master [dict get $::spare_masters $suffix]
    set inst [odb::dbInst_create $::spare_block $master ${prefix}_$suffix]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $width}] $y
    $inst setPlacementStatus LOCKED
    if {$suffix eq "tie"} {
      [$inst findITerm $::spare_tie_pin] connect $net
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        [$inst findITerm [$mterm getName]] connect $net
        incr inputs
      }
    }
    incr width [$master getWidth]
  }
  dict set ::spare_levels $y [lreplace $segments $index $index \
    [spare_cut $segment $site [expr {$site + $width / $::spare_site}]]]
  return [list $row $x $inputs]
}

proc spare_report {number column grid_row row x y inputs note} {
  puts [format "Spare cells: cluster %02d  column %d row %d  at (%.2f %.2f) in %s, %d inputs tied%s" \
    $number $column $grid_row [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$row getName] $inputs $note]
}

# Place the clusters column by column
# In each column the grid rows are spread evenly over the row heights that have room for a
# cluster within a quarter of a column pitch of the column's centre, so a column that
# crosses a macro keeps its count on either side of it.
set width_dbu [expr {$cluster_sites * $::spare_site}]
set pitch_x [expr {double($area_x2 - $area_x1) / $::spare_columns}]
set reach [expr {$pitch_x / 4}]
set number 0
set cells 0
set levels [lsort -integer [dict keys $::spare_levels]]
for {set column 0} {$column < $::spare_columns} {incr column} {
  set centre [expr {$area_x1 + ($column + 0.5) * $pitch_x}]
  set left [expr {int(round($centre - $width_dbu / 2.0))}]
  set candidates {}
  foreach y $levels {
    set fit [spare_fit_level $y $left $cluster_sites]
    if {[llength $fit] > 0 && [lindex $fit 0] <= $reach} {
      lappend candidates [list $y {*}$fit]
    }
  }
  set count [llength $candidates]
  puts [format "Spare cells: column %d at x %.2f, %d of %d row heights have room" \
    [expr {$column + 1}] [ord::dbu_to_microns [expr {int($centre)}]] $count [llength $levels]]

  for {set grid_row 0} {$grid_row < $::spare_rows} {incr grid_row} {
    incr number
    if {$count >= $::spare_rows} {
      lassign [lindex $candidates [expr {int(($grid_row + 0.5) * $count / $::spare_rows)}]] y distance index site
      lassign [spare_cluster $number $y $index $site] row x inputs
      set note [expr {$distance >= $::spare_site ? [format ", moved %.2f um along the row from the column centre" [ord::dbu_to_microns $distance]] : ""}]
      spare_report $number [expr {$column + 1}] [expr {$grid_row + 1}] $row $x $y $inputs $note
      incr cells [llength [dict keys $::spare_masters]]
      continue
    }

    # Move to the nearest room anywhere in the area
    set grid_y [expr {$area_y1 + ($grid_row + 0.5) * double($area_y2 - $area_y1) / $::spare_rows}]
    set best {}
    foreach y $levels {
      set fit [spare_fit_level $y $left $cluster_sites]
      if {[llength $fit] == 0} {
        continue
      }
      set distance [expr {hypot([lindex $fit 0], $y - $grid_y)}]
      if {[llength $best] == 0 || $distance < [lindex $best 0]} {
        set best [list $distance $y {*}[lrange $fit 1 end]]
      }
    }
    if {[llength $best] == 0} {
      utl::error FLW 956 "Spare cells: no room for cluster $number in the area."
    }
    lassign $best distance y index site
    lassign [spare_cluster $number $y $index $site] row x inputs
    spare_report $number [expr {$column + 1}] [expr {$grid_row + 1}] $row $x $y $inputs \
      [format ", moved %.2f um from its grid point (%.2f %.2f), since the column has room in %d row heights only" \
        [ord::dbu_to_microns [expr {int($distance)}]] [ord::dbu_to_microns [expr {int($centre)}]] \
        [ord::dbu_to_microns [expr {int($grid_y)}]] $count]
    incr cells [llength [dict keys $::spare_masters]]
  }
}

# Join the supply pins to the grid
global_connect

# Keep the repair off every spare but the flip-flops
# global_connect skips dont_touch cells, so this comes after it. A dont_touch flip-flop
# would stop the tree builder (ODB-0370).
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Count what was built
set found 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr found
  }
}
if {$found != $cells} {
  utl::error FLW 957 "Spare cells: $found spare instances in the block, $cells created."
}
puts "Spare cells: $number clusters, $cells cells"
