# Sensor interface timing

source [file join [file dirname [info script]] checks_common.tcl]

# Worst slack of the paths that a search selects, or "" when there is none
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Run the checks, and fail on any error on the way
if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set odb_file [setting CHECK_ODB]
  set corner [setting CHECK_CORNER]
  set mode [setting CHECK_MODE func]
  set parasitics [setting CHECK_PARASITICS spef]
  set slack_limit [setting CHECK_SLACK_LIMIT 0.0]
  set sensor_name u_sensor

  # Pick the corner's libraries, the group's views among them
  switch -- $corner {
    slow {
      set cell_corner slow_1p08V_125C
      set sram_corner slow_1p08V_125C
    }
    fast {
      set cell_corner fast_1p32V_m40C
      set sram_corner fast_1p32V_m55C
    }
    default {
      item 0 "CHECK_CORNER is '$corner', slow or fast expected"
      finish
    }
  }
  if {$mode ni {func shift}} {
    item 0 "CHECK_MODE is '$mode', func or shift expected"
    finish
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
    $root/views/thermal_sensor_$corner.lib \
    [setting CHECK_GROUP_LIB]]
  set sdc [project_sdc pgc_top $mode]
  set inputs [concat $libraries [list $odb_file $root/$sdc]]
  switch -- $parasitics {
    spef {
      set spef [setting CHECK_SPEF]
      lappend inputs $spef
    }
    placement {
      set rc_file [setting CHECK_RC_FILE]
      lappend inputs $rc_file
    }
    default {
      item 0 "CHECK_PARASITICS is '$parasitics', spef or placement expected"
      finish
    }
  }
  puts "Sensor interface of pgc_top in $odb_file, mode $mode, corner $cell_corner"
  require_files $inputs

  # Load the layout with its parasitics and the functional constraints
  # Before the clock tree the clocks stay ideal and the parasitics come from placement, so the
  # figures are estimates.
  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb_file
  if {$parasitics eq "spef"} {
    read_spef $spef
    set ::clock_tree_built 1
  }
  read_constraints $root $sdc $mode $cell_corner $corner
  if {$parasitics eq "spef"} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    read_spef $spef
  } else {
    source $rc_file
    estimate_parasitics -placement
    puts "note: placement parasitics and ideal clocks; figures are estimates"
  }
  sta::set_analysis_type_cmd on_chip_variation

  # Find the sensor
  set sensor [get_cells -quiet $sensor_name]
  item [expr {[llength $sensor] == 1 && [get_property $sensor ref_name] eq "thermal_sensor"}] \
    "$sensor_name is the thermal sensor"

  # Report the clock at the sensor
  set clock_pin [get_pins $sensor_name/CLK]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
  item [expr {$clocks eq "pat_clk"}] "$sensor_name/CLK clocked by [expr {[llength $clocks] ? $clocks : {no clock}}]"

  # Time each pin of the digital interface
  # Inputs are checked where they end, outputs through the pin to their capturing registers,
  # and CLK by every path that the sensor launches.
  puts [format "  %-16s %10s %10s" pin "setup, ns" "hold, ns"]
  foreach {label selection} [list \
    CLK [list -from $clock_pin] \
    EN [list -to [get_pins $sensor_name/EN]] \
    START [list -to [get_pins $sensor_name/START]] \
    CODE\[9:0\] [list -through [get_pins $sensor_name/CODE*]] \
    VALID [list -through [get_pins $sensor_name/VALID]]] {
    set setup [worst_slack max {*}$selection]
    set hold [worst_slack min {*}$selection]
    set texts [lmap value [list $setup $hold] {if {$value eq ""} {string cat none} {format %.3f $value}}]
    puts [format "  %-16s %10s %10s" $label {*}$texts]
    item [expr {$setup ne "" && $hold ne "" && $setup >= $slack_limit && $hold >= $slack_limit}] \
      "$sensor_name $label at $corner: setup [lindex $texts 0] ns, hold [lindex $texts 1] ns, at least $slack_limit"
  }
} message]} {
  item 0 "stopped: $message"
}
finish
