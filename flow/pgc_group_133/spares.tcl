# pgc_group spare cells

# Spread 24 clusters over the whole core
# At about 19,700 placed cells, 24 clusters of nine give about 1% spares.
set core [[ord::get_db_block] getCoreArea]
set ::spare_area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
set ::spare_columns 4
set ::spare_rows 6
source [file join [file dirname [info script]] .. .. scripts spare_cells.tcl]
