set ::env(FLOW_CORNERS) "SS FF TT"
read_db $::env(ECO1_ROUTED)
source flow/scripts/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc constraints/hiz_func.sdc
set_propagated_clock [all_clocks]
source flow/hiz/eco1_figures.tcl

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner {SS FF TT} {
  read_spef -corner $corner $build/6_eco.spef
}

# FLAVOURS
# A new cell on a path that misses setup takes a faster flavour. The flavours
# share one layout, so no wire moves and the extraction still holds.
set channel [open $build/new_cells.txt]
set new_cells [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set new_cells $name 1
}
close $channel

set swaps {}
foreach round {1 2 3 4 5 6 7 8} {
  set_case_analysis 0 [get_ports scan_en]
  sta::arrivals_invalid
  set ends [find_timing_paths -path_delay max -corner SS -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1]
  set cells [dict create]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL"} continue
      set inst [$term getInst]
      if {[dict exists $new_cells [$inst getName]] && [regexp {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  if {[dict size $cells] == 0} break
  dict for {name inst} $cells {
    set master [[$inst getMaster] getName]
    set faster [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L}]
    if {$faster eq $master} {
      set faster [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]
    }
    $inst swapMaster [$db findMaster $faster]
    lappend swaps [list $name $faster]
  }
  puts "eco1_timing: flavours round $round: [llength $ends] failing endpoints, [llength $swaps] swaps so far"
}
if {[llength $swaps] > 0} {
  write_db $::env(ECO1_ROUTED)
}

# FIGURES AND WORST PATHS
set after [figures]
set report $build/reports/6_eco_timing.txt
set_case_analysis 0 [get_ports scan_en]
sta::arrivals_invalid
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
unset_case_analysis [get_ports scan_en]
sta::arrivals_invalid
report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts "eco1_timing: swaps [llength $swaps]"
puts "eco1_timing: after $after"
