# Mirroring of placed cells about their vertical axis, where that shortens
# their nets, in a fixed order.
#
# The placer's own optimize_mirroring visits nets in the order of a hash table
# keyed by database addresses and sorts them by length with an unstable sort,
# so two runs of one stage on one database could mirror different cells, and
# the builds then parted from the tree stage on. This pass gives the same
# result on the same database every time: nets are visited by half-perimeter
# length, longest first, then by name, and the cells of each net by name.
# A cell not yet visited is mirrored when that makes the summed half-perimeter
# of its nets strictly shorter. Supply nets and nets of more than
# max_terms pins are left out of the sums: one cell hardly moves them, and
# walking them for each cell is slow. Only placed core cells are mirrored,
# never fixed or locked ones, macros or the tiles.

namespace eval mirror {
  variable max_terms 64
  variable flip
  array set flip {R0 MY MY R0 MX R180 R180 MX}
}

# Half-perimeter length of a net's pins in database units
proc mirror::net_length {net} {
  set first 1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$first} {
      set x0 $x; set x1 $x; set y0 $y; set y1 $y
      set first 0
    } else {
      if {$x < $x0} {set x0 $x} elseif {$x > $x1} {set x1 $x}
      if {$y < $y0} {set y0 $y} elseif {$y > $y1} {set y1 $y}
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$first} {
      set x0 $x; set x1 $x; set y0 $y; set y1 $y
      set first 0
    } else {
      if {$x < $x0} {set x0 $x} elseif {$x > $x1} {set x1 $x}
      if {$y < $y0} {set y0 $y} elseif {$y > $y1} {set y1 $y}
    }
  }
  if {$first} {
    return 0
  }
  expr {$x1 - $x0 + $y1 - $y0}
}

proc mirror::counted {net} {
  variable max_terms
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [$net getITermCount] + [$net getBTermCount] <= $max_terms}
}

proc mirror::movable {inst} {
  expr {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"}
}

# Sum of the counted nets of a cell
proc mirror::cell_length {nets} {
  set sum 0
  foreach net $nets {
    incr sum [net_length $net]
  }
  return $sum
}

proc mirror_cells {} {
  set block [ord::get_db_block]
  set nets {}
  set before 0
  foreach net [$block getNets] {
    if {![mirror::counted $net]} continue
    set length [mirror::net_length $net]
    incr before $length
    lappend nets [list $length [$net getName] $net]
  }
  set nets [lsort -index 1 $nets]
  # lsort is a merge sort, so the names keep their order among equal lengths
  set nets [lsort -integer -decreasing -index 0 $nets]
  set visited [dict create]
  set mirrored 0
  foreach entry $nets {
    set cells {}
    foreach iterm [[lindex $entry 2] getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      if {[mirror::movable $inst]} {
        lappend cells [list $name $inst]
      }
    }
    foreach cell [lsort -index 0 $cells] {
      set inst [lindex $cell 1]
      set orient [$inst getOrient]
      if {![info exists mirror::flip($orient)]} continue
      set own {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [mirror::counted $net] && $net ni $own} {
          lappend own $net
        }
      }
      if {![llength $own]} continue
      set old [mirror::cell_length $own]
      lassign [$inst getLocation] x y
      $inst setOrient $mirror::flip($orient)
      $inst setLocation $x $y
      if {[mirror::cell_length $own] < $old} {
        incr mirrored
      } else {
        $inst setOrient $orient
        $inst setLocation $x $y
      }
    }
  }
  set after 0
  foreach entry $nets {
    incr after [mirror::net_length [lindex $entry 2]]
  }
  puts [format "mirror_cells: %d cells mirrored, half-perimeter of %d nets %.1f to %.1f um (%+.2f%%)" \
    $mirrored [llength $nets] [ord::dbu_to_microns $before] [ord::dbu_to_microns $after] \
    [expr {$before ? 100.0 * ($after - $before) / $before : 0.0}]]
}
