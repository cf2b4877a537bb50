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
# Extracted in a session of its own, because the extractor orders every wire
# again and drops the router's patches, and this session writes the database
# back after its swaps. A build that extracted here lost them, and
# sign-off's routing check found 24,340 minimum-area and corner-spacing
# violations.
file delete $build/6_eco.spef
exec openroad -exit -no_init -threads 1 << [join [list \
  "read_db $::env(ECO1_ROUTED)" \
  "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" \
  "write_spef $build/6_eco.spef"] "\n"] >@ stdout 2>@ stderr
foreach corner {SS FF TT} {
  read_spef -corner $corner $build/6_eco.spef
}

# FLAVOURS
# A path that misses setup takes a faster flavour on its new cells, or, where
# it has none left to change, on its start cells, as the post-route ECO stage
# does. A start path can miss where a net that the router freed beside the
# new cells took a longer way. The flavours share one layout, so no wire
# moves and the extraction still holds.
set channel [open $build/new_cells.txt]
set new_cells [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set new_cells $name 1
}
close $channel

proc faster {inst} {
  set master [[$inst getMaster] getName]
  set next [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L}]
  if {$next eq $master} {
    set next [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]
  }
  expr {$next eq $master ? "" : $next}
}

proc setup_at {pin} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [get_property $pin slack_max]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
      return 1
    }
  }
  return 0
}

# A swap stays only where it gains at the failing endpoint and hold at FF
# stays at or above the start database's figure.
set hold_floor [expr {$::env(ECO1_HOLD_FLOOR) - 0.005}]
set swaps {}
set start_swaps {}
set tried [dict create]
foreach round {1 2 3 4 5 6 7 8} {
  set_case_analysis 0 [get_ports scan_en]
  sta::arrivals_invalid
  set ends [find_timing_paths -path_delay max -corner SS -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1]
  set work {}
  foreach path_end $ends {
    set new_on_path {}
    set start_on_path {}
    foreach pin [[$path_end path] pins] {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL"} continue
      set inst [$term getInst]
      if {[[$inst getMaster] getType] ne "CORE" || [faster $inst] eq "" || [dict exists $tried [$inst getName]]} continue
      if {[dict exists $new_cells [$inst getName]]} {
        lappend new_on_path $inst
      } else {
        lappend start_on_path $inst
      }
    }
    lappend work [list [$path_end pin] [concat $new_on_path $start_on_path]]
  }
  unset_case_analysis [get_ports scan_en]
  set changed 0
  foreach item $work {
    lassign $item endpoint cells
    foreach inst $cells {
      if {[dict exists $tried [$inst getName]] || [drives_clock $inst]} continue
      dict set tried [$inst getName] 1
      set before_slack [setup_at $endpoint]
      if {$before_slack >= 0.0} break
      set master [$inst getMaster]
      set next [faster $inst]
      $inst swapMaster [$db findMaster $next]
      if {[setup_at $endpoint] > $before_slack + 0.005 && [worst_slack -min -corner FF] >= $hold_floor} {
        incr changed
        if {[dict exists $new_cells [$inst getName]]} {
          lappend swaps [list [$inst getName] $next]
        } else {
          lappend start_swaps [list [$inst getName] $next]
        }
      } else {
        $inst swapMaster $master
      }
    }
  }
  puts "eco1_timing: flavours round $round: [llength $ends] failing endpoints,\
    [llength $swaps] new and [llength $start_swaps] start cells swapped so far"
  if {$changed == 0} break
}
if {[llength $swaps] + [llength $start_swaps] > 0} {
  write_db $::env(ECO1_ROUTED)
}
set channel [open $build/reports/6_eco_swaps.txt w]
foreach swap [concat $swaps $start_swaps] {
  puts $channel $swap
}
close $channel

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
puts "eco1_timing: swaps [llength $swaps] start [llength $start_swaps]"
puts "eco1_timing: after $after"
