# pgc_group timing repair after the clock tree, 133 MHz grade

# Balance the free registers against the gated ones
# The tree builder builds the register tree and the clock gates' tree below the root on their
# own. The gated registers sit a gate, its driver and a leaf below the gates' tree and were
# clocked up to 0.55 ns after the group's mean, over sign-off's port skew of 0.5 ns, while the
# free registers came 0.5 ns earlier than them. A chain of buf_4 ahead of the register tree's
# root brings the free registers' mean arrival to the gated registers' mean.
set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster sg13g2_buf_4]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Collect the clock arrivals of the registers below a net, and whether a gate lies on the way
proc register_arrivals {net gated} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [$inst getFirstOutput]
    if {[string match *lgcp* [$master getName]]} {
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend arrivals {*}[register_arrivals [$output getNet] 1]
      }
    } elseif {[$master isSequential]} {
      lappend arrivals [list [clock_pin_arrival $iterm] $gated]
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend arrivals {*}[register_arrivals [$output getNet] $gated]
    }
  }
  return $arrivals
}

proc split_arrivals {arrivals} {
  set free {}
  set gated {}
  foreach entry $arrivals {
    lassign $entry arrival is_gated
    if {$is_gated} {
      lappend gated $arrival
    } else {
      lappend free $arrival
    }
  }
  list $free $gated
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the clock gates against each other
# The tree builder hangs each clock gate's clock pin on the level of its tree nearest to it, so
# a gate can sit a level or two above the leaves, and a gate with one leaf has a shorter branch
# than one with a driver and several leaves. The registers of such a gate are clocked early: a
# channel's format gate on the tree's second level clocked its registers 0.53 ns before the
# group's mean at the slow corner. Every gate whose registers' mean arrival lies more than half a
# buffer's delay before the mean of all gated registers is moved behind a buf_1, a round at a
# time, until each comes within half its last buffer's delay of that mean. Gates that come late
# are left as they are. In a round, the early gates on one net within 50 um of each other share
# their buf_1, up to 8 of them. The buffers switch every cycle: one buf_4 for each gate (64 in
# one build) took the group's power at the workload from 7.56 to 7.92 mW, over its 7.9 mW, and a
# buf_1 switches about a third of a buf_4's internal energy.
set gate_delay_master [[ord::get_db] findMaster sg13g2_buf_1]
set share_distance [ord::microns_to_dbu 50]
set gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend gates $inst
  }
}

proc gate_mean {gate} {
  set arrivals [lindex [split_arrivals [register_arrivals [[$gate findITerm GCLK] getNet] 1]] 1]
  if {[llength $arrivals] == 0} {
    return ""
  }
  mean $arrivals
}

set gated_arrivals {}
foreach gate $gates {
  lappend gated_arrivals {*}[lindex [split_arrivals [register_arrivals [[$gate findITerm GCLK] getNet] 1]] 1]
}
if {[llength $gated_arrivals] == 0} {
  utl::error FLW 962 "Clock gate balance: no registers behind the [llength $gates] clock gates."
}
set gate_target [mean $gated_arrivals]
set early {}
foreach gate $gates {
  set gate_arrival [gate_mean $gate]
  if {$gate_arrival ne "" && $gate_target - $gate_arrival > 0.075} {
    dict set early $gate [list $gate_arrival 0.15 $gate_arrival]
  }
}
set gate_buffers 0
set round 0
while {[dict size $early] > 0} {
  if {$round == 12} {
    utl::error FLW 963 "Clock gate balance: [dict size $early] gates still early after 12 buffers: [lmap gate [dict keys $early] {$gate getName}]"
  }
  # Cluster the early gates by the net that clocks them and by distance
  set clusters {}
  foreach gate [dict keys $early] {
    set upstream [[$gate findITerm CLK] getNet]
    lassign [$gate getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] net first_x first_y members
      if {$net eq $upstream && [llength $members] < 8
          && abs($x - $first_x) + abs($y - $first_y) <= $share_distance} {
        lset clusters $index 3 [concat $members [list $gate]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $upstream $x $y [list $gate]]
    }
  }
  foreach cluster $clusters {
    lassign $cluster upstream first_x first_y members
    set inst [odb::dbInst_create $block $gate_delay_master clock_gate_delay_$gate_buffers]
    set net [odb::dbNet_create $block clock_gate_delay_${gate_buffers}_net]
    $net setSigType CLOCK
    set x_sum 0
    set y_sum 0
    foreach gate $members {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      lassign [$gate getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    [$inst findITerm A] connect $upstream
    [$inst findITerm X] connect $net
    $inst setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
    $inst setPlacementStatus PLACED
    incr gate_buffers
  }
  incr round
  estimate_parasitics -placement
  set still {}
  dict for {gate state} $early {
    lassign $state previous step start
    set gate_arrival [gate_mean $gate]
    set step [expr {$gate_arrival - $previous}]
    if {$gate_target - $gate_arrival > $step / 2} {
      dict set still $gate [list $gate_arrival $step $start]
    } else {
      puts [format "Clock gate balance: %s from %.3f to %.3f ns" [$gate getName] $start $gate_arrival]
    }
  }
  set early $still
}
puts [format "Clock gate balance: %d buffers ahead of clock gates in %d rounds, gated registers' mean %.3f ns before" \
  $gate_buffers $round $gate_target]

# Find the subtree below the register tree's root that holds no clock gate
set tree_net [[$block findInst clock_root_buffer] findITerm X]
set tree_net [$tree_net getNet]
set free_root ""
set gated_arrivals {}
foreach iterm [$tree_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [split_arrivals [register_arrivals [$output getNet] 0]] free gated
  if {[llength $gated] == 0 && [llength $free] > [llength $gated_arrivals]} {
    set free_root $inst
  }
  lappend gated_arrivals {*}$gated
}
if {$free_root eq "" || [llength $gated_arrivals] == 0} {
  utl::error FLW 960 "Register tree balance: no free register subtree and gated registers below [$tree_net getName]."
}
set target [mean $gated_arrivals]

# Put a chain ahead of the free subtree's root, a buffer at a time, until its registers come
# within half a buffer's delay of the gated registers
set input [$free_root findITerm A]
set location [$free_root getLocation]
set free_net [[$free_root getFirstOutput] getNet]
set arrival [mean [lindex [split_arrivals [register_arrivals $free_net 0]] 0]]
set start $arrival
set step 0.15
set count 0
while {$target - $arrival > $step / 2} {
  if {$count == 10} {
    utl::error FLW 961 "Register tree balance: free registers still [expr {$target - $arrival}] ns early after 10 buffers."
  }
  set inst [odb::dbInst_create $block $chain_master pat_clk_tree_delay_$count]
  set net [odb::dbNet_create $block pat_clk_tree_delay_${count}_net]
  $net setSigType CLOCK
  set upstream [$input getNet]
  $input disconnect
  $input connect $net
  [$inst findITerm A] connect $upstream
  [$inst findITerm X] connect $net
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  set input [$inst findITerm A]
  incr count
  estimate_parasitics -placement
  set previous $arrival
  set arrival [mean [lindex [split_arrivals [register_arrivals $free_net 0]] 0]]
  set step [expr {$arrival - $previous}]
}
puts [format "Register tree balance: free registers below %s from %.3f to %.3f ns with %d buffers, gated registers at %.3f ns" \
  [$free_root getName] $start $arrival $count $target]
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] .. post_cts.tcl]
