# pgc_top spare cells

# Find the spine between the west and east group copies
set block [ord::get_db_block]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west_edge ""
set east_edge ""
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pgc_group"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $die_centre} {
    set west_edge [expr {$west_edge eq "" ? [$box xMax] : max($west_edge, [$box xMax])}]
  } elseif {[$box xMin] >= $die_centre} {
    set east_edge [expr {$east_edge eq "" ? [$box xMin] : min($east_edge, [$box xMin])}]
  } else {
    utl::error FLW 958 "Spare cells: the group copy [$inst getName] straddles the die's centre line."
  }
  incr copies
}
if {$copies != 4 || $west_edge eq "" || $east_edge eq ""} {
  utl::error FLW 958 "Spare cells: expected two group copies on each side of the spine, found $copies."
}

# Spread 20 clusters over the spine
# At about 15,800 placed cells, 20 clusters of nine give about 1% spares. The SRAMs, the
# sensor and their halos are kept clear by the cluster script.
set core [$block getCoreArea]
set ::spare_area [lmap value [list $west_edge [$core yMin] $east_edge [$core yMax]] {ord::dbu_to_microns $value}]
set ::spare_columns 4
set ::spare_rows 5
source [file join [file dirname [info script]] .. .. scripts spare_cells.tcl]
