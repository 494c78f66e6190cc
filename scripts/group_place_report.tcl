# pgc_group placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set corner slow
set summary_file $::env(REPORTS_DIR)/3_place_summary.rpt
set paths_file $::env(REPORTS_DIR)/3_place_worst_paths.rpt

# Count cells and area
set cells 0
set buffers 0
set inverters 0
set registers 0
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell eq ""} {
    utl::error FLW 907 "[$master getName] has no Liberty cell."
  }
  if {[get_property $lib_cell is_buffer]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  } elseif {[get_property $lib_cell is_inverter]} {
    incr inverters
  }
}
foreach cell [all_registers -cells -edge_triggered] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    incr registers
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]

# Time the slow corner
set wns [sta::worst_slack_scene [sta::find_scene $corner] max]
set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
set hold_wns [sta::worst_slack_scene [sta::find_scene fast] min]

# Write the summary
set out [open $summary_file w]
puts $out "pgc_group after detailed placement, parasitics estimated from placement"
puts $out [format "%-34s %10.3f ns" "setup WNS ($corner)" [sta::time_sta_ui $wns]]
puts $out [format "%-34s %10.3f ns" "setup TNS ($corner)" [sta::time_sta_ui $tns]]
puts $out [format "%-34s %10.3f ns" "hold WNS (fast, before repair)" [sta::time_sta_ui $hold_wns]]
puts $out [format "%-34s %10d" "standard cells" $cells]
puts $out [format "%-34s %10d" "  buffers" $buffers]
puts $out [format "%-34s %10d" "  inverters" $inverters]
puts $out [format "%-34s %10d" "  registers" $registers]
puts $out [format "%-34s %10.0f um2" "cell area" $cell_area]
puts $out [format "%-34s %10.0f um2" "  without buffers" [expr {$cell_area - $buffer_area}]]
puts $out [format "%-34s %10.0f um2" "macro area" $macro_area]
puts $out [format "%-34s %10.0f um2" "core area" $core_area]
puts $out [format "%-34s %10.1f %%" "cell utilization, core less macros" [expr {100.0 * $cell_area / $free_area}]]
puts $out [format "%-34s %10.1f %%" "utilization with macros" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $out
puts [exec cat $summary_file]

# Write the worst paths
report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $paths_file
puts "Worst setup paths at $corner written to $paths_file"

# List the worst paths with their depth
puts [format "%-8s %-6s %-50s %s" slack depth startpoint endpoint]
set path_ends [find_timing_paths -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack]
foreach path_end [lrange $path_ends 0 9] {
  set start [get_property $path_end startpoint]
  set start_cell [expr {[$start is_top_level_port] ? "" : [$start instance]}]
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [$pin is_driver] && [$pin instance] ne $start_cell} {
      incr depth
    }
  }
  puts [format "%-8.3f %-6d %-50s %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Check the supply of every placed cell
check_power_grid -net VDD
check_power_grid -net VSS
