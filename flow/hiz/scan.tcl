source flow/scripts/scan_replace.tcl

# TILE SCAN ENABLE CHAIN
# A tile needs scan_en about 250 ps ahead of its clock, and tile 7's pin lies
# 380 um from the top's port. A repair tree reaches the tiles through its
# centre and takes 450 ps, so the tiles get a chain of their own instead: a
# buffer in the band over each pair of tiles, driving both and the next buffer
# east. The buffers are fixed, and repair may size them but not
# split their nets. A top flop needs scan_en only 30 ps ahead of its clock.
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Placed cells in a row, to keep the buffers off the taps and each other
proc occupied {block y height left right} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y + $height && [$box yMax] > $y && [$box xMin] < $right && [$box xMax] > $left} {
      return 1
    }
  }
  return 0
}

# The chain runs in the first free row above the tiles' keep-out. Each buffer
# serves a pair of tiles from the midpoint of their pins.
proc tile_chain {port prefix} {
  global block db dbu row_height site_width
  set port_net [[$block findBTerm $port] getNet]
  set tile_pins {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "hiz_tile"} {
      regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
      lappend tile_pins [list $index $iterm]
    }
  }
  set tile_pins [lsort -integer -index 0 $tile_pins]

  set tile_top 0
  foreach entry $tile_pins {
    set tile_top [expr {max($tile_top, [[[[lindex $entry 1] getInst] getBBox] yMax])}]
  }
  set chain_y [expr {$tile_top + round(2.16 * $dbu) + $row_height}]
  set chain_y [expr {$chain_y - ($chain_y - [[$block getCoreArea] yMin]) % $row_height}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $chain_y} {
      set chain_orient [$row getOrient]
    }
  }

  set master [$db findMaster BUFx16f_ASAP7_75t_L]
  set width [$master getWidth]
  set driver $port_net
  set chain_nets {}
  foreach {first second} $tile_pins {
    set pair [list [lindex $first 1] [lindex $second 1]]
    set name ${prefix}_[lindex $first 0]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    lappend chain_nets $net
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    set pin_x 0
    foreach iterm $pair {
      $iterm disconnect
      $iterm connect $net
      incr pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 4}]
    }

    set x [expr {$pin_x - $width / 2}]
    set x [expr {$x - ($x - [[$block getCoreArea] xMin]) % $site_width}]
    while {[occupied $block $chain_y $row_height $x [expr {$x + $width}]]} {
      incr x $site_width
    }
    $buffer setOrient $chain_orient
    $buffer setLocation $x $chain_y
    $buffer setPlacementStatus FIRM
    set driver $net
  }
  foreach net $chain_nets {
    $net setDoNotTouch 1
  }
  return $port_net
}
set port_net [tile_chain scan_en tile_scan_enable]

# The port then drives the chain and one buffer above the top's own tree, so
# that repair never puts the chain behind that tree.
set core_enables {}
foreach iterm [$port_net getITerms] {
  if {![string match tile_scan_enable_* [[$iterm getInst] getName]]} {
    lappend core_enables [get_pins [$iterm getName]]
  }
}
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $core_enables \
  -buffer_name core_scan_enable -net_name core_scan_enable_net
foreach inst [$block getInsts] {
  if {[string match core_scan_enable* [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}

# SCAN MODE
# Both modes hold scan_mode by case analysis, so neither buffer_ports nor
# repair touches its net, which reached the tiles and the reset bypass gates
# unbuffered at 0.35 ns of slew. It gets the tiles' chain and one buffer for
# the gates, which global placement puts between them.
set mode_net [tile_chain scan_mode tile_scan_mode]
set mode_loads {}
foreach iterm [$mode_net getITerms] {
  if {![string match tile_scan_mode_* [[$iterm getInst] getName]]} {
    lappend mode_loads [get_pins [$iterm getName]]
  }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $mode_loads \
  -buffer_name core_scan_mode -net_name core_scan_mode_net
foreach inst [$block getInsts] {
  if {[string match core_scan_mode* [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}

write_db $build/2_4_scan.odb
