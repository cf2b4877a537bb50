set ::env(FLOW_CORNERS) "SS FF"
read_db build/$::env(LEVEL)/4_1_scan_stitch.odb
source flow/scripts/load.tcl
source flow/scripts/mirror.tcl
read_sdc constraints/${level}_func.sdc

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 at 19, so it is told the layer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival at the flops.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ENABLE SETUP
# The scan enable arrives late in the cycle, and an RVT scan flop needs about
# 15 ps more setup on SE than its LVT twin. repair_timing only swaps cells
# along a path, never the flop at its end, so flops whose SE has less than
# 30 ps of slack take the LVT twin here.
set db [ord::get_db]
set swapped 0
foreach pin [get_pins */SE] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[regexp {^(SDFHx\d)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base] && [get_property $pin slack_max] < 30} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    incr swapped
  }
}
puts "scan flops moved to LVT: $swapped"
estimate_parasitics -placement

set report $build/reports/4_2_cts.txt
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# SETUP AND HOLD AT SS AND FF
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# REPORTS
puts "after repair"
report_clock_skew >> $report
report_clock_latency -include_internal_latency >> $report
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

write_db $build/4_2_cts.odb
