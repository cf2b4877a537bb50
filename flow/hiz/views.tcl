set corner [string toupper [regsub {^views_} $::env(STAGE) ""]]
set ::env(FLOW_CORNERS) $corner

# Without the tile and SRAM views of the corner the tiles and macros would be
# left unlinked, and every arc through them would be missing from the model.
if {![info exists ::env(MACRO_LIBS_$corner)]} {
  puts "views: MACRO_LIBS_$corner does not name the macro views at $corner"
  exit 1
}

read_db build/$::env(LEVEL)/7_final.odb
source flow/scripts/load.tcl

# TIMING MODEL
# One corner in each session, since a session with several gives every view
# the slow corner's clock-to-output. The drivers of the functional SDC are
# dropped while it is read, because write_timing_model would count the clock
# port's driver into every arc and the level above times its own.
# The view is a functional one, with the scan enable held low.
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/hiz_func.sdc
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell

read_spef $build/7_final.spef
set_propagated_clock [all_clocks]
file mkdir $build/views
write_timing_model -library_name hiz_[string tolower $corner] $build/views/hiz_[string tolower $corner].lib
