# Abstract against the layout

source [file join [file dirname [info script]] handoff_common.tcl]

proc box_key {layer box} {
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {[catch {
  set name [setting LEF_NAME]
  set odb_file [setting LEF_ODB]
  set lef [setting LEF_FILE]
  set power_layer [setting LEF_POWER_LAYER]
  set symmetry [setting LEF_SYMMETRY none]
  set obstruction_layers [setting LEF_OBS_LAYERS]
  puts "Abstract $lef of $name against $odb_file"
  require_files [list $odb_file $lef]

  read_db $odb_file
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set known [lmap lib [[ord::get_db] getLibs] {$lib getName}]
  read_lef $lef
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] ni $known && [$lib findMaster $name] ne "NULL"} {
      set master [$lib findMaster $name]
    }
  }
  item [expr {$master ne ""}] "macro $name read from the abstract"
  if {$master eq ""} {
    finish
  }

  # Compare the size and the class
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  item [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "size $width x $height um, die $die_width x $die_height um"
  item [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
  if {$symmetry ne "none"} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    item [regexp "\\n\\s*SYMMETRY $symmetry ;" $text] "symmetry $symmetry, as the placed copies need"
  }

  # Compare every pin: direction, use and shapes
  set missing {}
  set unlike {}
  set off_edge {}
  set checked 0
  foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      lappend missing $pin
      continue
    }
    incr checked
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
      lappend unlike "$pin [$mterm getIoType]/[$mterm getSigType] for [$bterm getIoType]/[$bterm getSigType]"
      continue
    }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layout_shapes [box_key [[$box getTechLayer] getName] $box]
        if {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
          lappend off_edge $pin
        }
      }
    }
    set view_shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend view_shapes [box_key [[$box getTechLayer] getName] $box]
      }
    }
    if {[lsort $layout_shapes] ne [lsort $view_shapes]} {
      lappend unlike "$pin shapes [llength $view_shapes] for [llength $layout_shapes]"
    }
  }
  set extra {}
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
      lappend extra [$mterm getName]
    }
  }
  item [expr {![llength $missing]}] "every one of [llength [$block getBTerms]] ports is a pin of the abstract ([llength $missing] missing: [lrange $missing 0 4])"
  item [expr {![llength $extra]}] "no pin of the abstract is missing from the layout ([llength $extra] extra: [lrange $extra 0 4])"
  item [expr {![llength $unlike]}] "$checked pins keep the layout's direction, use and shapes ([llength $unlike] differ: [lrange $unlike 0 3])"
  item [expr {![llength $off_edge]}] "every pin shape touches the die edge ([llength [lsort -unique $off_edge]] not: [lrange [lsort -unique $off_edge] 0 4])"

  # Check the supply pins' layer
  foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    set layers {}
    set count 0
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          incr count
        }
      }
    }
    set layers [lsort -unique $layers]
    item [expr {$count > 0 && $layers eq $power_layer}] "$net pin: $count shapes on [expr {[llength $layers] ? $layers : {no layer}}], $power_layer expected"
  }

  # Check the obstructions: one on every layer that the level may route or feed on
  set blocked {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      dict set blocked [[$box getTechLayer] getName] 1
    }
  }
  set open {}
  foreach layer_name $obstruction_layers {
    if {![dict exists $blocked $layer_name]} {
      lappend open $layer_name
    }
  }
  item [expr {![llength $open]}] "obstructions on [lsort [dict keys $blocked]], $obstruction_layers expected ([llength $open] without)"
} message]} {
  item 0 "stopped: $message"
}
finish
