# Counts the hold buffers of a top database by the path that each serves and
# by what makes that path short. Run from the repository root:
#   HOLD_DB=build/hiz/7_final.odb [HOLD_SPEF=build/hiz/7_final.spef] HOLD_REPORT=FILE \
#     openroad -exit -no_init scripts/hold_buffers.tcl
# with the top's macro views in MACRO_LEFS and MACRO_LIBS_FF, as the flow has
# them. Without a SPEF the wires are estimated from placement, as at the tree.
set ::env(FLOW_CORNERS) FF
set ::env(LEVEL) hiz
read_db $::env(HOLD_DB)
source flow/scripts/load.tcl
set ::clock_tree_built 1
set ::env(FLOW_SCAN_ENABLE_FREE) 1
read_sdc constraints/hiz_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef $::env(HOLD_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# PATH OF EACH BUFFER
# The worst hold path through a buffer gives its start and end, and the clock
# leaf (the net on a flop's clock pin) of each flop at either end.
proc kind_of {pin} {
  if {[get_property -quiet $pin direction] ne "" && [sta::Pin_is_top_level_port $pin]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "hiz_tile"} {
    return tile
  }
  if {$cell in {fakeram7_256x256 fakeregfile_64x64}} {
    return sram
  }
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    return flop
  }
  if {[string match ICG* $cell]} {
    return "clock gate"
  }
  return logic
}

proc leaf_of {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  get_full_name [get_nets -of_objects [get_pins $cell/CLK]]
}

# COLUMNS
# A column per tile, split halfway between neighbouring tile clock pins.
set tap_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hiz_tile"} {
    set box [[$inst findITerm clk_core] getBBox]
    lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set tap_x [lsort -integer $tap_x]
proc column_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set x [lindex [$inst getLocation] 0]
  set column 0
  foreach left [lrange $::tap_x 0 end-1] right [lrange $::tap_x 1 end] {
    if {$x > ($left + $right) / 2} {
      incr column
    }
  }
  return $column
}

# CLASSIFICATION
set classes {}
set causes {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min] 0]
  if {$path eq ""} {
    dict incr classes "no timed path"
    dict incr causes "no timed path"
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [kind_of $start]
  set end_kind [kind_of $end]
  set end_pin [lindex [split [get_full_name $end] /] end]

  if {$start_kind eq "port"} {
    set class "input port to $end_kind"
    set cause "port minimum delay 0 at the mean clock arrival"
  } elseif {$end_kind eq "port"} {
    set class "$start_kind to output port"
    set cause "port minimum delay 0 at the mean clock arrival"
  } elseif {$end_kind eq "sram"} {
    set class "$start_kind to SRAM input"
    set cause "SRAM hold time"
  } elseif {$start_kind eq "sram"} {
    set class "SRAM output to $end_kind"
    set cause "SRAM clock lead"
  } elseif {$end_kind eq "tile"} {
    set class "$start_kind to tile input"
    set cause "tile input hold"
  } elseif {$start_kind eq "tile"} {
    set class "tile output to $end_kind"
    set cause "tile clock to output"
  } elseif {$start_kind eq "flop" && $end_kind eq "flop"} {
    set scan [expr {$end_pin eq "SI"}]
    set across [expr {[column_of $start] != [column_of $end]}]
    set class [format "%s, %s" [expr {$scan ? "scan shift" : "functional"}] \
      [expr {$across ? "across tap columns" : "within a tap column"}]]
    if {[leaf_of $start] eq [leaf_of $end]} {
      set cause "one clock leaf: hold time, uncertainty and margin"
    } else {
      set cause "two clock leaves: branch skew and derates"
    }
  } else {
    set class "$start_kind to $end_kind"
    set cause "other"
  }
  dict incr classes $class
  dict incr causes $cause
}

set lines [list "hold buffers $total in [file tail $::env(HOLD_DB)]" "" "by path"]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  lappend lines [format "  %6d  %s" $count $class]
}
lappend lines "" "by cause"
foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing $causes] {
  lappend lines [format "  %6d  %s" $count $cause]
}
set channel [open $::env(HOLD_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
