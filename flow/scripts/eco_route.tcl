set database $::env(ECO_ROUTE_DB)
read_db $database
set block [ord::get_db_block]
source flow/scripts/wires.tcl

proc names_in {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}

# ROUTER PASS
# Each pass runs in a session of its own. The router keeps its own copy of
# the design between two calls in one session and does not route a net whose
# wires were taken off after the first call.
if {$::env(ECO_ROUTE_STEP) eq "route"} {
  foreach name [names_in $::env(ECO_ROUTE_FREED)] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set records [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL" && [wire_fixed $wire]} {
      set steps [wire_steps $wire]
      dict set records [$net getName] [list $steps [wire_raw $wire] [$wire getLength] [wire_vias $steps]]
    }
  }
  set top_layer $::env(TOP_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  if {[catch {
    detailed_route -output_drc $::env(ECO_ROUTE_REPORT) -droute_end_iter 10 -drc_report_iter_step 5 -verbose 1
  } error]} {
    puts "eco_route: stopped ($error)"
    exit 0
  }

  # The router writes back fixed wires in its own encoding. Each is written
  # again from its record, and one whose length or vias changed was moved.
  set rewritten 0
  set moved 0
  dict for {name record} $records {
    lassign $record steps raw length vias
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr moved
      set wire [odb::dbWire_create $net]
    } elseif {[wire_raw $wire] ne $raw} {
      incr rewritten
      if {[$wire getLength] != $length || [wire_vias [wire_steps $wire]] ne $vias} {
        incr moved
      }
    }
    wire_write $wire $steps FIXED
  }
  write_db $database
  puts "eco_route: rewritten $rewritten moved $moved"
  puts "eco_route: [detailed_route_num_drvs] violations"
  exit 0
}

# BACK TO ROUTED
# Each fixed wire is written again as routed, and the rules taken off for the
# router are put back. The checksums of both encodings go to the stage, which
# holds them to the wires that it fixed.
set channel [open $::env(ECO_ROUTE_CHECKSUMS) w]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  if {![wire_fixed $wire]} continue
  set fixed_sum [zlib crc32 [wire_raw $wire]]
  wire_write $wire [wire_steps $wire] ROUTED
  puts $channel [list [$net getName] $fixed_sum [zlib crc32 [wire_raw $wire]]]
}
close $channel
foreach line [names_in $::env(ECO_ROUTE_RULES)] {
  lassign $line name rule
  [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_route: unrouted $unrouted"
puts "eco_route: antennas [check_antennas -report_file $::env(ECO_ROUTE_ANTENNAS)]"
write_db $::env(ECO_ROUTE_OUT)
