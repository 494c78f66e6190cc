# Common procedures of the layout and timing checks

set failures 0
if {![info exists verdict]} {
  set verdict CHECK
}

proc item {passed text} {
  global failures
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures verdict
  if {$failures} {
    puts "$verdict FAIL: $failures failed"
    exit 1
  }
  puts "$verdict PASS"
  exit 0
}

# Return an environment setting, or fail when it has no default
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    item 0 "setting $name is not given"
    finish
  }
  return $default
}

# Fail at once unless every file is readable
proc require_files {files} {
  set missing {}
  foreach file $files {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  item [expr {![llength $missing]}] "[llength $files] input files readable (missing: $missing)"
  if {[llength $missing]} {
    finish
  }
}

# Project SDC of a level and mode, relative to the root
# GRADE_SUFFIX picks a speed grade's own constraints, such as _133 for pgc_top_133_func.sdc.
proc project_sdc {design mode} {
  set suffix [expr {[info exists ::env(GRADE_SUFFIX)] ? $::env(GRADE_SUFFIX) : ""}]
  return constraints/$design${suffix}_$mode.sdc
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Source a mode's SDC from the project's root as sign-off does
# The flow's LEAVE_SCAN_FREE would leave scan_en and test_mode free in func, so it is dropped.
proc read_constraints {root sdc mode corner role} {
  unset -nocomplain ::env(LEAVE_SCAN_FREE)
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd $root
  set failed [catch {uplevel #0 [list source $sdc]} message]
  cd $here
  if {$failed} {
    item 0 "$sdc: $message"
    finish
  }
}
