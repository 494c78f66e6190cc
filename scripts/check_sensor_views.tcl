# Thermal sensor view check

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc check {passed message} {
  if {$passed} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "check_sensor_views: FAIL ($::failures failed)"
    exit 1
  }
  puts "check_sensor_views: PASS"
  exit 0
}

proc all_equal {values expected} {
  if {[llength $values] == 0} {
    return 0
  }
  foreach value $values {
    if {abs($value - $expected) > 1e-4} {
      return 0
    }
  }
  return 1
}

proc span {values} {
  if {[llength $values] == 0} {
    return none
  }
  return [format {%.3f..%.3f} [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Data sheet figures in ns
set clock_to_output_max 3.5
set setup_time 3.0
set hold_time 0.3

# Find the inputs
# SENSOR_LEF, SENSOR_LIB_DIR and TECH_LEF point the check at other files.
set tech_lef [expr {[info exists env(TECH_LEF)] ? $env(TECH_LEF) \
  : [expr {[info exists env(FLOW_HOME)] ? "$env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" : ""}]}]
set sensor_lef [expr {[info exists env(SENSOR_LEF)] ? $env(SENSOR_LEF) : "$root/views/thermal_sensor.lef"}]
set lib_dir [expr {[info exists env(SENSOR_LIB_DIR)] ? $env(SENSOR_LIB_DIR) : "$root/views"}]
set corners {slow typ fast}

puts "check_sensor_views: finding the views"
foreach file [list $tech_lef $sensor_lef {*}[lmap corner $corners {string cat $lib_dir/thermal_sensor_$corner.lib}]] {
  check [expr {$file ne "" && [file readable $file]}] "readable: $file"
}
if {$failures > 0} {
  finish
}

# Read the views
puts "check_sensor_views: reading the views"
define_corners {*}$corners
if {[catch {
  read_lef $tech_lef
  read_lef $sensor_lef
  foreach corner $corners {
    read_liberty -corner $corner $lib_dir/thermal_sensor_$corner.lib
  }
} message]} {
  check 0 "views read without error: $message"
  finish
}

# Check the LEF outline
puts "check_sensor_views: LEF outline"
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster thermal_sensor]
check [expr {$master ne "NULL" && $master ne ""}] "LEF has MACRO thermal_sensor"
if {$failures > 0} {
  finish
}
set width_um [expr {double([$master getWidth]) / $dbu}]
set height_um [expr {double([$master getHeight]) / $dbu}]
puts "  size $width_um x $height_um um, class [$master getType]"
check [expr {[$master getWidth] == 120 * $dbu && [$master getHeight] == 160 * $dbu}] "size is 120 x 160 um"
check [expr {[$master getType] eq "BLOCK"}] "class is BLOCK"

# List the LEF pins
puts "check_sensor_views: LEF pins"
set grid [$tech getManufacturingGrid]
array set lef_direction {}
array set signal_centers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  switch $use {
    POWER { set lef_direction($name) power }
    GROUND { set lef_direction($name) ground }
    default { set lef_direction($name) [string tolower [$mterm getIoType]] }
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts "  $name [string tolower [$mterm getIoType]] [string tolower $use] $layer\
        [lmap value $rect {expr {double($value) / $dbu}}]"
      set off_grid [tcl::mathop::+ {*}[lmap value $rect {expr {$value % $grid}}]]
      check [expr {$off_grid == 0}] "$name on the manufacturing grid"
      switch $use {
        POWER - GROUND {
          check [expr {$layer eq "TopMetal1"}] "$name on TopMetal1"
        }
        ANALOG {
          check [expr {[$box yMax] == [$master getHeight]}] "$name reaches the north edge"
        }
        default {
          check [expr {[$box yMin] == 0 && $layer eq "Metal2"}] "$name on Metal2 at the south edge"
        }
      }
      if {$use ne "POWER" && $use ne "GROUND"} {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        check [expr {$center % round(0.48 * $dbu) == 0}] "$name centred on the 0.48 um cell grid"
        lappend signal_centers($layer) $center
      }

      # Check that no blockage on the pin's own layer overlaps the pin
      set clear 1
      foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$obstruction xMin] < [$box xMax] && [$box xMin] < [$obstruction xMax]
            && [$obstruction yMin] < [$box yMax] && [$box yMin] < [$obstruction yMax]} {
          set clear 0
        }
      }
      check $clear "$name not covered by a blockage on $layer"
    }
  }
}

# Check the pin spacing on each layer
foreach layer [lsort [array names signal_centers]] {
  set centers [lsort -integer $signal_centers($layer)]
  set closest [expr {1000 * $dbu}]
  foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
    set closest [expr {min($closest, $right - $left)}]
  }
  check [expr {$closest >= $dbu}] "signal pins on $layer at least 1 um apart (closest [expr {double($closest) / $dbu}] um)"
}

# Check the blockage layers
puts "check_sensor_views: LEF blockages"
set blocked_layers [lsort -unique [lmap obstruction [$master getObstructions] {[$obstruction getTechLayer] getName}]]
puts "  blockages on $blocked_layers"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  check [expr {$layer in $blocked_layers}] "blockage on $layer"
}

# Collect the Liberty pins of each corner
proc liberty_pins {corner} {
  set library ""
  foreach candidate [get_libs *] {
    if {[file tail [get_property $candidate filename]] eq "thermal_sensor_$corner.lib"} {
      set library $candidate
    }
  }
  if {$library eq ""} {
    return {}
  }
  set cell [get_lib_cells -quiet [get_name $library]/thermal_sensor]
  if {$cell eq ""} {
    return {}
  }
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        lappend pins [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      lappend pins [$port name] [sta::liberty_port_direction $port]
    }
  }
  $ports finish
  set clock_pin [get_lib_pins -quiet [get_name $library]/thermal_sensor/CLK]
  if {$clock_pin ne "" && [get_property $clock_pin is_clock]} {
    lappend pins CLK clock
  }
  return $pins
}

# Compare the pin sets
puts "check_sensor_views: pin sets"
set lef_pins [lsort [array names lef_direction]]
foreach corner $corners {
  array unset liberty_direction
  array set liberty_direction [liberty_pins $corner]
  set liberty_pin_names [lsort [array names liberty_direction]]
  check [expr {[llength $liberty_pin_names] > 0}] "$corner Liberty has cell thermal_sensor"
  foreach name $lef_pins {
    check [info exists liberty_direction($name)] "$corner Liberty has LEF pin $name"
  }
  check [expr {[info exists liberty_direction(CLK)] && $liberty_direction(CLK) eq "clock"}] "CLK is a clock pin in the $corner Liberty"
  if {[info exists liberty_direction(CLK)]} {
    set liberty_direction(CLK) input
  }
  foreach name $liberty_pin_names {
    if {![info exists lef_direction($name)]} {
      check 0 "LEF has $corner Liberty pin $name"
      continue
    }
    set expected [string map {bidirect inout} $liberty_direction($name)]
    check [expr {$lef_direction($name) eq $expected}] \
      "$name is $lef_direction($name) in the LEF and $liberty_direction($name) in the $corner Liberty"
  }
}

# Build a probe around one instance
if {!([info exists lef_direction(CLK)] && [info exists liberty_direction(CLK)])} {
  check 0 "CLK in both views, needed for the figures"
  finish
}
puts "check_sensor_views: linking a probe instance"
set probe [file tempfile probe_file /tmp/sensor_probe.v]
puts $probe "module sensor_probe (input clk);\n  thermal_sensor u_sensor (.CLK(clk));\nendmodule"
close $probe
set linked [expr {![catch {read_verilog $probe_file; link_design sensor_probe} message]}]
file delete $probe_file
check $linked "probe links"
if {!$linked} {
  puts "  $message"
  finish
}

# Read the figures of each corner
# Each edge gives a minimum and a maximum for every corner, in the order of
# define_corners.
puts "check_sensor_views: Liberty figures"
set inputs {}
set outputs {}
foreach name [lsort -dictionary [array names lef_direction]] {
  if {$lef_direction($name) eq "input" && $name ne "CLK"} {
    lappend inputs $name
  } elseif {$lef_direction($name) eq "output"} {
    lappend outputs $name
  }
}
set index 0
foreach corner $corners {
  set latest {}
  set earliest {}
  set setup {}
  set hold {}
  foreach name $outputs {
    set pin_latest {}
    set pin_earliest {}
    catch {
      foreach edge [get_timing_edges -from u_sensor/CLK -to u_sensor/$name] {
        foreach arc [$edge timing_arcs] {
          set delays [$edge arc_delays $arc]
          if {[$edge mode_value] ne "earliest"} {
            lappend pin_latest [expr {[lindex $delays [expr {2 * $index + 1}]] * 1e9}]
          }
          if {[$edge mode_value] ne "latest"} {
            lappend pin_earliest [expr {[lindex $delays [expr {2 * $index}]] * 1e9}]
          }
        }
      }
    }
    check [expr {[llength $pin_latest] > 0 && [llength $pin_earliest] > 0}] "$corner $name has clock-to-output arcs"
    lappend latest {*}$pin_latest
    lappend earliest {*}$pin_earliest
  }
  foreach name $inputs {
    set pin_setup {}
    set pin_hold {}
    catch {
      foreach edge [get_timing_edges -from u_sensor/CLK -to u_sensor/$name] {
        foreach arc [$edge timing_arcs] {
          set value_ns [expr {[lindex [$edge arc_delays $arc] [expr {2 * $index + 1}]] * 1e9}]
          switch [$edge role] {
            setup { lappend pin_setup $value_ns }
            hold { lappend pin_hold $value_ns }
          }
        }
      }
    }
    check [expr {[llength $pin_setup] > 0 && [llength $pin_hold] > 0}] "$corner $name has setup and hold arcs"
    lappend setup {*}$pin_setup
    lappend hold {*}$pin_hold
  }
  incr index

  # Compare with the data sheet
  puts "  $corner: clock-to-output latest [span $latest], earliest [span $earliest],\
    setup [span $setup], hold [span $hold] ns"
  check [all_equal $latest $clock_to_output_max] "$corner latest clock-to-output is $clock_to_output_max ns on every output"
  check [expr {[llength $earliest] > 0 && [tcl::mathfunc::min {*}$earliest] > 0
    && [tcl::mathfunc::max {*}$earliest] < $clock_to_output_max}] \
    "$corner earliest clock-to-output lies between 0 and $clock_to_output_max ns"
  check [all_equal $setup $setup_time] "$corner setup is $setup_time ns on every input"
  check [all_equal $hold $hold_time] "$corner hold is $hold_time ns on every input"
}

finish
