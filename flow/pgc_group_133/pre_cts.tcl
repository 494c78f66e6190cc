# pgc_group clock tree, 133 MHz grade

# Build the channel drivers and gated leaves as release 1.3 does
source [file join [file dirname [info script]] .. pgc_group pre_cts.tcl]

# Give the SRAMs a branch of their own from the clock pin
# An SRAM read takes 6.42 ns at the slow corner, which leaves about 0.3 ns of the 7.5 ns period
# when its clock pin and the capturing register's arrive together. The register tree is therefore
# moved behind a root buffer, and the two SRAM clock pins get a separate branch beside it, which
# the tree builder buffers alone and does not balance against the registers. The branch reaches
# the SRAMs about 1 ns ahead of the registers (doc/plan.rst).
set block [ord::get_db_block]
set clock_port [$block findBTerm pat_clk]
set tree_net [$clock_port getNet]
set port_net [odb::dbNet_create $block pat_clk_port]
$port_net setSigType CLOCK
$clock_port connect $port_net

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set x [expr {min([$pin_box xMin], [$core xMax] - [ord::microns_to_dbu 20])}]
set y [expr {max([$pin_box yMin], [$core yMin])}]

set root [odb::dbInst_create $block $buffer_master clock_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $tree_net
$root setLocation $x $y
$root setPlacementStatus PLACED

set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set sram_root [odb::dbInst_create $block $buffer_master sram_clock_root_buffer]
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm X] connect $sram_net
$sram_root setLocation $x [expr {$y + [ord::microns_to_dbu 8]}]
$sram_root setPlacementStatus PLACED

# Move the SRAM clock pins onto the branch
set moved 0
foreach iterm [$tree_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"
      && [[$iterm getMTerm] getName] eq "A_CLK"} {
    $iterm disconnect
    $iterm connect $sram_net
    incr moved
  }
}
if {$moved != 2} {
  utl::error FLW 940 "Expected 2 SRAM clock pins on [$tree_net getName], found $moved."
}
puts "SRAM clock: $moved SRAM clock pins on [$sram_net getName] behind [$sram_root getName]"

# Let the tree builder build the branch as a root net of its own
set clock_nets_flag "-clk_nets \{"
set start [string first $clock_nets_flag $::env(CTS_ARGS)]
if {$start < 0} {
  utl::error FLW 941 "The tree builder's arguments name no net list: $::env(CTS_ARGS)"
}
set ::env(CTS_ARGS) [string replace $::env(CTS_ARGS) $start [expr {$start + [string length $clock_nets_flag] - 1}] \
  "$clock_nets_flag[$sram_net getName] "]
puts "SRAM clock: tree builder arguments $::env(CTS_ARGS)"

global_connect
detailed_placement
