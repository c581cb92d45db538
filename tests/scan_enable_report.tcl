# The scan enable tree of a layout, level by level: buffers and their cells, the nets each
# level drives (sinks, half-perimeter, routed or estimated length, the share on each layer),
# and the worst slew at the nets' sinks at one corner, against a slew limit.
# Level L's nets are those that level L's buffers drive; level "port" is the net from the
# scan_en port buffer to the tree's top buffer. The tree's buffers are named
# scan_enable_LEVEL_*; a layout without them fails.
# Environment: LAYOUT (.odb), SPEF (empty: wires estimated from placement), SDC_FILE,
# LIB_FILES, TILE_LIB (the cluster: the tile's view at the corner, else empty),
# PLATFORM_DIR, SLEW_LIMIT_NS, REPORT

source [file join [file dirname [info script]] read_layout.tcl]
set routed [read_layout]
# The tree's slew does not depend on the mode's constant on scan_en; the constant is lifted so
# that every pin of the tree has a slew.
unset_case_analysis [get_ports scan_en]
read_wires $routed
set limit $::env(SLEW_LIMIT_NS)
set block [ord::get_db_block]

# Worst slew of a pin over rise and fall, in ns
proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value]} {
      error "scan enable report: no $property at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $value)}]
  }
  # OpenSTA reports slews in the library's time unit, ps in this kit.
  return [expr {$worst / 1000.0}]
}

# Length of a net's routed wire by layer, in um; empty when the net has no wire
proc wire_by_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    # A segment's length along its run, less its width
    set dx [$shape getDX]
    set dy [$shape getDY]
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + [ord::dbu_to_microns [expr {max($dx, $dy) - min($dx, $dy)}]]}]
  }
  return $lengths
}

# Tree nets by level
set nets {}
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_(\d+)_} [$inst getName] -> level]} {
    dict lappend nets $level [[$inst findITerm Y] getNet]
    dict lappend buffers $level [[$inst getMaster] getName]
  }
}
if {[dict size $nets] == 0} {
  error "scan enable report: no scan_enable_* buffers in $::env(LAYOUT)"
}
set top [lindex [lsort -integer [dict keys $nets]] end]
set top_inst NULL
foreach inst [$block getInsts] {
  if {[string match scan_enable_${top}_* [$inst getName]]} {
    set top_inst $inst
  }
}
if {[llength [dict get $nets $top]] != 1} {
  error "scan enable report: [llength [dict get $nets $top]] buffers at the top level $top"
}
dict set nets port [list [[$top_inst findITerm A] getNet]]
# The port's net drives the top buffer through a port buffer, or straight from the pin.
set port_driver [[[$top_inst findITerm A] getNet] getFirstOutput]
dict set buffers port [list [expr {$port_driver eq "NULL" ? "pin" : [[[$port_driver getInst] getMaster] getName]}]]

set report [open $::env(REPORT) w]
puts $report "# scan enable tree of $::env(LAYOUT), [expr {$routed ? {routed, extracted wires} : {placed, estimated wires}}]"
puts $report "# slew limit $limit ns"
puts $report [format "%-5s %5s %-22s %5s %5s %9s %9s %-26s %9s %8s  %s" \
  level nets driver sinks_max sinks hpwl_um length_um layers worst_ns margin_ns worst_pin]
set worst_all 0.0
foreach level [concat port [lsort -integer -decreasing [dict keys [dict remove $nets port]]]] {
  if {$level eq "port"} {
    set names [dict get $nets port]
  } else {
    set names [dict get $nets $level]
  }
  set longest 0.0
  set longest_layers {}
  set longest_hpwl 0.0
  set sinks_max 0
  set sinks_all 0
  set worst 0.0
  set worst_pin ""
  set empty 0
  foreach net $names {
    set sinks 0
    set boxes [lmap bterm [$net getBTerms] {$bterm getBBox}]
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [pin_slew $pin]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {$sinks == 0} {
      incr empty
      continue
    }
    set hpwl [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
      - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]]
    set layers [wire_by_layer $net]
    if {$routed && $layers eq {}} {
      error "scan enable report: net [$net getName] has no routed wire"
    }
    set length [expr {$layers eq {} ? $hpwl : [tcl::mathop::+ 0.0 {*}[dict values $layers]]}]
    if {$length > $longest} {
      set longest $length
      set longest_hpwl $hpwl
      set longest_layers $layers
    }
    set sinks_max [expr {max($sinks_max, $sinks)}]
    incr sinks_all $sinks
  }
  set shares {}
  foreach {layer value} $longest_layers {
    if {$longest > 0 && $value / $longest >= 0.05} {
      lappend shares "$layer:[format %.0f [expr {100.0 * $value / $longest}]]%"
    }
  }
  set cells [lsort -unique [dict get $buffers $level]]
  puts $report [format "%-5s %5d %-22s %5d %5d %9.1f %9.1f %-26s %9.4f %8.4f  %s" \
    $level [llength $names] [join [lmap cell $cells {regsub {_ASAP7_75t_.*} $cell {}}] ,] \
    $sinks_max $sinks_all $longest_hpwl $longest [expr {$shares eq {} ? "-" : [join $shares ,]}] \
    $worst [expr {$limit - $worst}] $worst_pin]
  if {$empty > 0} {
    puts $report "      $empty of level $level's nets drive nothing"
  }
  set worst_all [expr {max($worst_all, $worst)}]
}
puts $report "worst slew [format %.4f $worst_all] ns, margin [format %.4f [expr {$limit - $worst_all}]] ns"
close $report
