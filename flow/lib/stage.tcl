# Kit views, corners, layout rules and stage files, shared by every level

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Timing views by corner
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Cells kept out of repairs, routing layers and wire parasitics for estimates
# Clock wires are estimated on M5, whose resistance is well under the
# platform's clock default.
proc set_layout_rules {} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(SPEND_SLACK)] && $::env(SPEND_SLACK) == 1} {
    set_opt_config -spend_slack 1
  }
}

proc read_netlist {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::level
  read_sdc $::env(SDC_FILE)
}

proc read_stage {} {
  read_db $::env(STAGE_IN)/$::level.odb
  read_sdc $::env(SDC_FILE)
  set_layout_rules
}

proc write_stage {} {
  file mkdir $::env(STAGE_OUT)
  write_db $::env(STAGE_OUT)/$::level.odb
  write_def $::env(STAGE_OUT)/$::level.def
}

# Extracted parasitics of the routed layout, read at both corners
# The layout tool's own extractor read clock nets about 10% heavier than the
# extractor that sign-off runs, on the same DEF, which moved hold at port
# registers by several picoseconds. The extraction therefore runs in that
# extractor, from the DEF written here (into the stage's folder, or the one given).
proc extract_routed {name {folder ""}} {
  if {$folder eq ""} {
    set folder $::env(STAGE_OUT)
  }
  set def $folder/$name.def
  set spef $folder/$name.spef
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEFS)]
  if {[info exists ::env(MACRO_LEFS)]} {
    lappend lefs {*}$::env(MACRO_LEFS)
  }
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_splash -threads $::env(THREADS) -exit flow/lib/extract.tcl \
    > $folder/$name.extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Drivers of the nets over their slew or capacitance limit, as a dict of instance names
proc limit_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == output"]
    } elseif {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return $drivers
}

# The driver of every net over its slew or capacitance limit becomes the next
# larger cell of the same function and flavour. On a routed layout the
# layout tool's repair_design rebuffered thousands of nets for two that were
# over, most of them for edge rates that no limit asks for.
# Where even the largest such cell leaves a load's slew above nine tenths of
# the limit, the wire itself is slow, and a larger driver would leave no
# margin: the driver keeps its cell, and a buffer of its flavour halfway
# between it and its loads' middle takes the loads. A 158 um wire, half of it
# on M2, left 305 ps at its far load behind a BUFx24.
# The cells' max_transition in the kit's Liberty, ps
set ::limit_slew_ps 320.0
proc upsize_limit_drivers {} {
  set drivers [limit_violators]
  foreach name [dict keys $drivers] {
    if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} {
      continue
    }
    set inst [get_cells $name]
    set cell [get_lib_cells -of_objects $inst]
    set flavour [regsub {^.*_} [get_name $cell] {}]
    set area [get_property $cell area]
    set larger {}
    foreach candidate [sta::find_equiv_cells $cell] {
      if {[regsub {^.*_} [get_name $candidate] {}] eq $flavour && [get_property $candidate area] > $area} {
        lappend larger [list [get_property $candidate area] $candidate]
      }
    }
    set larger [lmap item [lsort -real -index 0 $larger] {lindex $item 1}]
    set wire_bound 1
    if {[llength $larger] > 0} {
      replace_cell $inst [lindex $larger end]
      set wire_bound [expr {[load_slew_ps $name] > 0.9 * $::limit_slew_ps}]
      replace_cell $inst $cell
    }
    if {!$wire_bound} {
      puts "limits: $name from [get_name $cell] to [get_name [lindex $larger 0]]"
      replace_cell $inst [lindex $larger 0]
      continue
    }
    limit_repeater $name $flavour
  }
}

# Worst slew at the loads of the net that the instance drives, ps
proc load_slew_ps {name} {
  set driver [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

# A buffer on the net that the instance drives, halfway between the driver
# and the middle of its loads, which it takes over
proc limit_repeater {name flavour} {
  set driver [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "limits: $name has [llength $driver] outputs"
  }
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach pin $loads {
    set box [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [[[$block findInst $name] findITerm [get_property $driver lib_pin_name]] getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0}]
  set buffer [insert_buffer -buffer_cell [get_lib_cells */BUFx4f_ASAP7_75t_$flavour] -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
    -buffer_name limit_repeater -net_name limit_net]
  puts "limits: $name drives [llength $loads] loads through [get_full_name $buffer] (BUFx4f_ASAP7_75t_$flavour)"
}

# Repair rounds on extracted wires after detailed routing, for hold and for
# slew and capacitance limits. Each round repairs and routes the new buffers,
# whose wires move their neighbours, so the next extraction decides whether
# another round is needed. Hold is repaired at ends under the aim. Fill cells,
# if given, are taken out for the repair and put back ahead of the routing.
# Hold repair with the delay cells of HOLD_CELLS freed for it alone
proc repair_hold {margin args} {
  set cells [expr {$::env(HOLD_CELLS) eq "" ? {} : [get_lib_cells $::env(HOLD_CELLS)]}]
  if {[llength $cells] > 0} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $margin {*}$args
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}

proc repair_routed {target aim fill_cells} {
  for {set round 1} {$round <= 3} {incr round} {
    extract_routed $::level.round$round
    set worst [worst_slack -min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "routed round %d: worst hold slack %.1f ps, %d slew and capacitance violations" \
      $round $worst $limits]
    if {($worst >= $target && $limits == 0) || $round == 3} {
      break
    }
    if {[llength $fill_cells] > 0} {
      remove_fillers
    }
    global_route -start_incremental
    if {$limits > 0} {
      upsize_limit_drivers
    }
    repair_hold $aim -hold_missed_only
    detailed_placement
    global_route -end_incremental
    if {[llength $fill_cells] > 0} {
      filler_placement $fill_cells
      global_connect
    }
    detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  }
}
