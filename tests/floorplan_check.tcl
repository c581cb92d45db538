# Holds a tile layout (DEF) and the tile's flow settings to the floorplan and scan targets.
# Run from the project root: TILE_DEF=build/viq_tile/place/viq_tile.def openroad -exit tests/floorplan_check.tcl

set def_file [expr {[info exists ::env(TILE_DEF)] ? $::env(TILE_DEF) : "build/viq_tile/place/viq_tile.def"}]
set platform $::env(FLOW_HOME)/platforms/asap7
# The outline was sized on the 0.432 by 0.54 um grid for 52% with the tree and
# hold buffers in, so a routed tile must land within half a point. A placed
# tile lacks both and may sit up to 3 points below.
set utilization_tolerance 0.5
set placed_allowance 3.0
set corner_keepout 2.0
set clock_offset_limit 0.5
set chain_spread_limit 0.02

set failures 0
proc verdict {name ok detail} {
  puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Settings
set config {}
set file [open flow/viq_tile/config.mk]
foreach line [split [read $file] \n] {
  if {[regexp {^export (\w+) = (.*)$} $line -> name value]} {
    dict set config $name [string trim $value]
  }
}
close $file
set file [open flow/viq_tile/pdn.tcl]
set pdn_script [read $file]
close $file
set file [open rtl/viq_pkg.sv]
regexp {TILE_CHAINS\s*=\s*(\d+)} [read $file] -> chain_count
close $file

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# The leakage recovery's layouts hold RVT cells too.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} {
  ord::dbu_to_microns $value
}
proc level_of {layer} {
  [$::tech findLayer $layer] getRoutingLevel
}

# Routing layers
set top_layer [dict get $config MAX_ROUTING_LAYER]
verdict layers [expr {[level_of $top_layer] <= [level_of M6]}] "signal and clock routing up to $top_layer"
set supply_pins [regexp -- {-pins M6\M} $pdn_script]
verdict grid_pins $supply_pins "grid pins on M6, for the cluster's M7"
set file [open $def_file]
set nets_text [read $file]
close $file
set above {}
if {[regexp {\nNETS .*?\nEND NETS} $nets_text nets_text]} {
  foreach layer {M7 M8 M9 Pad} {
    if {[regexp " $layer " $nets_text]} {
      lappend above $layer
    }
  }
}
verdict wires [expr {[llength $above] == 0}] "no signal wire above M6 [join $above]"

# Utilization of cells and taps over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
set target [dict get $config CORE_UTILIZATION]
set stage [file tail [file dirname $def_file]]
if {$stage eq "place"} {
  verdict utilization [expr {$utilization <= $target && $utilization >= $target - $placed_allowance}] \
    [format "%.2f%% placed, against %s%% less up to %.1f for the tree and hold buffers" $utilization $target $placed_allowance]
} elseif {$stage in {repair final low_leakage} || [file isdirectory eco/$stage]} {
  verdict utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
    [format "%.2f%% routed, against %s%% +- %.1f" $utilization $target $utilization_tolerance]
} else {
  verdict utilization 0 "no utilization target for a layout of stage '$stage'"
}
verdict core_margin [expr {$outside == 0}] "$outside cells outside the core"
verdict supplies [expr {$unsupplied == 0}] "$unsupplied supply pins of cells on no net"

# Pins: iss_* on the outer (south) edge, the rest on the inner (north) edge,
# on vertical layers, none near a corner, core_clk at the inner edge's middle
set die [$block getDieArea]
set misplaced {}
set near_corner {}
set clock_offset ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set edge [expr {[$box yMax] >= [$die yMax] ? "top" : ([$box yMin] <= [$die yMin] ? "bottom" : "side")}]
  set wanted [expr {[string match iss_* $name] ? "bottom" : "top"}]
  if {$edge ne $wanted || [$layer getDirection] ne "VERTICAL" || [$layer getRoutingLevel] > [level_of $top_layer]} {
    lappend misplaced "$name ($edge, [$layer getName])"
  }
  if {[um [expr {$x - [$die xMin]}]] < $corner_keepout || [um [expr {[$die xMax] - $x}]] < $corner_keepout} {
    lappend near_corner $name
  }
  if {$name eq "core_clk"} {
    set clock_offset [um [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}]]
  }
}
verdict pin_edges [expr {[llength $misplaced] == 0}] "[llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"
verdict pin_keepout [expr {[llength $near_corner] == 0}] "[llength $near_corner] pins within $corner_keepout um of a corner"
verdict clock_pin [expr {$clock_offset ne "" && $clock_offset <= $clock_offset_limit}] "core_clk ${clock_offset} um from the inner edge's middle"

# Scan chains
# SI pins and scan output ports that a net reaches directly or through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Clock input port behind a register's clock pin
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Spare flops stay off the chains, with SI and SE tied low.
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
set lengths {}
set chain_faults {}
set mixed {}
set on_chain 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain breaks after $length flops ([llength $loads] loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    incr length
    if {$length > $flops} {
      lappend chain_faults "chain $chain loops"
      break
    }
    dict set clocks [clock_port [$inst findITerm CLK]] 1
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  incr on_chain $length
  if {[dict size $clocks] > 1} {
    lappend mixed "chain $chain: [dict keys $clocks]"
  }
}
verdict scan_chains [expr {[llength $lengths] == $chain_count && [llength $chain_faults] == 0}] \
  "[llength $lengths] chains of $chain_count [join $chain_faults {, }]"
verdict scan_flops [expr {$on_chain == $flops}] "$on_chain of $flops scan flops on the chains"
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $flops {*}$lengths]
verdict scan_balance [expr {$longest - $shortest <= $chain_spread_limit * $longest}] "lengths $lengths"
verdict scan_clocks [expr {[llength $mixed] == 0}] "no chain mixes clocks [join $mixed {, }]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
