read_db build/$::env(LEVEL)/3_1_gplace.odb
source flow/scripts/load.tcl
source flow/scripts/mirror.tcl
read_sdc constraints/${level}_func.sdc
estimate_parasitics -placement

# SCAN ENABLE TREE
# Left to repair_design, scan_en reaches the scan flops through a chain of
# about nine buffers, which leaves the level above little time to bring it to
# the pin. It is built here as a tree by location instead: groups of about 40
# sinks under one buffer each, about six of those under each buffer of a
# second level, and one root buffer, so that the port drives a single input.
# The sinks are cut into bands by height and each band into runs by x, which
# keeps the groups equal where the placement is uneven.
# Clock gates take their test enable from the root buffer. They are clocked
# ahead of their own tree, about 150 ps before the flops at SS, so a leaf's
# two extra buffers would miss their gating check.
proc buffer_by_location {net_name group_size name {skip_masters ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$skip_masters ne "" && [string match $skip_masters [[[$db_pin getInst] getMaster] getName]]} {
      continue
    }
    set box [$db_pin getBBox]
    lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set groups [expr {max(1, round(double([llength $sinks]) / $group_size))}]
  set bands [expr {max(1, round(sqrt($groups * double([$core dy]) / [$core dx])))}]
  set runs [expr {int(ceil(double($groups) / $bands))}]

  set sinks [lsort -real -index 2 $sinks]
  set band_size [expr {int(ceil(double([llength $sinks]) / $bands))}]
  for {set band 0} {$band < $bands} {incr band} {
    set band_sinks [lsort -real -index 1 [lrange $sinks [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]]
    set run_size [expr {int(ceil(double([llength $band_sinks]) / $runs))}]
    for {set run 0} {$run * $run_size < [llength $band_sinks]} {incr run} {
      set members [lrange $band_sinks [expr {$run * $run_size}] [expr {($run + 1) * $run_size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      set loads {}
      foreach member $members {
        lassign $member pin x y
        lappend loads $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
      # insert_buffer appends the same number to both names, so the net needs
      # a name of its own or the netlist declares one name twice.
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $loads -location $location \
        -buffer_name ${name}_${band}_$run -net_name ${name}_net_${band}_$run
    }
  }
}

buffer_by_location scan_en 40 scan_enable_leaf ICG*
buffer_by_location scan_en 6 scan_enable_branch ICG*
buffer_by_location scan_en 1000 scan_enable_root
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Ports get their own buffers, which sign-off asks for at every port that
# switches, and slew, capacitance and fanout are repaired ahead of timing.
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Hold waits for the clock tree.
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report $build/reports/3_2_place.txt
report_wns > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max
report_design_area

write_db $build/3_2_place.odb
