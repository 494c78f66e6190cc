# Logic cones of the thermal peak ECO

# The script reads the patched RTL's synthesis and writes, for the registers and clock gate
# enables that the change reaches, every gate between them and the registers, ports and
# unchanged cells that feed them. The ECO script copies these gates into the routed top.
read_db $::env(PEAK_SYNTH_ODB)
set block [ord::get_db_block]
set changed_units {u_thermal_ctrl u_reg_hub u_run_ctrl}

# Name the pins that the change reaches
# The register names are those of the synthesis, without the suffix that gives the flop's
# kind. The peak registers are new, and every other one is in the release 1.2 layout. The
# last two are the top's repairs (eco/top_repairs): the pause request (pause_q, named after
# the output it drives) and the busy pin (sts_busy_q).
set root_names {
  u_thermal_ctrl/therm_rdata[0] u_thermal_ctrl/therm_rdata[1] u_thermal_ctrl/therm_rdata[2]
  u_thermal_ctrl/therm_rdata[3] u_thermal_ctrl/therm_rdata[4] u_thermal_ctrl/therm_rdata[5]
  u_thermal_ctrl/therm_rdata[6] u_thermal_ctrl/therm_rdata[7] u_thermal_ctrl/therm_rdata[8]
  u_thermal_ctrl/therm_rdata[9] u_thermal_ctrl/therm_rdata[16] u_thermal_ctrl/therm_error
  u_thermal_ctrl/peak_q[0] u_thermal_ctrl/peak_q[1] u_thermal_ctrl/peak_q[2] u_thermal_ctrl/peak_q[3]
  u_thermal_ctrl/peak_q[4] u_thermal_ctrl/peak_q[5] u_thermal_ctrl/peak_q[6] u_thermal_ctrl/peak_q[7]
  u_thermal_ctrl/peak_q[8] u_thermal_ctrl/peak_q[9] u_thermal_ctrl/peak_arrived_q
  u_reg_hub/state_q[0] u_reg_hub/state_q[1] u_reg_hub/state_q[2] u_reg_hub/state_q[3]
  u_reg_hub/state_q[4] u_reg_hub/state_q[5] u_reg_hub/state_q[6] u_reg_hub/therm_req
  u_reg_hub/node_down_valid
  u_thermal_ctrl/therm_pause u_run_ctrl/sts_busy
}
set gate_names {u_thermal_ctrl/u_config_clock_gate/u_cell u_reg_hub/u_down_gate/u_cell}

proc register_name {inst} {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}

proc in_changed_unit {inst} {
  foreach unit $::changed_units {
    if {[string match $unit/* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Find the root pins
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
    dict set registers [register_name $inst] $inst
  }
}
set roots {}
set reset_nets {}
foreach name $root_names {
  if {![dict exists $registers $name]} {
    utl::error FLW 990 "ECO cones: no register $name in the synthesis."
  }
  set inst [dict get $registers $name]
  set reset_net [[$inst findITerm RESET_B] getNet]
  lappend roots [list [$inst getName] [[$inst getMaster] getName] D [[[$inst findITerm D] getNet] getName] \
    [$reset_net getName]]
  lappend reset_nets [$reset_net getName]
}
foreach name $gate_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 991 "ECO cones: no clock gate $name in the synthesis."
  }
  lappend roots [list $name [[$inst getMaster] getName] GATE [[[$inst findITerm GATE] getNet] getName]]
}

# Walk back from each root to registers, ports and unchanged cells
set cells [dict create]
set leaves [dict create]
set pending {}
foreach root $roots {
  lappend pending [lindex $root 3]
}
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net_name]
  if {[dict exists $seen $net_name]} {
    continue
  }
  dict set seen $net_name 1
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    if {[llength [$net getBTerms]] != 1} {
      utl::error FLW 992 "ECO cones: net $net_name has neither a driving cell nor one port."
    }
    dict set leaves $net_name [list port [[lindex [$net getBTerms] 0] getName]]
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    dict set leaves $net_name [list register [register_name $inst] [[$driver getMTerm] getName]]
    continue
  }
  if {[$master isBlock] || ![in_changed_unit $inst]} {
    dict set leaves $net_name [list cell [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend pending [$pin_net getName]
    }
  }
  dict set cells [$inst getName] [list [$master getName] $pins]
}

# Add the registers' resets, which are not walked
foreach net_name $reset_nets {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves $net_name [list cell [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {![dict exists $leaves $net_name]} {
    utl::error FLW 993 "ECO cones: reset net $net_name has no driving cell."
  }
}

# Write the cones as Tcl data
set handle [open $::env(PEAK_CONES) w]
puts $handle "# Generated by eco/thermal_peak/cones.tcl from $::env(PEAK_SYNTH_ODB)"
puts $handle [list set cone_roots $roots]
puts $handle [list set cone_cells $cells]
puts $handle [list set cone_leaves $leaves]
close $handle
puts "ECO cones: [llength $roots] roots, [dict size $cells] gates, [dict size $leaves] inputs"
set kinds [dict create]
dict for {net leaf} $leaves {
  dict incr kinds [lindex $leaf 0]
}
puts "ECO cones: inputs by kind $kinds"
dict for {net leaf} $leaves {
  if {[lindex $leaf 0] eq "cell"} {
    puts "ECO cones: input $net from cell [lrange $leaf 1 end]"
  }
}
