# pgc_group clock tree, 133 MHz grade

# Bring clock gates to their registers in the SRAM channel
# A gate placed south of the lower SRAM whose registers all sit in the channel between the SRAMs
# drove its one leaf across the SRAM, at 1.07 ns of slew at the slow corner, and its registers
# were clocked 0.76 ns after the group's mean. Such a gate is moved to the middle of its
# registers, ahead of the leaves that are built below.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend srams [$inst getBBox]
  }
}
set srams [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $srams]
set channel [list [[lindex $srams 0] xMin] [[lindex $srams 0] yMax] [[lindex $srams 0] xMax] [[lindex $srams 1] yMin]]
proc in_sram_channel {box channel} {
  lassign $channel left bottom right top
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$x > $left && $x < $right && $y > $bottom && $y < $top}
}
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [in_sram_channel [$inst getBBox] $channel]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set loads 0
  set inside 0
  set x_sum 0
  set y_sum 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr loads
    incr inside [in_sram_channel $box $channel]
    incr x_sum [$box xMin]
    incr y_sum [$box yMin]
  }
  if {$loads == 0 || $inside < $loads} {
    continue
  }
  $inst setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
  $inst setPlacementStatus PLACED
  puts "Clock gates: [$inst getName] moved to its $loads registers in the SRAM channel"
  incr moved_gates
}
puts "Clock gates: $moved_gates moved into the SRAM channel"

# Build the channel drivers and gated leaves as release 1.3 does
source [file join [file dirname [info script]] .. pgc_group pre_cts.tcl]

# Give a far-reaching gate a driver beside it
# A gate with more than 8 leaves drives one driver at the middle of each group of 8, and an
# sg13g2_slgcp_1 that reached such a driver 280 um away gave it 0.41 ns of slew, and its
# registers were the latest of the group. Where a gate's nearest load is over 100 um away, an
# sg13g2_buf_8 beside the gate takes its output.
set gate_driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set gate_drivers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set box [$inst getBBox]
  set farthest 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lappend loads $iterm
    set load_box [[$iterm getInst] getBBox]
    set distance [expr {abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin])}]
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$farthest <= [ord::microns_to_dbu 100]} {
    continue
  }
  set driver [odb::dbInst_create $block $gate_driver_master clock_gate_driver_$gate_drivers]
  set branch [odb::dbNet_create $block clock_gate_branch_$gate_drivers]
  $branch setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $branch
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  incr gate_drivers
}
puts "Clock gates: $gate_drivers drivers beside gates whose loads lie over 100 um away"

# Give the SRAMs a branch of their own from the clock pin
# An SRAM read takes 6.4 to 6.6 ns at the slow corner, which leaves no margin in the 7.5 ns
# period when its clock pin and the capturing register's arrive together. The register tree is therefore
# moved behind a root buffer, and the two SRAM clock pins get a separate branch beside it, which
# the tree builder buffers alone and does not balance against the registers. The branch reaches
# the SRAMs about 1 ns ahead of the registers (doc/plan.rst). The port keeps its net, so that the
# written netlist names no internal net after the port.
set block [ord::get_db_block]
set clock_port [$block findBTerm pat_clk]
set port_net [$clock_port getNet]
set tree_net [odb::dbNet_create $block pat_clk_tree]
$tree_net setSigType CLOCK
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK

# Move every sink to the register tree, and the SRAM clock pins to their branch
set moved 0
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"
      && [[$iterm getMTerm] getName] eq "A_CLK"} {
    $iterm connect $sram_net
    incr moved
  } else {
    $iterm connect $tree_net
  }
}
if {$moved != 2} {
  utl::error FLW 940 "Expected 2 SRAM clock pins on [$port_net getName], found $moved."
}

# Put both roots beside the clock pin
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set x [expr {min([$pin_box xMin], [$core xMax] - [ord::microns_to_dbu 20])}]
set y [expr {max([$pin_box yMin], [$core yMin])}]
foreach {name net offset} [list clock_root_buffer $tree_net 0 sram_clock_root_buffer $sram_net 8] {
  set root [odb::dbInst_create $block $buffer_master $name]
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $net
  $root setLocation $x [expr {$y + [ord::microns_to_dbu $offset]}]
  $root setPlacementStatus PLACED
}
puts "SRAM clock: $moved SRAM clock pins on [$sram_net getName], the rest on [$tree_net getName]"

# Let the tree builder build both as root nets of their own
set arguments $::env(CTS_ARGS)
set first [string first "-clk_nets \{" $arguments]
if {$first < 0} {
  utl::error FLW 941 "The tree builder's arguments name no net list: $arguments"
}
set list_start [expr {$first + [string length "-clk_nets \{"]}]
set list_end [expr {[string first "\}" $arguments $list_start] - 1}]
set nets [string range $arguments $list_start $list_end]
if {[lsearch -exact $nets [$port_net getName]] < 0} {
  utl::error FLW 942 "The tree builder's net list does not name [$port_net getName]: $nets"
}
set nets [lreplace $nets [lsearch -exact $nets [$port_net getName]] [lsearch -exact $nets [$port_net getName]] \
  [$tree_net getName] [$sram_net getName]]
set ::env(CTS_ARGS) [string replace $arguments $list_start $list_end $nets]
puts "SRAM clock: tree builder arguments $::env(CTS_ARGS)"

global_connect
detailed_placement

# Hold both roots beside the clock pin
# The tree builder moved each root to the middle of its sinks, which left the port's net 1 mm
# long, 0.38 pF at the group's clock pin and 1.12 ns of slew there at the top.
foreach name {clock_root_buffer sram_clock_root_buffer} {
  [$block findInst $name] setPlacementStatus LOCKED
}
