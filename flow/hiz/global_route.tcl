set ::env(FLOW_CORNERS) "SS FF"
read_db build/hiz/4_2_cts.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc constraints/hiz_func.sdc
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
set report $build/reports/5_1_grt.txt
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_worst_slack -max > $report
report_worst_slack -min >> $report

# REPAIR
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_design.rpt

# Setup is repaired with the scan enable held low, as in function. Left free,
# it fails at the clock gates' and flops' SE pins by up to 260 ps, because the
# tree clocks the gates about 120 ps early, and repair spends its passes
# there. Shift runs at 10 ns. Hold is repaired with the enable free, so that
# the shift paths are covered.
# Hold also takes the kit's two smaller delay cells, which the list of cells
# left out bars with the other xp cells. One gives the delay of two or three
# of the smallest buffers. HB3xp67 and HB4xp67 are left out, because at SS
# they cost over 100 ps: on a trial route they put the plane broadcast to
# tile 7 20 ps short of setup.
set hold_delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
estimate_parasitics -global_routing

# HOLD BUFFERS THAT ROUTING MADE LATE
# The tree stage puts in hold buffers on placement estimates. On one build a
# delay cell went in ahead of a repeater chain that takes one write data bit
# to three banks, where it met 6.4 fF and 150 ps of slew, so the far bank
# missed setup by 21 ps while the near banks kept 55 ps of hold at FF. The
# hold repair would not move it, and the setup repair does not remove hold
# buffers. A hold buffer whose output misses the setup margin in function is
# taken out here, and the hold repair below puts back what is still needed
# past the fork, on the loads that have setup slack to spare.
set_case_analysis 0 [get_ports scan_en]
set late_buffers {}
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {[get_property [get_pins $name/Y] slack_max] < 15.0} {
    lappend late_buffers $name
  }
}
unset_case_analysis [get_ports scan_en]
puts "hold buffers taken out ahead of setup repair: [llength $late_buffers]"
if {[llength $late_buffers]} {
  remove_buffers {*}$late_buffers
  estimate_parasitics -global_routing
}

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 15 -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_delay_cells
# As after the tree, a hold buffer keeps the setup margin at its loads.
repair_timing -hold -hold_margin 12 -setup_margin 15 -max_buffer_percent 40
set_dont_use $hold_delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_timing.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
puts "global route, after repair"
report_clock_skew >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 10 >> $report
  report_checks -corner $corner -path_delay min -format end -group_path_count 10 >> $report
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
set_case_analysis 0 [get_ports scan_en]
puts "function, scan enable low"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 10 >> $report
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build/5_1_grt.odb
