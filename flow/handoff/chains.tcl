# Scan chains traced through the routed nets, from each scan input port to its scan output port

# Scan pins that a net reaches through buffers and inverters: flops' SI, tiles' scan inputs and
# scan output ports, each as {kind object inverted}
proc scan_pins_reached {net inverted} {
  set found {}
  set nets [list [list $net $inverted]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $inverted]
        }
      } elseif {[string match SDFH* $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inverted]
        }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(CK)?INV} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# The one scan pin that a net reaches, as {kind object inverted}
proc chain_next {net inverted} {
  set found [scan_pins_reached $net $inverted]
  if {[llength $found] != 1} {
    error "net [$net getName] reaches [llength $found] scan pins"
  }
  return [lindex $found 0]
}

# Chains of a tile's own file: {scan_in {clock flops scan_out inverted}}
proc read_tile_chains {file} {
  set heads {}
  set flops {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain \d+ (\S+) (\S+) clock (\S+) flops (\d+) inverted ([01])$} $line -> scan_in scan_out clock count inverted]} {
      dict set heads $scan_in [list $clock $scan_out $inverted $count]
      dict set flops $scan_in {}
    } elseif {[regexp {^\s+\d+ (\S+) (\S+) ([01])$} $line -> name master flop_inverted]} {
      dict lappend flops $scan_in [list $name $master $flop_inverted]
    }
  }
  close $stream
  set chains {}
  dict for {scan_in head} $heads {
    lassign $head clock scan_out inverted count
    if {[llength [dict get $flops $scan_in]] != $count} {
      error "$file lists [llength [dict get $flops $scan_in]] flops for the $count of the chain at $scan_in"
    }
    dict set chains $scan_in [list $clock [dict get $flops $scan_in] $scan_out $inverted]
  }
  return $chains
}

# One chain: {clocks flops scan_out inverted}, each flop as {name master inverted}
proc trace_chain {scan_in tile_chains} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set inverted 0
  set flops {}
  set clocks {}
  while {1} {
    lassign [chain_next $net $inverted] kind object inverted
    switch $kind {
      port {
        return [list [lsort -unique $clocks] $flops $object $inverted]
      }
      flop {
        set name [string map {\\[ [ \\] ]} [$object getName]]
        lappend flops [list $name [[$object getMaster] getName] $inverted]
        lappend clocks [scan_clock_port [$object findITerm CLK]]
        set net [[$object findITerm QN] getNet]
        set inverted [expr {!$inverted}]
      }
      block {
        set tile [$object getInst]
        set port [[$object getMTerm] getName]
        if {![dict exists $tile_chains $port]} {
          error "no chain of [[$tile getMaster] getName] starts at $port"
        }
        lassign [dict get $tile_chains $port] clock tile_flops tile_out tile_inverted
        foreach flop $tile_flops {
          lassign $flop name master flop_inverted
          lappend flops [list [$tile getName]/$name $master [expr {$inverted ^ $flop_inverted}]]
        }
        lappend clocks [scan_clock_port [$tile findITerm $clock]]
        set net [[$tile findITerm $tile_out] getNet]
        set inverted [expr {$inverted ^ $tile_inverted}]
      }
    }
  }
}

proc scan_index {bterm} {
  regexp {\[(\d+)\]$} [$bterm getName] -> index
  return $index
}

# Every chain of the block, checked to hold each scan flop once and one clock a chain
proc write_chains {file tile_chains_file} {
  set block [ord::get_db_block]
  set tile_chains {}
  set tile_flops 0
  if {$tile_chains_file ne ""} {
    set tile_chains [read_tile_chains $tile_chains_file]
    dict for {port chain} $tile_chains {
      incr tile_flops [llength [lindex $chain 1]]
    }
  }
  # Spare flops (spare_*) are on no chain (doc/specification.rst, Spare cells).
  set expected 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr expected
    } elseif {[[$inst getMaster] isBlock]} {
      incr expected $tile_flops
    }
  }

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
      lappend ports [list [scan_index $bterm] [$bterm getName]]
    }
  }
  set stream [open $file w]
  puts $stream "# Scan chains of [$block getName], traced through the routed nets of its final layout"
  puts $stream "# Generated by flow/handoff/layout.tcl. The last column is 1 where a flop takes the complement"
  puts $stream "# of the bit shifted in at scan_in, and the chain's own line gives the same for scan_out."
  set seen {}
  foreach port [lsort -integer -index 0 $ports] {
    lassign $port index scan_in
    lassign [trace_chain $scan_in $tile_chains] clocks flops scan_out inverted
    if {[llength $clocks] != 1} {
      error "chain $index mixes the clocks $clocks"
    }
    puts $stream "chain $index $scan_in $scan_out clock $clocks flops [llength $flops] inverted $inverted"
    set position 0
    foreach flop $flops {
      puts $stream "  [incr position] [join $flop]"
      dict incr seen [lindex $flop 0]
    }
    puts [format "chain %d: %s to %s on %s, %d flops" $index $scan_in $scan_out $clocks [llength $flops]]
  }
  close $stream
  if {[dict size $seen] != $expected || [lsort -unique [dict values $seen]] ne {1}} {
    error "the chains hold [dict size $seen] flops, some more than once, of $expected"
  }
}
