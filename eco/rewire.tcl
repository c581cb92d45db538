# Metal-only ECO steps: spare cells rewired on the routed, filled database, and the changed
# nets routed again. No instance is added, removed, moved or resized.

# Nets whose pins change, routed again at the end of the step
set ::eco_nets {}
# Spare cells taken
set ::eco_spares {}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_nets $net] < 0} {
    lappend ::eco_nets $net
  }
}

# Centre of an instance's pin, in database units
proc eco_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# A spare cell taken for a fix loses dont_touch. It must be a fixed spare cell whose output
# drives nothing. Its inputs stay on their tie nets until eco_connect takes them off.
proc eco_take_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "eco: no spare cell $name"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "eco: spare cell $name is not fixed in place"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco: spare cell $name already drives [[$iterm getNet] getName]"
    }
  }
  $inst setDoNotTouch 0
  lappend ::eco_spares $inst
  return $inst
}

# Pin PIN of INST onto NET, off the net it was on
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  eco_touch $net
}

# Pin PIN of INST off its net, left open (an output only)
proc eco_disconnect {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    error "eco: [$inst getName] has no output pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
}

# A new net for the output of a spare cell
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  eco_touch $net
  return $net
}

# The net of a port's buffer tree (buffers only, so of the port's polarity) nearest a point
# in um: the net whose nearest pin is closest
proc eco_port_tree_net {port x y} {
  set block [ord::get_db_block]
  set point [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  set queue [list [[$block findBTerm $port] getNet]]
  set best ""
  set best_distance 1e9
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set distance [eco_distance [eco_pin_point $iterm] $point]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no net on the tree of $port"
  }
  return $best
}

# The driver pin of a net
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$net getName] has no driving cell"
}

# The nearest pin to a pin on a net, other than itself: name and distance in um. Pins of the
# logic come first, then those of other spare cells, then tie cells.
proc eco_nearest {iterm net} {
  set best {}
  foreach kind {logic spare tie} {
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      set other_kind [expr {[string match spare_*_tie?? $name] ? "tie" : [string match spare_* $name] ? "spare" : "logic"}]
      if {$other eq $iterm || $other_kind ne $kind} {
        continue
      }
      set distance [eco_distance [eco_pin_point $iterm] [eco_pin_point $other]]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $name/[[$other getMTerm] getName] $distance]
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port:[$bterm getName] 0]
  }
  return [list none 0]
}

# Record of a spare cell taken: name, master and place, and for each pin its net and the
# nearest pin of the logic on that net, with the distance (Manhattan, pin to pin)
proc eco_record {inst} {
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=open"
      continue
    }
    set nearest [eco_nearest $iterm $net]
    lappend pins [format "%s=%s (%s, %.2f um)" [[$iterm getMTerm] getName] [$net getName] {*}$nearest]
  }
  puts [format "eco spare: %s %s at (%.3f, %.3f): %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [join $pins "; "]]
}

# Routing of the touched nets. The global router's incremental mode is opened ahead of the
# edits by eco_begin; eco_route then clears the wires of every touched net, routes them
# globally, and runs the detailed router, which also mends whatever it disturbs nearby.
proc eco_begin {} {
  set ::eco_nets {}
  global_route -start_incremental
}

proc eco_route {} {
  set names {}
  foreach net $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
  }
  puts "eco: [llength $names] nets routed again: [lsort $names]"
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_OUT)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# Setup and hold slack at the given ports, at both corners, on the wires as last extracted
proc eco_report_ports {ports label} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -to [get_ports $ports] \
        -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
      foreach path $paths {
        puts [format "eco ports %s: %s %s %s %s from %s slack %.1f ps" $label $corner \
          [expr {$delay eq "max" ? "setup" : "hold"}] [get_full_name [get_property $path endpoint]] \
          [get_full_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]] \
          [get_property $path slack]]
      }
    }
  }
}
