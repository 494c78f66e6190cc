# Static IR drop at the sensor

source [file join [file dirname [info script]] checks_common.tcl]

# Voltage at one instance's supply terminal from an analyze_power_grid voltage file
proc terminal_voltage {file instance terminal} {
  set stream [open $file]
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $stream
    error "$file does not start with the expected header"
  }
  set found ""
  set worst ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $stream
      error "$file: cannot read '$line'"
    }
    set voltage [lindex $fields 5]
    if {[lindex $fields 0] eq $instance && [lindex $fields 1] eq $terminal} {
      set found $voltage
    }
    lappend worst $voltage
  }
  close $stream
  return [list $found [tcl::mathfunc::min {*}$worst] [tcl::mathfunc::max {*}$worst]]
}

# Sheet resistance of each routing layer and cut resistance of each via layer in a LEF
proc lef_resistances {file} {
  set stream [open $file]
  set found [dict create]
  set layer ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> _ value]} {
      dict set found $layer $value
    }
  }
  close $stream
  return $found
}

# Run the checks, and fail on any error on the way
if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set odb_file [setting CHECK_ODB]
  set parasitics [setting CHECK_PARASITICS spef]
  set limit_pct [setting CHECK_IR_LIMIT_PCT 1.0]
  set out [setting CHECK_OUT $root/build/checks/ir]
  set supply 1.2
  set corner typ_1p20V_25C
  set sensor_name u_sensor

  # Read the layout at the typical corner
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$corner.lib]
  if {![file readable $odb_file]} {
    item 0 "database $odb_file is missing"
    finish
  }
  read_db $odb_file
  set block [ord::get_db_block]
  set level [$block getName]
  if {$level eq "pgc_top"} {
    puts "Static IR drop at the sensor of $level in $odb_file, mode func, corner $corner"
    lappend libraries $root/views/thermal_sensor_typ.lib [setting CHECK_GROUP_LIB]
    set power_file [setting CHECK_GROUP_POWER]
    set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  } elseif {$level eq "pgc_group"} {
    puts "Power of $level in $odb_file, mode func, corner $corner"
    set power_file [setting CHECK_POWER_OUT]
  } else {
    item 0 "database holds $level, pgc_group or pgc_top expected"
    finish
  }
  set inputs $libraries
  if {$parasitics eq "spef"} {
    set spef [setting CHECK_SPEF]
    lappend inputs $spef
  } elseif {$parasitics ne "placement"} {
    item 0 "CHECK_PARASITICS is '$parasitics', spef or placement expected"
    finish
  }
  if {$level eq "pgc_top"} {
    lappend inputs $power_file $tech_lef
  }
  require_files $inputs
  foreach library $libraries {
    read_liberty $library
  }

  # Time the functional mode for the power of each instance
  # A placement estimate takes its wire RC from the layers, as extraction would, rather than
  # from the flow's correlation.
  if {$parasitics eq "spef"} {
    read_spef $spef
    set ::clock_tree_built 1
  }
  read_constraints $root [project_sdc $level func] func $corner typical
  if {$parasitics eq "spef"} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    read_spef $spef
  } else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
  }
  puts "note: vectorless activity (the SDC's clocks, 0.1 on inputs), so power and drop are estimates"
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  puts [format "power %.2f mW (internal %.2f, switching %.2f, leakage %.4f)" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

  # Hand the group's power on to the top
  if {$level eq "pgc_group"} {
    set stream [open $power_file w]
    puts $stream $total
    close $stream
    item [expr {$total > 0}] [format "group power %.2f mW written to %s" [expr {$total * 1e3}] $power_file]
    finish
  }

  # Give each group its own run's power
  # The group's views carry no power, so each copy draws the power measured on the group's
  # own layout, spread over its supply pins.
  set stream [open $power_file]
  set group_power [string trim [read $stream]]
  close $stream
  if {![string is double -strict $group_power] || $group_power <= 0} {
    item 0 "$power_file holds '$group_power', not a group power in W"
    finish
  }
  set groups 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pgc_group"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $group_power
      incr groups
    }
  }
  item [expr {$groups == 4}] [format "%d groups at %.2f mW each from %s" $groups [expr {$group_power * 1e3}] $power_file]

  # Put the kit's resistances back into the layers
  # The flow's set_layer_rc leaves its correlated values in the database (Metal1 1.37 ohm per
  # square against the kit's 0.135, and 2 ohm per via cut against 20), and the solver takes them
  # from there.
  set tech [ord::get_db_tech]
  set resistances [lef_resistances $tech_lef]
  dict for {name value} $resistances {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL" && $value > 0} {
      $layer setResistance $value
    }
  }
  set shown [lmap name {Metal1 Via1 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    format "%s %s" $name [expr {[dict exists $resistances $name] ? [dict get $resistances $name] : "?"}]}]
  puts "kit's resistances, ohm per square or per cut: [join $shown {, }]"
  item [expr {[dict size $resistances] >= 13}] "[dict size $resistances] layer resistances read from $tech_lef"

  # Solve each supply net, fed at the feed pins on the TopMetal2 stripe ends
  file mkdir $out
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set limit [expr {$supply * $limit_pct / 100.0}]
  set total_drop 0.0
  foreach {net nominal} [list VDD $supply VSS 0.0] {
    set file $out/${net}_voltage.csv
    file delete $file
    analyze_power_grid -net $net -voltage_file $file
    lassign [terminal_voltage $file $sensor_name $net] voltage lowest highest
    if {$voltage eq ""} {
      item 0 "$sensor_name/$net has no voltage in $file"
      continue
    }
    set drop [expr {abs($voltage - $nominal)}]
    set worst [expr {max(abs($lowest - $nominal), abs($highest - $nominal))}]
    set total_drop [expr {$total_drop + $drop}]
    puts [format "%s: worst instance terminal %.2f mV from %.1f V" $net [expr {$worst * 1e3}] $nominal]
    item [expr {$drop <= $limit}] [format "%s/%s drop %.2f mV (%.3f%%), at most %.2f mV (%s%% of %.1f V)" \
      $sensor_name $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] [expr {$limit * 1e3}] \
      $limit_pct $supply]
  }
  puts [format "sensor supply reduced by %.2f mV in all" [expr {$total_drop * 1e3}]]
} message]} {
  item 0 "stopped: $message"
}
finish
