set lef $::env(READ_LEF)
set liberty $::env(READ_LIBERTY)
set corner $::env(READ_CORNER)
set out $::env(READ_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7/lef

file mkdir $out
set report [open $out/read.txt w]
set failures {}

proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {reason} {
  lappend ::failures $reason
  say "FAIL $reason"
}

# Bits without arcs are listed as ranges, highest first.
proc bit_ranges {bits} {
  set ranges {}
  set bits [lsort -integer -decreasing $bits]
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
      continue
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    set high $bit
    set low $bit
  }
  if {$high ne ""} {
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
  }
  return [join $ranges ,]
}

# Each path end's figure in ps, with its pin, smallest first.
proc path_figures {ends figure} {
  set values {}
  foreach path_end $ends {
    set pin [get_full_name [$path_end pin]]
    lappend values [list [expr {[$path_end $figure] * 1e12}] $pin]
  }
  return [lsort -real -index 0 $values]
}

foreach file [list $lef $liberty] {
  if {![file exists $file]} {
    puts "handoff_read: FAIL ($file is missing)"
    exit 1
  }
}

# KIT AND ABSTRACT
set kit_lefs [list $kit/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend kit_lefs $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file [concat $kit_lefs [list $lef]] {
  read_lef $file
  say "read [lindex [exec sha256sum $file] 0] $file"
}
read_liberty $liberty
say "read [lindex [exec sha256sum $liberty] 0] $liberty"

set master [[ord::get_db] findMaster hiz]
if {$master eq "NULL"} {
  puts "handoff_read: FAIL ($lef has no macro hiz)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
say ""
say [format "abstract hiz, class %s, %.3f x %.3f um" [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# PINS BY EDGE AND LAYER
set signal_pins 0
set groups [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set supply($name) $mterm
    continue
  }
  incr signal_pins
  set box [$mterm getBBox]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[$box xMin] == 0} {
    set edge W
    set along [$box yMin]
  } elseif {[$box xMax] == $width} {
    set edge E
    set along [$box yMin]
  } elseif {[$box yMax] == $height} {
    set edge N
    set along [$box xMin]
  } elseif {[$box yMin] == 0} {
    set edge S
    set along [$box xMin]
  } else {
    fail "$name is not on an edge of the abstract"
    continue
  }
  set key [list $edge [join [lsort -unique $layers] ,] [regsub {\[[0-9]+\]$} $name ""]]
  dict lappend groups $key $along
  if {$name eq "clk_core"} {
    set clock_location [format "%.3f, %.3f" [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
}
say "signal pins $signal_pins"
say [format "%-5s %-6s %-12s %6s  %s" edge layer pins count "from to (um along the edge)"]
foreach key [lsort -index 0 [lsort -index 2 [dict keys $groups]]] {
  lassign $key edge layer group
  set positions [lsort -integer [dict get $groups $key]]
  say [format "%-5s %-6s %-12s %6d  %.3f %.3f" $edge $layer $group [llength $positions] \
    [expr {double([lindex $positions 0]) / $dbu}] [expr {double([lindex $positions end]) / $dbu}]]
}
if {[info exists clock_location]} {
  say "clk_core at ($clock_location) um"
} else {
  fail "the abstract has no clk_core pin"
}

# SUPPLY PINS
foreach name [lsort [array names supply]] {
  set xs {}
  set layers {}
  foreach mpin [$supply($name) getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
      lappend xs [$shape xMin]
      set strap_width [expr {[$shape xMax] - [$shape xMin]}]
    }
  }
  set xs [lsort -integer $xs]
  set pitches {}
  for {set i 1} {$i < [llength $xs]} {incr i} {
    lappend pitches [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
  }
  set pitches [lsort -integer -unique $pitches]
  say [format "supply %s on %s, %d straps %.3f um wide, pitch %s um" $name [join [lsort -unique $layers] ,] \
    [llength $xs] [expr {double($strap_width) / $dbu}] \
    [join [lmap pitch $pitches {format %.3f [expr {double($pitch) / $dbu}]}] " to "]]
}
if {[array size supply] != 2} {
  fail "the abstract has [array size supply] supply pins, expected VDD and VSS"
}

# OBSTRUCTIONS
set blocked {}
set shapes [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $layer
  } else {
    dict incr shapes $layer
  }
}
say "blocked over the whole abstract: [join [lsort -unique $blocked] {, }]"
dict for {layer count} $shapes {
  if {$layer ni $blocked} {
    say "obstructions on $layer: $count shapes"
  }
}

# CHIP NETLIST
# One instance of the block with every signal pin on a chip port of its own.
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $direction]
  } else {
    dict set buses $name [list [list "" $direction]]
  }
}
set ports {}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [lindex $bits 0 1]
  set indices [lsort -integer [lsearch -all -inline -not [lmap bit $bits {lindex $bit 0}] ""]]
  if {[llength $indices] == 0} {
    lappend declarations "  $direction $base;"
  } else {
    if {[lindex $indices end] - [lindex $indices 0] + 1 != [llength $indices]} {
      fail "bus $base of the abstract has gaps"
    }
    lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
  }
  lappend ports $base
  lappend connections "    .$base\($base\)"
}
set verilog $out/chip.v
set channel [open $verilog w]
puts $channel "module chip ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  hiz u_hiz ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
read_verilog $verilog
link_design chip

# FLOORPLAN
# A die with 20 um around the block, and the block placed at its centre.
set margin [expr {20 * $dbu}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($width + 2 * $margin) / $dbu}] [expr {double($height + 2 * $margin) / $dbu}]] \
  -core_area [list 10 10 [expr {double($width + 2 * $margin) / $dbu - 10}] [expr {double($height + 2 * $margin) / $dbu - 10}]]
set block [ord::get_db_block]
set inst [$block findInst u_hiz]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
set placed [$inst getBBox]
set die [$block getDieArea]
say ""
say [format "placed u_hiz at (%.3f, %.3f) um, %s, in a die of %.3f x %.3f um" \
  [expr {double([$placed xMin]) / $dbu}] [expr {double([$placed yMin]) / $dbu}] [$inst getOrient] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {[$placed xMin] < [$die xMin] || [$placed yMin] < [$die yMin] || [$placed xMax] > [$die xMax] ||
    [$placed yMax] > [$die yMax]} {
  fail "the placed block leaves the die"
}
write_def $out/chip.def

# LIBERTY
set cell [get_lib_cells */hiz]
set library [get_name [lindex [get_libs *] 0]]
set channel [open $liberty]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
say ""
say "library $library, cell hiz, [llength [$cell timing_arc_sets]] arc sets, nominal $voltage V, $temperature C"

# The view's own figures for the clock tree behind clk_core, rising edge.
set tree {}
if {[regexp {pin\("clk_core"\)(.*?)\n    \}} $text -> clock_pin]} {
  foreach {match kind value} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $clock_pin] {
    lappend tree "$kind [format %.1f $value] ps"
  }
}
say "clock tree path at clk_core in the view: [expr {[llength $tree] ? [join $tree {, }] : {none}}]"

# Each bit's arcs by role, and the clock they hang on.
set arcs [dict create]
foreach set [$cell timing_arc_sets] {
  if {[$set from] eq "NULL"} continue
  dict lappend arcs [[$set to] name] [list [$set role] [[$set from] name]]
}

foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  set base [regsub {\[[0-9]+\]$} $name ""]
  if {[$mterm getIoType] eq "OUTPUT"} {
    set timed [expr {[lsearch -index 0 $roles "Reg Clk to Q"] >= 0}]
  } else {
    set timed [expr {[lsearch -index 0 $roles setup] >= 0 && [lsearch -index 0 $roles hold] >= 0}]
  }
  set port_direction($base) [string tolower [$mterm getIoType]]
  incr port_bits($base)
  incr port_timed($base) $timed
  lappend port_clocks($base) {*}[lmap arc $roles {lindex $arc 1}]
  if {!$timed} {
    lappend untimed($base) [expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : "pin"}]
  }
}
say [format "%-12s %-6s %5s %6s  %-8s %s" port dir bits timed clock "bits without arcs"]
foreach base [lsort [array names port_bits]] {
  set missing ""
  if {[info exists untimed($base)]} {
    set missing [expr {$untimed($base) eq "pin" ? "the pin" : [bit_ranges $untimed($base)]}]
  }
  say [format "%-12s %-6s %5d %6d  %-8s %s" $base $port_direction($base) $port_bits($base) $port_timed($base) \
    [join [lsort -unique $port_clocks($base)] ,] $missing]
}

# Every output must have its clock-to-output arc, and every bit of the block
# input's plane its setup and hold checks.
foreach base [lsort [array names untimed]] {
  if {$port_direction($base) eq "output"} {
    fail "$base\[[bit_ranges $untimed($base)]\] has no clock-to-output arc"
  } elseif {$base eq "blk_plane"} {
    fail "$base\[[bit_ranges $untimed($base)]\] has no setup and hold check"
  }
}

# TIMING AT THE CHIP PINS
# The clock is propagated from the chip pin, so the block's own tree stays
# inside its arcs. With an ideal clock OpenSTA would subtract the view's clock
# tree path from every arc.
set period 943
set output_load 4
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_apb -period 5000 [get_ports clk_apb]
set_clock_groups -asynchronous -group clk_core -group clk_apb
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_core [get_ports {blk_plane[*]}]
set_output_delay 0 -clock clk_core [get_ports {res_code[*]}]
set_load $output_load [all_outputs]

set code_bits [llength [get_ports {res_code[*]}]]
set latest [path_figures [find_timing_paths -to [get_ports {res_code[*]}] -path_delay max \
  -group_path_count $code_bits -endpoint_path_count 1] data_arrival_time]
set earliest [path_figures [find_timing_paths -to [get_ports {res_code[*]}] -path_delay min \
  -group_path_count $code_bits -endpoint_path_count 1] data_arrival_time]
say ""
say "clock to output, clk_core to res_code, $output_load fF on each pin:"
if {[llength $latest] == $code_bits && [llength $earliest] == $code_bits} {
  say [format "  %d of %d bits timed, latest %.1f ps (%s), earliest %.1f ps (%s)" $code_bits $code_bits \
    {*}[lindex $latest end] {*}[lindex $earliest 0]]
} else {
  fail "[llength $latest] of $code_bits res_code bits have a path from clk_core"
}

# A setup margin below zero lets the data arrive after the clock edge at the
# pin, since the block's registers are clocked later than its pin.
set plane_bits [llength [get_ports {blk_plane[*]}]]
set setup [path_figures [find_timing_paths -to [get_pins {u_hiz/blk_plane[*]}] -path_delay max \
  -group_path_count $plane_bits -endpoint_path_count 1] margin]
set hold [path_figures [find_timing_paths -to [get_pins {u_hiz/blk_plane[*]}] -path_delay min \
  -group_path_count $plane_bits -endpoint_path_count 1] margin]
say "checks at blk_plane against clk_core at the pin:"
if {[llength $setup] == $plane_bits && [llength $hold] == $plane_bits} {
  say [format "  setup on %d of %d bits, margin %.1f to %.1f ps (worst %s)" $plane_bits $plane_bits \
    [lindex $setup 0 0] [lindex $setup end 0] [lindex $setup end 1]]
  say [format "  hold on %d of %d bits, margin %.1f to %.1f ps (worst %s)" $plane_bits $plane_bits \
    [lindex $hold 0 0] [lindex $hold end 0] [lindex $hold end 1]]
} else {
  fail "blk_plane has setup on [llength $setup] and hold on [llength $hold] of $plane_bits bits"
}

# The worst path of each kind, in full.
if {[llength $latest] > 0 && [llength $setup] > 0 && [llength $hold] > 0} {
  set paths $out/paths.txt
  report_checks -to [get_ports [lindex $latest end 1]] -path_delay max \
    -fields {slew cap} -digits 1 > $paths
  report_checks -to [get_pins [lindex $setup end 1]] -path_delay max -digits 1 >> $paths
  report_checks -to [get_pins [lindex $hold end 1]] -path_delay min -digits 1 >> $paths
}

# VERDICT
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
say ""
say "handoff_read: $verdict ($corner, $liberty[expr {$verdict eq "FAIL" ? ", [llength $failures] faults" : ""}])"
close $report
if {$verdict ne "PASS"} {
  exit 1
}
