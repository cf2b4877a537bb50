set ::env(FLOW_CORNERS) "SS FF TT"
read_db build/hiz/6_eco.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]
set stage_threads [ord::thread_count]
set ::clock_tree_built 1
read_sdc constraints/hiz_func.sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports

proc progress {text} {
  puts "eco1: $text, [expr {[clock seconds] - $::started}] s"
}

# Escaped names in the database carry a backslash before each bracket.
proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco1: no net $name in the start database"
  }
  return $net
}

# A new register is named as the start database names its siblings.
set escaped_names 0
foreach inst [$block getInsts] {
  if {[string first "\\\[" [$inst getName]] >= 0} {
    set escaped_names 1
    break
  }
}
proc db_name {name} {
  expr {$::escaped_names ? [string map {[ \\[ ] \\]} $name] : $name}
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco1: no cell $name in the start database"
  }
  return $inst
}

# FIGURES
source flow/hiz/eco1_figures.tcl

foreach corner {SS FF TT} {
  read_spef -corner $corner build/hiz/6_eco.spef
}
set before [figures]
progress "start $before"

# INCREMENTAL GLOBAL ROUTE
# Started before any change, so that the router sees every change that follows.
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

# LOGIC PATCH
# scripts/eco_patch.py compares the release's synthesized netlist with the
# patched one and lists the cells to add and the nets and pins to connect.
set channel [open $build/start_nets.txt w]
foreach net [$block getNets] {
  puts $channel [plain [$net getName]]
}
close $channel
set platform_lef $platform/lef
set liberty $platform/lib/NLDM
exec python3 scripts/eco_patch.py build/hiz/1_synth.v $build/1_synth.v $build/start_nets.txt $build/patch.txt \
  --lef $platform_lef/asap7sc7p5t_28_R_1x_220121a.lef $platform_lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_lef/asap7sc7p5t_28_SL_1x_220121a.lef {*}$::env(MACRO_LEFS) \
  --liberty $liberty/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz $liberty/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz \
    $liberty/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $liberty/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
  >@ stdout 2>@ stderr

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# New cells start at RVT, the slowest flavour, and new registers are scan
# flops as in the flow's scan replacement.
proc slowest {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_\w+$} $master -> drive]} {
    return SDFHx${drive}_ASAP7_75t_R
  }
  regsub {_ASAP7_75t_(SL|L|R)$} $master {_ASAP7_75t_R}
}

set new_nets [dict create]
proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

# A net whose only load is a buffer carries its signal on through it, so a
# new load joins after the buffer and the buffer keeps driving the old wire.
# An input port's net goes on through its hold and input buffers, so that no
# port meets logic directly.
proc through_buffers {net} {
  while 1 {
    set drives_port 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        set drives_port 1
      }
    }
    if {$drives_port} break
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

set ties 0
proc source_net {kind args} {
  global block db ties
  switch $kind {
    net {
      return [through_buffers [find_net [lindex $args 0]]]
    }
    pin {
      lassign $args name pin
      set iterm [[find_inst $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "eco1_[plain $name]_$pin"]
      }
      return [through_buffers [$iterm getNet]]
    }
    new {
      return [new_net [lindex $args 0]]
    }
    constant {
      set tie [odb::dbInst_create $block [$db findMaster [lindex $args 0]x1_ASAP7_75t_R] eco1_tie_[incr ties]]
      set net [odb::dbNet_create $block eco1_tie_${ties}_net]
      [$tie findITerm [expr {[lindex $args 0] eq "TIEHI" ? "H" : "L"}]] connect $net
      return $net
    }
    clock_of {
      return [[[find_inst [lindex $args 0]] findITerm CLK] getNet]
    }
  }
  error "eco1: unknown source $kind"
}

set patch [open $build/patch.txt]
set lines [split [string trim [read $patch]] "\n"]
close $patch

set touched [dict create]
set redriven_nets [dict create]
set removal_candidates {}
set removed {}
set added_registers {}
set scan_siblings [dict create]
foreach line $lines {
  set fields [lassign $line action]
  switch $action {
    redrive {
      # Buffers that repair put between the named net and its driver stay, and
      # the net ahead of them is driven instead, so its loads keep their drive.
      set net [find_net [lindex $fields 0]]
      while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
      }
      dict set redriven_nets [lindex $fields 0] $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend removal_candidates [[$iterm getInst] getName]
          $iterm disconnect
        }
      }
      dict set touched [$net getName] 1
    }
    register {
      lassign $fields name master
      odb::dbInst_create $block [$db findMaster [slowest $master]] [db_name $name]
      lappend added_registers [db_name $name]
    }
    cell {
      lassign $fields name master
      odb::dbInst_create $block [$db findMaster [slowest $master]] $name
    }
    output {
      lassign $fields name pin net_name
      if {[dict exists $redriven_nets $net_name]} {
        set net [dict get $redriven_nets $net_name]
      } else {
        set net [new_net $net_name]
      }
      [[find_inst $name] findITerm $pin] connect $net
    }
    input {
      set kinds [lassign $fields name pin kind]
      set net [source_net $kind {*}$kinds]
      [[find_inst $name] findITerm $pin] connect $net
      if {$kind eq "clock_of"} {
        dict set scan_siblings [db_name $name] [lindex $kinds 0]
      }
    }
    connect {
      set kinds [lassign $fields name pin kind]
      set iterm [[find_inst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      dict set touched [$old getName] 1
      foreach other [$old getITerms] {
        if {[$other isOutputSignal]} {
          lappend removal_candidates [[$other getInst] getName]
        }
      }
      $iterm connect [source_net $kind {*}$kinds]
    }
  }
}

# SCAN ENABLE
foreach name $added_registers {
  set sibling [find_inst [dict get $scan_siblings $name]]
  [[$block findInst $name] findITerm SE] connect [[$sibling findITerm SE] getNet]
}

# SWEEP
# A cell whose outputs reach nothing goes, and so, in turn, may its drivers.
# Registers, clock gates, macros and physical cells stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ni $::standard_types || [$master isSequential]} {
    return 0
  }
  if {[regexp {^(ICG|TAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set removed {}
while {[llength $removal_candidates] > 0} {
  set inst [$block findInst [lindex $removal_candidates 0]]
  set removal_candidates [lrange $removal_candidates 1 end]
  if {$inst eq "NULL" || ![removable $inst]} continue
  set inputs [dict create]
  set outputs [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      dict set outputs [$net getName] 1
    } else {
      dict set inputs [$net getName] 1
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach name [dict keys $outputs] {
    dict unset touched $name
    odb::dbNet_destroy [$block findNet $name]
  }
  foreach name [dict keys $inputs] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      dict unset touched $name
      odb::dbNet_destroy $net
      continue
    }
    dict set touched $name 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend removal_candidates [[$iterm getInst] getName]
      }
    }
  }
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added [$inst getName]
  }
}
progress "patch: [llength $added] cells added, [llength $removed] removed, [dict size $touched] start nets touched"

# PLACEMENT
# Each new cell starts at the centre of the placed cells that it connects,
# and the legalizer then finds it a free site with every start cell locked.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed_new [dict create]
foreach pass {1 2 3 4} {
  foreach name $added {
    if {[dict exists $placed_new $name]} continue
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $start_cells [$neighbour getName]] || [dict exists $placed_new [$neighbour getName]]} {
          lassign [centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new $name 1
  }
}
foreach name $added {
  if {![dict exists $placed_new $name]} {
    error "eco1: $name connects to no placed cell"
  }
}


# SCAN CHAINS
# Each new register joins the chain right after its sibling on the same
# clock, so the two clk_apb registers go into chain 39 and the two clk_core
# registers into their siblings' chain. Two flops with inverting outputs
# keep each chain's polarity.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [chain_next $output] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# The clk_core registers follow each other after the first one's sibling.
set chain_after [dict create]
foreach name $added_registers {
  set sibling [dict get $scan_siblings $name]
  dict set chain_after $name $sibling
}
set core_registers {}
foreach name [lsort $added_registers] {
  if {[string match u_apb.u_core.* $name]} {
    lappend core_registers $name
  }
}
if {[llength $core_registers] > 1} {
  set first [lindex $core_registers 0]
  foreach name [lrange $core_registers 1 end] {
    dict set chain_after $name $first
    set first $name
  }
}
set scan_nets [dict create]
set stitch_order {}
foreach name [lsort $added_registers] {
  if {$name in [lrange $core_registers 1 end]} continue
  lappend stitch_order $name
}
foreach name [lrange $core_registers 1 end] {
  lappend stitch_order $name
}
foreach name $stitch_order {
  set flop [$block findInst $name]
  set previous [find_inst [dict get $chain_after $name]]
  set previous_net [[$previous findITerm QN] getNet]
  set next [chain_next $previous_net]
  if {$next eq ""} {
    error "eco1: no chain continues after [dict get $chain_after $name]"
  }
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $previous_net
  dict set scan_nets [$previous_net getName] 1
  dict set scan_nets [[[$flop findITerm QN] getNet] getName] 1
  progress "scan: $name after [dict get $chain_after $name]"
}

# CONSTRAINTS AGAIN
# The crossing constraints collect their registers when the SDC is read, so
# it is read again now that the new registers exist.
read_sdc constraints/hiz_func.sdc
set_propagated_clock [all_clocks]

# DRIVES
# Synthesis sized the new cells for no wire, and CULL_OFF crosses the result
# stage to the codes of all eight tiles and to the counter. Each net that a
# new cell drives is repaired for slew, capacitance and length with
# placement parasitics, so that buffers and drives follow its wires. Wires
# of up to 160 um, against the flow's 100, stay whole, which keeps the new
# cells inside the ECO's 250. Every start cell keeps its size.
estimate_parasitics -placement
set max_wire [sta::distance_ui_sta 160]

proc new_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}

set repaired_before [llength [$block getInsts]]

# A start net that gained new loads far from its driver gives them a buffer
# beside the driver, so that the start cell keeps its size and its old loads
# their slew.
set far_slew 180.0
set isolated 0
set start_driven [dict create]
dict for {name inst} [new_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $start_cells [[$driver getInst] getName]]} continue
    dict lappend start_driven [$net getName] [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
  }
}
dict for {name loads} $start_driven {
  set slew 0.0
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew < $far_slew} continue
  set box [[[$block findNet $name] getFirstOutput] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set unit [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::find_net $name] -load_pins $loads \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] -buffer_name eco1_far -net_name eco1_far_net
  incr isolated
}
estimate_parasitics -placement

set driven {}
dict for {name inst} [new_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isSpecial]} {
      lappend driven [$net getName]
    }
  }
}
foreach name [lsort -unique $driven] {
  rsz::repair_net_cmd [sta::find_net $name] $max_wire 20 20
}
dict for {name inst} [new_cells] {
  set master [[$inst getMaster] getName]
  set slowest [regsub {_ASAP7_75t_(SL|L)$} $master {_ASAP7_75t_R}]
  if {$slowest ne $master} {
    $inst swapMaster [$db findMaster $slowest]
  }
}
estimate_parasitics -placement
progress "drives: $isolated start nets with a buffer for far new loads, [llength [lsort -unique $driven]] new nets\
  repaired, [expr {[llength [$block getInsts]] - $repaired_before}] buffers added"

# SETUP BEFORE ROUTING
# A path through new cells with less than the margin at SS takes the next
# drive of a new cell whose output is slow, else its next faster flavour.
# The margin covers the detour that the legalizer and the router add.
set drives [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(\w+?)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive vt]} {
      dict lappend drives $base,$vt [list $drive [$master getName]]
    }
  }
}

proc larger {master} {
  if {![regexp {^(\w+?)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> base drive vt]} {
    return ""
  }
  foreach option [lsort -integer -index 0 [dict get $::drives $base,$vt]] {
    if {[lindex $option 0] > $drive} {
      return [lindex $option 1]
    }
  }
  return ""
}

proc faster {master} {
  set next [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L}]
  if {$next eq $master} {
    set next [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]
  }
  expr {$next eq $master ? "" : $next}
}

proc new_cells_on {path_ends} {
  set cells [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL"} continue
      set inst [$term getInst]
      if {![dict exists $::start_cells [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

# Paths are searched through the new cells' outputs and to the new registers'
# data pins alone, since with placement parasitics many start paths lie
# inside the margins too.
proc new_pins {direction} {
  set pins {}
  dict for {name inst} [new_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$direction eq "output" && [$iterm isOutputSignal]
          || $direction eq "data" && [[$inst getMaster] isSequential] && $pin_name in {D SI SE}} {
        lappend pins [sta::find_pin "$name/$pin_name"]
      }
    }
  }
  return $pins
}

proc output_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}

set setup_margin 20.0
set slow_output 60.0
set upsized 0
set early_swaps 0
foreach round {1 2 3 4 5 6 7 8} {
  set_case_analysis 0 [get_ports scan_en]
  sta::arrivals_invalid
  set ends [find_timing_paths -path_delay max -corner SS -through [new_pins output] -slack_max $setup_margin \
    -group_path_count 200 -endpoint_path_count 1]
  set cells [new_cells_on $ends]
  unset_case_analysis [get_ports scan_en]
  set changes 0
  dict for {name inst} $cells {
    set master [[$inst getMaster] getName]
    set next [larger $master]
    if {$next eq "" || [output_slew $inst] < $slow_output} {
      set next [faster $master]
      if {$next ne ""} {
        incr early_swaps
      }
    } else {
      incr upsized
    }
    if {$next ne ""} {
      $inst swapMaster [$db findMaster $next]
      incr changes
    }
  }
  estimate_parasitics -placement
  progress "setup round $round: [llength $ends] endpoints under the margin, $upsized upsized, $early_swaps faster"
  if {$changes == 0} break
}

# HOLD BEFORE ROUTING
# A path through new cells with less than the margin at FF, with the scan
# enable free, gets a hold buffer ahead of its endpoint. The new scan flops'
# inputs come straight from their siblings' outputs.
set hold_margin 10.0
set hold_cells [get_lib_cells */HB1xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
set hold_buffers 0
foreach round {1 2 3 4 5 6} {
  sta::arrivals_invalid
  # A search frees the paths of the one before it.
  set pins [dict create]
  set found 0
  foreach {option targets} [list -through [new_pins output] -to [new_pins data]] {
    set ends [find_timing_paths -path_delay min -corner FF $option $targets -slack_max $hold_margin \
      -group_path_count 200 -endpoint_path_count 1]
    incr found [llength $ends]
    foreach path_end $ends {
      dict set pins [get_full_name [$path_end pin]] [$path_end pin]
    }
  }
  set pins [dict values $pins]
  foreach pin $pins {
    lassign [centre [[sta::sta_to_db_pin $pin] getInst]] x y
    set unit [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] -buffer_name eco1_hold -net_name eco1_hold_net
    incr hold_buffers
  }
  estimate_parasitics -placement
  progress "hold round $round: $found paths under the margin to [llength $pins] endpoints, $hold_buffers buffers"
  if {[llength $pins] == 0} break
}
set_dont_use $hold_cells

# LEGAL PLACEMENT
# Every new cell, buffers included, is legalized with every start cell
# locked. Touched start nets and the chains' changed links are routed again
# with the new cells' nets.
source flow/scripts/eco_changes.tcl
set moving [dict create]
foreach name [dict keys [new_cells]] {
  dict set moving $name 1
}
set reroute [place_changed $moving]
foreach name [concat [dict keys $touched] [dict keys $scan_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: net $name is gone"
  }
  dict set reroute $name $net
}

# START WIRES UNDER NEW CELLS
# The router keeps every fixed wire as it is and does not hold it against a
# cell placed over it, so a start net with a wire inside a new cell's box, on
# a layer that the cell's own shapes use (M1, and M2 in the flops), is routed
# again as well. Sign-off's LVS found such shorts on a first build.
source flow/scripts/wires.tcl
proc wire_in_cell {steps box cell_layers} {
  lassign $box left bottom right top
  set layers [dict create]
  set layer ""
  set last {}
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        set layer [[lindex $step 1] getName]
        set last {}
      }
      short - vwire {
        set layer [[lindex $step 2] getName]
        set last {}
      }
      junction {
        set id [lindex $step 1]
        set layer [expr {[dict exists $layers $id] ? [dict get $layers $id] : ""}]
        set last {}
      }
      point - point_ext {
        lassign $step kind id x y
        if {$last eq ""} {
          set last [list $x $y]
        }
        lassign $last x0 y0
        if {$layer in $cell_layers && min($x0, $x) <= $right && max($x0, $x) >= $left
            && min($y0, $y) <= $top && max($y0, $y) >= $bottom} {
          return 1
        }
        dict set layers $id $layer
        set last [list $x $y]
      }
      via - tech_via {
        set via [lindex $step 2]
        set bottom_layer [[$via getBottomLayer] getName]
        set top_layer [[$via getTopLayer] getName]
        if {($bottom_layer in $cell_layers || $top_layer in $cell_layers) && $last ne ""} {
          lassign $last x y
          if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
          }
        }
        set layer [expr {$layer eq $bottom_layer ? $top_layer : $bottom_layer}]
      }
      rect {
        lassign $step kind x1 y1 x2 y2
        if {$layer in $cell_layers && $last ne ""} {
          lassign $last x y
          if {$x + $x1 <= $right && $x + $x2 >= $left && $y + $y1 <= $top && $y + $y2 >= $bottom} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set master_layers [dict create]
set new_boxes {}
foreach name [dict keys $moving] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![dict exists $master_layers [$master getName]]} {
    set layers {}
    foreach shape [$master getObstructions] {
      lappend layers [[$shape getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    dict set master_layers [$master getName] [lsort -unique [lsearch -all -inline -regexp $layers {^M[0-9]$}]]
  }
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $master_layers [$master getName]]]
}
set under_new 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $reroute [$net getName]]} continue
  set steps [wire_steps $wire]
  set bounds [wire_box $steps]
  if {$bounds eq ""} continue
  lassign $bounds wire_left wire_bottom wire_right wire_top
  foreach box $new_boxes {
    lassign $box left bottom right top cell_layers
    if {$wire_left > $right || $wire_right < $left || $wire_bottom > $top || $wire_top < $bottom} continue
    if {[wire_in_cell $steps [lrange $box 0 3] $cell_layers]} {
      dict set reroute [$net getName] $net
      incr under_new
      break
    }
  }
}
progress "$under_new start nets with a wire under a new cell routed again"

# CHAIN REPORT
# Each top chain walked from its scan input buffer to its scan output buffer.
proc chain_flops {port} {
  global block
  set net [[[$block findInst scan_in_buffer_$port] findITerm Y] getNet]
  set flops {}
  while 1 {
    set next [chain_next $net]
    if {$next eq ""} {
      error "eco1: chain $port ends after [llength $flops] flops"
    }
    set inst [$next getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return $flops
    }
    if {[[$next getMTerm] getName] ne "SI"} {
      set net [[$inst findITerm Y] getNet]
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

set chain_report [open $build/reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-8s %6s %7s  %-50s %s" chain clock flops parity first last]
set chain_order [dict create]
foreach port {32 33 34 35 36 37 38 39} {
  set order [chain_flops $port]
  dict set chain_order $port $order
  set clock [expr {$port == 39 ? "clk_apb" : "clk_core"}]
  puts $chain_report [format "%-6d %-8s %6d %7d  %-50s %s" $port $clock [llength $order] [expr {[llength $order] % 2}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
dict for {port order} $chain_order {
  puts $chain_report "chain $port: [lmap flop $order {$flop getName}]"
}
close $chain_report

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set resized {}
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $start_cells $name]} {
    lappend resized $name
  }
}
progress "[llength $added] cells added, [llength $resized] start cells resized"

# ROUTE
route_changed 6_eco $build/6_eco.odb
set channel [open $build/reports/6_eco_nets.txt w]
puts $channel [join [lsort [dict keys $reroute]] "\n"]
close $channel
if {$router_failed} {
  write_db $build/6_eco.odb
}

# TIMING AFTER ROUTING
# A session of its own reads the routed database, extracts it, gives new
# cells on paths that miss setup a faster flavour, and writes the figures
# and the worst paths. This session's timer has seen every edit and the
# router's sessions have changed the wires since.
set channel [open $build/new_cells.txt w]
puts $channel [join [lsort [dict keys $moving]] "\n"]
close $channel
set after $before
set swaps 0
set start_swaps 0
if {!$router_failed} {
  set ::env(ECO1_ROUTED) $build/6_eco.odb
  set ::env(ECO1_HOLD_FLOOR) [dict get $before hold]
  if {[catch {exec openroad -exit -no_init -threads $stage_threads flow/hiz/eco1_timing.tcl 2>@1} timing_log]
      || ![regexp {eco1_timing: after ([^\n]*)} $timing_log -> after]
      || ![regexp {eco1_timing: swaps (\d+) start (\d+)} $timing_log -> swaps start_swaps]} {
    puts $timing_log
    error "eco1: no figures from the timing session"
  }
  puts $timing_log
}
progress "after $after"

# REPORT
set lines {}
lappend lines [format "%-28s %12s %12s" figure start eco]
foreach {key title} {setup "setup SS (ps)" hold "hold FF (ps)" cells "cells" leakage_uw "leakage TT (uW)"
                     slew_violations "slew violations" capacitance_violations "capacitance violations"} {
  lappend lines [format "%-28s %12s %12s" $title [dict get $before $key] [dict get $after $key]]
}
lappend lines "cells added: [llength $added]"
lappend lines "cells removed: [llength $removed]"
lappend lines "start cells resized: [llength $resized], and $start_swaps to a faster flavour after routing"
lappend lines "new cells sized up before routing: $upsized"
lappend lines "new cells to a faster flavour: $early_swaps before routing, $swaps after"
lappend lines "hold buffers: $hold_buffers"
lappend lines "nets rerouted: [dict size $reroute]"
lappend lines "router: $violations violations, $unrouted nets without wires, $router_moved fixed nets moved,\
  $restore_mismatches not restored, $put_back nets put back after global routing ($put_back_mismatches not exactly)"
lappend lines "antennas: $antennas_before before, $antennas_after after"
lappend lines "runtime: [expr {[clock seconds] - $started}] s"
set channel [open $build/reports/6_eco.txt w]
puts $channel [join $lines "\n"]
puts $channel "\nadded:"
foreach name [lsort $added] {
  puts $channel "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $channel "\nremoved:"
foreach name [lsort $removed] {
  puts $channel "  $name [dict get $start_cells $name]"
}
close $channel
puts [join $lines "\n"]

# VERDICT
set failures {}
if {$router_failed} {
  lappend failures "the router failed ($router_error)"
}
if {$violations > 0 || $unrouted > 0} {
  lappend failures "$violations router violations, $unrouted nets without wires"
}
if {$router_moved > 0 || $restore_mismatches > 0 || $put_back_mismatches > 0} {
  lappend failures "fixed wires moved"
}
if {$antennas_after > $antennas_before} {
  lappend failures "antennas rose from $antennas_before to $antennas_after"
}
if {[dict get $after setup] < 0.0} {
  lappend failures "setup [dict get $after setup] ps"
}
if {[dict get $after hold] < 0.0} {
  lappend failures "hold [dict get $after hold] ps"
}
foreach key {slew_violations capacitance_violations} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend failures "$key rose from [dict get $before $key] to [dict get $after $key]"
  }
}
# A database that fails keeps its routing for the next look, since make
# deletes the stage's output.
if {[llength $failures] > 0} {
  if {!$router_failed} {
    file copy -force $build/6_eco.odb $build/6_eco_failed.odb
  }
  error "eco1: [join $failures {; }]"
}
