# Top timing view and abstract

source [file join [file dirname [info script]] handoff_common.tcl]

# Write one corner's view in a session of its own, so that the fast view keeps the fast
# corner's clock-to-output.
if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set name [setting VIEW_NAME]
  set corner [setting VIEW_CORNER]
  set odb_file [setting VIEW_ODB]
  set spef [setting VIEW_SPEF]
  set sdc [setting VIEW_SDC]
  set libraries [setting VIEW_LIBS]
  set out [setting VIEW_DIR]
  set lef [setting VIEW_LEF none]
  puts "views of $name: $corner corner from $odb_file"
  require_files [concat $libraries [list $odb_file $spef $root/$sdc]]

  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb_file

  # Read the constraints without the port drivers
  # write_timing_model would count each input's driving cell into its arcs.
  rename set_driving_cell kept_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints $root $sdc func [lindex [corner_names $corner] 0] $corner
  set_propagated_clock [all_clocks]
  read_spef $spef
  puts "views of $name: parasitics from $spef, clocks propagated"

  # Write the Liberty view
  file mkdir $out
  set lib_file $out/${name}_$corner.lib
  write_timing_model -library_name ${name}_$corner $lib_file
  puts "views of $name: wrote $lib_file"

  # Check that every clock pin carries the tree's insertion delay
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set delays [clock_tree_paths [lib_pin_block $text $port] max]
    item [expr {[llength $delays] && [tcl::mathfunc::max {*}$delays] > 0.0}] \
      "$port carries a clock tree path of [expr {[llength $delays] ? [join $delays {, }] : {none}}] ns"
  }

  # Write the abstract once
  if {$lef ne "none"} {
    write_abstract_lef -bloat_occupied_layers $lef
    puts "views of $name: wrote $lef"
  }
} message]} {
  item 0 "stopped: $message"
}
finish
