# Flat netlist in STA

source [file join [file dirname [info script]] handoff_common.tcl]

if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set netlist [setting NETLIST_FILE]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $root/views/thermal_sensor_slow.lib]
  puts "Flat netlist $netlist in STA"
  require_files [concat $libraries [list $netlist]]

  # Read it with every library and link the top, keeping the tool's messages
  foreach library $libraries {
    read_liberty $library
  }
  sta::redirect_string_begin
  set failed [catch {
    read_verilog $netlist
    link_design pgc_top
  } message]
  set report [sta::redirect_string_end]
  set warnings [regexp -all -line {^(Warning|Error)} $report]
  item [expr {!$failed}] "pgc_top linked[expr {$failed ? ": $message" : ""}]"
  item [expr {$warnings == 0}] "no warning while reading and linking ($warnings: [lrange [split [string trim $report] \n] 0 2])"
  if {$failed} {
    finish
  }

  # Look for cells without a library cell, and count each group copy
  set library_cells {}
  foreach lib_cell [get_lib_cells */*] {
    dict set library_cells [get_name $lib_cell] 1
  }
  set leaves 0
  set unresolved {}
  set copies {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    incr leaves
    if {![dict exists $library_cells [get_property $cell ref_name]]} {
      dict incr unresolved [get_property $cell ref_name]
    }
    if {[regexp {^(u_group[0-3])/} [get_full_name $cell] -> group]} {
      dict incr copies $group
    }
  }
  item [expr {![dict size $unresolved]}] "$leaves leaf cells, every one a library cell ([dict size $unresolved] unresolved: [lrange $unresolved 0 5])"
  set counts [lmap group {u_group0 u_group1 u_group2 u_group3} {expr {[dict exists $copies $group] ? [dict get $copies $group] : 0}}]
  item [expr {[lindex $counts 0] > 0 && [llength [lsort -unique $counts]] == 1}] \
    "u_group0 to u_group3 hold [join $counts {, }] cells"
  set macros [lmap name {RM_IHPSG13_1P_512x64_c2_bm_bist thermal_sensor} {llength [get_cells -hierarchical -quiet -filter "ref_name == $name" *]}]
  item [expr {$macros eq {13 1}}] "[lindex $macros 0] SRAMs and [lindex $macros 1] sensor, 13 and 1 expected"
} message]} {
  item 0 "stopped: $message"
}
finish
