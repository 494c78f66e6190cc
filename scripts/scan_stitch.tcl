# Scan chain stitching by location

# SCAN_CHAINS holds one entry of three words for each clock port: the port, its
# number of chains and the index of its first scan_in and scan_out bit, for
# example "pat_clk 3 16 fab_clk 1 19".
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set ::scan_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set band_height 30.0

set block [ord::get_db_block]

proc scan_pin_xy {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trace a clock net back to its port through clock gates and buffers
proc scan_clock_root {net} {
  if {[info exists ::scan_roots($net)]} {
    return $::scan_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[lsearch -exact $::scan_gate_masters [$master getName]] >= 0} {
        set root [scan_clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_clkbuf* [$master getName]]} {
        set root [scan_clock_root [[$driver findITerm A] getNet]]
      } else {
        utl::error FLW 930 "Scan stitch: the clock net [$net getName] is driven by [$driver getName] ([$master getName])."
      }
    }
  }
  if {$root eq ""} {
    utl::error FLW 931 "Scan stitch: the clock net [$net getName] has no driver."
  }
  set ::scan_roots($net) $root
  return $root
}

# Collect the scan flip-flops by clock
set flops_by_clock [dict create]
set flop_count 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  # Skip spare flip-flops, which have no clock and stay free for a metal-only change
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 932 "Scan stitch: [$inst getName] has no clock."
  }
  dict lappend flops_by_clock [scan_clock_root $clock_net] $inst
  incr flop_count
}

# Keep each synchronizer's first stage in front of its second
# A first stage then drives only its own second stage, through D and SCD, and
# no chain ends on it.
proc scan_units {flops} {
  set by_name [dict create]
  foreach inst $flops {
    dict set by_name [$inst getName] $inst
  }
  set followers [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[string first stage1_q $name] < 0} {
      continue
    }
    set partner [scan_second_stage $inst]
    if {$partner eq "" || ![dict exists $by_name [$partner getName]]} {
      utl::error FLW 933 "Scan stitch: no second stage on the same clock behind $name."
    }
    # Keep a third stage in the same unit, so that no chain ends on the second
    set stages [list $partner]
    while {[set next [scan_only_follower [lindex $stages end]]] ne ""} {
      lappend stages $next
    }
    dict set followers $name $stages
  }
  set second_stages {}
  foreach stages [dict values $followers] {
    foreach inst $stages {
      lappend second_stages [$inst getName]
    }
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[lsearch -exact $second_stages $name] >= 0} {
      continue
    }
    if {[dict exists $followers $name]} {
      lappend units [list $inst {*}[dict get $followers $name]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Find the flip-flop that a stage's Q drives through D and nothing else
proc scan_only_follower {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  return [[lindex $loads 0] getInst]
}

# Find the flip-flop whose D is a first stage's Q
proc scan_second_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

proc scan_unit_xy {unit} {
  scan_pin_xy [[lindex $unit 0] findITerm CLK]
}

# Order one stripe in bands of rising y, alternating in x
proc scan_serpentine {units band_height start_at_top} {
  set keyed {}
  foreach unit $units {
    lassign [scan_unit_xy $unit] x y
    set band [expr {int(floor($y / $band_height))}]
    if {$start_at_top} {
      set band [expr {-$band}]
    }
    set key [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $key $unit]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap item $keyed {lindex $item 2}
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 934 "Scan stitch: no port $name."
  }
  return $bterm
}

proc scan_port_y {bterm} {
  set box [$bterm getBBox]
  ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Join the scan output port to the chain's last net
# The port's net was tied low. The tie cells that fed only the port are removed.
proc scan_connect_output {block bterm net} {
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

proc scan_output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set report {}
set stitched 0
set used_clocks {}
foreach {clock chain_count first_index} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 935 "Scan stitch: no flip-flops on $clock."
  }
  lappend used_clocks $clock
  set units [scan_units [dict get $flops_by_clock $clock]]

  # Cut the clock's flip-flops into stripes of equal size along x
  set units [lsort -real -command {apply {{a b} {
    expr {[lindex [scan_unit_xy $a] 0] < [lindex [scan_unit_xy $b] 0] ? -1 : 1}
  }}} $units]
  set total [llength [dict get $flops_by_clock $clock]]
  set stripes {}
  set stripe {}
  set size 0
  set done 0
  foreach unit $units {
    lappend stripe $unit
    incr size [llength $unit]
    if {[llength $stripes] < $chain_count - 1 && ($done + $size) * $chain_count >= $total * ([llength $stripes] + 1)} {
      lappend stripes $stripe
      incr done $size
      set stripe {}
      set size 0
    }
  }
  lappend stripes $stripe

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$first_index + $chain}]
    set in_port [scan_port_net $block "scan_in\[$index\]"]
    set out_port [scan_port_net $block "scan_out\[$index\]"]
    set stripe [lindex $stripes $chain]
    set ys [lmap unit $stripe {lindex [scan_unit_xy $unit] 1}]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set ordered [scan_serpentine $stripe $band_height [expr {[scan_port_y $in_port] > $middle}]]

    # Link scan_in, the flip-flops and scan_out
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $in_port connect $net
    }
    set length 0
    set wire 0.0
    set last_xy ""
    foreach unit $ordered {
      foreach inst $unit {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
          $scd disconnect
        }
        $scd connect $net
        set net [scan_output_net $block $inst]
        set xy [scan_pin_xy $scd]
        if {$last_xy ne ""} {
          set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
        }
        set last_xy $xy
        incr length
      }
    }
    scan_connect_output $block $out_port $net
    incr stitched $length
    lappend report [format "chain %2d  %-8s scan_in\[%d\] -> scan_out\[%d\]  %4d flip-flops  %8.0f um between them" \
      $index $clock $index $index $length $wire]
  }
}

# Every flip-flop on exactly one chain
foreach clock [dict keys $flops_by_clock] {
  if {[lsearch -exact $used_clocks $clock] < 0} {
    utl::error FLW 936 "Scan stitch: flip-flops on $clock, which SCAN_CHAINS does not name."
  }
}
foreach line $report {
  puts "Scan stitch: $line"
}
puts "Scan stitch: $stitched of $flop_count flip-flops on [llength $report] chains"
puts "Scan stitch: $spare_flops spare flip-flops left out"
if {$stitched != $flop_count} {
  utl::error FLW 937 "Scan stitch: $stitched flip-flops stitched, $flop_count found."
}
