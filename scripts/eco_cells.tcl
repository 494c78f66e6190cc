# Cell boxes of a changed layout around its new cells

# Writes one line per cell inside the box around the cells of the changed units that the
# start database lacks: kind (start, macro, added, diode), name and box in um.
read_db $::env(ECO_START_ODB)
set start_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_names [$inst getName] 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ECO_FINAL_ODB)
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

# Find the box of the added cells of the changed units
set added {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $start_names [$inst getName]] && ![string match sg13g2_fill_* [$master getName]]
      && [lsearch -exact $::env(ECO_UNITS) [lindex [split [$inst getName] /] 0]] >= 0} {
    lappend added $inst
  }
}
if {![llength $added]} {
  utl::error FLW 960 "No added cells in $::env(ECO_FINAL_ODB)."
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {20 * $units}]

# Write every cell that overlaps the box
set handle [open $::env(ECO_CELLS) w]
set counts [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x0 - $margin || [$box xMin] > $x1 + $margin
      || [$box yMax] < $y0 - $margin || [$box yMin] > $y1 + $margin} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master_name]} {
    continue
  }
  if {[dict exists $start_names [$inst getName]]} {
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "start"}]
  } elseif {$master_name eq "sg13g2_antennanp"} {
    set kind diode
  } else {
    set kind added
  }
  dict incr counts $kind
  puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $kind [$inst getName] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
close $handle
puts "ECO cells: $counts in the box around [llength $added] added cells"
