# Antenna ECO on a routed level of the grade

# The stage runs in the flow's environment (make run) on the routed and repaired level
# (variant eco) and writes 6_1_fill.odb of the variant antenna, whose final report and GDS
# the flow then makes. ANTENNA_LEVEL names the level's cell, pgc_top (the default) or
# pgc_group. Its input is the table of the gates that the stricter antenna deck marks on the
# source's GDS (scripts/antenna_marks.py --out). Each marked gate gets an antenna diode beside
# its pin: a gate of the level's own cells beside itself, and at the top a gate inside a group
# copy beside that copy's input pin on the top net. Only the diodes move in legalization, and
# only the guarded nets are routed again.
set stage_start [clock seconds]
set level [expr {[info exists ::env(ANTENNA_LEVEL)] ? $::env(ANTENNA_LEVEL) : "pgc_top"}]

# Read the marks' table, before the layout, so that a bad table stops the stage at once
# The header must be the one that antenna_marks.py writes, and every row must name a
# connected pin of this layout: a row that cannot be guarded stops the stage.
set handle [open $::env(ANTENNA_MARKS_TABLE)]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set header [split [lindex $lines 0] "\t"]
set expected {gate x y ratio layers collector master instance_pin net in routing}
if {$header ne $expected} {
  utl::error FLW 990 "antenna ECO: $::env(ANTENNA_MARKS_TABLE) has the header {$header}, not {$expected}."
}
set rows {}
foreach line [lrange $lines 1 end] {
  set row [split $line "\t"]
  if {[llength $row] != [llength $expected]} {
    utl::error FLW 991 "antenna ECO: row not parsed: $line"
  }
  lassign $row number x y ratio layers collector master instance_pin net where routing
  if {$where eq $level} {
    # A gate of the level: INSTANCE/PIN, with the instance's name as the database gives it
    set slash [string last / $instance_pin]
    set inst_name [string range $instance_pin 0 [expr {$slash - 1}]]
    set pin [string range $instance_pin [expr {$slash + 1}] end]
    set what "gate"
  } elseif {$level eq "pgc_top" && [regexp {, \S+ in pgc_top on ([^/]+)/(.+)$} $net -> inst_name pin]} {
    # A gate inside a group copy: its copy's input pin on the top net
    set what "group pin"
  } else {
    utl::error FLW 992 "antenna ECO: gate $number ($instance_pin) is neither a cell of $level nor behind a group pin."
  }
  lappend rows [list $number $x $y $ratio $layers $what $inst_name $pin]
}
puts "antenna ECO: [llength $rows] marked gates in $::env(ANTENNA_MARKS_TABLE)"
if {[llength $rows] == 0} {
  utl::error FLW 994 "antenna ECO: the table lists no gate; the stage runs only on marks."
}

# Read the routed source and find each guarded pin
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ANTENNA_SOURCE_ODB) $::env(ANTENNA_SOURCE_SDC)
set block [ord::get_db_block]
set guards {}
set guarded_nets {}
foreach row $rows {
  lassign $row number x y ratio layers what inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    utl::error FLW 993 "antenna ECO: gate $number ($inst_name/$pin) is not a connected pin of the layout."
  }
  set net [[$inst findITerm $pin] getNet]
  puts "antenna ECO: gate $number at ($x, $y), ratio $ratio on $layers: $what $inst_name/$pin on [$net getName]"
  if {[lsearch -exact $guarded_nets $net] >= 0} {
    continue
  }
  lappend guarded_nets $net

  # Guard every input of the marked net
  # The net is routed again, so its other gates may collect what the marked one did: each
  # input on it, of a cell, an SRAM or a group copy, gets a diode.
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend guards $iterm
    }
  }
}
puts "antenna ECO: [llength $guarded_nets] nets, [llength $guards] pins to guard"

# Route on the flow's layers with its global-route adjustments
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Put a diode on each guarded pin's shape
# The legalizer then takes the nearest free site, and the router joins the diode low on
# the net beside the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set old_instances {}
foreach inst [$block getInsts] {
  lappend old_instances $inst
}
set index 0
foreach iterm $guards {
  while {[$block findInst "antenna_eco_diode_$index"] ne "NULL"} {
    incr index
  }
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block $diode_master "antenna_eco_diode_$index"]
  [$diode findITerm A] connect $net
  set box [$iterm getBBox]
  $diode setLocation [$box xCenter] [$box yCenter]
  $diode setPlacementStatus PLACED
  puts "antenna ECO: [$diode getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Legalize the diodes only
set locked {}
foreach inst $old_instances {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach diode [$block getInsts] {
  if {[string match antenna_eco_diode_* [$diode getName]]} {
    set location [$diode getLocation]
    puts [format "antenna ECO: %s at (%.2f, %.2f)" [$diode getName] \
      [expr {double([lindex $location 0]) / [$block getDbUnitsPerMicron]}] \
      [expr {double([lindex $location 1]) / [$block getDbUnitsPerMicron]}]]
  }
}

# Route the guarded nets again
foreach net $guarded_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "antenna ECO: [llength $guarded_nets] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_antenna.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Repair what the flow's own checker finds on the new routes, as the flow's routing stage does
set antenna_rounds 0
while {$antenna_rounds < $::env(ANTENNA_ECO_REPAIR_ROUNDS) && [check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "antenna ECO: $antenna_rounds antenna repair rounds"
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "antenna ECO: stage took [expr {[clock seconds] - $stage_start}] s"
