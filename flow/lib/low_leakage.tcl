# Leakage recovery on a routed layout: cells swap to a less leaky flavour of the same footprint
# where every timing floor of the level still holds, on the extracted wires, which stay as they are

set level $::env(LEVEL)
set_thread_count $::env(THREADS)
set block_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : ""}]

# Libraries by corner, every flavour, and the tile's views at the top
set scene_libs {}
foreach {corner variable view} {SS SLOW_LIB_FILES slow TT TYPICAL_LIB_FILES typical FF FAST_LIB_FILES fast} {
  set files $::env($variable)
  if {$block_views ne ""} {
    lappend files $block_views/viq_tile_$view.lib
  }
  foreach file $files {
    read_liberty $file
  }
  dict set scene_libs $corner $files
}

read_db $::env(STAGE_IN)/$level.odb
foreach lef $::env(RECOVERY_LEFS) {
  read_lef $lef
}

# One scene a mode and corner, on the layout's extracted wires
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
read_spef -name routed $::env(STAGE_IN)/$level.spef
set scenes {}
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $scene_libs $corner] -spef routed
    lappend scenes ${mode}_$corner
  }
}

# Leakage at SS by master, in nW
set leakage {}
set stream [open $::env(LEAKAGE_TABLE)]
gets $stream
set columns [lrange [split [string trim [gets $stream]]] 1 end]
set ss_column [lsearch $columns SS]
while {[gets $stream line] >= 0} {
  set words [split [string trim $line]]
  dict set leakage [lindex $words 0] [lindex $words [expr {$ss_column + 1}]]
}
close $stream

proc worst_slack {scene direction} {
  set worst 1e9
  foreach path [find_timing_paths -scenes $scene -path_delay $direction -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Worst slack of each scene and direction, as a dict keyed scene/max or scene/min
proc timing_figures {} {
  set figures {}
  foreach scene $::scenes {
    dict set figures $scene/max [worst_slack $scene max]
    dict set figures $scene/min [worst_slack $scene min]
  }
  return $figures
}

# Worst slew at SS over every pin, in ps
proc worst_slew {} {
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Clock latency and skew of each functional scene, as the numbers that the reports print
proc clock_figures {} {
  set figures {}
  foreach scene {func_SS func_TT func_FF} {
    with_output_to_variable latency {report_clock_latency -scenes $scene -digits 3}
    with_output_to_variable skew {report_clock_skew -scenes $scene -digits 3}
    dict set figures $scene [regexp -all -inline {\-?\d+\.\d+} "$latency $skew"]
  }
  return $figures
}

# Cells that keep their flavour, as a dict of database name and reason
source flow/handoff/chains.tcl
proc kept_cells {spare_list} {
  set block [ord::get_db_block]
  set kept {}

  # Spares as committed, ties, taps, fill and decap
  set stream [open $spare_list]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(spare_\S+)\s} $line -> name]} {
      dict set kept $name spare
    }
  }
  close $stream
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TIE|TAPCELL|FILLER|DECAP)} $master]} {
      dict set kept [$inst getName] physical_or_tie
    }
  }

  # Clock network from the clock ports to the register and block clock pins
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    # A clock gate's clock pin is an input of clock type, which isInputSignal leaves out.
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDFH|DFF|ASYNC)} [$master getName]]} {
        continue
      }
      dict set kept [$inst getName] clock_tree
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }

  # Cells on a port's net or a tile pin's net
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set boundary [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set boundary 1
      }
    }
    if {!$boundary} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
        dict set kept [$inst getName] boundary
      }
    }
  }

  # First and last flop of each chain and of each part between tiles
  set heads {}
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
      lappend heads [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend heads [$iterm getNet]
        }
      }
    }
  }
  foreach net $heads {
    lassign [chain_next $net 0] kind object
    if {$kind eq "flop"} {
      dict set kept [$object getName] chain_end
    }
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set kinds [lmap pin [scan_pins_reached [$output getNet] 0] {lindex $pin 0}]
    if {"port" in $kinds || "block" in $kinds} {
      dict set kept [$inst getName] chain_end
    }
  }
  return $kept
}

# Flavour twins of a master, the least leaky first
proc swap_targets {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
    return {}
  }
  set targets {}
  foreach other [expr {$flavour eq "SL" ? {R L} : {R}}] {
    set name ${base}_ASAP7_75t_$other
    if {[dict exists $::leakage $name] && [get_lib_cells -quiet */$name] ne ""} {
      lappend targets $name
    }
  }
  return $targets
}

# Delay through an instance, as its latest output arrival less the latest input arrival
# ahead of it, in ps
proc instance_delay {inst} {
  set output_arrival 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set arrival [get_property $pin arrival_max]
    if {$arrival ne "" && $arrival > $output_arrival} {
      set output_arrival $arrival
    }
  }
  set input_arrival 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set arrival [get_property $pin arrival_max]
    if {$arrival ne "" && $arrival <= $output_arrival && $arrival > $input_arrival} {
      set input_arrival $arrival
    }
  }
  return [expr {$output_arrival - $input_arrival}]
}

proc instance_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Timing of each port as the level above sees it through the views: the latest required time
# at an input, and the latest arrival at an output, negated, in ps. Slack at the ports would
# also move with the register clock pin that the port budgets count from. A port may lose half a
# picosecond, well inside the model's accuracy, because nearby swaps move the clock pins of its
# registers by a few hundredths each, and a tile's port the budget that the top leaves it.
proc port_slacks {} {
  set slacks {}
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set value [get_property $port required_max]
    } else {
      set value [get_property $port arrival_max]
      if {$value ne ""} {
        set value [expr {-$value}]
      }
    }
    if {$value ne "" && abs($value) < 1e6} {
      dict set slacks [get_full_name $port] $value
    }
  }
  return $slacks
}

# Every floor against the figures now
proc floors_hold {} {
  set figures [timing_figures]
  dict for {key floor} $::floors {
    if {[dict get $figures $key] < $floor} {
      return 0
    }
  }
  dict for {port slack} [port_slacks] {
    if {[dict exists $::port_floors $port] && $slack < [dict get $::port_floors $port]} {
      return 0
    }
  }
  return 1
}

# Slew at the loads of the swapped cells
proc slews_hold {names} {
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew ne "" && $slew > $::slew_floor} {
          return 0
        }
      }
    }
  }
  return 1
}

# Cells of a batch on the paths that now miss a floor: the worst paths of each scene under its
# floor, the worst paths through each port under its own, and drivers of loads over the slew floor
proc missing_cells {swapped} {
  set names {}
  set paths {}
  dict for {key floor} $::floors {
    lassign [split $key /] scene direction
    set found [find_timing_paths -scenes $scene -path_delay $direction -group_path_count 100 \
      -endpoint_path_count 1 -slack_max [expr {$floor - 1e-6}]]
    if {[llength $found]} {
      dict incr ::misses $key
    }
    lappend paths {*}$found
  }
  dict for {port slack} [port_slacks] {
    if {![dict exists $::port_floors $port]} {
      continue
    }
    set floor [dict get $::port_floors $port]
    if {$slack < $floor} {
      dict incr ::misses port
      set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
      lappend paths {*}[find_timing_paths $side [get_ports $port] -path_delay max -group_path_count 1 \
        -endpoint_path_count 1]
    }
  }
  # Cells on the paths come first. A swapped cell also moves the paths whose nets it loads, since
  # its pins' capacitance changes, and a swapped flop moves the clock of the registers on its clock
  # net; those are undone only where no swapped cell lies on the paths themselves.
  set on_path {}
  set loading {}
  set clocking {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $swapped $name]} {
        dict set on_path $name 1
      }
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        set name [get_full_name [get_property $other instance]]
        if {[dict exists $swapped $name]} {
          dict set loading $name 1
        }
      }
    }
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[get_property $end is_port]} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects [get_property $end instance] -filter is_register_clock] {
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin]] {
          set name [get_full_name [get_property $other instance]]
          if {[dict exists $swapped $name]} {
            dict set clocking $name 1
          }
        }
      }
    }
  }
  foreach tier [list $on_path $loading $clocking] {
    if {[dict size $tier]} {
      set names $tier
      break
    }
  }
  dict for {name swap} $swapped {
    if {![slews_hold [list $name]]} {
      dict incr ::misses slew
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

# Swap a batch, then undo the swaps that lie on paths missing a floor until every floor holds.
# Where a miss can't be traced to the batch, the batch is halved, down to single cells.
proc try_swaps {swaps} {
  if {![llength $swaps]} {
    return {}
  }
  set swapped {}
  foreach swap $swaps {
    lassign $swap name from to
    replace_cell [get_cells $name] $to
    dict set swapped $name $swap
  }
  while {1} {
    incr ::tries
    if {[floors_hold] && [slews_hold [dict keys $swapped]]} {
      return [dict values $swapped]
    }
    set undo [missing_cells $swapped]
    if {![llength $undo]} {
      break
    }
    foreach name $undo {
      lassign [dict get $swapped $name] name from to
      replace_cell [get_cells $name] $from
      dict unset swapped $name
    }
  }
  dict for {name swap} $swapped {
    lassign $swap name from to
    replace_cell [get_cells $name] $from
  }
  set swaps [dict values $swapped]
  if {[llength $swaps] <= 1} {
    return {}
  }
  set half [expr {[llength $swaps] / 2}]
  return [concat [try_swaps [lrange $swaps 0 [expr {$half - 1}]]] [try_swaps [lrange $swaps $half end]]]
}

# Floors from the layout as released: setup at most 5% of the period below its own figure,
# hold in both modes at every corner at its own figure, setup through each port at its own
# figure, slew at 0.29 ns or the layout's worst
set period [expr {[get_property [get_clocks core_clk] period]}]
set before [timing_figures]
set port_floors [port_slacks]
set port_tolerance 0.5

# A tile's port may lose the setup slack that the top's paths through that pin keep over the
# top's floor, less 5 ps, as the top's reference figures give it on the tile's ECO views.
set allowances {}
if {[info exists ::env(RECOVERY_BUDGET)] && $::env(RECOVERY_BUDGET) ne ""} {
  set top_floor ""
  set stream [open $::env(RECOVERY_BUDGET)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^figure func_SS/max (\S+)$} $line -> value]} {
      set top_floor [expr {min($value, 0.05 * [get_property [get_clocks core_clk] period])}]
    } elseif {[regexp {^pin (\S+) (\S+)$} $line -> name slack]} {
      dict set allowances $name $slack
    }
  }
  close $stream
  if {$top_floor eq "" || ![dict size $allowances]} {
    error "recovery: $::env(RECOVERY_BUDGET) gives no top floor or no tile pins"
  }
  dict for {name slack} $allowances {
    dict set allowances $name [expr {max(0.0, $slack - $top_floor - 5.0)}]
  }
  puts [format "recovery: top floor %.2f ps, tile pins' budgets from %.2f to %.2f ps" $top_floor \
    [tcl::mathfunc::min {*}[dict values $allowances]] [tcl::mathfunc::max {*}[dict values $allowances]]]
}
dict for {port value} $port_floors {
  set allowance [expr {[dict exists $allowances $port] ? [dict get $allowances $port] : 0.0}]
  dict set port_floors $port [expr {$value - max($port_tolerance, $allowance)}]
}

# The reference figures are those of the layout as released. The top takes them from a session
# on the ECO's tile views, which writes them and stops, so that the recovered tile can't lower them.
if {[info exists ::env(RECOVERY_REFERENCE_OUT)]} {
  set stream [open $::env(RECOVERY_REFERENCE_OUT) w]
  puts $stream "# Reference slack in ps of $level before the recovery, by the recovery stage"
  dict for {key value} $before {
    puts $stream "figure $key $value"
  }
  dict for {port value} $port_floors {
    puts $stream "port $port $value"
  }
  set pin_slacks {}
  foreach block [get_cells -quiet -filter is_macro] {
    foreach pin [get_pins -of_objects $block] {
      set slack [get_property $pin slack_max]
      set name [get_property $pin name]
      if {$slack ne "" && abs($slack) < 1e6 && (![dict exists $pin_slacks $name] || $slack < [dict get $pin_slacks $name])} {
        dict set pin_slacks $name $slack
      }
    }
  }
  dict for {name slack} $pin_slacks {
    puts $stream "pin $name $slack"
  }
  close $stream
  exit
}
set reference {}
set port_floors {}
set stream [open $::env(RECOVERY_REFERENCE)]
while {[gets $stream line] >= 0} {
  if {[regexp {^figure (\S+) (\S+)$} $line -> key value]} {
    dict set reference $key $value
  } elseif {[regexp {^port (\S+) (\S+)$} $line -> port value]} {
    dict set port_floors $port $value
  } elseif {[regexp {^pin (\S+) (\S+)$} $line]} {
    continue
  } elseif {![string match #* $line]} {
    error "recovery: $::env(RECOVERY_REFERENCE): line not understood: $line"
  }
}
close $stream
if {[dict size $reference] != [dict size $before]} {
  error "recovery: $::env(RECOVERY_REFERENCE) holds [dict size $reference] figures, not [dict size $before]"
}
set floors {}
dict for {key value} $reference {
  if {[string match */max $key]} {
    dict set floors $key [expr {min($value, 0.05 * $period)}]
  } else {
    dict set floors $key $value
  }
}
set slew_before [worst_slew]
set slew_floor [expr {max(290.0, $slew_before)}]
set clock_before [clock_figures]
puts [format "recovery: period %.1f ps, worst slew %.1f ps, slew floor %.1f ps" $period $slew_before $slew_floor]
dict for {key value} $floors {
  puts [format "recovery: floor %-12s %9.2f ps (reference %9.2f, this session %9.2f)" $key $value \
    [dict get $reference $key] [dict get $before $key]]
}

set kept [kept_cells $::env(SPARE_LIST)]

# The port budgets count from one register's clock pin near the mean arrival. The registers on
# that pin's clock net keep their flavour, so that the point the budgets count from holds still.
foreach clock [all_clocks] {
  set reference [lsearch -inline -exact -index 0 [lmap {option value} [at_mean_arrival [get_full_name $clock]] {list $option $value}] -reference_pin]
  if {$reference eq ""} {
    continue
  }
  set net [get_nets -of_objects [lindex $reference 1]]
  foreach pin [get_pins -of_objects $net] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![dict exists $kept [$inst getName]]} {
      dict set kept [$inst getName] clock_reference
    }
  }
}

set kept_count {}
dict for {name reason} $kept {
  dict incr kept_count $reason
}
puts "recovery: kept [dict size $kept] cells ($kept_count)"
set blocks [get_cells -quiet -filter is_macro]
if {[llength $blocks]} {
  set through [find_timing_paths -through [get_pins -of_objects $blocks] -scenes func_SS -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  puts [format "recovery: worst setup slack at SS through the tiles' pins %.2f ps, floor %.2f ps" \
    [get_property [lindex $through 0] slack] [dict get $floors func_SS/max]]
}

# Candidates in order of leakage saved per picosecond of estimated delay added. A swap to RVT
# slows a cell by about a quarter; one whose own slack can't carry that is not tried.
set slowdown 0.3
set setup_floor [dict get $floors func_SS/max]
set candidates {}
set skipped 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  # The database escapes brackets in names, the timing graph doesn't.
  if {[dict exists $kept [[sta::sta_to_db_inst $inst] getName]]} {
    continue
  }
  set targets [swap_targets $master]
  if {![llength $targets]} {
    continue
  }
  set added [expr {$slowdown * [instance_delay $inst] + 0.1}]
  if {[instance_slack $inst] - $added < $setup_floor} {
    incr skipped
    continue
  }
  set target [lindex $targets 0]
  set saved [expr {[dict get $leakage $master] - [dict get $leakage $target]}]
  lappend candidates [list $name $master $target [expr {$saved / $added}] $targets $added]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "recovery: [llength $candidates] candidates, $skipped without the slack to try"

# The scan enable tree's cells are don't-touch against repair, which also bars a master swap;
# they are freed for the swaps and held again after.
set held {}
foreach candidate $candidates {
  set inst [[ord::get_db_block] findInst [lindex $candidate 0]]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

# First pass to the least leaky twin in batches, then the SLVT cells left over to LVT
set tries 0
set misses {}
set batch 256
set swapped {}
set no_slack 0

# A cell whose slack, as the swaps so far left it, can't carry its own slowdown is not tried.
proc try_candidates {candidates target_index} {
  set swaps {}
  foreach candidate $candidates {
    lassign $candidate name master target score targets added
    if {[instance_slack [get_cells $name]] - $added < $::setup_floor} {
      incr ::no_slack
      continue
    }
    lappend swaps [list $name $master [lindex $targets $target_index]]
  }
  return [try_swaps $swaps]
}

for {set start 0} {$start < [llength $candidates]} {incr start $batch} {
  lappend swapped {*}[try_candidates [lrange $candidates $start [expr {$start + $batch - 1}]] 0]
  if {$start % ($batch * 10) == 0} {
    puts "recovery: [expr {min($start + $batch, [llength $candidates])}] of [llength $candidates] tried,\
      [llength $swapped] kept, $no_slack without slack, $tries timing runs"
  }
}
set done [dict create {*}[concat {*}[lmap swap $swapped {list [lindex $swap 0] 1}]]]
set second {}
foreach candidate $candidates {
  if {![dict exists $done [lindex $candidate 0]] && [llength [lindex $candidate 4]] > 1} {
    lappend second $candidate
  }
}
puts "recovery: first pass kept [llength $swapped] swaps in $tries timing runs, [llength $second] SLVT cells left for LVT"
puts "recovery: floors missed by tried batches: $misses"
for {set start 0} {$start < [llength $second]} {incr start $batch} {
  lappend swapped {*}[try_candidates [lrange $second $start [expr {$start + $batch - 1}]] 1]
}

foreach inst $held {
  $inst setDoNotTouch 1
}

# Figures after, against the floors and the layout as released
set after [timing_figures]
set slew_after [worst_slew]
set clock_after [clock_figures]
set failed {}
dict for {key floor} $floors {
  puts [format "recovery: %-12s before %9.2f after %9.2f floor %9.2f ps" $key [dict get $before $key] [dict get $after $key] $floor]
  if {[dict get $after $key] < $floor} {
    lappend failed $key
  }
}
set port_after [port_slacks]
set port_worst {}
dict for {port floor} $port_floors {
  set change [expr {[dict get $port_after $port] - $floor}]
  if {$port_worst eq "" || $change < [lindex $port_worst 1]} {
    set port_worst [list $port $change]
  }
  if {$change < 0} {
    lappend failed port_$port
  }
}
puts [format "recovery: [dict size $port_floors] ports, least margin of required or arrival time over its floor %.2f ps at %s" \
  [lindex $port_worst 1] [lindex $port_worst 0]]
puts [format "recovery: worst slew before %.1f after %.1f floor %.1f ps" $slew_before $slew_after $slew_floor]
if {$slew_after > $slew_floor} {
  lappend failed slew
}
foreach scene [dict keys $clock_before] {
  puts "recovery: clock $scene before [dict get $clock_before $scene] after [dict get $clock_after $scene]"
  foreach old [dict get $clock_before $scene] new [dict get $clock_after $scene] {
    if {$old eq "" || $new eq "" || abs($new - $old) > 1.0} {
      lappend failed clock_$scene
      break
    }
  }
}

# Swaps by kind and leakage at SS
set kinds {}
set leakage_before 0.0
set leakage_after 0.0
foreach swap $swapped {
  lassign $swap name from to
  regexp {_ASAP7_75t_(L|SL)$} $from -> old
  regexp {_ASAP7_75t_(L|R)$} $to -> new
  set kind [expr {[string match SDFH* $from] ? "flop" : "logic"}]
  dict incr kinds "$old->$new $kind"
}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $leakage $master]} {
    set leakage_after [expr {$leakage_after + [dict get $leakage $master]}]
  }
}
foreach swap $swapped {
  lassign $swap name from to
  set leakage_before [expr {$leakage_before + [dict get $leakage $from] - [dict get $leakage $to]}]
}
set leakage_before [expr {$leakage_before + $leakage_after}]
puts [format "recovery: swapped %d cells in %d tries (%s)" [llength $swapped] $tries $kinds]
puts [format "recovery: own cells' leakage at SS %.1f -> %.1f uW (%.1f%% saved)" [expr {$leakage_before / 1e3}] \
  [expr {$leakage_after / 1e3}] [expr {100.0 * (1 - $leakage_after / $leakage_before)}]]

# Swapped cells, one a line
file mkdir $::env(STAGE_OUT)
set stream [open $::env(STAGE_OUT)/swaps.txt w]
puts $stream "# Cells swapped by the recovery stage: instance, master before, master after"
foreach swap [lsort -index 0 $swapped] {
  puts $stream [join $swap " "]
}
close $stream
if {[llength $failed]} {
  error "recovery: floors broken: $failed"
}

# Layout, netlist and parasitics
write_db $::env(STAGE_OUT)/$level.odb
write_def $::env(STAGE_OUT)/$level.def
# The tile's netlist leaves out taps and fill, as its earlier stages' netlists do.
set physical {}
if {$level eq "viq_tile"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
      lappend physical [[$inst getMaster] getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(STAGE_OUT)/$level.v
set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(RECOVERY_LEFS) \
  [expr {$block_views ne "" ? "$block_views/viq_tile.lef" : ""}]]
set ::env(EXTRACT_DEF) $::env(STAGE_OUT)/$level.def
set ::env(EXTRACT_SPEF) $::env(STAGE_OUT)/$level.spef
exec openroad -no_splash -threads $::env(THREADS) -exit flow/lib/extract.tcl > $::env(STAGE_OUT)/$level.extract.log 2>@1
