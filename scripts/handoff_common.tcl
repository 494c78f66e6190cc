# Common procedures of the hand-off views and their checks

source [file join [file dirname [info script]] checks_common.tcl]

# Corner names of the standard cells and of the SRAM
proc corner_names {corner} {
  switch -- $corner {
    slow { return {slow_1p08V_125C slow_1p08V_125C} }
    typ { return {typ_1p20V_25C typ_1p20V_25C} }
    fast { return {fast_1p32V_m40C fast_1p32V_m55C} }
  }
  item 0 "corner '$corner', slow, typ or fast expected"
  finish
}

# Text of one pin's group in a Liberty file, or "" when it has none
proc lib_pin_block {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    return ""
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $start $index]
        }
      }
    }
  }
  return ""
}

# Clock tree path delays of a pin group, min or max
proc clock_tree_paths {block side} {
  set found [regexp -all -inline "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)\"\\)" $block]
  return [lmap {match value} $found {set value}]
}

