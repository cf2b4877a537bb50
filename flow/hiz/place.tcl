read_db build/hiz/3_1_gplace.odb
source flow/scripts/load.tcl
source flow/scripts/mirror.tcl
read_sdc constraints/hiz_func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# SCAN ENABLE TREE
# The top's flops and clock gates hang below the port's second buffer, with
# about 480 ps left after the port budget. Repair would reach them through
# chains of load buffers up to 700 ps deep, so they are grouped by location
# instead: about 24 sinks under a leaf buffer at their centre, about eight
# leaves under a branch buffer. The die is twice as wide as high, so the sinks
# are cut into half as many bands by height as runs by x.
proc group_by_location {net_name group_size prefix} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set groups [expr {max(1, round(double([llength $sinks]) / $group_size))}]
  set bands [expr {max(1, round(sqrt($groups / 2.0)))}]
  set band_size [expr {int(ceil(double([llength $sinks]) / $bands))}]
  set run_size [expr {int(ceil(double($band_size) / ceil(double($groups) / $bands)))}]
  set sinks [lsort -real -index 2 $sinks]
  for {set band 0} {$band < $bands} {incr band} {
    set band_sinks [lsort -real -index 1 [lrange $sinks [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]]
    for {set run 0} {$run * $run_size < [llength $band_sinks]} {incr run} {
      set members [lrange $band_sinks [expr {$run * $run_size}] [expr {($run + 1) * $run_size - 1}]]
      set x 0.0
      set y 0.0
      foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set location [list [ord::dbu_to_microns [expr {round($x / [llength $members])}]] \
        [ord::dbu_to_microns [expr {round($y / [llength $members])}]]]
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [lmap member $members {lindex $member 0}] \
        -location $location -buffer_name ${prefix}_${band}_$run -net_name ${prefix}_net_${band}_$run
    }
  }
}

foreach inst [$block getInsts] {
  if {[string match core_scan_enable* [$inst getName]]} {
    set core_buffer $inst
  }
}
set core_enable [[[$core_buffer findITerm Y] getNet] getName]
group_by_location $core_enable 24 scan_enable_leaf
group_by_location $core_enable 8 scan_enable_branch

# The port's buffer becomes the root at the centre of the branches, and the
# port's net carries the enable there.
set x 0
set y 0
set branches 0
foreach iterm [[[$core_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] branch_x branch_y
    incr x $branch_x
    incr y $branch_y
    incr branches
  }
}
$core_buffer setLocation [expr {$x / $branches}] [expr {$y / $branches}]
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports

# TILE SCAN WIRES
# The tiles' scan inputs and outputs run up to 400 um from a west port to a
# tile's north edge. Repair buffered them every 100 um here, but later setup
# repair took out the repeaters east of x = 117 um, and tile 7's inputs
# arrived with 0.73 ns of slew after routing. Each wire gets repeaters of its
# own about every 60 um, up from the port into the band and east along it,
# and their nets are kept from repair. The repeaters of different wires are
# staggered along the band and over eight rows.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set repeater_pitch [expr {60 * $dbu}]
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set scan_wires {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hiz_tile"} continue
  set tile_top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[\d+\]$} $pin -> direction]} continue
    set port_side {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        set port_side $other
      }
    }
    lappend scan_wires [list "[$inst getName]/$pin" $direction $iterm $port_side]
  }
}
set band_y [expr {$tile_top + round(2.16 * $dbu) + 2 * $row_height}]
set band_y [expr {$band_y - ($band_y - [[$block getCoreArea] yMin]) % $row_height}]

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set wire_index 0
set kept_nets {}
foreach wire [lsort -dictionary -index 0 $scan_wires] {
  lassign $wire wire_name direction tile_iterm port_iterm
  lassign [box_centre [[$port_iterm getInst] getBBox]] port_x port_y
  lassign [box_centre [$tile_iterm getBBox]] tile_x tile_y
  set wire_y [expr {$band_y + ($wire_index % 8) * $row_height}]

  # Points along the path, from the port's buffer to the tile pin
  set legs [list [list $port_x $port_y $port_x $wire_y] [list $port_x $wire_y $tile_x $wire_y] \
    [list $tile_x $wire_y $tile_x $tile_y]]
  set length 0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set points {}
  set distance [expr {$repeater_pitch / 2 + ($wire_index % 16) * $repeater_pitch / 16}]
  while {$distance < $length - $repeater_pitch / 4} {
    set travelled 0
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set leg_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $travelled + $leg_length} {
        set fraction [expr {$leg_length ? double($distance - $travelled) / $leg_length : 0.0}]
        lappend points [list [ord::dbu_to_microns [expr {round($x0 + ($x1 - $x0) * $fraction)}]] \
          [ord::dbu_to_microns [expr {round($y0 + ($y1 - $y0) * $fraction)}]]]
        break
      }
      incr travelled $leg_length
    }
    incr distance $repeater_pitch
  }

  # Repeaters are inserted from the load back to the driver. The net next to
  # the port's buffer stays free for hold repair.
  if {$direction eq "in"} {
    set points [lreverse $points]
    set load $tile_iterm
  } else {
    set load $port_iterm
  }
  set name tile_scan_${direction}_[incr wire_index]
  set count 0
  foreach point $points {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta_pin $load] -location $point \
      -buffer_name ${name}_repeater -net_name ${name}_repeater_net
    set net [$load getNet]
    if {$direction eq "in" || $count > 0} {
      lappend kept_nets $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set load [[$iterm getInst] findITerm A]
      }
    }
    incr count
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "tile scan wires: [llength $scan_wires] wires, [llength $kept_nets] nets kept from repair"
detailed_placement
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The tiles' chains are fixed, and repair may size their buffers but not split
# their nets. Other long wires get a repeater each 100 um.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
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
