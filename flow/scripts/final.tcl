set ::env(FLOW_CORNERS) "SS FF"
read_db build/$::env(LEVEL)/6_eco.odb
source flow/scripts/load.tcl

# FILL
# Every gap in the rows is filled, decaps first, and the taps stay.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# NET NAMES
# insert_buffer gives a net the number of its buffer, so a net can carry the
# name of a cell. Verilog has one namespace for both, so such a net is renamed.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef

# TIMING
set ::clock_tree_built 1
# An ECO level is timed with the constraints of the level that it changes.
read_sdc constraints/[expr {[info exists ::env(FLOW_SDC_LEVEL)] ? $::env(FLOW_SDC_LEVEL) : $level}]_func.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $build/7_final.spef
}
set_propagated_clock [all_clocks]
set report $build/reports/7_final.txt
report_clock_skew > $report
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 5 >> $report
  report_checks -corner $corner -path_delay min -format end -group_path_count 5 >> $report
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max
report_worst_slack -min
report_design_area
