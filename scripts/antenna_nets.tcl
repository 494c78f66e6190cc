# Nets behind antenna marks

set odb_file $::env(ANTENNA_ODB)
set query_file $::env(ANTENNA_QUERY)
read_db $odb_file
set block [ord::get_db_block]
puts "block [$block getName]"

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# List the hard macros
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "macro [$inst getName] [$master getName] [$inst getOrient] [box_text [$inst getBBox]]"
  }
}

# Read the queries
set cells {}
set stream [open $query_file]
while {[gets $stream line] >= 0} {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields kind id x y master pin
      dict set cells $id [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $master $pin]
    }
    "" {}
    default {
      puts "error unknown query: $line"
      exit 1
    }
  }
}
close $stream

# Wire length on each layer, vias left out
# Segments of 20 um and more are listed by place.
proc wire_lengths {net} {
  set lengths {}
  set segments {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY])}]
        dict incr lengths $layer $length
        if {$length >= [ord::microns_to_dbu 20]} {
          lappend segments "$layer [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
        }
      }
    }
  }
  set text {}
  dict for {layer length} $lengths {
    lappend text "$layer=[um $length]"
  }
  return [list $text $segments]
}

set reported {}
proc report_net {net} {
  global reported
  set name [$net getName]
  if {[dict exists $reported $name]} {
    return
  }
  dict set reported $name 1
  lassign [wire_lengths $net] lengths segments
  puts "net $name [$net getSigType] [join $lengths]"
  foreach segment $segments {
    puts "segment $name $segment"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    puts "term $name [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$iterm getIoType] [box_text [$iterm getBBox]]"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts "port $name [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [box_text $box]"
      }
    }
  }
}

# Find the instance of each place
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  dict for {id query} $cells {
    lassign $query x y query_master pin
    if {$master eq $query_master && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "found $id [$inst getName] $pin -"
      } else {
        puts "found $id [$inst getName] $pin [[$iterm getNet] getName]"
        report_net [$iterm getNet]
      }
    }
  }
}

puts "done"
