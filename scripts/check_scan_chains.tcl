# Scan chain check

# CHAIN_ODB is the database, CHAIN_LIST holds a clock port and a scan bit for
# each chain ("pat_clk 0 pat_clk 1 ..."), CHAIN_MAX the longest chain allowed.
# CHAIN_BLOCKS optionally names hardened blocks whose chains pass through,
# as "instance first_bit chains" triples.
foreach name {CHAIN_ODB CHAIN_LIST CHAIN_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup: $name is not set"
    puts "CHECK FAIL"
    exit 1
  }
}

puts "Reading $::env(CHAIN_ODB)"
read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

set failures 0
proc report_check {name passed detail} {
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]
    || [string match sg13g2_clkbuf_* $name]}
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow a net through buffers to its scan loads and ports
# Returns the list of {kind object} reached: SCD pins, block pins and ports.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list block "[$inst getName]/$pin"]
      } elseif {[is_buffer $inst]} {
        lappend nets [buffer_output $inst]
      }
    }
  }
  return $found
}

# Names of the flip-flops whose D a net drives
proc d_loads {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}

# Trace a clock pin back to its port through gates, buffers and inverters
proc clock_root {net} {
  if {[info exists ::clock_roots($net)]} {
    return $::clock_roots($net)
  }
  set root "none"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set root [clock_root [[$driver findITerm CLK] getNet]]
    } elseif {[string match sg13g2_*buf_* $master] || [string match sg13g2_*inv_* $master]} {
      set root [clock_root [[$driver findITerm A] getNet]]
    } else {
      set root "driven by $master"
    }
  }
  set ::clock_roots($net) $root
  return $root
}

# Count the scan flip-flops
# Spare flip-flops (spare_*) stay off the chains, so they are counted apart.
set all_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $scan_masters [$master getName]] >= 0 && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[lsearch -exact $scan_masters [$master getName]] >= 0} {
    incr all_flops
  } elseif {[$master isCore] && [$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]]} {
    report_check "scan flip-flops" 0 "[$inst getName] is a [$master getName]"
  }
}

# Walk each chain from its scan_in port
set visited [dict create]
set chain_flops 0
foreach {clock bit} $::env(CHAIN_LIST) {
  set chain "scan_in\[$bit\]"
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    report_check "chain $bit" 0 "no net on scan_in\[$bit\]"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set clocks [dict create]
  set ended ""
  set previous ""
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      set name [$inst getName]
      if {[dict exists $visited $name]} {
        set ended "loops back to $name"
        break
      }
      if {$previous ne "" && [string first stage1_q $previous] >= 0
          && [lsearch -exact [d_loads [[[$block findInst $previous] findITerm Q] getNet]] $name] < 0} {
        report_check "chain $bit synchronizer order" 0 "$previous is followed by $name, not by its second stage"
      }
      dict set visited $name $bit
      dict incr clocks [clock_root [[$inst findITerm CLK] getNet]]
      incr length
      set previous $name
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set ended "$name has no Q net"
        break
      }
      continue
    }
    if {[llength $flops] > 1} {
      set ended "forks into [llength $flops] scan inputs after $previous"
    } elseif {[lsearch -exact -index 1 $ports "scan_out\[$bit\]"] >= 0} {
      set ended "scan_out\[$bit\]"
    } else {
      set ended "no scan input after [expr {$previous eq {} ? {the port} : $previous}]"
    }
    break
  }
  incr chain_flops $length
  report_check "chain $bit end" [expr {$ended eq "scan_out\[$bit\]"}] "scan_in\[$bit\] to $ended"
  report_check "chain $bit length" [expr {$length > 0 && $length <= $::env(CHAIN_MAX)}] \
    "$length flip-flops, at most $::env(CHAIN_MAX)"
  report_check "chain $bit clock" [expr {[dict keys $clocks] eq [list $clock]}] \
    "clocks [dict keys $clocks], expected $clock"
  report_check "chain $bit last stage" [expr {[string first stage1_q $previous] < 0}] \
    "ends on [expr {$previous eq {} ? {nothing} : $previous}]"
}
report_check "every flip-flop on a chain" [expr {$chain_flops == $all_flops && [dict size $visited] == $all_flops}] \
  "$chain_flops on chains, $all_flops scan flip-flops"

# Keep the spares off the chains
if {$spare_flops > 0} {
  set stitched_spares [lsearch -all -inline -glob [dict keys $visited] spare_*]
  set detail "[expr {$spare_flops - [llength $stitched_spares]}] of $spare_flops left out of the chains"
  if {[llength $stitched_spares] > 0} {
    append detail ", [join [lrange $stitched_spares 0 4] {, }] on them"
  }
  report_check "spare flip-flops" [expr {[llength $stitched_spares] == 0}] $detail
}

# Chains through hardened blocks
if {[info exists ::env(CHAIN_BLOCKS)]} {
  foreach {instance first count} $::env(CHAIN_BLOCKS) {
    for {set i 0} {$i < $count} {incr i} {
      set bit [expr {$first + $i}]
      set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
      set reached [lsearch -all -inline -index 0 [scan_loads $in_net] block]
      report_check "chain $bit into $instance" [expr {[lsearch -exact -index 1 $reached "$instance/scan_in\[$i\]"] >= 0}] \
        "scan_in\[$bit\] reaches [lmap item $reached {lindex $item 1}]"
      set block_inst [$block findInst $instance]
      set out_net [[$block_inst findITerm "scan_out\[$i\]"] getNet]
      set ports [lsearch -all -inline -index 0 [scan_loads $out_net] port]
      report_check "chain $bit out of $instance" [expr {[lsearch -exact -index 1 $ports "scan_out\[$bit\]"] >= 0}] \
        "$instance/scan_out\[$i\] reaches [lmap item $ports {lindex $item 1}]"
    }
  }
}

if {$failures > 0} {
  puts "CHECK FAIL ($failures failed)"
  exit 1
}
puts "CHECK PASS"
