# PLACEMENT
# Every cell that is not in moving is locked, so that only resized and new
# cells can move. Returns the nets of the moving cells.
proc place_changed {moving} {
  global block

  set reroute [dict create]
  if {[dict size $moving] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    foreach name [dict keys $moving] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set reroute [$net getName] $net
        }
      }
    }
  }

  return $reroute
}

# ROUTE
# The nets of resized and new cells lose their wires and the global router
# routes them around all others. Every other net is fixed for the detailed
# router, which then routes the changed nets alone and moves no other wire.
# Left free, it rewrote about 1,600 nets near those that it was given on the
# tile, clock nets among them. The fixed nets are written back as routed
# from the same records, which the stage checks by checksum.
#
# The tree's root nets carry non-default rules at double spacing. Read back
# from the database, the stubs where those nets reach their pins on M1 and
# M2 break that spacing against the rails, so the router started every ECO
# on the tile with 59 violations of its own, could not mend them on wires it
# keeps, and stopped at an untouched flop's pin (DRT-1231). The rules are
# therefore taken off for the router and put back after it. Sign-off's rule
# deck holds the real spacing, which those stubs meet, and new wires beside
# the root nets are routed at the default spacing.
#
# The stage names the working files, and output is the database that the
# router's sessions write.
proc route_changed {stage output} {
  global block build reroute stage_threads violations router_failed router_error antennas_before antennas_after fixed_count freed_count unrouted router_rewritten router_moved restore_mismatches put_back put_back_mismatches

  set violations 0
  set router_failed 0
  set antennas_before 0
  set antennas_after 0
  set fixed_count 0
  set freed_count 0
  set unrouted 0
  set router_rewritten 0
  set router_moved 0
  set restore_mismatches 0
  set put_back 0
  set put_back_mismatches 0
  if {[dict size $reroute] > 0} {
    source flow/scripts/wires.tcl
    set antennas_before [check_antennas]

    # The global router also takes the wires off nets that it was not asked
    # to route. At the top, after sizing had been tried and undone, it left
    # 462 other nets without wires beside the 10 of the larger cells, and the
    # detailed router then routed them anew. Their wires are put back from
    # records.
    set grt_records [dict create]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net isSpecial] || $wire eq "NULL" || [dict exists $reroute [$net getName]]} continue
      dict set grt_records [$net getName] [list [wire_steps $wire] [zlib crc32 [wire_raw $wire]]]
    }
    dict for {name net} $reroute {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
    dict for {name record} $grt_records {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} continue
      lassign $record steps sum
      set wire [odb::dbWire_create $net]
      wire_write $wire $steps ROUTED
      incr put_back
      if {[zlib crc32 [wire_raw $wire]] != $sum} {
        incr put_back_mismatches
      }
    }
    progress "$put_back nets put back after global routing, $put_back_mismatches of them not exactly"
    set channel [open $build/${stage}_rules.txt w]
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        puts $channel [list [$net getName] [[$net getNonDefaultRule] getName]]
        $net setNonDefaultRule NULL
      }
    }
    close $channel

    # fixed nets
    set kept [dict create]
    set kept_box [dict create]
    set kept_sums [dict create]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net isSpecial] || $wire eq "NULL"} continue
      set name [$net getName]
      set steps [wire_steps $wire]
      dict set kept $name $steps
      dict set kept_box $name [wire_box $steps]
      set routed_sum [zlib crc32 [wire_raw $wire]]
      wire_write $wire $steps FIXED
      dict set kept_sums $name [list [zlib crc32 [wire_raw $wire]] $routed_sum]
    }
    set fixed_count [dict size $kept]
    progress "$fixed_count nets fixed for the router"
    write_db $build/${stage}_route.odb

    # Where the router can't clear a violation among fixed wires, or stops at a
    # pin that it finds no access point for (DRT-1231, seen twice at the top),
    # the fixed nets named in it or with a wire within 1 um of it lose their
    # wires too, and the router runs again from their guides. A pass ends after
    # ten iterations, because the router otherwise works on to its limit of 64
    # on a violation that no free wire can clear.
    set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $stage_threads}]
    set unit [$block getDbUnitsPerMicron]
    set margin [expr {round(1.0 * $unit)}]
    set freed {}
    foreach pass {1 2 3} {
      set channel [open $build/${stage}_freed.txt w]
      puts $channel [join $freed "\n"]
      close $channel
      set ::env(ECO_ROUTE_STEP) route
      set ::env(ECO_ROUTE_DB) $build/${stage}_route.odb
      set ::env(ECO_ROUTE_FREED) $build/${stage}_freed.txt
      set ::env(ECO_ROUTE_REPORT) $build/reports/${stage}_violations.rpt
      file delete $build/reports/${stage}_violations.rpt
      if {[catch {exec openroad -exit -no_init -threads $route_threads flow/scripts/eco_route.tcl 2>@1} router_log]} {
        set router_failed 1
        set router_error "router session failed"
        break
      }
      puts $router_log
      set freed {}
      if {[regexp {eco_route: stopped \((.*)\)} $router_log -> router_error]} {
        set router_failed 1
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $router_log] {
          set split [string last / $pin]
          set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
          if {$inst eq "NULL"} continue
          set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $kept [[$iterm getNet] getName]]} {
            lappend freed [[$iterm getNet] getName]
          }
        }
      } elseif {[regexp {eco_route: (\d+) violations} $router_log -> violations]
                && [regexp {eco_route: rewritten (\d+) moved (\d+)} $router_log -> rewritten moved]} {
        set router_failed 0
        incr router_rewritten $rewritten
        incr router_moved $moved
        if {$violations == 0} break
        set channel [open $build/reports/${stage}_violations.rpt]
        set text [read $channel]
        close $channel
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
          if {[dict exists $kept $name]} {
            lappend freed $name
          }
        }
        set box_pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
        foreach {match x1 y1 x2 y2} [regexp -all -inline $box_pattern $text] {
          set left [expr {round($x1 * $unit) - $margin}]
          set bottom [expr {round($y1 * $unit) - $margin}]
          set right [expr {round($x2 * $unit) + $margin}]
          set top [expr {round($y2 * $unit) + $margin}]
          dict for {name box} $kept_box {
            if {$box eq ""} continue
            lassign $box box_left box_bottom box_right box_top
            if {$box_left > $right || $box_right < $left || $box_bottom > $top || $box_top < $bottom} continue
            if {[wire_in_box [dict get $kept $name] [list $left $bottom $right $top]]} {
              lappend freed $name
            }
          }
        }
      } else {
        set router_failed 1
        set router_error "no result from the router session"
        break
      }
      set freed [lsort -unique $freed]
      foreach name $freed {
        dict set reroute $name [$block findNet $name]
        foreach table {kept kept_box kept_sums} {
          dict unset $table $name
        }
      }
      incr freed_count [llength $freed]
      set outcome [expr {$router_failed ? "stopped ($router_error)" : "$violations violations"}]
      progress "router pass $pass: $outcome, [llength $freed] fixed nets lose their wires"
      if {[llength $freed] == 0} break
    }

    # fixed nets back to routed
    if {!$router_failed} {
      set ::env(ECO_ROUTE_STEP) restore
      set ::env(ECO_ROUTE_CHECKSUMS) $build/${stage}_checksums.txt
      set ::env(ECO_ROUTE_RULES) $build/${stage}_rules.txt
      set ::env(ECO_ROUTE_ANTENNAS) $build/reports/${stage}_antennas.rpt
      set ::env(ECO_ROUTE_OUT) $output
      if {[catch {exec openroad -exit -no_init -threads $stage_threads flow/scripts/eco_route.tcl 2>@1} restore_log]
          || ![regexp {eco_route: unrouted (\d+)} $restore_log -> unrouted]
          || ![regexp {eco_route: antennas (\d+)} $restore_log -> antennas_after]} {
        set router_failed 1
        set router_error "the fixed nets were not put back ($restore_log)"
      } else {
        set channel [open $build/${stage}_checksums.txt]
        set restored [dict create]
        foreach line [split [string trim [read $channel]] "\n"] {
          lassign $line name fixed_sum routed_sum
          dict set restored $name [list $fixed_sum $routed_sum]
        }
        close $channel
        dict for {name sums} $kept_sums {
          if {![dict exists $restored $name] || [dict get $restored $name] ne $sums} {
            incr restore_mismatches
          }
        }
        foreach name [dict keys $restored] {
          if {![dict exists $kept_sums $name]} {
            incr restore_mismatches
          }
        }
      }
    }
    progress "routed [dict size $reroute] nets, $violations violations, $unrouted without wires,\
      $router_moved fixed nets moved, $restore_mismatches not restored"
  }
}
