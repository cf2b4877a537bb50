set ::env(FLOW_CORNERS) "SS FF TT"

# ECO_BUILD points the stage at another folder, so that a trial can run on a
# copy of a routed database and leave the build alone.
set folder [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/$::env(LEVEL)"}]
read_db $folder/5_2_drt.odb
source flow/scripts/load.tcl
set build $folder
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports

proc progress {text} {
  puts "eco: $text, [expr {[clock seconds] - $::started}] s"
}

# PARASITICS
# Extraction rewrites the wires of every net and loses the router's patches,
# so each database is extracted in a session of its own and this one reads
# only the SPEF. A read without -corner would leave FF and TT without wires.
proc read_extracted {database spef} {
  file delete $spef
  exec openroad -exit -no_init -threads 1 << [join [list \
    "read_db $database" \
    "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules" \
    "write_spef $spef"] "\n"] >@ stdout 2>@ stderr
  foreach corner {SS FF TT} {
    read_spef -corner $corner $spef
  }
}

read_extracted $build/5_2_drt.odb $build/5_2_drt.spef

# FUNCTION AND SHIFT
# FLOW_SCAN_ENABLE_FREE marks a level whose SDC leaves the scan enable free,
# as the top's does. Setup is then judged with it held low, as in function,
# and hold with it free, so that the shift paths count too.
set scan_enable_free [info exists ::env(FLOW_SCAN_ENABLE_FREE)]

proc scan_enable_low {low} {
  if {!$::scan_enable_free} {
    return
  }
  if {$low} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}

# FIGURES
# After many cell swaps in one session the timer's cache behind worst_slack
# goes stale: on the tile it read about minus the arrival time at some
# endpoints, while report_checks and a fresh session agreed on the true
# figure. Every worst slack is therefore read after all arrivals are
# invalidated.
set standard_types {CORE CORE_TIEHIGH CORE_TIELOW}
set typical [sta::find_scene TT]

proc worst_setup {} {
  scan_enable_low 1
  sta::arrivals_invalid
  set slack [worst_slack -max -corner SS]
  scan_enable_low 0
  return $slack
}

proc worst_hold {} {
  sta::arrivals_invalid
  return [worst_slack -min -corner FF]
}

proc cell_leakage {} {
  set leakage 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] in $::standard_types} {
      set power [sta::instance_power [sta::find_instance [$inst getName]] $::typical]
      set leakage [expr {$leakage + [lindex $power 2]}]
    }
  }
  return [expr {$leakage * 1e6}]
}

proc figures {} {
  set result [dict create setup [worst_setup] hold [worst_hold]]
  dict set result slew_violations [sta::max_slew_violation_count]
  dict set result capacitance_violations [sta::max_capacitance_violation_count]
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $::standard_types && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict set result cells $total
  foreach flavour {SL L R} {
    dict set result share_$flavour [expr {100.0 * [dict get $counts $flavour] / $total}]
  }
  dict set result leakage [cell_leakage]
  lassign [sta::design_power $::typical] internal switching design_leakage design_total
  dict set result design_leakage [expr {$design_leakage * 1e6}]
  dict set result power [expr {$design_total * 1e3}]
  return $result
}

set before [figures]
set setup_floor [dict get $before setup]
set hold_floor [dict get $before hold]
progress "before recovery $before"

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# CANDIDATES
# Clock buffers, clock gates and the trunk's cells drive the clock network
# and stay as built, as do dont_touch cells.
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin [$iterm getName]]
    }
  }
  return $pins
}

# A register's setup time follows its flavour, so its data inputs count
# beside its outputs.
proc timed_pins {inst} {
  set pins [output_pins $inst]
  if {[[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        lappend pins [sta::find_pin [$iterm getName]]
      }
    }
  }
  return $pins
}

proc cell_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc hold_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A register's clock pin load differs by flavour, so a swap moves the clock
# arrival of every sink on each clock net from the root to that register.
# These are the register's clock neighbours. Port delays count from a
# register chosen as reference, whose clock arrival moves every port path,
# so its clock neighbours keep their flavour.
proc clock_neighbours {inst} {
  set names [dict create]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      dict set names [[$iterm getInst] getName] 1
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $names]
}

set constraints [file join $build 6_eco_constraints.sdc]
write_sdc $constraints
set channel [open $constraints]
set references [dict create]
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel]] {
  dict set references $pin 1
}
close $channel
file delete $constraints
set kept [dict create]
foreach pin [dict keys $references] {
  foreach name [clock_neighbours [[sta::sta_to_db_pin [get_pins $pin]] getInst]] {
    dict set kept $name 1
  }
}

# The cells between each data port and its first register, and those
# registers, keep their flavour and size, so that the arcs at the ports stay
# those of the routed block: the level above and its views were closed on
# them. Clocks, resets and the scan enable and mode are not data ports.
# Likewise for the cells that drive a macro's inputs. A tile's view times its
# inputs against a clock tree path that differs from the flat tree, so the
# recovery can't see what flat timing will: on the release build, swaps on
# the reset into tile 7 took flat setup at SS to -12.4 ps while the top's
# own timing kept +14.8 ps.
proc sequential_or_macro {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc port_cones {} {
  set names [dict create]
  set forward {}
  set backward {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[regexp {^(clk_|rst_|scan_en$|scan_mode$)} [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward $net
    }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
        lappend backward $net
      }
    }
  }
  set seen [dict create]
  while {[llength $forward] > 0} {
    set forward [lassign $forward net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      dict set names [$inst getName] 1
      if {[sequential_or_macro $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $backward] > 0} {
    set backward [lassign $backward net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      dict set names [$inst getName] 1
      if {[sequential_or_macro $inst]} continue
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {CLOCK POWER GROUND}} {
          lappend backward $input_net
        }
      }
    }
  }
  return [dict keys $names]
}

set port_cells [port_cones]
foreach name $port_cells {
  dict set kept $name 1
}
progress "[llength $port_cells] cells on port and macro input paths kept as built"

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $standard_types || [$inst isDoNotTouch] || [dict exists $kept [$inst getName]]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName]]} continue
  set clock_driver 0
  foreach pin [output_pins $inst] {
    if {[sta::is_clock $pin]} {
      set clock_driver 1
    }
  }
  if {!$clock_driver} {
    lappend candidates $inst
  }
}

# UNDO
# A swap that slipped past its own check, or one that shortened a path from
# outside it, is undone on every path that ends below its floor: a changed
# input load moves the delay of its driver, a slower driver of a side input
# raises the slew along the path, and a register moves the clock of its
# clock neighbours. The first round undoes the path's own cells, the next
# two also the loads of its nets, the clock neighbours of its cells and the
# fan-in of their other inputs, one level deep and then three. The fourth
# round undoes every swapped register and the last every swap. Slack is
# compared at the report's resolution of 0.01 ps.
array set original {}

# A cell's output slew is the worst over all its inputs, so the drivers of a
# path cell's other inputs count too, up to the given depth of fan-in.
proc changed_on_paths {path_ends depth} {
  set names [dict create]
  set fanin {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL"} continue
      set inst [$term getInst]
      dict set names [$inst getName] 1
      if {$depth == 0} continue
      lappend fanin $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            dict set names [[$load getInst] getName] 1
          }
        }
      }
      foreach name [clock_neighbours $inst] {
        dict set names $name 1
      }
    }
  }
  for {set level 0} {$level < $depth} {incr level} {
    set drivers {}
    foreach inst $fanin {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && ![dict exists $names [[$driver getInst] getName]]} {
            dict set names [[$driver getInst] getName] 1
            lappend drivers [$driver getInst]
          }
        }
      }
    }
    set fanin $drivers
  }
  return [dict keys $names]
}

# The paths are turned into cell names at once, because the next worst
# slack invalidates them.
proc restore_floors {} {
  foreach round {1 2 3 4 5} {
    set depth [lindex {0 1 3 3 3} [expr {$round - 1}]]
    set paths 0
    set names {}
    if {[worst_setup] < $::setup_floor - 0.005} {
      scan_enable_low 1
      set ends [find_timing_paths -path_delay max -corner SS \
        -slack_max [expr {$::setup_floor - 0.005}] -group_path_count 100000 -endpoint_path_count 1]
      incr paths [llength $ends]
      lappend names {*}[changed_on_paths $ends $depth]
      scan_enable_low 0
    }
    if {[worst_hold] < $::hold_floor - 0.005} {
      set ends [find_timing_paths -path_delay min -corner FF \
        -slack_max [expr {$::hold_floor - 0.005}] -group_path_count 100000 -endpoint_path_count 1]
      incr paths [llength $ends]
      lappend names {*}[changed_on_paths $ends $depth]
    }
    if {$paths == 0} {
      break
    }
    if {$round == 4} {
      set names {}
      foreach name [array names ::original] {
        if {[[[$::block findInst $name] getMaster] isSequential]} {
          lappend names $name
        }
      }
    } elseif {$round == 5} {
      set names [array names ::original]
    }
    set count 0
    foreach name $names {
      if {![info exists ::original($name)]} continue
      set inst [$::block findInst $name]
      if {$::original($name) ne [[$inst getMaster] getName]} {
        $inst swapMaster [$::db findMaster $::original($name)]
        incr count
      }
      unset ::original($name)
    }
    progress "Vt recovery: $paths paths below the floors, $count cells put back"
  }
}

# SETUP FIX
# A routed block that misses setup in function first takes faster flavours
# (RVT to LVT to SLVT) on the cells of its failing paths, the port and macro
# cones included. The flavours share one layout, so no wire moves. Clock
# cells keep theirs. A swap stays only where the worst path through the cell
# gains and hold at FF stays at or above its figure before the fix, and a
# register's swap also only where the worst setup does not fall, since its
# flavour moves its clock neighbours. The recovery below then holds the new
# figures.
proc faster_flavours {step setup_target hold_target} {
  set swaps {}
  set tried [dict create]
  foreach round {1 2 3 4 5 6} {
    scan_enable_low 1
    set ends [find_timing_paths -path_delay max -corner SS -slack_max $setup_target \
      -group_path_count 50 -endpoint_path_count 1]
    set cells {}
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} continue
        set inst [$term getInst]
        set name [$inst getName]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set master [$inst getMaster]
        if {[$master getType] ni $::standard_types || [$inst isDoNotTouch]} continue
        if {![regexp {_ASAP7_75t_(L|R)$} [$master getName]]} continue
        set clock_driver 0
        foreach output [output_pins $inst] {
          if {[sta::is_clock $output]} {
            set clock_driver 1
          }
        }
        if {!$clock_driver} {
          lappend cells $inst
        }
      }
    }
    scan_enable_low 0
    if {![llength $ends] || ![llength $cells]} break
    foreach inst $cells {
      set master [$inst getMaster]
      regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base flavour
      set pins [timed_pins $inst]
      set register [$master isSequential]
      scan_enable_low 1
      set slack [cell_slack $pins]
      scan_enable_low 0
      if {$register} {
        set worst [worst_setup]
      }
      foreach target [expr {$flavour eq "R" ? {L SL} : {SL}}] {
        $inst swapMaster [$::db findMaster $base$target]
        scan_enable_low 1
        set gained [expr {[cell_slack $pins] > $slack + 0.005}]
        scan_enable_low 0
        if {$gained && $register} {
          set gained [expr {[worst_setup] >= $worst - 0.005}]
        }
        if {$gained && [worst_hold] >= $hold_target - 0.005} {
          lappend swaps [list [$inst getName] [$master getName] $base$target]
          break
        }
        $inst swapMaster $master
      }
    }
    progress "$step round $round: [llength $ends] failing endpoints, [llength $swaps] cells swapped so far, worst setup [format %.2f [worst_setup]] ps"
  }
  return $swaps
}

# A cell on a path below the hold floor takes a slower flavour only where
# the worst hold path through it gains and the worst setup stays at or
# above its floor. Registers keep theirs, since a register's flavour moves
# its clock neighbours.
proc slower_flavours {step hold_target setup_target} {
  set swaps {}
  set tried [dict create]
  foreach round {1 2 3 4 5 6} {
    set ends [find_timing_paths -path_delay min -corner FF -slack_max $hold_target \
      -group_path_count 50 -endpoint_path_count 1]
    set cells {}
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} continue
        set inst [$term getInst]
        set name [$inst getName]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set master [$inst getMaster]
        if {[$master getType] ni $::standard_types || [$inst isDoNotTouch] || [$master isSequential]} continue
        if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]]} continue
        set clock_driver 0
        foreach output [output_pins $inst] {
          if {[sta::is_clock $output]} {
            set clock_driver 1
          }
        }
        if {!$clock_driver} {
          lappend cells $inst
        }
      }
    }
    if {![llength $ends] || ![llength $cells]} break
    foreach inst $cells {
      set master [$inst getMaster]
      regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base flavour
      set pins [output_pins $inst]
      sta::arrivals_invalid
      set slack [hold_slack $pins]
      foreach target [expr {$flavour eq "SL" ? {L R} : {R}}] {
        $inst swapMaster [$::db findMaster $base$target]
        sta::arrivals_invalid
        if {[hold_slack $pins] > $slack + 0.005 && [worst_setup] >= $setup_target - 0.005} {
          lappend swaps [list [$inst getName] [$master getName] $base$target]
          break
        }
        $inst swapMaster $master
      }
    }
    progress "$step round $round: [llength $ends] failing endpoints, [llength $swaps] cells swapped so far, worst hold [format %.2f [worst_hold]] ps"
  }
  return $swaps
}

# The scan enable tree keeps its sizes, as the clock tree does. Each of its
# leaf nets reaches about 40 SE pins beside the rails, and at the top the
# router left 69 violations on 170 such nets routed again, none of them
# cleared in its last passes.
proc scan_enable_tree {} {
  set names [dict create]
  set port [$::block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return $names
  }
  set nets [list [$port getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $names [$inst getName]]} continue
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      dict set names [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $names
}

set scan_enable_cells [scan_enable_tree]

# DRIVE
# Where the flavours leave a path short, each of its cells is tried one
# drive larger in its flavour, kept under the same checks, and the worst
# setup must not fall, since the larger input load slows the cell's driver
# on its other paths. A larger cell needs room, so it is placed and its nets
# are routed again below with every other cell locked and every other net
# fixed. Cells on clock or dont_touch nets and the scan enable tree keep
# their sizes.
#
# The fix adds no buffer. A buffer changes the connections of a net, and
# this session then times the net without its extracted wires: on the tile,
# nine buffers tried and taken out again left the worst setup at a false
# 21.6 ps against 6.6 ps. A path that flavours and drive can't close fails
# the stage.
set dont_use_masters [lmap cell [get_lib_cells -quiet {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}] {get_name $cell}]

proc larger_master {master} {
  set name [$master getName]
  set best NULL
  if {[regexp {^([A-Z0-9]+)x[0-9]+f?(_ASAP7_75t_(SL|L|R))$} $name -> family suffix]} {
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set best_area 0
    foreach lib [$::db getLibs] {
      foreach other [$lib getMasters] {
        if {![regexp "^${family}x\[0-9\]+f?${suffix}\$" [$other getName]]} continue
        if {[$other getName] in $::dont_use_masters} continue
        set other_area [expr {[$other getWidth] * [$other getHeight]}]
        if {$other_area <= $area || ($best_area > 0 && $other_area >= $best_area)} continue
        if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
        set best $other
        set best_area $other_area
      }
    }
  }
  return $best
}

proc resizable {inst} {
  if {[dict exists $::scan_enable_cells [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} {
      return 0
    }
  }
  return 1
}

proc larger_drives {step setup_target hold_target} {
  set changes {}
  set tried [dict create]
  foreach round {1 2 3 4} {
    if {[worst_setup] >= $setup_target} break
    scan_enable_low 1
    set ends [find_timing_paths -path_delay max -corner SS -slack_max $setup_target \
      -group_path_count 50 -endpoint_path_count 1]
    set cells {}
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} continue
        set inst [$term getInst]
        if {[dict exists $tried [$inst getName]]} continue
        dict set tried [$inst getName] 1
        if {[[$inst getMaster] getType] ni $::standard_types || [$inst isDoNotTouch]} continue
        if {![resizable $inst] || [larger_master [$inst getMaster]] eq "NULL"} continue
        lappend cells $inst
      }
    }
    scan_enable_low 0
    if {![llength $cells]} break
    foreach inst $cells {
      set master [$inst getMaster]
      set larger [larger_master $master]
      set pins [timed_pins $inst]
      scan_enable_low 1
      set slack [cell_slack $pins]
      scan_enable_low 0
      set worst [worst_setup]
      $inst swapMaster $larger
      scan_enable_low 1
      set gained [expr {[cell_slack $pins] > $slack + 0.005}]
      scan_enable_low 0
      if {$gained && [worst_setup] >= $worst - 0.005 && [worst_hold] >= $hold_target - 0.005} {
        lappend changes [list [$inst getName] [$master getName] [$larger getName]]
      } else {
        $inst swapMaster $master
      }
    }
    progress "$step round $round: [llength $changes] cells larger so far, worst setup [format %.2f [worst_setup]] ps"
  }
  return $changes
}

# ECO_SETUP_FIX=drive holds the flavours off, so that the larger drive and
# the route of its nets can be tried on a block that flavours alone close.
set fix_steps [expr {[info exists ::env(ECO_SETUP_FIX)] ? $::env(ECO_SETUP_FIX) : "flavour drive"}]

# ECO_SETUP_TARGET aims the fix above zero, so that it can be tried on a
# block that already meets setup, as the tile does.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0.0}]
set fix_swaps {}
set fix_resized {}
if {$setup_floor < $setup_target} {
  if {"flavour" in $fix_steps} {
    set fix_swaps [faster_flavours "setup fix" $setup_target $hold_floor]
  }
  if {"drive" in $fix_steps && [worst_setup] < $setup_target} {
    set fix_resized [larger_drives "setup fix, drive" $setup_target $hold_floor]
  }
  set fixed [figures]
  progress "after setup fix $fixed"
  set setup_floor [dict get $fixed setup]
  set hold_floor [dict get $fixed hold]
}

# VT RECOVERY
# Each cell in turn, from the most setup slack down, goes to RVT, or from
# SLVT to LVT where RVT costs too much, and keeps the new flavour only if
# the worst path through it stays at or above the setup floor. The flavours
# share one layout, so no wire changes.
scan_enable_low 1
set order {}
foreach inst $candidates {
  if {[regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} {
    lappend order [list $inst [cell_slack [timed_pins $inst]]]
  }
}
foreach entry [lsort -real -decreasing -index 1 $order] {
  lassign $entry inst slack
  if {$slack < $setup_floor} continue
  set master [$inst getMaster]
  regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base flavour
  set pins [timed_pins $inst]
  foreach target [expr {$flavour eq "SL" ? {R L} : {R}}] {
    $inst swapMaster [$db findMaster $base$target]
    if {[cell_slack $pins] >= $setup_floor} {
      set original([$inst getName]) [$master getName]
      break
    }
    $inst swapMaster $master
  }
}
scan_enable_low 0
restore_floors
progress "Vt recovery: [array size original] cells, leakage [format %.3f [cell_leakage]] uW"

# CHANGES
proc changes {} {
  set vt_swaps [dict create]
  set resized {}
  set added {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists ::master_before($name)]} {
      lappend added $name
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $::master_before($name) -> cell_before flavour_before]} continue
    regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> cell flavour
    if {$cell ne $cell_before} {
      lappend resized $name
    }
    if {$flavour ne $flavour_before} {
      dict incr vt_swaps "$flavour_before to $flavour"
    }
  }
  return [list $vt_swaps $resized $added]
}

lassign [changes] vt_swaps resized added
set moving [dict create]
foreach name [concat $resized $added] {
  dict set moving $name 1
}

# PLACEMENT AND ROUTE
# TOP_ROUTING_LAYER is the level's highest signal layer, M6 in the tile and M7
# at the top, and the global router keeps the changed nets below it.
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

set stage_threads [ord::thread_count]
source flow/scripts/eco_changes.tcl
set reroute [place_changed $moving]
route_changed 6_eco $build/6_eco.odb
set channel [open $build/reports/6_eco_nets.txt w]
puts $channel [join [lsort [dict keys $reroute]] "\n"]
close $channel

# Where no cell changed its size this session holds the final wires, and
# otherwise the router's sessions wrote them. A stage whose router failed
# writes its own, and fails.
if {[dict size $reroute] == 0 || $router_failed} {
  write_db $build/6_eco.odb
}

# FIGURES AFTER
# The new wires can take a path below its floor, also one that no change
# touched, by their coupling to its nets. A path below the setup floor then
# takes faster flavours on its cells, as in the setup fix, and one below the
# hold floor slower flavours on its combinational cells. Neither moves a
# wire, so the extraction still holds and the database is written again.
read_extracted $build/6_eco.odb $build/6_eco.spef
set floor_swaps {}
if {[dict size $reroute] > 0 && !$router_failed} {
  set hold_now [worst_hold]
  if {[worst_setup] < $setup_floor - 0.005} {
    lappend floor_swaps {*}[faster_flavours "setup after routing" [expr {$setup_floor - 0.005}] \
      [expr {min($hold_floor, $hold_now)}]]
  }
  set setup_now [worst_setup]
  if {[worst_hold] < $hold_floor - 0.005} {
    lappend floor_swaps {*}[slower_flavours "hold after routing" [expr {$hold_floor - 0.005}] \
      [expr {min($setup_floor, $setup_now)}]]
  }
  if {[llength $floor_swaps] > 0} {
    set script [list "read_db $build/6_eco.odb"]
    foreach swap $floor_swaps {
      lassign $swap name from to
      lappend script "\[\[ord::get_db_block\] findInst {$name}\] swapMaster \[\[ord::get_db\] findMaster $to\]"
    }
    lappend script "write_db $build/6_eco.odb"
    exec openroad -exit -no_init -threads 1 << [join $script "\n"] >@ stdout 2>@ stderr
  }
}
set after [figures]
progress "after recovery $after"

lassign [changes] vt_swaps resized added
set channel [open $build/reports/6_eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    puts $channel "$name new [[$inst getMaster] getName]"
  } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
    puts $channel "$name $master_before($name) [[$inst getMaster] getName]"
  }
}
close $channel

# REPORT
set lines [list [format "%-32s%12s%12s" "" before after]]
foreach {key title digits} {
  setup "setup SS, function (ps)" 2
  hold "hold FF, scan enable free (ps)" 2
  share_SL "SLVT share (%)" 1
  share_L "LVT share (%)" 1
  share_R "RVT share (%)" 1
  leakage "leakage TT, std cells (uW)" 3
  design_leakage "leakage TT, block (uW)" 3
  power "total power TT (mW)" 3
  slew_violations "slew violations" 0
  capacitance_violations "capacitance violations" 0
} {
  lappend lines [format "%-32s%12.${digits}f%12.${digits}f" $title [dict get $before $key] [dict get $after $key]]
}
lappend lines "" "standard cells: [dict get $after cells]"
if {[info exists fixed]} {
  lappend lines [format "setup fix: %d cells to a faster flavour, %d to a larger drive, setup %.2f ps and hold %.2f ps after it" \
    [llength $fix_swaps] [llength $fix_resized] [dict get $fixed setup] [dict get $fixed hold]]
  foreach change [concat $fix_swaps $fix_resized] {
    lappend lines "  [join $change { }]"
  }
} else {
  lappend lines "setup fix: not needed"
}
set swap_total 0
dict for {pair count} $vt_swaps {
  lappend lines "Vt swapped $pair: $count"
  incr swap_total $count
}
lappend lines "Vt swapped in all: $swap_total" "resized: [llength $resized]" "added: [llength $added]"
if {[dict size $reroute] > 0} {
  lappend lines "nets routed again: [dict size $reroute], $freed_count of them freed after the first pass" \
    "nets put back after global routing: $put_back, not exactly: $put_back_mismatches" \
    "nets fixed for the router: $fixed_count, rewritten by it: $router_rewritten, moved by it: $router_moved,\
      not restored exactly: $restore_mismatches" \
    "nets left without wires: $unrouted" "router violations: $violations" \
    "antenna violations: $antennas_before before, $antennas_after after"
  lappend lines "flavours changed after routing: [llength $floor_swaps]"
  foreach swap $floor_swaps {
    lappend lines "  [join $swap { }]"
  }
} else {
  lappend lines "nets routed again: none, so the router did not run"
}
lappend lines "runtime: [expr {[clock seconds] - $started}] s"

# VT REPORT
# The lines of scripts/vt_report.tcl for the routed database before recovery
# and then for the recovered one, in that order, as the hand-off's Vt report
# reads them.
set failures {}
set ::env(VT_LEVEL) $level
set ::env(VT_ENFORCE) 0
foreach {database when} [list $build/5_2_drt.odb "before recovery" $build/6_eco.odb "after recovery"] {
  set ::env(VT_DB) $database
  if {[catch {exec openroad -exit -no_init -threads 1 scripts/vt_report.tcl 2>@1} output]} {
    lappend failures "the Vt report of $database failed"
  }
  lappend lines "" "Vt report of [file tail $database], $when:"
  foreach line [split $output "\n"] {
    if {[regexp {^vt_report } $line]} {
      lappend lines $line
    }
  }
}

# VERDICT
if {$router_failed} {
  lappend failures "the router stopped ($router_error)"
} elseif {$violations > 0} {
  lappend failures "$violations router violations"
}
if {$unrouted > 0} {
  lappend failures "$unrouted nets left without wires"
}
if {$put_back_mismatches > 0} {
  lappend failures "$put_back_mismatches nets not put back exactly after global routing"
}
if {$router_moved > 0 || $restore_mismatches > 0} {
  lappend failures "$router_moved fixed nets moved by the router, $restore_mismatches not restored exactly"
}
if {$antennas_after > $antennas_before} {
  lappend failures "antenna violations rose from $antennas_before to $antennas_after"
}
if {[dict get $after setup] < 0.0} {
  lappend failures [format "setup %.2f ps, below zero" [dict get $after setup]]
} elseif {[dict get $after setup] < $setup_floor - 0.005} {
  lappend failures [format "setup %.2f ps, below %.2f ps before recovery" [dict get $after setup] $setup_floor]
}
if {[dict get $after hold] < $hold_floor - 0.005} {
  lappend failures [format "hold %.2f ps, below %.2f ps before recovery" [dict get $after hold] $hold_floor]
}
foreach key {slew_violations capacitance_violations} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend failures "[string map {_ " "} $key] rose from [dict get $before $key] to [dict get $after $key]"
  }
}
lappend lines "" [expr {[llength $failures] == 0 ? "eco: PASS" : "eco: FAIL ([join $failures {; }])"}]

# WRITE
set channel [open $build/reports/6_eco.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {[llength $failures] > 0} {
  exit 1
}
