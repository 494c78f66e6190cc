# Die area and pins of a routed top

# The DEF keeps the die, the rows that make the core, the macros in their places and every port
# with its shape, and leaves out standard cells, wires and the grid. A later build of the same
# outline is compared with it.
foreach name {PINS_ODB PINS_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "write_top_pins_def: $name is not set"
    exit 1
  }
}
read_db $::env(PINS_ODB)
set block [ord::get_db_block]

# Remove the standard cells and the supply nets
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

# Remove signal nets that reach no port, and the wires of the rest
set kept 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr kept
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

set die [$block getDieArea]
puts [format "Die %.3f x %.3f um, %d ports, %d rows, %d macros" [ord::dbu_to_microns [$die dx]] \
  [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]] [llength [$block getRows]] [llength [$block getInsts]]]
write_def $::env(PINS_DEF)
