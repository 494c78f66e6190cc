# Hand-off constraints of one level and mode

source [file join [file dirname [info script]] handoff_common.tcl]

# Worst slack of every port, and the totals of both checks: {name value ...}
proc timing_figures {} {
  set figures {}
  foreach side {max min} {
    dict set figures wns_$side [ns [sta::worst_slack_cmd $side]]
    dict set figures tns_$side [ns [sta::total_negative_slack_cmd $side]]
    dict set figures paths_$side [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1]]
  }
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    foreach side {max min} {
      set value [get_property [get_ports $port] slack_$side]
      set text [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.3f $value] : "none"}]
      dict set figures "$port $side" $text
    }
  }
  return $figures
}

if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set role [setting SDC_ROLE]
  set name [setting SDC_NAME]
  set mode [setting SDC_MODE]
  set odb_file [setting SDC_ODB]
  set spef [setting SDC_SPEF]
  set libraries [setting SDC_LIBS]
  set handoff_sdc [setting SDC_OUT]
  set figures_file [file rootname $handoff_sdc].timing.tsv
  set source_sdc [project_sdc $name $mode]
  puts "constraints of $name, mode $mode: $role $handoff_sdc"
  if {$role eq "write"} {
    require_files [concat $libraries [list $odb_file $spef $root/$source_sdc]]
  } elseif {$role eq "check"} {
    require_files [concat $libraries [list $odb_file $spef $handoff_sdc $figures_file]]
  } else {
    item 0 "SDC_ROLE is '$role', write or check expected"
    finish
  }

  # Load the layout at the slow corner with its parasitics
  # The SDC's mean clock arrival picks its reference registers from the routed tree.
  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb_file
  read_spef $spef
  set ::clock_tree_built 1

  if {$role eq "write"} {
    # Read the project's SDC as sign-off does and write out what the tool holds
    read_constraints $root $source_sdc $mode slow_1p08V_125C slow
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    file mkdir [file dirname $handoff_sdc]
    write_sdc -no_timestamp -digits 4 $handoff_sdc
    set figures [timing_figures]
    set handle [open $figures_file w]
    dict for {key value} $figures {
      puts $handle "$key\t$value"
    }
    close $handle
    puts "wrote $handoff_sdc and [dict size $figures] figures to $figures_file"
    item [expr {[file size $handoff_sdc] > 0}] "$handoff_sdc written"
  } else {
    # Check that the file stands alone
    set handle [open $handoff_sdc]
    set text [read $handle]
    close $handle
    set outside {}
    foreach line [split $text \n] {
      if {[regexp {^\s*(source|exec|open|load|package)\M} $line] || [regexp {::env|/opt/|/work/|/tmp/} $line]} {
        lappend outside [string range $line 0 60]
      }
    }
    item [expr {![llength $outside]}] "no file, command or setting from outside the SDC ([llength $outside] found: [lrange $outside 0 2])"
    set delays [regexp -all -line {^set_(input|output)_delay } $text]
    item [expr {$delays > 0}] "$delays port delays in the file"

    # Time the layout with the written file and compare
    if {[catch {read_sdc $handoff_sdc} message]} {
      item 0 "read_sdc $handoff_sdc: $message"
      finish
    }
    sta::set_analysis_type_cmd on_chip_variation
    set figures [timing_figures]
    set expected {}
    set handle [open $figures_file]
    foreach line [split [string trim [read $handle]] \n] {
      lassign [split $line \t] key value
      dict set expected $key $value
    }
    close $handle
    set differ {}
    dict for {key value} $expected {
      set found [expr {[dict exists $figures $key] ? [dict get $figures $key] : "missing"}]
      if {$found ne $value && !([string is double -strict $found] && [string is double -strict $value]
                                && abs($found - $value) <= 0.001)} {
        lappend differ "$key $found (was $value)"
      }
    }
    puts [format "  %-6s %10s %10s %8s" side WNS TNS paths]
    foreach side {max min} {
      puts [format "  %-6s %10s %10s %8s" $side [dict get $figures wns_$side] [dict get $figures tns_$side] \
        [dict get $figures paths_$side]]
    }
    item [expr {![llength $differ]}] "[dict size $expected] figures (port slacks, WNS, TNS, endpoints) equal the project's SDC within 1 ps ([llength $differ] differ: [lrange $differ 0 3])"
  }
} message]} {
  item 0 "stopped: $message"
}
finish
