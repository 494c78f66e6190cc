# Liberty view against the layout's own timing

source [file join [file dirname [info script]] handoff_common.tcl]

# Ports that stand for their class: {class port clock}
set samples(pgc_group) {
  socket_in skt_compare[0] pat_clk
  socket_in skt_compare[63] pat_clk
  socket_out skt_drive[0] pat_clk
  socket_out skt_drive_en[31] pat_clk
  spine_in vec_start pat_clk
  spine_in vec_data[53] pat_clk
  spine_in cfg_wdata[31] pat_clk
  spine_in ctl_run pat_clk
  spine_out cfg_rdata[0] pat_clk
  spine_out evt_fail[7] pat_clk
  spine_out evt_strobe pat_clk
}
set samples(pgc_top) {
  socket_in skt0_compare[0] pat_clk
  socket_in skt3_compare[63] pat_clk
  socket_out skt0_drive[0] pat_clk
  socket_out skt2_drive_en[31] pat_clk
  ahb_in ahb_haddr[2] fab_clk
  ahb_in ahb_hwdata[31] fab_clk
  ahb_in ahb_hsel fab_clk
  ahb_out ahb_hrdata[0] fab_clk
  ahb_out ahb_hreadyout fab_clk
  run_in run_start pat_clk
  status_out sts_busy pat_clk
  status_out sts_irq pat_clk
}

# External load of the sampled outputs, inside the view's load table
set output_load 0.02

proc port_slacks {list} {
  set found {}
  foreach {class port clock} $list {
    foreach side {max min} {
      set value [get_property [get_ports $port] slack_$side]
      dict set found "$port $side" [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : "none"}]
    }
  }
  return $found
}

if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set role [setting LIB_ROLE]
  set name [setting LIB_NAME]
  set corner [setting LIB_CORNER]
  set tolerance [setting LIB_TOLERANCE_NS 0.010]
  set work [setting LIB_WORK]
  set view [setting LIB_VIEW]
  file mkdir $work
  if {![info exists samples($name)]} {
    item 0 "no sample ports for $name"
    finish
  }
  set list $samples($name)
  set measured_file $work/${name}_${corner}_layout.tsv
  set wrapper_file $work/${name}_model_wrapper.v
  set model_sdc $work/${name}_${corner}_model.sdc
  puts "Liberty check of $name at $corner: $role"

  if {$role eq "layout"} {
    # Time the layout with the view's constraints and every port budget taken away
    set odb_file [setting LIB_ODB]
    set spef [setting LIB_SPEF]
    set libraries [setting LIB_LIBS]
    set early_libraries [setting LIB_MIN_LIBS none]
    if {$early_libraries eq "none"} {
      set early_libraries {}
    }
    set sdc [project_sdc $name func]
    require_files [concat $libraries $early_libraries [list $odb_file $spef $root/$sdc]]
    foreach library $libraries {
      read_liberty $library
    }

    # Time a hardened block's early paths through its early view
    foreach library $early_libraries {
      read_liberty -min $library
    }
    read_db $odb_file
    foreach command {set_driving_cell set_input_delay set_output_delay} {
      rename $command kept_$command
      proc $command {args} {}
    }
    set ::clock_tree_built 1
    read_constraints $root $sdc func [lindex [corner_names $corner] 0] $corner
    foreach command {set_driving_cell set_input_delay set_output_delay} {
      rename $command {}
      rename kept_$command $command
    }
    set_propagated_clock [all_clocks]
    read_spef $spef
    sta::set_analysis_type_cmd on_chip_variation

    # Time each sample from or to a clock edge at the port, without uncertainty or derate
    # write_timing_model leaves both out of the view's arcs, so the layout is timed without them
    # to compare like with like.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    unset_timing_derate
    set handle [open $model_sdc w]
    foreach clock [all_clocks] {
      set source [get_full_name [lindex [get_property $clock sources] 0]]
      puts $handle "create_clock -name [get_full_name $clock] -period [get_property $clock period] \[get_ports {$source}\]"
    }
    foreach {class port clock} $list {
      set object [get_ports $port]
      if {[get_property $object direction] eq "input"} {
        set_input_delay 0 -clock $clock $object
        puts $handle "set_input_delay 0 -clock $clock \[get_ports {$port}\]"
      } else {
        set_output_delay 0 -clock $clock $object
        set_load $output_load $object
        puts $handle "set_output_delay 0 -clock $clock \[get_ports {$port}\]"
        puts $handle "set_load $output_load \[get_ports {$port}\]"
      }
    }
    close $handle

    # Record the slacks and the clock latency at the registers
    set handle [open $measured_file w]
    dict for {key value} [port_slacks $list] {
      puts $handle "$key\t$value"
    }
    # A hardened block's registers sit its own clock tree path below its clock pin, which the
    # timing model counts when it picks the earliest and latest register: the group's pins
    # are the top's earliest clock pins, but its registers come after the SRAMs.
    set block_trees [dict create]
    foreach library $libraries {
      set library_handle [open $library]
      set text [read $library_handle]
      close $library_handle
      if {[string first "clock_tree_path" $text] < 0} {
        continue
      }
      foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        dict set block_trees $cell $text
      }
    }
    foreach clock [all_clocks] {
      set arrivals {}
      foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set tree {}
        if {[dict exists $block_trees $cell]} {
          set pin_block [lib_pin_block [dict get $block_trees $cell] [get_property $pin lib_pin_name]]
          if {$pin_block eq ""} {
            item 0 "[get_full_name $pin] found in the Liberty of $cell"
          }
          foreach side {min max} {
            dict set tree $side [lindex [clock_tree_paths $pin_block $side] 0]
          }
        }
        foreach side {min max} {
          set value [get_property $pin arrival_${side}_rise]
          if {[string is double -strict $value] && abs($value) < 1e6} {
            if {[dict exists $tree $side] && [dict get $tree $side] ne ""} {
              set value [expr {$value + [dict get $tree $side]}]
            }
            dict lappend arrivals $side $value
          }
        }
      }
      set source [get_full_name [lindex [get_property $clock sources] 0]]
      foreach side {min max} {
        set values [expr {[dict exists $arrivals $side] ? [dict get $arrivals $side] : {}}]
        set value [expr {[llength $values] ? [tcl::mathfunc::$side {*}$values] : "none"}]
        puts $handle "$source tree_$side\t$value"
      }
    }
    close $handle

    # Write a wrapper that holds the view as its only instance
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bit [$bterm getName]
      set direction [string tolower [$bterm getIoType]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[regexp {^(.*)\[(\d+)\]$} $bit -> bus index]} {
        set width [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $index + 1) : $index + 1}]
        dict set buses $bus [list $direction $width]
      } else {
        dict set buses $bit [list $direction 0]
      }
    }
    set handle [open $wrapper_file w]
    puts $handle "module wrapper ([join [dict keys $buses] {, }]);"
    dict for {port entry} $buses {
      lassign $entry direction width
      puts $handle "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$port;"
    }
    puts $handle "  $name u_model ([join [lmap port [dict keys $buses] {string cat .$port ( $port )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    puts "wrote $measured_file, $model_sdc and $wrapper_file"
    item 1 "layout timed at $corner for [expr {[llength $list] / 3}] sample ports"
  } elseif {$role eq "model"} {
    # Time the same samples through the view
    # Read the view for late paths and the early view for early ones
    set early_view [setting LIB_EARLY_VIEW]
    require_files [list $view $early_view $measured_file $wrapper_file $model_sdc]
    read_liberty -max $view
    read_liberty -min $early_view
    read_verilog $wrapper_file
    link_design wrapper
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    set model [port_slacks $list]

    set handle [open $measured_file]
    set measured {}
    foreach line [split [string trim [read $handle]] \n] {
      lassign [split $line \t] key value
      dict set measured $key $value
    }
    close $handle

    # Compare each arc: setup and hold of an input, late and early clock-to-output of an output
    puts [format "  %-12s %-20s %-6s %10s %10s %9s" class port check layout view "diff"]
    foreach {class port clock} $list {
      foreach side {max min} {
        set key "$port $side"
        set expected [dict get $measured $key]
        set found [dict get $model $key]
        set check [expr {[string match *_in $class] ? ($side eq "max" ? "setup" : "hold") : ($side eq "max" ? "late" : "early")}]
        if {$expected eq "none" || $found eq "none"} {
          puts [format "  %-12s %-20s %-6s %10s %10s %9s" $class $port $check $expected $found -]
          item 0 "$port $check timed in both runs"
          continue
        }
        set difference [expr {$found - $expected}]
        puts [format "  %-12s %-20s %-6s %10.3f %10.3f %9.3f" $class $port $check $expected $found $difference]
        item [expr {abs($difference) <= $tolerance}] "$port $check slack through the view within $tolerance ns of the layout's"
      }
    }

    # Compare the insertion delay of each clock pin
    set handle [open $view]
    set text [read $handle]
    close $handle
    foreach clock [all_clocks] {
      set port [get_full_name [lindex [get_property $clock sources] 0]]
      set block [lib_pin_block $text $port]
      foreach side {min max} {
        set values [clock_tree_paths $block $side]
        set expected [dict get $measured "$port tree_$side"]
        if {![llength $values] || $expected eq "none"} {
          item 0 "$port ${side} clock tree path in the view ([join $values {, }]) and the layout ($expected)"
          continue
        }
        set value [lindex $values 0]
        item [expr {$value > 0.0 && abs($value - $expected) <= $tolerance}] \
          "$port ${side} clock tree path $value ns, layout [format %.3f $expected] ns, within $tolerance ns"
      }
    }
  } else {
    item 0 "LIB_ROLE is '$role', layout or model expected"
  }
} message]} {
  item 0 "stopped: $message"
}
finish
