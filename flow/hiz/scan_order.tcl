# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often sit on different clock branches (a gated group
# beside a free one). Such a shift path gets no reconvergence credit for the
# branches' own delays, and before this order it took most of the top's hold
# buffers. Each chain keeps its flops and its ports, and is walked again leaf
# by leaf: the leaves in the order in which the chain first reached them, and
# the flops of a leaf in their order along the chain.
set block [ord::get_db_block]

proc is_data_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && ![string match clock* [$inst getName]]}
}

# The scan inputs that a net reaches, through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[is_data_buffer $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc chain_flops {port} {
  set block [ord::get_db_block]
  set net [[[$block findInst scan_in_buffer_$port] findITerm Y] getNet]
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan_order: chain $port reaches [llength $loads] scan inputs after [llength $flops] flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return $flops
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc first_stage {flop} {
  string match *sync.stage1* [$flop getName]
}

set chain_ports {32 33 34 35 36 37 38 39}
set links_before 0
set links_after 0
foreach port $chain_ports {
  set flops [chain_flops $port]

  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order {}
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
      incr links_before
    }
  }
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
      incr links_after
    }
  }

  # A chain must not end on a synchronizer's first stage.
  if {[first_stage [lindex $order end]]} {
    set index [expr {[llength $order] - 2}]
    while {[first_stage [lindex $order $index]]} {
      incr index -1
    }
    set last [lindex $order end]
    lset order end [lindex $order $index]
    lset order $index $last
  }

  set previous [[[$block findInst scan_in_buffer_$port] findITerm Y] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_input [[$block findInst scan_out_buffer_$port] findITerm A]
  $out_input disconnect
  $out_input connect $previous
  set chain_order($port) $order
}

# Buffers left without loads by the new order go, with their nets.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_data_buffer $inst] || [string match scan_*_buffer_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}
puts "scan order: $links_before links between clock leaves before, $links_after after, $removed buffers removed"

# CHAIN LIST
set chain_report [open $output_dir/reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-8s %6s %7s  %-50s %s" chain clock flops parity first last]
foreach port $chain_ports {
  set order $chain_order($port)
  set clock [expr {$port == 39 ? "clk_apb" : "clk_core"}]
  puts $chain_report [format "%-6d %-8s %6d %7d  %-50s %s" $port $clock [llength $order] [expr {[llength $order] % 2}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
foreach port $chain_ports {
  puts $chain_report "chain $port: [lmap flop $chain_order($port) {$flop getName}]"
}
close $chain_report
