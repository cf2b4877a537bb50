set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/scripts/load.tcl

read_verilog $build/1_synth.v
link_design hiz_tile

# Synthesis buffers are removed, since repair after placement buffers the
# nets again with real wire lengths.
remove_buffers

# CELL AREA
# Every flop is counted as the scan flop that will replace it, as at the
# floorplan of the scan netlist.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [$db findMaster [regsub {^DFFHQNx} [$master getName] SDFHx]]
  set cell_area [expr {$cell_area + double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
}

# OUTLINE
# The die is fixed at its RTL freeze figure, 36.828 x 73.44 um with a 1.08 um
# margin, so that a change in synthesis moves no pin or row. The floorplan
# notes derive it from 58% of the frozen cell area.
set margin 1.08
set die_width 36.828
set die_height 73.44
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# WELL TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

write_db $build/2_1_floorplan.odb
