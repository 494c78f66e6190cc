# pgc_top placement report

# The flow's run target sets the flow's variables, and TOP_OUTPUT names the folder for the
# report, the DEF and its LEF list.
set output $::env(TOP_OUTPUT)
file mkdir $output
set report_file $output/place_report.txt
set report [open $report_file w]

proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Load the placed design at the slow corner
# The sign-off reading of the SDC holds scan_en and test_mode low, so the flow's setting that
# leaves them free is dropped here.
puts "Loading the placed database at the slow corner"
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
unset -nocomplain ::env(LEAVE_SCAN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
say "pgc_top after detailed placement, slow corner (slow_1p08V_125C), parasitics from placement"
say "database: $::env(RESULTS_DIR)/3_place.odb"
say ""

# Cells and area of the top's own logic
set cells 0
set buffers 0
set flops 0
set area 0.0
set macro_area 0.0
set group_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "pgc_group"} {
    set group_area [expr {$group_area + $cell_area}]
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
    incr buffers
  }
  if {[$master isSequential]} {
    incr flops
  }
}
set die [$block getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set top_area [expr {$die_area - $group_area}]
say [format "%-44s %10d" "standard cells" $cells]
say [format "%-44s %10d" "of which buffers and inverters" $buffers]
say [format "%-44s %10d" "of which flip-flops" $flops]
say [format "%-44s %10.0f um2" "standard cell area" $area]
say [format "%-44s %10.0f um2" "SRAM and sensor area" $macro_area]
say [format "%-44s %10.0f um2" "die area less the group outlines" $top_area]
say [format "%-44s %10.1f %%" "utilization of that area" [expr {100.0 * ($area + $macro_area) / $top_area}]]
say ""

# Slack
proc in_ns {seconds} {
  return [sta::time_sta_ui $seconds]
}
say [format "%-44s %10.3f ns" "worst setup slack" [in_ns [sta::worst_slack_cmd max]]]
say [format "%-44s %10.3f ns" "total negative setup slack" [in_ns [sta::total_negative_slack_cmd max]]]
say [format "%-44s %10.3f ns" "worst hold slack (before the clock tree)" [in_ns [sta::worst_slack_cmd min]]]
say ""

# Worst paths with their logic depth and the unit that they start and end in
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return "(port)"
}

# Logic depth: the cells between the start and end points
proc path_depth {path_end} {
  set ends {}
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {![$pin is_top_level_port]} {
      lappend ends [get_full_name [$pin instance]]
    }
  }
  set instances {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port]} {
      set instance [get_full_name [$pin instance]]
      if {$instance ni $ends && $instance ni $instances} {
        lappend instances $instance
      }
    }
  }
  return [llength $instances]
}

say "Worst setup paths, one for each endpoint"
say [format "%8s %6s  %-22s %-22s  %s" "slack" "depth" "start unit" "end unit" "start -> end"]
set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] 0 19]
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  say [format "%8.3f %6d  %-22s %-22s  %s -> %s" [in_ns [$path_end slack]] [path_depth $path_end] \
    [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}
say ""

say "Failing setup endpoints by start and end unit"
set by_unit [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  set slack [in_ns [$path_end slack]]
  dict incr count $key
  if {![dict exists $by_unit $key] || $slack < [dict get $by_unit $key]} {
    dict set by_unit $key $slack
  }
}
dict for {key worst} $by_unit {
  say [format "%8.3f %6d endpoints  %s" $worst [dict get $count $key] $key]
}
if {![dict size $by_unit]} {
  say "  none"
}
say ""
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $output/place_worst_paths.txt
say "full worst paths: $output/place_worst_paths.txt"
close $report

# Write the layout for the picture
write_def $output/pgc_top_placed.def
set lefs [open $output/pgc_top_placed.lefs w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lefs
puts "report: $report_file"
