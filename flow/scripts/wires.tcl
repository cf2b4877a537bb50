# WIRE RECORDS
# The router leaves a net alone only where its wire is of type FIXED, and the
# database's Tcl interface can't change the type of a wire in place. A wire is
# therefore read into a list of steps and written again from that list with
# another type. The raw opcodes give what the decoder can't return in Tcl:
# the rectangles of the router's patches and the layer rule of each path.
# Opcodes of the wire encoding: path 0, short 1, junction 2, rule 3, virtual
# wire 13, rectangle 14; bit 0x80 of a rule marks a rule of the block.
proc block_layer_rule {block id} {
  if {![info exists ::block_layer_rules]} {
    set ::block_layer_rules [dict create]
    foreach rule [$block getNonDefaultRules] {
      foreach layer [[$block getTech] getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          dict set ::block_layer_rules [$layer_rule getId] $layer_rule
        }
      }
    }
  }
  return [dict get $::block_layer_rules $id]
}

proc wire_raw {wire} {
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend raw [$wire getOpcode $index] [$wire getData $index]
  }
  return $raw
}

proc wire_steps {wire} {
  set net_name [[$wire getNet] getName]

  # raw rectangles and path rules
  set rects {}
  set path_rules {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set code [expr {[$wire getOpcode $index] & 0x1f}]
    if {$code in {0 1 2 13}} {
      set next [expr {$code in {1 13} ? $index + 2 : $index + 1}]
      if {$next < $length && ([$wire getOpcode $next] & 0x1f) == 3} {
        if {([$wire getOpcode $next] & 0x80) == 0} {
          error "wire of $net_name carries a rule of the technology"
        }
        lappend path_rules [block_layer_rule [$wire getBlock] [$wire getData $next]]
      } else {
        lappend path_rules NULL
      }
    } elseif {$code == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }

  # decoded steps
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set rect 0
  set path 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer] [lindex $path_rules $path]]
        incr path
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [lindex $path_rules $path]]
        incr path
      } \
      $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [lindex $path_rules $path]]
        incr path
      } \
      $odb::dbWireDecoder_VWIRE {
        lappend steps [list vwire [$decoder getJunctionValue] [$decoder getLayer] [lindex $path_rules $path]]
        incr path
      } \
      $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[lindex $rects $rect]]
        incr rect
      } \
      $odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      } \
      $odb::dbWireDecoder_RULE {
      } \
      default {
        error "wire of $net_name: decoder step $op"
      }
  }
  odb::delete_dbWireDecoder $decoder
  if {$path != [llength $path_rules] || $rect != [llength $rects]} {
    error "wire of $net_name: $path paths and $rect rectangles decoded,\
      [llength $path_rules] and [llength $rects] in its opcodes"
  }
  return $steps
}

# A junction's first point is written by the encoder with the junction
# itself, so the decoded point that follows a junction is not added again.
proc wire_write {wire steps type} {
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set junction ""
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path {
        lassign $values layer rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction {
        set junction $values
      }
      short - vwire {
        lassign $values id layer rule
        set command [expr {$kind eq "short" ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule eq "NULL"} {
          $encoder $command [dict get $ids $id] $layer $type
        } else {
          $encoder $command [dict get $ids $id] $layer $type $rule
        }
      }
      point - point_ext {
        if {$junction ne ""} {
          lassign $junction id rule
          set arguments [list [dict get $ids $id]]
          set command newPath
          if {$kind eq "point_ext"} {
            lappend arguments [lindex $values 3]
            set command newPathExt
          }
          lappend arguments $type
          if {$rule ne "NULL"} {
            lappend arguments $rule
          }
          $encoder $command {*}$arguments
          set junction ""
          continue
        }
        set id [lindex $values 0]
        dict set ids $id [$encoder addPoint {*}[lrange $values 1 end]]
      }
      via {
        lassign $values id via
        dict set ids $id [$encoder addVia $via]
      }
      tech_via {
        lassign $values id via
        dict set ids $id [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        $encoder addITerm [lindex $values 0]
      }
      bterm {
        $encoder addBTerm [lindex $values 0]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# Bounding box of a wire's points, in database units, or an empty list.
proc wire_box {steps} {
  set box {}
  foreach step $steps {
    if {[lindex $step 0] ni {point point_ext}} continue
    lassign $step kind id x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
  }
  return $box
}

# Whether a segment or via of the wire lies in the box, on any layer.
proc wire_in_box {steps box} {
  lassign $box left bottom right top
  set last {}
  foreach step $steps {
    switch [lindex $step 0] {
      path - junction - short - vwire {
        set last {}
      }
      point - point_ext {
        lassign $step kind id x y
        if {$last eq ""} {
          set last [list $x $y]
        }
        lassign $last x0 y0
        if {min($x0, $x) <= $right && max($x0, $x) >= $left && min($y0, $y) <= $top && max($y0, $y) >= $bottom} {
          return 1
        }
        set last [list $x $y]
      }
    }
  }
  return 0
}

# The type of a wire is carried by the opcode of each path, 0x40 for FIXED.
proc wire_fixed {wire} {
  return [expr {[$wire length] > 0 && ([$wire getOpcode 0] & 0xe0) == 0x40}]
}

# The vias of a wire by name and place, sorted, so that two encodings of one
# wire give the same list.
proc wire_vias {steps} {
  set vias {}
  set point {}
  foreach step $steps {
    switch [lindex $step 0] {
      point - point_ext {
        set point [lrange $step 2 3]
      }
      via - tech_via {
        lappend vias [list [[lindex $step 2] getName] {*}$point]
      }
    }
  }
  return [lsort $vias]
}
