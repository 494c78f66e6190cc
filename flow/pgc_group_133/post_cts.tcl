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
