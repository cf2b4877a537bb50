set ::env(FLOW_CORNERS) "SS FF"
set input_db [expr {[info exists ::env(CTS_INPUT_DB)] ? $::env(CTS_INPUT_DB) : "build/hiz/4_1_scan_stitch.odb"}]
read_db $input_db
source flow/scripts/load.tcl
source flow/scripts/mirror.tcl
set output_dir [expr {[info exists ::env(CTS_OUTPUT_DIR)] ? $::env(CTS_OUTPUT_DIR) : $build}]
file mkdir $output_dir/reports
read_sdc constraints/hiz_func.sdc
set block [ord::get_db_block]

proc um {value} {
  ord::microns_to_dbu $value
}

# One buffer at a point in microns, fed from input_net, driving a new clock net
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $net
}

# COLUMNS
# One column per tile, its tap above the tile's clock pin. The column edges
# lie halfway between neighbouring pins.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hiz_tile"} {
    set box [[$inst findITerm clk_core] getBBox]
    lappend tiles [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $inst]
  }
}
set tiles [lsort -real -index 0 $tiles]
set tap_x {}
foreach tile $tiles {
  lappend tap_x [lindex $tile 0]
}
set tile_top [ord::dbu_to_microns [[[lindex $tiles 0 1] getBBox] yMax]]
set bank_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set bank_bottom [expr {min($bank_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set band_y [expr {($tile_top + $bank_bottom) / 2}]
set tap_y [expr {$tile_top + 3.0}]

proc column_of {x} {
  upvar tap_x tap_x
  set column 0
  foreach left [lrange $tap_x 0 end-1] right [lrange $tap_x 1 end] {
    if {$x > ($left + $right) / 2} {
      incr column
    }
  }
  return $column
}

# SINKS OFF THE CORE CLOCK
set core_net [[$block findBTerm clk_core] getNet]
for {set column 0} {$column < [llength $tiles]} {incr column} {
  set registers($column) {}
  set gates($column) {}
  set srams($column) {}
}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set column [column_of [ord::dbu_to_microns $x]]
  if {$master eq "hiz_tile"} {
    set column [lsearch -index 1 $tiles $inst]
    set tile_pin($column) $iterm
  } elseif {$master in {fakeram7_256x256 fakeregfile_64x64}} {
    lappend srams($column) $iterm
  } elseif {[string match ICG* $master]} {
    lappend gates($column) $iterm
  } else {
    lappend registers($column) $iterm
  }
  $iterm disconnect
}

# TRUNK
# Up the west margin from the corner pin to the middle of the band, east
# along the band to its centre, then a balanced binary tree to the taps.
set trunk_cell BUFx16f_ASAP7_75t_L
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_x 4.0
set centre_x [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]
set trunk_points [list \
  [list $trunk_x [expr {$pin_y + 0.5}]] \
  [list $trunk_x $band_y] \
  [list [expr {($trunk_x + $centre_x) / 2}] $band_y]]
set trunk_nets {}
set net $core_net
set index 0
foreach point $trunk_points {
  set net [clock_buffer clock_trunk_$index $trunk_cell {*}$point $net]
  lappend trunk_nets $net
  incr index
}

proc split_trunk {first last input_net} {
  upvar tap_x tap_x band_y band_y tap_y tap_y trunk_cell trunk_cell trunk_nets trunk_nets tap_nets tap_nets \
    split_nets split_nets
  if {$first == $last} {
    set split_nets($first) $input_net
    set net [clock_buffer clock_tap_$first $trunk_cell [lindex $tap_x $first] $tap_y $input_net]
    lappend trunk_nets $net
    set tap_nets($first) $net
    return
  }
  set middle [expr {([lindex $tap_x $first] + [lindex $tap_x $last]) / 2}]
  set net [clock_buffer clock_split_${first}_$last $trunk_cell $middle $band_y $input_net]
  lappend trunk_nets $net
  set half [expr {($first + $last) / 2}]
  split_trunk $first $half $net
  split_trunk [expr {$half + 1}] $last $net
}
split_trunk 0 [expr {[llength $tiles] - 1}] $net

# TAPS AND LEAVES
# Each tap drives its tile's clock pin and one buffer beside each SRAM clock
# pin of its column (the bank's, and in column 0 the replay register files').
# The register leaf and the clock gates hang one stage earlier, on the net
# ahead of the tap, because their own trees below are deeper than the tile's
# path from its pin. Leaves that come out early are padded afterwards.
set leaf_cell BUFx12_ASAP7_75t_L
set leaf_nets {}
set gate_nets {}
for {set column 0} {$column < [llength $tiles]} {incr column} {
  set x [lindex $tap_x $column]
  $tile_pin($column) connect $tap_nets($column)

  if {[llength $registers($column)]} {
    set register_net [clock_buffer clock_registers_$column $leaf_cell [expr {$x + 2.0}] $tap_y $split_nets($column)]
    foreach iterm $registers($column) {
      $iterm connect $register_net
    }
    lappend leaf_nets $register_net
  }

  # Clock gates in clusters of 20 um, one head each at the cluster's centre
  set clusters {}
  foreach iterm $gates($column) {
    lassign [[$iterm getInst] getLocation] gate_x gate_y
    set found -1
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] seed_x seed_y
      if {abs($gate_x - $seed_x) + abs($gate_y - $seed_y) < [um 20]} {
        set found $i
        break
      }
    }
    if {$found < 0} {
      lappend clusters [list $gate_x $gate_y [list $iterm]]
    } else {
      lassign [lindex $clusters $found] seed_x seed_y members
      lset clusters $found [list $seed_x $seed_y [concat $members [list $iterm]]]
    }
  }
  set index 0
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] gate_x gate_y
      incr sum_x $gate_x
      incr sum_y $gate_y
    }
    set gate_net [clock_buffer clock_gates_${column}_$index $trunk_cell \
      [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]] $split_nets($column)]
    foreach iterm $members {
      $iterm connect $gate_net
    }
    lappend gate_nets $gate_net
    incr index
  }

  foreach iterm $srams($column) {
    set inst [$iterm getInst]
    if {![info exists sram_buffer($inst)]} {
      set name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
      set head_x [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - 4.0}]
      set head_y [expr {[ord::dbu_to_microns [[$iterm getBBox] yMin]] - 1.0}]
      set sram_buffer($inst) [clock_buffer clock_sram_$name $leaf_cell $head_x $head_y $tap_nets($column)]
    }
    $iterm connect $sram_buffer($inst)
  }
}

# TRUNK WIRES
# The trunk gets double spacing against its neighbours. Double width as well
# left 116 rect-only and spacing violations on the trunk's nets that the
# detailed router had not cleared after twelve iterations.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREES BELOW THE TAPS
# Only the listed nets get a tree, so every gated net is listed with the
# registers' leaves, and clk_apb with its own gated nets.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend found $gated {*}[gated_nets $gated]
    }
  }
  return $found
}
set tree_nets $leaf_nets
foreach net $gate_nets {
  lappend tree_nets {*}[gated_nets $net]
}
set apb_net [[$block findBTerm clk_apb] getNet]
lappend tree_nets $apb_net {*}[gated_nets $apb_net]
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_names " "] -root_buf $leaf_cell -buf_list $leaf_cell \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# LEAF BUFFERS AT THEIR SINKS
# The tree builder leaves each leaf buffer at its point of the H-tree, which
# in the sparse gated trees lay up to 54 um from the registers that it
# drives. On the release build of the previous flow, one such leaf (18
# registers, its buffer 42 um from them, 13.9 fF of wire) gave a clock slew
# of 71.2 ps at TT, over the limit of 60 ps. A leaf buffer more than
# leaf_reach from the centre of its sinks' bounding box moves to that centre,
# which shortens the longest wire to a sink. The centroid served worse: a
# leaf with one register 80 um from its other eight took its buffer to the
# eight and left the one at 66 ps. The long wire then lies ahead of the
# buffer, on the net of the stronger buffer above, which drives only the few
# buffers of the next level. Legalization follows at once.
set leaf_reach 20.0
set leaf_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set xs {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set inst [$driver getInst]
  lassign [$driver getAvgXY] found x y
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set distance [ord::dbu_to_microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
  if {$distance > $leaf_reach} {
    lappend leaf_moves [list [$inst getName] $inst $centre_x $centre_y $distance [llength $xs]]
  }
}
foreach move [lsort -index 0 $leaf_moves] {
  lassign $move name inst centre_x centre_y distance count
  set box [$inst getBBox]
  $inst setLocation [expr {$centre_x - ([$box xMax] - [$box xMin]) / 2}] \
    [expr {$centre_y - ([$box yMax] - [$box yMin]) / 2}]
  puts [format "leaf buffer %s moved %.1f um to the middle of its %d sinks" $name $distance $count]
}
puts "leaf buffers moved: [llength $leaf_moves]"
detailed_placement

# LEAF BALANCING
# The tree builder balances each listed net on its own, so the leaves are
# brought to the tile flops' arrival here by delay buffers in front of each
# column's free registers, each clock gate and each SRAM buffer. The SRAMs
# are clocked ahead of the registers, which covers the macros' flat hold at
# FF. Arrivals are nominal at SS, and the tile flops come the middle of the
# tile's clock tree paths after its pin. The lead comes out larger after
# routing than this estimate shows. With 60 ps here, the routed SRAM pins led
# the latest tile flops by up to 115 ps at SS, over the 100 ps skew cap across
# both levels, so the lead here is 30 ps.
set ::clock_tree_built 1
read_sdc constraints/hiz_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of registers (or of clock gates) below a net, through buffers
proc tree_sinks {net {want_gates 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[tree_sinks [[$inst findITerm Y] getNet] $want_gates]
    } elseif {[string match ICG* $master] == $want_gates} {
      lappend found $iterm
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
  }
  return $pins
}

# The tile's tree behind its pin, {earliest latest} at a corner, from the
# clock tree paths of its Liberty view
proc tile_tree {corner} {
  foreach lib $::env(MACRO_LIBS_$corner) {
    if {[string match hiz_tile* [file tail $lib]]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
    }
  }
  set delays {}
  foreach kind {min max} {
    regexp "${kind}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"" $text -> delay
    lappend delays $delay
  }
  return $delays
}
set tile_tree [expr {([tcl::mathop::+ {*}[tile_tree SS]]) / 2}]

# Each group is a name, the pins that its delay buffers go in front of, the
# sinks that they move and the sinks' offset from the register target
set groups {}
for {set column 0} {$column < [llength $tiles]} {incr column} {
  set net [$block findNet clock_registers_${column}_net]
  if {$net ne "NULL"} {
    set roots {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend roots $iterm
      }
    }
    lappend groups [list registers_$column [sta_pins $roots] [sta_pins [tree_sinks $net]] 0.0]
  }
}
foreach net $gate_nets {
  foreach iterm [tree_sinks $net 1] {
    set inst [$iterm getInst]
    lappend groups [list [$inst getName] [sta_pins [list $iterm]] \
      [sta_pins [tree_sinks [[$inst findITerm GCLK] getNet]]] 0.0]
  }
}
# Groups go in a fixed order: by column, and the SRAM buffers by the name of
# their SRAM. The array of SRAM buffers is keyed by database handles, whose
# text is an address, so its own order changes from one run to the next and
# with it the order in which delay buffers are inserted and named.
foreach column [lsort -integer [array names tile_pin]] {
  set pins [sta_pins [list $tile_pin($column)]]
  lappend groups [list tile_$column $pins $pins [expr {-$tile_tree}]]
}
set sram_nets {}
foreach inst [array names sram_buffer] {
  lappend sram_nets [list [$inst getName] $sram_buffer($inst)]
}
foreach entry [lsort -index 0 $sram_nets] {
  set net [lindex $entry 1]
  set buffer [[$net getFirstOutput] getInst]
  lappend groups [list [$buffer getName] [sta_pins [list [$buffer findITerm A]]] \
    [sta_pins [tree_sinks $net]] -30.0]
}

set target 0.0
foreach group $groups {
  lassign $group name roots sinks offset
  set target [expr {max($target, [mean_arrival $sinks] - $offset)}]
}
puts [format "register target %.1f ps" $target]

# The first pass takes 30 ps a buffer, more than it is, and the later passes
# the mean delay of the buffers inserted so far.
set delay_cell BUFx4_ASAP7_75t_L
set step 30.0
for {set pass 0} {$pass < 4} {incr pass} {
  set inserted 0
  set residuals {}
  foreach group $groups {
    lassign $group name roots sinks offset
    set deficit [expr {$target + $offset - [mean_arrival $sinks]}]
    lappend residuals $deficit
    set count [expr {$pass == 3 ? 0 : int($pass == 0 ? floor($deficit / $step) : round($deficit / $step))}]
    set box [[sta::sta_to_db_pin [lindex $roots 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins $roots -buffer_name clock_delay -net_name clock_delay_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr inserted
    }
  }
  puts [format "balancing pass %d: %d groups from %.1f to %.1f ps short, %d delay buffers of %.1f ps" $pass \
    [llength $groups] [tcl::mathfunc::min {*}$residuals] [tcl::mathfunc::max {*}$residuals] $inserted $step]
  estimate_parasitics -placement
  set delays {}
  foreach cell [get_cells -quiet clock_delay*] {
    set name [get_full_name $cell]
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  if {[llength $delays]} {
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}
# A group still more than 5 ps off takes the size of its last delay buffer
# that brings it closest, which halves the step of a whole buffer. Each size
# is tried on all such groups at once, with the parasitics estimated again,
# since a swap leaves them out of date.
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set trim_groups {}
foreach group $groups {
  lassign $group name roots sinks offset
  set error [expr {abs($target + $offset - [mean_arrival $sinks])}]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $roots 0]] -filter "direction == output"]]
  if {$error >= 5.0 && [string match clock_delay* [get_full_name $driver]]} {
    lappend trim_groups [list $driver $sinks $offset]
    set best_size($driver) [get_property $driver ref_name]
    set best_error($driver) $error
  }
}
foreach size $sizes {
  foreach trim $trim_groups {
    replace_cell [lindex $trim 0] $size
  }
  estimate_parasitics -placement
  foreach trim $trim_groups {
    lassign $trim driver sinks offset
    set error [expr {abs($target + $offset - [mean_arrival $sinks])}]
    if {$error < $best_error($driver)} {
      set best_size($driver) $size
      set best_error($driver) $error
    }
  }
}
foreach trim $trim_groups {
  set driver [lindex $trim 0]
  replace_cell $driver $best_size($driver)
}
estimate_parasitics -placement
set residuals {}
foreach group $groups {
  lassign $group name roots sinks offset
  lappend residuals [expr {$target + $offset - [mean_arrival $sinks]}]
}
puts [format "trimmed %d groups, now from %.1f to %.1f ps short" [llength $trim_groups] \
  [tcl::mathfunc::min {*}$residuals] [tcl::mathfunc::max {*}$residuals]]
detailed_placement

# CLOCK FIGURES
# Insertion is the latest late arrival at SS. Spreads and leads are taken on
# nominal arrivals, at SS and at FF, with the tile flops at their pin plus the
# middle of the Liberty view's clock tree paths.
set ::clock_tree_built 1
read_sdc constraints/hiz_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_clock [get_clocks clk_core]
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || $cell in {hiz_tile fakeram7_256x256 fakeregfile_64x64}} continue
  if {[lsearch -exact [get_property $pin clocks] $core_clock] >= 0} {
    lappend register_pins $pin
  }
}
set sram_pins [concat \
  [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x256"] -filter "name == clk"] \
  [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64"] -filter "name == rclk || name == wclk"]]
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == hiz_tile"] -filter "name == clk_core"]

set port_inputs [get_ports {blk_valid blk_plane[*] blk_addr[*] blk_mask[*] blk_tag[*] res_ready miss_ready fill_valid fill_data[*]}]
set port_outputs [get_ports {blk_ready res_valid res_code[*] res_addr[*] res_tag[*] miss_valid miss_addr[*] fill_ready}]
set port_pins {}
foreach inst [concat [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
                [get_fanin -to $port_outputs -flat -startpoints_only -only_cells]] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
    dict set port_pins [get_full_name $pin] 1
  }
}

proc range_of {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc arrivals {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin $property]
  }
  return $values
}

set figures {}
lassign [range_of [arrivals $register_pins arrival_max_rise]] first last
lappend figures [format "SS late: registers %.1f to %.1f ps" $first $last]
lassign [range_of [arrivals $tile_pins arrival_max_rise]] first last
lappend figures [format "SS late: tile pins %.1f to %.1f ps, tile flops to %.1f ps" $first $last \
  [expr {$last + [lindex [tile_tree SS] 1]}]]
lassign [range_of [arrivals $sram_pins arrival_max_rise]] first last
lappend figures [format "SS late: SRAM pins %.1f to %.1f ps" $first $last]

unset_timing_derate
foreach corner {SS FF} property {arrival_max_rise arrival_min_rise} {
  set tile_tree [expr {([tcl::mathop::+ {*}[tile_tree $corner]]) / 2}]
  set port_arrivals {}
  foreach pin $register_pins {
    if {[dict exists $port_pins [get_full_name $pin]]} {
      lappend port_arrivals [get_property $pin $property]
    }
  }
  lassign [range_of [arrivals $register_pins $property]] first last mean
  lappend figures [format "%s: %d registers %.1f to %.1f ps, mean %.1f, spread %.1f" $corner \
    [llength $register_pins] $first $last $mean [expr {$last - $first}]]
  lassign [range_of $port_arrivals] port_first port_last port_mean
  lappend figures [format "%s: %d port registers %.1f to %.1f ps, mean %.1f, farthest %.1f from it" $corner \
    [llength $port_arrivals] $port_first $port_last $port_mean \
    [expr {max($port_last - $port_mean, $port_mean - $port_first)}]]
  set both [list $first $last]
  foreach pin $tile_pins arrival [arrivals $tile_pins $property] {
    lappend figures [format "%s: %s %.1f ps, its flops about %.1f" $corner [get_full_name $pin] $arrival \
      [expr {$arrival + $tile_tree}]]
    lappend both [expr {$arrival + $tile_tree}]
  }
  foreach pin $sram_pins arrival [arrivals $sram_pins $property] {
    lappend figures [format "%s: %s %.1f ps, %.1f ahead of the registers' mean" $corner [get_full_name $pin] \
      $arrival [expr {$mean - $arrival}]]
    lappend both $arrival
  }
  lassign [range_of $both] first last
  lappend figures [format "%s: both levels %.1f to %.1f ps, skew %.1f" $corner $first $last [expr {$last - $first}]]
}
set report $output_dir/reports/4_2_cts.txt
set channel [open $report w]
foreach line $figures {
  puts "clock $line"
  puts $channel $line
}
close $channel

# SCAN ORDER
source flow/hiz/scan_order.tcl
detailed_placement

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc constraints/hiz_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Links of the new scan order that jump between leaves
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
detailed_placement
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# SETUP AND HOLD AT SS AND FF
# Setup is repaired with the scan enable held low, as in function, and hold
# with it free, as in the global route stage.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
# Some thousands of endpoints miss hold after the tree, more than the default
# cap of a fifth of the cells allows. A hold buffer goes in only where the
# setup slack at its loads stays above the setup repair's margin: with no
# margin, the first build with the delay cells below ended global route
# 3.85 ps short of setup at an SRAM's write data. Hold also takes the kit's
# two smaller delay cells, which the list of cells left out bars with the
# other xp cells.
# One gives the delay of two or three of the smallest buffers. HB3xp67 and
# HB4xp67 are left out, because at SS they cost over 100 ps: on a trial route
# they put the plane broadcast to tile 7 20 ps short of setup.
set hold_delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 40
set_dont_use $hold_delay_cells
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# REPORTS
puts "after repair"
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
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $output_dir/4_2_cts.odb
