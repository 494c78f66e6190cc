# Group timing view and abstract

# Write one corner's view in a session of its own: with several corners loaded, the
# fast view would take the slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
puts "group views: $corner corner from $::env(VIEW_ODB)"

# Read the corner's libraries
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Read the constraints without the port drivers
# write_timing_model would count the clock port's driving cell into every arc.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the Liberty view
write_timing_model -library_name pgc_group_$corner $out/pgc_group_$corner.lib
puts "group views: wrote $out/pgc_group_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "group views: wrote $::env(VIEW_LEF)"
}
