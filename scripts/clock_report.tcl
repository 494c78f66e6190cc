# Pattern clock tree report

set verdict CLOCK
source [file join [file dirname [info script]] checks_common.tcl]

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set group_master pgc_group
set class_order {registers gates srams groups others}

# Name the role of a cell on the clock tree, or nothing for a sink
# An antenna diode loads a tree net but is neither a sink nor a repeater.
proc tree_role {master} {
  switch -glob -- $master {
    *lgcp* {return gate}
    *antenna* {return diode}
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {return repeater}
  }
  return ""
}

# Name the class of a sink pin on the clock tree
proc sink_class {pin master} {
  if {$master eq $::sram_master} {
    return srams
  } elseif {$master eq $::group_master} {
    return groups
  } elseif {[tree_role $master] eq "gate"} {
    return gates
  } elseif {[string match sg13g2_* $master] && [get_property $pin is_register_clock]} {
    return registers
  }
  return others
}

# Name the part of the design that a pin lies in: top, or the group copy in the flat design
proc scope_of {name} {
  if {$::level eq "flat" && [regexp {^(u_group\d+)/} $name -> copy]} {
    return $copy
  }
  return $::level_scope
}

# Return the earliest or latest arrival of the rising pat_clk edge at a pin in seconds, or
# nothing when it has none
proc clock_arrival {pin side} {
  set found ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set fields [split [$path tag] " "]
        if {[lindex $fields 3] eq "pat_clk" && [lindex $fields 4] eq "^" && [string match "*(clock prop)*" [$path tag]]} {
          set time [$path arrival]
          if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
          }
        }
      }
      $paths finish
    }
  }
  return $found
}

# Leaf pins that a driver's net reaches, across hierarchy
proc net_loads {driver} {
  set loads {}
  set net [$driver net]
  if {$net eq "NULL" && [$driver is_top_level_port]} {
    set net [[$driver term] net]
  }
  if {$net eq "NULL"} {
    return $loads
  }
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {![$pin is_top_level_port] && [$pin is_leaf] && [sta::pin_direction $pin] in {input bidirect}} {
      lappend loads $pin
    }
  }
  $connected finish
  return $loads
}

proc output_pins {instance} {
  set pins {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "output"} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# Count, min, mean and max of a list of numbers, and the spread
proc statistics {values} {
  if {![llength $values]} {
    return {0 - - - -}
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $sorted] $low [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}]]
}

proc time_text {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.3f $value]
}

# Run the report, and fail on any error on the way
if {[catch {
  # Read the session's settings
  set root [file dirname [file dirname [file normalize [info script]]]]
  set corner [setting CLOCK_CORNER]
  set parasitics [setting CLOCK_PARASITICS spef]
  set sdc_file [setting CLOCK_SDC none]
  set out [setting CLOCK_OUT $root/build/checks/clock]
  switch -- $corner {
    slow {
      set cell_corner slow_1p08V_125C
      set sram_corner slow_1p08V_125C
      set side max
    }
    fast {
      set cell_corner fast_1p32V_m40C
      set sram_corner fast_1p32V_m55C
      set side min
    }
    default {
      item 0 "CLOCK_CORNER is '$corner', slow or fast expected"
      finish
    }
  }
  if {$parasitics ni {spef placement}} {
    item 0 "CLOCK_PARASITICS is '$parasitics', spef or placement expected"
    finish
  }

  # Pick the inputs: one database, or the flat netlists of the top and the group
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
    $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib]
  if {[info exists ::env(CLOCK_ODB)] && $::env(CLOCK_ODB) ne ""} {
    if {[info commands read_db] eq ""} {
      item 0 "CLOCK_ODB needs openroad to read the database"
      finish
    }
    set odb_file $::env(CLOCK_ODB)
    require_files [list $odb_file]
    read_db $odb_file
    set level [[ord::get_db_block] getName]

    # Apply a fault for the self-test
    if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) ne ""} {
      source [file join [file dirname [info script]] checks_faults.tcl]
      apply_fault $::env(CLOCK_FAULT)
    }
    if {$level eq "pgc_top"} {
      lappend libraries $root/views/thermal_sensor_$corner.lib [setting CLOCK_GROUP_LIB]
    } elseif {$level ne "pgc_group"} {
      item 0 "database holds $level, pgc_group or pgc_top expected"
      finish
    }
    set source "$odb_file"
  } else {
    set level flat
    set top_netlist [setting CLOCK_TOP_NETLIST]
    set group_netlist [setting CLOCK_GROUP_NETLIST]
    lappend libraries $root/views/thermal_sensor_$corner.lib
    set source "$top_netlist and $group_netlist"
  }
  set level_scope [expr {$level eq "pgc_group" ? "group" : "top"}]
  set name [setting CLOCK_NAME [string map {pgc_ ""} $level]]
  set design [expr {$level eq "flat" ? "pgc_top" : $level}]
  set inputs $libraries
  if {$level eq "flat"} {
    lappend inputs $top_netlist $group_netlist
  }
  set func_sdc [project_sdc $design func]
  if {$sdc_file eq "none"} {
    lappend inputs $root/$func_sdc
  } else {
    lappend inputs $sdc_file
  }
  if {$parasitics eq "spef"} {
    if {$level eq "flat"} {
      set top_spef [setting CLOCK_TOP_SPEF]
      set group_spef [setting CLOCK_GROUP_SPEF]
      lappend inputs $top_spef $group_spef
    } else {
      set spef [setting CLOCK_SPEF]
      lappend inputs $spef
    }
  } else {
    if {$level eq "flat"} {
      item 0 "the flat design reads SPEF only, CLOCK_PARASITICS=spef expected"
      finish
    }
    set rc_file [setting CLOCK_RC_FILE]
    lappend inputs $rc_file
  }
  puts "Clock report of pat_clk in $level ($source), corner $cell_corner, $parasitics parasitics"
  require_files $inputs

  # Read the libraries, and link the flat design
  foreach library $libraries {
    read_liberty $library
  }
  if {$level eq "flat"} {
    read_verilog $top_netlist
    read_verilog $group_netlist
    if {[catch {link_design pgc_top} message]} {
      item 0 "link pgc_top: $message"
      finish
    }
  }

  # Read the functional constraints with propagated clocks
  # The OCV derates are dropped, so each figure is the plain delay of the tree at the corner.
  set ::clock_tree_built 1
  if {$sdc_file eq "none"} {
    read_constraints $root $func_sdc func $cell_corner $corner
  } else {
    read_sdc $sdc_file
  }
  set clock [get_clocks -quiet pat_clk]
  item [expr {[llength $clock] == 1}] "clock pat_clk defined"
  if {![llength $clock]} {
    finish
  }
  foreach other [all_clocks] {
    if {![$other is_virtual]} {
      set_propagated_clock $other
    }
  }
  unset_timing_derate

  # Read the parasitics
  if {$parasitics eq "spef"} {
    if {$level eq "flat"} {
      read_spef $top_spef
      foreach index {0 1 2 3} {
        read_spef -path u_group$index $group_spef
      }
    } else {
      read_spef $spef
    }
  } else {
    source $rc_file
    estimate_parasitics -placement
    puts "note: placement parasitics; figures are estimates"
  }

  # Walk the tree from the pat_clk port
  # Buffers, inverters and delay cells pass the clock on, and so does a clock gate, whose
  # own clock pin is a sink too. Every other load is a sink.
  set port_pin [sta::get_port_pin [get_ports pat_clk]]
  set drivers [list $port_pin]
  set tree_cells {}
  set sinks {}
  set seen [dict create]
  set diodes 0
  for {set index 0} {$index < [llength $drivers]} {incr index} {
    foreach pin [net_loads [lindex $drivers $index]] {
      set instance [$pin instance]
      set instance_name [get_full_name $instance]
      set master [get_property $instance ref_name]
      set role [tree_role $master]
      if {$role in {gate repeater} && ![dict exists $seen $instance_name]} {
        dict set seen $instance_name 1
        lappend tree_cells [list $instance_name $master [lindex $drivers $index]]
        lappend drivers {*}[output_pins $instance]
      }
      if {$role eq "diode"} {
        incr diodes
      } elseif {$role ne "repeater"} {
        lappend sinks [list $pin [sink_class $pin $master] $master]
      }
    }
  }
  puts "[llength $tree_cells] tree cells and [llength $sinks] sinks on pat_clk, antenna diodes on its nets: $diodes"

  # Check every clock pin of a register, gate, SRAM or group for a clock
  # A register that the walk never reached, such as one whose clock pin lost its net, has
  # no clock at all.
  set clock_pins [dict create]
  set unclocked {}
  set register_pins 0
  set spare_flops 0
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
      continue
    }
    # Leave out spare flip-flops, whose clock pin is tied off until a metal-only change uses them
    if {[string match spare_* [get_name $instance]]} {
      incr spare_flops [string match sg13g2_sdfr* [get_property $instance ref_name]]
      continue
    }
    set master [get_property $instance ref_name]
    if {![dict exists $clock_pins $master]} {
      set names {}
      set iterator [$instance pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin is_register_clock]
            || ($master eq $sram_master && [get_property $pin lib_pin_name] eq "A_CLK")
            || ($master eq $group_master && [get_property $pin lib_pin_name] eq "pat_clk")
            || ([tree_role $master] eq "gate" && [get_property $pin lib_pin_name] eq "CLK")} {
          lappend names [get_property $pin lib_pin_name]
        }
      }
      $iterator finish
      dict set clock_pins $master $names
    }
    foreach pin_name [dict get $clock_pins $master] {
      set pin [get_pins [get_full_name $instance]/$pin_name]
      incr register_pins
      if {![llength [get_property $pin clocks]]} {
        lappend unclocked [get_full_name $pin]
      }
    }
  }
  item [expr {![llength $unclocked]}] \
    "$register_pins clock pins of registers, gates, SRAMs and groups clocked ([llength $unclocked] without: [lrange $unclocked 0 9])"
  if {$spare_flops} {
    puts "$spare_flops spare flip-flops left out"
  }

  # Check the tree's nets for parasitics
  if {$parasitics eq "spef"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report]
        || ![regexp {Found (\d+) partially unannotated drivers} $report]} {
      item 0 "report_parasitic_annotation could not be read"
      finish
    }
    set listed [dict create]
    foreach line [split $report \n] {
      set text [string trim $line]
      if {$text ne "" && ![string match "Found *" $text] && ![string match "  *" $line]} {
        dict set listed $text 1
      }
    }
    set bare {}
    foreach driver $drivers {
      set driver_name [get_full_name $driver]
      if {[dict exists $listed $driver_name] && [llength [net_loads $driver]]} {
        lappend bare $driver_name
      }
    }
    item [expr {![llength $bare]}] \
      "parasitics on every net of the tree ([llength $drivers] drivers, [llength $bare] without: [lrange $bare 0 9])"
  }

  # Take the arrival at every sink
  set arrivals {}
  set missing {}
  foreach sink $sinks {
    lassign $sink pin class master
    set time [clock_arrival $pin $side]
    set pin_name [get_full_name $pin]
    if {$time eq ""} {
      lappend missing $pin_name
      continue
    }
    lappend arrivals [list $pin_name $class [scope_of $pin_name] $master [sta::time_sta_ui $time]]
  }
  item [expr {![llength $missing]}] \
    "pat_clk arrives at every sink ([llength $missing] without: [lrange $missing 0 9])"
  set arrivals [lsort -real -index 4 $arrivals]

  # Gather the figures of each class, by scope
  if {$level eq "flat"} {
    set scopes {top groups u_group0 u_group1 u_group2 u_group3}
  } else {
    set scopes [list $level_scope]
  }
  set figures [dict create]
  foreach arrival $arrivals {
    lassign $arrival pin_name class scope master time
    dict lappend figures [list $scope $class] $time
    if {[string match u_group* $scope]} {
      dict lappend figures [list groups $class] $time
    }
    if {$level eq "flat"} {
      dict lappend figures [list all $class] $time
    }
    dict lappend figures [list all all] $time
  }

  # Check that each expected class has its sinks
  # A group holds exactly two SRAMs, and the top drives exactly four groups.
  set group_expected {registers 1 gates 1 srams 2}
  switch -- $level {
    pgc_group {set expected [list group $group_expected]}
    pgc_top {set expected {top {registers 1 gates 1 srams 1 groups 4}}}
    flat {
      set expected [list top {registers 1 gates 1 srams 1}]
      foreach index {0 1 2 3} {
        lappend expected u_group$index $group_expected
      }
    }
  }
  foreach {scope classes} $expected {
    foreach {class count} $classes {
      set key [list $scope $class]
      set found [expr {[dict exists $figures $key] ? [llength [dict get $figures $key]] : 0}]
      set exact [expr {$class eq "groups" || $class eq "srams" && $scope ne "top"}]
      item [expr {$exact ? $found == $count : $found >= $count}] \
        "$scope $class on pat_clk: $found, [expr {$exact ? "exactly" : "at least"}] $count expected"
    }
  }

  # Print the latency of each class
  puts "Latency of pat_clk at $cell_corner, [expr {$side eq "max" ? "late" : "early"}] arrival of the rising edge, ns"
  puts [format "  %-8s %-9s %6s %8s %8s %8s %8s" scope class sinks min mean max skew]
  file mkdir $out
  set summary_file $out/${name}_$corner.tsv
  set summary [open $summary_file w]
  puts $summary "section\tscope\tname\tcount\tmin\tmean\tmax\tskew\tpin"
  foreach scope [concat $scopes all] {
    foreach class [expr {$scope eq "all" ? [concat $class_order all] : $class_order}] {
      if {![dict exists $figures [list $scope $class]]} {
        continue
      }
      lassign [statistics [dict get $figures [list $scope $class]]] count low mean high spread
      puts [format "  %-8s %-9s %6d %8s %8s %8s %8s" $scope $class $count [time_text $low] [time_text $mean] [time_text $high] [time_text $spread]]
      puts $summary [join [list latency $scope $class $count [time_text $low] [time_text $mean] [time_text $high] [time_text $spread] -] \t]
    }
  }
  set others [lmap arrival $arrivals {if {[lindex $arrival 1] ne "others"} continue; lindex $arrival 0}]
  if {[llength $others]} {
    puts "other sinks: [lrange $others 0 9]"
  }

  # List the earliest and latest sinks
  foreach {label selection} [list earliest [lrange $arrivals 0 9] latest [lreverse [lrange $arrivals end-9 end]]] {
    puts "The 10 $label sinks"
    foreach arrival $selection {
      lassign $arrival pin_name class scope master time
      puts [format "  %8.3f  %-9s %s (%s)" $time $class $pin_name $master]
      puts $summary [join [list $label $scope $class 1 [time_text $time] [time_text $time] [time_text $time] 0.000 $pin_name] \t]
    }
  }

  # Count the tree's cells by master, with the loads that each drives
  # CTS adds buffers and inverters with nothing on their output (clkload*) to balance the load
  # of a branch, so they count as dummy loads.
  set cells [dict create]
  set leaf_loads {}
  foreach cell $tree_cells {
    lassign $cell instance_name master
    set loads 0
    set sink_loads 0
    foreach output [output_pins [get_cells $instance_name]] {
      foreach load [net_loads $output] {
        set role [tree_role [get_property [$load instance] ref_name]]
        if {$role ne "diode"} {
          incr loads
        }
        if {$role in {"" gate}} {
          incr sink_loads
        }
      }
    }
    set keys [list [list [scope_of $instance_name] $master]]
    if {$level eq "flat"} {
      lappend keys [list all $master]
      if {[string match u_group* [lindex $keys 0 0]]} {
        lappend keys [list groups $master]
      }
    }
    foreach key $keys {
      dict lappend cells $key $loads
    }
    if {$sink_loads} {
      lappend leaf_loads $sink_loads
    }
  }
  puts "Tree cells on pat_clk by master, with the loads on each output"
  puts [format "  %-8s %-22s %6s %8s %8s %8s" scope master cells dummy "mean" "max"]
  foreach key [lsort [dict keys $cells]] {
    lassign $key scope master
    set loads [dict get $cells $key]
    lassign [statistics $loads] count low mean high
    set unloaded [llength [lsearch -all -exact $loads 0]]
    if {$scope ni {u_group1 u_group2 u_group3}} {
      puts [format "  %-8s %-22s %6d %8d %8.1f %8d" $scope $master $count $unloaded $mean $high]
    }
    puts $summary [join [list tree_cells $scope $master $count $low [format %.1f $mean] $high - -] \t]
    if {$unloaded} {
      puts $summary [join [list dummy_cells $scope $master $unloaded - - - - -] \t]
    }
  }
  lassign [statistics $leaf_loads] count low mean high
  if {$count} {
    puts [format "%d tree cells drive sinks, %d to %d sinks each, %.1f on average" $count $low $high $mean]
    puts $summary [join [list sinks_per_driver all all $count $low [format %.1f $mean] $high - -] \t]
  }

  # Count the delay cells off the tree, which hold repair placed
  set hold_cells [dict create]
  foreach instance [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_dlygate*"] {
    set instance_name [get_full_name $instance]
    if {[dict exists $seen $instance_name]} {
      continue
    }
    set master [get_property $instance ref_name]
    set scope [scope_of $instance_name]
    dict incr hold_cells [list $scope $master]
    if {$level eq "flat"} {
      dict incr hold_cells [list all $master]
      if {[string match u_group* $scope]} {
        dict incr hold_cells [list groups $master]
      }
    }
  }
  puts "Delay cells off the tree"
  if {![dict size $hold_cells]} {
    puts "  none"
  }
  foreach key [lsort [dict keys $hold_cells]] {
    lassign $key scope master
    puts [format "  %-8s %-22s %6d" $scope $master [dict get $hold_cells $key]]
    puts $summary [join [list hold_cells $scope $master [dict get $hold_cells $key] - - - - -] \t]
  }
  close $summary

  # Write every sink
  set listing [open $out/${name}_${corner}_sinks.tsv w]
  puts $listing "pin\tclass\tscope\tmaster\tarrival_ns"
  foreach arrival [lsort -index 0 $arrivals] {
    lassign $arrival pin_name class scope master time
    puts $listing [join [list $pin_name $class $scope $master [format %.3f $time]] \t]
  }
  close $listing
  puts "summary: $summary_file, sinks: $out/${name}_${corner}_sinks.tsv"
} message]} {
  item 0 "stopped: $message"
}
finish
