# Thermal peak ECO on the routed top

# The stage runs in the flow's environment (make run) on release 1.2's routed and repaired
# top and writes 6_1_fill.odb of the variant thermal_peak, whose final report and GDS the
# flow then makes. Every cell of release 1.2 that the edits keep stays where it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PEAK_SOURCE_ODB) $::env(PEAK_SOURCE_SDC)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(PEAK_CONES)
set stage_start [clock seconds]

# Record each net's pins and their cells' places
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend items [list PORT [$bterm getName]]
  }
  lsort $items
}

set before [dict create]
set old_instances [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_signature $net]
  }
}
foreach inst [$block getInsts] {
  dict set old_instances [$inst getName] 1
}

# Route signals on the flow's layers with its global-route adjustments
# TopMetal2 carries only the grid and the straps over the groups.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Index the registers by their synthesis name
proc register_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} name
  return $name
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [register_name [$inst getName]] $inst
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 980 "ECO: [$inst getName] has no net on $pin."
  }
  return [$iterm getNet]
}

proc unit_of {name} {
  return [lindex [split $name /] 0]
}

# Centre of each changed unit's cells
set unit_sums [dict create]
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName]]
  if {$unit ni {u_thermal_ctrl u_reg_hub u_run_ctrl}} {
    continue
  }
  lassign [$inst getLocation] x y
  dict update unit_sums $unit sums {
    lassign [expr {[info exists sums] ? $sums : {0 0 0}}] sum_x sum_y count
    set sums [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
}
set unit_centres [dict create]
dict for {unit sums} $unit_sums {
  lassign $sums sum_x sum_y count
  dict set unit_centres $unit [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Choose the copy of a buffered signal nearest to a place
# A register or cell output that repair has buffered reaches the unit through several
# nets that carry the same value. A new gate reads the one whose driver is nearest.
proc nearest_copy {net place} {
  lassign $place x y
  set best $net
  set best_distance ""
  set pending [list $net]
  set visited [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending candidate]
    if {[dict exists $visited [$candidate getName]]} {
      continue
    }
    dict set visited [$candidate getName] 1
    set driver_place ""
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver_place [$inst getLocation]
      } elseif {[regexp {^sg13g2_buf_[0-9]+$} $master_name] && [$iterm isInputSignal]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
    if {$driver_place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $driver_place 0] - $x) + abs([lindex $driver_place 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Create the new registers
# A root that is not in release 1.2 is a new register, a scan flip-flop of the size that
# the layout's other registers have. Its output net is named after the register.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set new_registers {}
set new_cells {}
foreach root $cone_roots {
  lassign $root name master_name pin synth_net
  set register [register_name $name]
  if {$pin eq "GATE" || [dict exists $registers $register]} {
    continue
  }
  set inst [odb::dbInst_create $block $scan_master $name]
  regsub -all {[][]} $register _ net_name
  [$inst findITerm Q] connect [odb::dbNet_create $block [string trimright $net_name _]]
  lappend new_registers $inst
  lappend new_cells $inst
  dict set registers $register $inst
}
puts "ECO: [llength $new_registers] new registers"

# Map the cones' inputs to the layout's nets
set net_map [dict create]
dict for {synth_net leaf} $cone_leaves {
  lassign $leaf kind name pin
  switch $kind {
    register {
      if {![dict exists $registers $name]} {
        utl::error FLW 981 "ECO: register $name of the cones is not in the layout."
      }
      set net [output_net [dict get $registers $name] $pin]
    }
    cell {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 982 "ECO: cell $name of the cones is not in the layout."
      }
      set net [output_net $inst $pin]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 983 "ECO: port $name of the cones is not in the layout."
      }
      set net [$bterm getNet]
    }
  }
  dict set net_map $synth_net [list $net $leaf]
}

# Take the synthesis buffers out of the cones
# They only split fanout in the synthesized netlist, and the repair below buffers the
# copied logic from its placed loads.
set alias [dict create]
dict for {name cell} $cone_cells {
  lassign $cell master pins
  if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
    dict set alias [dict get $pins X] [dict get $pins A]
  }
}

proc resolve {synth_net} {
  while {[dict exists $::alias $synth_net]} {
    set synth_net [dict get $::alias $synth_net]
  }
  return $synth_net
}

# Edit 1: copy the cones
# The gates are taken in order from the cones' inputs. A release 1.2 gate of the same
# function that reads the same signals on the same pins (a symmetric gate's inputs in any
# order) stands in for its copy, so that only logic that the change alters is new. New
# gates and nets are numbered with their unit's name in front.
proc copies {net} {
  set found [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending candidate]
    if {[dict exists $found [$candidate getName]]} {
      continue
    }
    dict set found [$candidate getName] $candidate
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc pin_group {master_name pin} {
  if {[regexp {^sg13g2_(nand|nor|and|or|xor|xnor)[2-4]_} $master_name]} {
    return inputs
  }
  if {![string match sg13g2_mux* $master_name] && [regexp {^([A-Z])[0-9]$} $pin -> letter]} {
    return $letter
  }
  return $pin
}

proc cell_function {master_name} {
  regsub {_[0-9]+$} $master_name {} base
  return $base
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  return ""
}

# Find a release 1.2 gate that computes a cone gate's function from the same signals
# inputs: pin -> layout net
proc matching_gate {master_name inputs} {
  set function [cell_function $master_name]
  set wanted [dict create]
  dict for {pin net} $inputs {
    dict lappend wanted [pin_group $master_name $pin] [copies $net]
  }
  lassign [dict keys $inputs] first_pin
  dict for {name net} [copies [dict get $inputs $first_pin]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set candidate_master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![dict exists $::old_instances [$inst getName]]
          || [cell_function $candidate_master] ne $function} {
        continue
      }
      set match 1
      set open $wanted
      foreach other [$inst getITerms] {
        if {![$other isInputSignal]} {
          continue
        }
        set group [pin_group $candidate_master [[$other getMTerm] getName]]
        set other_net [$other getNet]
        if {$other_net eq "NULL" || ![dict exists $open $group]} {
          set match 0
          break
        }
        set sets [dict get $open $group]
        set hit -1
        for {set i 0} {$i < [llength $sets]} {incr i} {
          if {[dict exists [lindex $sets $i] [$other_net getName]]} {
            set hit $i
            break
          }
        }
        if {$hit < 0} {
          set match 0
          break
        }
        dict set open $group [lreplace $sets $hit $hit]
      }
      if {$match} {
        return $inst
      }
    }
  }
  return ""
}

set synth_nets [dict create]
set new_nets 0
proc layout_of {synth_net} {
  set synth_net [resolve $synth_net]
  if {[dict exists $::net_map $synth_net]} {
    return [lindex [dict get $::net_map $synth_net] 0]
  }
  if {[dict exists $::synth_nets $synth_net]} {
    return [dict get $::synth_nets $synth_net]
  }
  return ""
}

set pending_cells {}
dict for {name cell} $cone_cells {
  if {![regexp {^sg13g2_buf_[0-9]+$} [lindex $cell 0]]} {
    lappend pending_cells $name
  }
}
set copied 0
set kept 0
set index 0
while {[llength $pending_cells]} {
  set waiting {}
  foreach name $pending_cells {
    lassign [dict get $cone_cells $name] master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set out_pin [output_pin $master]
    set inputs [dict create]
    set ready 1
    foreach {pin synth_net} $pins {
      if {$pin eq $out_pin} {
        set out_net $synth_net
        continue
      }
      set net [layout_of $synth_net]
      if {$net eq ""} {
        set ready 0
        break
      }
      dict set inputs $pin $net
    }
    if {!$ready} {
      lappend waiting $name
      continue
    }
    set unit [unit_of $name]
    set kept_gate [expr {[dict size $inputs] ? [matching_gate $master_name $inputs] : ""}]
    if {$kept_gate ne ""} {
      dict set synth_nets [resolve $out_net] [[$kept_gate findITerm [output_pin [$kept_gate getMaster]]] getNet]
      incr kept
      continue
    }
    set inst [odb::dbInst_create $block $master "$unit/peak_eco_cell_$index"]
    incr index
    dict for {pin net} $inputs {
      [$inst findITerm $pin] connect [nearest_copy $net [dict get $unit_centres $unit]]
    }
    set net [odb::dbNet_create $block "$unit/peak_eco_net_$new_nets"]
    incr new_nets
    [$inst findITerm $out_pin] connect $net
    dict set synth_nets [resolve $out_net] $net
    lappend new_cells $inst
    incr copied
  }
  if {[llength $waiting] == [llength $pending_cells]} {
    utl::error FLW 988 "ECO: [llength $waiting] cone gates have inputs that nothing drives."
  }
  set pending_cells $waiting
}
puts "ECO: edit 1 copied $copied gates, and $kept gates of release 1.2 stand for their copies"

# Connect the roots
# A root whose cone came out as release 1.2's own gates keeps its input.
set old_roots {}
set changed_roots 0
foreach root $cone_roots {
  lassign $root name master_name pin synth_net
  if {$pin eq "GATE"} {
    set inst [$block findInst $name]
  } else {
    set inst [dict get $registers [register_name $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 984 "ECO: root $name is not in the layout."
  }
  set iterm [$inst findITerm $pin]
  set net [layout_of $synth_net]
  if {$net eq ""} {
    utl::error FLW 989 "ECO: root $name has no cone."
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL" && [dict exists [copies $net] [$old_net getName]]} {
    continue
  }
  if {$old_net ne "NULL"} {
    lappend old_roots $old_net
    $iterm disconnect
  }
  set place [$inst getLocation]
  if {[$inst getPlacementStatus] eq "NONE"} {
    set place [dict get $unit_centres [unit_of $name]]
  }
  $iterm connect [nearest_copy $net $place]
  incr changed_roots
}
puts "ECO: $changed_roots of [llength $cone_roots] roots take a new input"

# Remove the gates that no longer drive anything
# A gate of release 1.2 whose outputs lost every load is removed, and so on back along its
# inputs. Registers, clock cells, macros and ports stay.
# The nets are destroyed after the global route, which still holds them until then.
set removed {}
set dead_nets {}
set pending $old_roots
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]
      || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal]} {
      lappend pending $input_net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  lappend dead_nets $net
}
puts "ECO: [llength $removed] gates of release 1.2 removed"
foreach name [lsort $removed] {
  puts "ECO: removed $name"
}

# Edit 2: guard the gates that the stricter antenna deck marks
# Each entry names a macro pin (INSTANCE:PIN) whose net collects the charge in the top's
# own routing. A diode is put on the pin's shape, so that the legalizer takes the nearest
# free site and the router joins it low on the net beside the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach guard $::env(PEAK_ANTENNA_GUARDS) {
  lassign [split $guard :] inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    utl::error FLW 985 "ECO: antenna guard $guard is not a connected pin of the layout."
  }
  set diode [odb::dbInst_create $block $diode_master "peak_eco_diode_[llength $diodes]"]
  set iterm [$inst findITerm $pin]
  [$diode findITerm A] connect [$iterm getNet]
  set box [$iterm getBBox]
  $diode setLocation [$box xCenter] [$box yCenter]
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  lappend new_cells $diode
  puts "ECO: diode [$diode getName] beside $inst_name/$pin on [[[$inst findITerm $pin] getNet] getName]"
}
puts "ECO: edit 2 put [llength $diodes] antenna diodes"

# Buffer the guarded SRAM pins
# An SRAM input allows 0.595 ns of slew at the slow corner. A guarded net that reaches
# SRAM pins gets a buffer at their centre, which drives them and their diodes over short
# wires, so that the diodes and the rerouted wire add nothing to the pins' slew.
set sram_loads [dict create]
foreach guard $::env(PEAK_ANTENNA_GUARDS) diode $diodes {
  lassign [split $guard :] inst_name pin
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne $::env(TOP_SRAM)} {
    continue
  }
  set net_name [[[$inst findITerm $pin] getNet] getName]
  dict lappend sram_loads $net_name [$inst findITerm $pin] [$diode findITerm A]
}
set pin_buffers 0
dict for {net_name iterms} $sram_loads {
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
    lappend pins [get_pins [$iterm getName /]]
  }
  set x [expr {double($sum_x) / [llength $iterms] / $units}]
  set y [expr {double($sum_y) / [llength $iterms] / $units}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
    -buffer_name peak_eco_pin_buffer -net_name peak_eco_pin_net
  incr pin_buffers
  puts "ECO: buffer at ([format %.1f $x], [format %.1f $y]) for the SRAM pins of $net_name"
}
foreach inst [$block getInsts] {
  if {[string match peak_eco_pin_buffer* [$inst getName]]} {
    lappend new_cells $inst
  }
}

# Place the new gates and registers
# Each starts at the centre of the cells that share its nets, found over a few rounds so
# that a gate between new gates settles between their loads. The legalizer then moves
# only new cells, since every other cell is locked.
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lassign [dict get $unit_centres [unit_of [$inst getName]]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
set placed_by_centre [lsearch -all -inline -not -regexp [lmap inst $new_cells {$inst getName}] {peak_eco_(diode|pin_buffer)}]

# Anchor each gate that feeds a release 1.2 register's data input at that register
# Its other pins can lie far off on wide nets, which would leave the wire to the register
# long: the busy pin's and the pause request's registers sit beside the units they drive.
set anchored [dict create]
foreach name $placed_by_centre {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set load [$other getInst]
      if {[[$other getMTerm] getName] eq "D" && [[$load getMaster] isSequential]
          && [dict exists $old_instances [$load getName]]} {
        $inst setLocation {*}[$load getLocation]
        dict set anchored $name 1
      }
    }
  }
}
puts "ECO: [dict size $anchored] gates start at the register that they feed"

for {set round 0} {$round < 4} {incr round} {
  foreach name $placed_by_centre {
    if {[dict exists $anchored $name]} {
      continue
    }
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_instances [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Hang the new registers on the free clock
# Each takes the nearest leaf of the register tree that is not behind a clock gate and has
# a sink to spare under the Liberty fanout limit of 8.
proc behind_gate {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master_name]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master_name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {[unit_of [$inst getName]] ni {u_thermal_ctrl u_reg_hub} || ![[$inst getMaster] isSequential]
      || [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[dict exists $leaves [$net getName]] || [behind_gate $net]} {
    continue
  }
  # A leaf feeds registers only, since a net that also feeds clock gates lies higher in
  # the tree and would clock a register early.
  set sinks 0
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![[[$iterm getInst] getMaster] isSequential] || [string match sg13g2_*lgcp* $master_name]} {
        set registers_only 0
      }
    }
  }
  if {!$registers_only} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list $sinks [[$iterm getInst] getLocation]]
    }
  }
}

set scan_enable_net ""
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  dict for {name leaf} $leaves {
    lassign $leaf sinks place
    if {$sinks >= 8} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 986 "ECO: no free clock leaf with a spare sink for [$inst getName]."
  }
  [$inst findITerm CLK] connect [$block findNet $best]
  dict set leaves $best [lreplace [dict get $leaves $best] 0 0 [expr {[lindex [dict get $leaves $best] 0] + 1}]]
  puts [format "ECO: %s on clock leaf %s, %.1f um from its driver" [$inst getName] $best \
    [expr {double($best_distance) / $units}]]
}

# Connect the new registers' resets
foreach inst $new_registers {
  foreach root $cone_roots {
    if {[lindex $root 0] eq [$inst getName]} {
      set reset_net [lindex $root 4]
    }
  }
  lassign [dict get $net_map $reset_net] net leaf
  [$inst findITerm RESET_B] connect [nearest_copy $net [$inst getLocation]]
}

# Stitch the new registers into the chain that passes the thermal controller
# The chain is cut after the controller's register nearest to the new ones whose output
# feeds the next scan input directly, and the new registers follow it in order of place.
set sum_x 0
set sum_y 0
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $new_registers]}]
set centre_y [expr {$sum_y / [llength $new_registers]}]
set cut ""
set cut_distance ""
foreach inst [$block getInsts] {
  if {[unit_of [$inst getName]] ne "u_thermal_ctrl" || [$inst findITerm SCD] eq "NULL"
      || [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$cut eq "" || $distance < $cut_distance} {
        set cut [list $inst $iterm]
        set cut_distance $distance
      }
    }
  }
}
if {$cut eq ""} {
  utl::error FLW 987 "ECO: no scan connection between the thermal controller's registers."
}
lassign $cut chain_from chain_to
set scan_enable_net [[$chain_from findITerm SCE] getNet]
set previous_net [[$chain_from findITerm Q] getNet]
set order [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay == $by ? $ax - $bx : $ay - $by}
}}} $new_registers]
foreach inst $order {
  [$inst findITerm SCD] connect $previous_net
  [$inst findITerm SCE] connect $scan_enable_net
  set previous_net [[$inst findITerm Q] getNet]
}
$chain_to disconnect
$chain_to connect $previous_net
puts "ECO: [llength $order] registers stitched after [$chain_from getName], ahead of\
  [[$chain_to getInst] getName]"

global_connect

# Route the changed nets
set ripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr ripped
}
puts "ECO: $ripped nets to route"
global_route -end_incremental
foreach net $dead_nets {
  odb::dbNet_destroy $net
}

# Repair slew, load and hold on what the edits disturbed
# Every net whose pins did not change is held, so the repair can only buffer the new and
# changed nets and size their cells.
# Parasitics are estimated from placement. The session holds global routes only for the
# changed nets, so an estimate from global routing gives the others no wire.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
repair_design_helper
repair_timing_helper
foreach net $held_nets {
  $net setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_instances [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set ripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  set name [$net getName]
  if {$wire ne "NULL" && [dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr ripped
}
puts "ECO: $ripped nets to route after the repair"
global_route -end_incremental

# Route in detail, repair antennas and fill
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set antenna_rounds 0
while {$antenna_rounds < $::env(PEAK_ANTENNA_ITERATIONS) && [check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "ECO: $antenna_rounds antenna repair rounds"
check_antennas

# Repair what the route left over its limits
# A new gate that the legalizer puts on the far side of an SRAM from its loads gets a
# detour that the placement estimate did not see. Up to two rounds buffer and size the
# changed nets on parasitics extracted from their routes, legalize the new cells and route
# the nets that changed again. The extraction runs in a process of its own on a copy of the
# database, since it rewrites every wire of the database that it reads in a form that a
# later detailed route cannot read (DRT-1010) and the routing check marks as short of area.
proc route_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc extract_copy {round} {
  set base $::env(OBJECTS_DIR)/6_0_peak_round_$round
  write_db $base.odb
  set handle [open $base.tcl w]
  puts $handle "read_db $base.odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $base.spef"
  close $handle
  exec [info nameofexecutable] -no_init -no_splash -exit -threads 4 $base.tcl > $base.log 2>@1
  read_spef $base.spef
}

for {set round 0} {$round < 2} {incr round} {
  extract_copy $round
  set violations [route_violations]
  puts "ECO: route round $round, $violations pins over their slew, load or fanout limit"
  if {!$violations} {
    break
  }
  set signatures [dict create]
  foreach net [$block getNets] {
    dict set signatures [$net getName] [net_signature $net]
  }
  global_route -start_incremental
  set held_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_design_helper
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_instances [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK} || ([dict exists $signatures $name]
        && [dict get $signatures $name] eq [net_signature $net])} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO: route round $round, $rerouted nets to route again"
  global_route -end_incremental
  detailed_route {*}$route_args
}

# Name the cells that repair added
# Buffers and diodes from the repairs get the ECO's prefix, so that every added cell of
# the stage is found by one pattern.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_instances $name] || [string match *peak_eco_* $name]
      || [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set prefix [expr {[string first / $name] >= 0 ? "[unit_of $name]/" : ""}]
  regsub -all {[0-9]+$} [lindex [split $name /] end] {} kind
  $inst rename "${prefix}peak_eco_[string tolower $kind]_$renamed"
  incr renamed
}
puts "ECO: $renamed cells from the repairs renamed"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: stage took [expr {[clock seconds] - $stage_start}] s"

# Report on parasitics extracted from the new routes
if {[env_var_exists_and_non_empty RCX_RULES]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/6_0_peak.spef
  read_spef $::env(OBJECTS_DIR)/6_0_peak.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Stop on a slew, load or fanout over its limit
# The database is written already, so the layout can be read, but the flow's report and
# GDS do not follow.
set violations [route_violations]
if {$violations} {
  utl::error FLW 979 "ECO: $violations pins over their slew, load or fanout limit after the route."
}
