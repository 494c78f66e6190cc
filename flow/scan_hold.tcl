# Scan enable hold repair on the routed top

# The stage runs in the flow's environment (make run) on the shipped top's routed layout and
# writes 6_1_fill.odb of the variant scan_hold. It reads the shift SDC, in which scan_en is
# timed from its pin, and moves the scan multiplexers and clock gates that scan_en reaches
# with less hold slack than the margin onto a branch behind a delay cell, one for each net of
# the scan enable's tree that reaches them. Only the new cells are placed, and only the
# changed nets are routed again.
set stage_start [clock seconds]

# Read the layout with the shift constraints and the extracted parasitics
# The SDC's port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCAN_HOLD_SOURCE_ODB) $::env(SCAN_HOLD_SDC)
set block [ord::get_db_block]
foreach corner {slow fast} file [list $::env(SCAN_HOLD_SPEF_SLOW) $::env(SCAN_HOLD_SPEF_FAST)] {
  if {![file exists $file]} {
    utl::error FLW 960 "scan hold: missing parasitics $file."
  }
  read_spef -corner $corner $file
}
set_propagated_clock [all_clocks]

# Find the scan enable's endpoints short of the hold margin, by the net that reaches them
if {[$block findBTerm scan_en] eq "NULL"} {
  utl::error FLW 961 "scan hold: no port scan_en."
}
set margin $::env(SCAN_HOLD_MARGIN)
proc short_endpoints {} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -from [get_ports scan_en] -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $::margin] {
    set iterm [sta::sta_to_db_pin [$path pin]]
    dict lappend found [[$iterm getNet] getName] [list $iterm [sta::time_sta_ui [$path slack]]]
  }
  return $found
}
set short [short_endpoints]
set worst ""
set count 0
dict for {net_name ends} $short {
  foreach end $ends {
    lassign $end iterm slack
    puts [format "scan hold: %s/%s on %s, hold slack %.3f ns" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $net_name $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
}
puts "scan hold: $count endpoints of scan_en under $margin ns of hold slack on [dict size $short] nets, worst $worst ns"

# Record each net's pins and their cells' places
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  foreach bterm [$net getBTerms] {
    lappend items "port:[$bterm getName]"
  }
  lsort $items
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_signature $net]
  }
}
set old_instances [dict create]
foreach inst [$block getInsts] {
  dict set old_instances [$inst getName] 1
}

remove_fillers
global_route -start_incremental

# Put a delay cell between each such net and its short endpoints
# The cell starts at the centre of the endpoints that it drives.
set delay_master [[ord::get_db] findMaster $::env(SCAN_HOLD_CELL)]
if {$delay_master eq "NULL"} {
  utl::error FLW 962 "scan hold: no cell $::env(SCAN_HOLD_CELL) in the libraries."
}
set added {}
set index 0
dict for {net_name ends} $short {
  set net [$block findNet $net_name]
  set cell [odb::dbInst_create $block $delay_master "scan_hold_cell_$index"]
  set branch [odb::dbNet_create $block "scan_hold_net_$index"]
  set sum_x 0
  set sum_y 0
  foreach end $ends {
    set iterm [lindex $end 0]
    $iterm disconnect
    $iterm connect $branch
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $branch
  $cell setLocation [expr {$sum_x / [llength $ends]}] [expr {$sum_y / [llength $ends]}]
  $cell setPlacementStatus PLACED
  lappend added $cell
  incr index
}
puts "scan hold: [llength $added] delay cells added"

# Place the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_instances [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
set ripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr ripped
}
puts "scan hold: $ripped nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_scan_hold.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {$ripped} {
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {$antenna_rounds < $::env(SCAN_HOLD_ANTENNA_ROUNDS) && [check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  puts "scan hold: $antenna_rounds antenna repair rounds"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Keep the source's functional SDC as the variant's own
file copy -force [file join $::env(RESULTS_DIR) $::env(SCAN_HOLD_SOURCE_SDC)] $::env(RESULTS_DIR)/6_1_fill.sdc
puts "scan hold: stage took [expr {[clock seconds] - $stage_start}] s"
