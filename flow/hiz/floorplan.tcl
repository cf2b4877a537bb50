source flow/scripts/load.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design hiz
read_sdc constraints/hiz_func.sdc

# OUTLINE
# The die is fixed at its RTL freeze figure, 427.68 x 213.84 um with a 2.16 um
# margin, so that a change in synthesis moves no macro or pin. The floorplan
# notes derive it from 53% of the frozen area of cells, tiles and macros.
set margin 2.16
set width 427.68
set height 213.84
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "Cells and macros %.0f um2, die %.2f x %.2f um, utilization %.2f%%" $area $width $height \
  [expr {100.0 * $area / $core_area}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# TIE CELLS
# One tie cell per load. Synthesis maps ties in the first Vt of its list.
foreach vt {L R SL} {
  repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_$vt/L]
  repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_$vt/H]
}
# The new tie cells sit at their loads, which are not placed yet. They are
# left to the global placer, so that the grid check sees no cell off its rows.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

report_design_area
write_db $build/2_1_floorplan.odb
