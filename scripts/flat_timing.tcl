# Flat timing of pgc_top and its groups

set verdict FLAT
source [file join [file dirname [info script]] checks_common.tcl]

# Count the leaf loads and output ports on a pin's net
proc load_count {pin} {
  set count 0
  set connected [[$pin net] connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    set direction [sta::pin_direction $other]
    if {[$other is_top_level_port] ? $direction eq "output" : [$other is_leaf] && $direction eq "input"} {
      incr count
    }
  }
  $connected finish
  return $count
}

# Name the budget class of a spine-side group port, or nothing for the rest
proc port_class {name} {
  switch -glob -- $name {
    vec_* {return vector}
    ctl_* {return control}
    pat_rst_n {return reset}
    cfg_req - cfg_write - cfg_addr* - cfg_wdata* {return request}
    cfg_ack - cfg_error - cfg_rdata* {return response}
    evt_* {return event}
    scan_* - test_mode {return scan}
  }
  return ""
}

# Keep the later (max) or earlier (min) of two figures, either of which may be missing
proc worst {old new side} {
  if {$new eq ""} {
    return $old
  }
  if {$old eq ""} {
    return $new
  }
  return [expr {$side eq "max" ? max($old, $new) : min($old, $new)}]
}

# Return a pin's latest or earliest pat_clk data arrival in ns, or nothing when none reaches it
proc arrival {pin side {edges {rise fall}}} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge $edges {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex [split $tag " "] 3] eq "pat_clk" && ![string match "*(clock *" $tag]} {
        set found [worst $found [sta::time_sta_ui [$path arrival]] $side]
      }
    }
    $paths finish
  }
  return $found
}

# Run the checks, and fail on any error on the way
if {[catch {
  # Read the session's settings
  set root [setting FLAT_ROOT [file dirname [file dirname [file normalize [info script]]]]]
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set top_netlist [setting FLAT_TOP_NETLIST]
  set group_netlist [setting FLAT_GROUP_NETLIST]
  set parasitics [setting FLAT_PARASITICS spef]
  set clocks [setting FLAT_CLOCKS propagated]
  set slack_limit [setting FLAT_SLACK_LIMIT 0.0]
  set out [setting FLAT_OUT $root/build/checks/flat]
  file mkdir $out

  # Take one corner per session: setup at slow, hold at fast
  switch -- $corner {
    slow {
      set cell_corner slow_1p08V_125C
      set sram_corner slow_1p08V_125C
      set side max
      set check setup
    }
    fast {
      set cell_corner fast_1p32V_m40C
      set sram_corner fast_1p32V_m55C
      set side min
      set check hold
    }
    default {
      item 0 "FLAT_CORNER is '$corner', slow or fast expected"
      finish
    }
  }
  if {$mode ni {func shift}} {
    item 0 "FLAT_MODE is '$mode', func or shift expected"
    finish
  }
  puts "Flat timing of pgc_top, mode $mode, corner $cell_corner, $check"

  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
    $root/views/thermal_sensor_$corner.lib]
  set sdc [project_sdc pgc_top $mode]
  set inputs [concat $libraries [list $top_netlist $group_netlist $root/$sdc]]
  if {$parasitics eq "spef"} {
    set top_spef [setting FLAT_TOP_SPEF]
    set group_spef [setting FLAT_GROUP_SPEF]
    lappend inputs $top_spef $group_spef
  } elseif {$parasitics ne "none"} {
    item 0 "FLAT_PARASITICS is '$parasitics', spef or none expected"
    finish
  }
  require_files $inputs

  # Read both levels and link the top
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $top_netlist
  read_verilog $group_netlist
  if {[catch {link_design pgc_top} message]} {
    item 0 "link pgc_top: $message"
    finish
  }
  set groups [get_cells -quiet {u_group0 u_group1 u_group2 u_group3}]
  set group_cells [lsort -unique [lmap cell $groups {get_property $cell ref_name}]]
  item [expr {[llength $groups] == 4 && $group_cells eq "pgc_group"}] \
    "pgc_top linked with [llength $groups] groups of $group_cells, [llength [get_cells -hierarchical *]] instances"

  # Read the mode's constraints as sign-off does
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  } elseif {$clocks ne "ideal"} {
    item 0 "FLAT_CLOCKS is '$clocks', propagated or ideal expected"
    finish
  }
  read_constraints $root $sdc $mode $cell_corner $corner
  if {$clocks eq "propagated"} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Read the parasitics of the top and of each group copy, once and after the SDC's loads
  # A second reading with -path adds to the first and doubles every group net's load, and the
  # top's SPEF read again clears the group side of each boundary net. The SDC's mean clock
  # arrival is therefore taken without wire parasitics.
  if {$parasitics eq "spef"} {
    puts "Reading $top_spef, and $group_spef for each group"
    read_spef $top_spef
    foreach index {0 1 2 3} {
      read_spef -path u_group$index $group_spef
    }
  }

  # Check that every loaded net has parasitics
  # A driver with none at all, and one whose SPEF reaches only some of its loads, both fail. A pin
  # with nothing on it has no wire and is left out.
  set bare {}
  set details {}
  if {$parasitics eq "spef"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      item 0 "report_parasitic_annotation could not be read"
      finish
    }
    set section none
    foreach line [split $report \n] {
      if {[string match "Found * partially unannotated*" $line]} {
        set section partial
        continue
      } elseif {[string match "Found * unannotated*" $line]} {
        set section bare
        continue
      }
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      if {$section eq "partial"} {
        # Loads under a partly annotated driver are indented one step further
        if {[string match "  *" $line]} {
          lappend details "  load without a wire: $name"
        } else {
          lappend bare $name
          lappend details "$name (partly annotated)"
        }
        continue
      }
      set port [get_ports -quiet $name]
      set pin [expr {$port eq "" ? [get_pins -quiet $name] : [sta::get_port_pin $port]}]
      if {$pin eq "" || [$pin net] ne "NULL" && [load_count $pin] > 0} {
        lappend bare $name
        lappend details "$name (no parasitics)"
      }
    }
    set listing [open $out/${mode}_${corner}_unannotated.txt w]
    puts $listing [join $details \n]
    close $listing
    item [expr {![llength $bare]}] "parasitics on every loaded net ($unannotated drivers without and $partial partly annotated, [llength $bare] of them loaded: [lrange $bare 0 9])"
    if {[llength $bare]} {
      puts "drivers without parasitics: $out/${mode}_${corner}_unannotated.txt"
    }
  } else {
    puts "note: no parasitics read, so wire delays are left out; figures are estimates"
  }
  if {$clocks eq "ideal"} {
    puts "note: ideal clocks; figures are estimates"
  }

  # Report the worst and the total negative slack, the corner's own check first
  # Each corner is held to both checks, although setup binds at slow and hold at fast.
  set summary [dict create]
  foreach {other_side other_check} [list $side $check [expr {$side eq "max" ? "min" : "max"}] \
    [expr {$check eq "setup" ? "hold" : "setup"}]] {
    set worst [ns [sta::worst_slack_cmd $other_side]]
    set total [ns [sta::total_negative_slack_cmd $other_side]]
    set count [llength [find_timing_paths -path_delay $other_side -group_path_count 1]]
    item [expr {$count && $worst >= $slack_limit}] "$other_check WNS $worst ns (at least $slack_limit), TNS $total ns"
    dict set summary $other_check [expr {$count ? "$worst ns (TNS $total)" : "missing"}]
  }
  puts [format "summary %-5s %-4s setup %s, hold %s, %d loaded nets without parasitics" $mode $corner \
    [dict get $summary setup] [dict get $summary hold] [llength $bare]]
  set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends]

  # List the worst paths, one for each endpoint
  # A scan port timed against both clocks ends two paths, so each pair is listed once.
  puts "Worst $check paths"
  puts [format "  %8s  %s" slack "startpoint -> endpoint"]
  set listed {}
  foreach end $ends {
    set pair "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    if {$pair ni $listed && [llength $listed] < 10} {
      lappend listed $pair
      puts [format "  %8s  %s" [ns [$end slack]] $pair]
    }
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out/${mode}_${corner}_paths.rpt
  puts "full paths: $out/${mode}_${corner}_paths.rpt"

  # Report the worst slack from each of the top's input ports, by bus
  set port_worst [dict create]
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in {pat_clk fab_clk}} {
      continue
    }
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set bus [regsub {\[[0-9]+\]$} $name ""]
    dict set port_worst $bus [worst [expr {[dict exists $port_worst $bus] ? [dict get $port_worst $bus] : ""}] \
      [ns [[lindex $paths 0] slack]] min]
  }
  puts "Worst $check slack from the top's [dict size $port_worst] timed input buses, ns"
  foreach bus [lsort [dict keys $port_worst]] {
    puts [format "  %-16s %8.3f" $bus [dict get $port_worst $bus]]
  }

  # Measure the slack across each group boundary
  # A hierarchical pin has no slack of its own, so each port takes the worst slack of the loads on
  # its far side: inside the group for an input, outside it for an output. Every path through such
  # a load crosses the port.
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  set table [open $out/${mode}_${corner}_crossings.tsv w]
  puts $table "group\tport\tdirection\tslack_ns"
  set bus_worst [dict create]
  set group_worst [dict create]
  foreach index {0 1 2 3} {
    set prefix u_group$index/
    foreach port [get_pins u_group$index/*] {
      set name [string range [get_full_name $port] [string length $prefix] end]
      set direction [get_property $port direction]
      if {$name eq "pat_clk" || $direction ni {input output}} {
        continue
      }
      set slack ""
      set connected [[$port net] connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_top_level_port]} {
          set load [expr {[sta::pin_direction $pin] eq "output"}]
          set inside 0
        } elseif {[$pin is_leaf]} {
          set load [expr {[sta::pin_direction $pin] eq "input"}]
          set inside [string match $prefix* [get_full_name $pin]]
        } else {
          continue
        }
        if {!$load || $inside != ($direction eq "input")} {
          continue
        }
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      }
      $connected finish
      puts $table "$index\t$name\t$direction\t[expr {$slack eq {} ? {unconstrained} : $slack}]"
      if {$slack eq ""} {
        continue
      }
      regsub {\[\d+\]$} $name {} bus
      set key [list $bus $direction $index]
      if {![dict exists $bus_worst $key] || $slack < [dict get $bus_worst $key]} {
        dict set bus_worst $key $slack
      }
      set key [list $index $direction]
      if {![dict exists $group_worst $key] || $slack < [dict get $group_worst $key]} {
        dict set group_worst $key $slack
      }
    }
  }
  close $table

  puts "Worst $check slack across the group ports, ns (crossings: $out/${mode}_${corner}_crossings.tsv)"
  puts [format "  %-14s %-7s %9s %9s %9s %9s" port dir u_group0 u_group1 u_group2 u_group3]
  foreach key [lsort -unique [lmap key [dict keys $bus_worst] {lrange $key 0 1}]] {
    lassign $key bus direction
    set row [format "  %-14s %-7s" $bus $direction]
    foreach index {0 1 2 3} {
      set value [expr {[dict exists $bus_worst [list $bus $direction $index]] ? [format %.3f [dict get $bus_worst [list $bus $direction $index]]] : "-"}]
      append row [format " %9s" $value]
    }
    puts $row
  }
  foreach index {0 1 2 3} {
    set parts {}
    set passed 1
    foreach direction {input output} {
      if {[dict exists $group_worst [list $index $direction]]} {
        set value [dict get $group_worst [list $index $direction]]
        lappend parts [format "%s %.3f ns" [expr {$direction eq "input" ? "in" : "out"}] $value]
        set passed [expr {$passed && $value >= $slack_limit}]
      } else {
        lappend parts "no constrained $direction"
        set passed 0
      }
    }
    item $passed "u_group$index boundary $check slack [join $parts {, }]"
  }

  # Measure each group port as the group's SDC budgets it
  # Each figure is an input or output delay against the copy's own mean pat_clk arrival at its
  # registers, which is where the group's SDC counts its budgets from. An input takes its pat_clk
  # arrivals at the loads inside the copy. An output takes the required time that the loads
  # outside leave at its driver inside, less the clock's uncertainty, which the group's SDC sets
  # again.
  set setup_uncertainty [setting FLAT_SETUP_UNCERTAINTY 0.25]
  set hold_uncertainty [setting FLAT_HOLD_UNCERTAINTY 0.05]
  set period [get_property [get_clocks pat_clk] period]
  set latencies [::clock_arrival::latencies [list RM_IHPSG13_1P_512x64_c2_bm_bist]]
  set budgets [open $out/${mode}_${corner}_port_delays.tsv w]
  puts $budgets "group\tport\tdirection\tmean_clock_ns\tdelay_max_ns\tdelay_min_ns"
  set class_worst [dict create]
  foreach index {0 1 2 3} {
    set prefix u_group$index/
    set sum 0.0
    set sinks 0
    dict for {pin corners} [dict get $latencies pat_clk] {
      if {[string match $prefix* [get_full_name $pin]]} {
        set sum [expr {$sum + [lindex $corners 1]}]
        incr sinks
      }
    }
    if {!$sinks} {
      item 0 "u_group$index: no pat_clk register to take the mean arrival from"
      continue
    }
    set mean [sta::time_sta_ui [expr {$sum / $sinks}]]
    puts [format "u_group%d mean pat_clk arrival %.3f ns at %d registers" $index $mean $sinks]
    foreach port [get_pins u_group$index/*] {
      set name [string range [get_full_name $port] [string length $prefix] end]
      set direction [get_property $port direction]
      set class [port_class $name]
      if {$class eq "" || $direction ni {input output}} {
        continue
      }
      set late ""
      set early ""
      set drivers {}
      set slacks [dict create]
      set connected [[$port net] connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_top_level_port] || ![$pin is_leaf]} {
          continue
        }
        set inside [string match $prefix* [get_full_name $pin]]
        set pin_direction [sta::pin_direction $pin]
        if {$direction eq "input" && $inside && $pin_direction eq "input"} {
          set late [worst $late [arrival $pin max] max]
          set early [worst $early [arrival $pin min] min]
        } elseif {$direction eq "output" && $inside && $pin_direction eq "output"} {
          lappend drivers $pin
        } elseif {$direction eq "output" && !$inside && $pin_direction eq "input"} {
          foreach side {max min} {
            foreach edge {rise fall} {
              set value [get_property $pin slack_${side}_$edge]
              if {[string is double -strict $value] && abs($value) < 1e6} {
                set key [list $side $edge]
                dict set slacks $key [worst [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : ""}] $value min]
              }
            }
          }
        }
      }
      $connected finish

      # An output's required time at its driver is the driver's arrival plus the worst slack
      # beyond it, edge by edge
      if {$direction eq "input"} {
        set delay_max [expr {$late eq "" ? "" : $late - $mean}]
        set delay_min [expr {$early eq "" ? "" : $early - $mean}]
      } else {
        set delay_max ""
        set delay_min ""
        foreach driver $drivers {
          foreach edge {rise fall} {
            set driver_late [arrival $driver max $edge]
            if {$driver_late ne "" && [dict exists $slacks [list max $edge]]} {
              set required [expr {$driver_late + [dict get $slacks [list max $edge]]}]
              set delay_max [worst $delay_max [expr {$period + $mean - $setup_uncertainty - $required}] max]
            }
            set driver_early [arrival $driver min $edge]
            if {$driver_early ne "" && [dict exists $slacks [list min $edge]]} {
              set required [expr {$driver_early - [dict get $slacks [list min $edge]]}]
              set delay_min [worst $delay_min [expr {$mean + $hold_uncertainty - $required}] min]
            }
          }
        }
      }
      puts $budgets [join [list $index $name $direction [format %.3f $mean] \
        [expr {$delay_max eq "" ? "untimed" : [format %.3f $delay_max]}] \
        [expr {$delay_min eq "" ? "untimed" : [format %.3f $delay_min]}]] \t]
      foreach {side value} [list max $delay_max min $delay_min] {
        if {$value eq ""} {
          continue
        }
        set key [list $class $direction $side $index]
        dict set class_worst $key [worst [expr {[dict exists $class_worst $key] ? [dict get $class_worst $key] : ""}] $value $side]
      }
    }
  }
  close $budgets

  puts "Port delays of the group's classes against each copy's mean arrival, ns ($out/${mode}_${corner}_port_delays.tsv)"
  puts [format "  %-10s %-7s %-4s %9s %9s %9s %9s %9s" class dir side u_group0 u_group1 u_group2 u_group3 worst]
  foreach {class direction} {vector input control input reset input request input response output
    event output scan input scan output} {
    foreach side {max min} {
      set row [format "  %-10s %-7s %-4s" $class $direction $side]
      set all ""
      foreach index {0 1 2 3} {
        set key [list $class $direction $side $index]
        if {[dict exists $class_worst $key]} {
          set value [dict get $class_worst $key]
          set all [worst $all $value $side]
          append row [format " %9.3f" $value]
        } else {
          append row [format " %9s" -]
        }
      }
      puts "$row [format %9s [expr {$all eq "" ? "-" : [format %.3f $all]}]]"
    }
  }

  # Check that every class was measured at every copy
  # The reset is held by case analysis in shift, so no path reaches the groups' reset pins there.
  set missing {}
  foreach {class direction} {vector input control input reset input request input
    response output event output scan input scan output} {
    if {$class eq "reset" && $mode eq "shift"} {
      continue
    }
    foreach index {0 1 2 3} {
      foreach side {max min} {
        if {![dict exists $class_worst [list $class $direction $side $index]]} {
          lappend missing "u_group$index $class $direction $side"
        }
      }
    }
  }
  item [expr {![llength $missing]}] "port delays of every class at every copy (missing: [lrange $missing 0 9])"
} message]} {
  item 0 "stopped: $message"
}
finish
