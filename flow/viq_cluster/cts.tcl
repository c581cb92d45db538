# Cluster clock: core_clk trunk and H-tree to the tiles, register branches delayed
# to the tiles' own insertion, and a tree of its own for ring_clk

source flow/viq_cluster/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/viq_cluster/clock.tcl
source flow/lib/spares.tcl
read_stage

set block [ord::get_db_block]

# Spine and columns, from the tiles as placed
set die [ord::get_die_area]
set south_inner 0
set north_inner [lindex $die 3]
set column_x {}
foreach tile [get_cells u_tile*] {
  set name [get_full_name $tile]
  regexp {u_tile(\d+)$} $name -> index
  set box [[$block findInst $name] getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {$index < 4} {
    dict set column_x $index [expr {($x0 + $x1) / 2}]
    set south_inner [expr {max($south_inner, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set north_inner [expr {min($north_inner, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set spine_y [expr {($south_inner + $north_inner) / 2}]
set center_x [expr {([lindex $die 0] + [lindex $die 2]) / 2}]

# Sinks of core_clk by column: each tap takes its two tiles, and the clock
# gates and ungated registers nearest to it
foreach iterm [[$block findNet core_clk] getITerms] {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[[$inst getMaster] isBlock]} {
    regexp {u_tile(\d+)$} [$inst getName] -> index
    lappend sinks([expr {$index % 4}],tiles) $name
    continue
  }
  set x [ord::dbu_to_microns [lindex [scan_center $inst] 0]]
  set nearest 0
  foreach column {1 2 3} {
    if {abs($x - [dict get $column_x $column]) < abs($x - [dict get $column_x $nearest])} {
      set nearest $column
    }
  }
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
  lappend sinks($nearest,$kind) $name
}

# Trunk: up the west channel from the southwest corner, east along the spine
# to its middle, then an H-tree to one tap a column
set trunk_cell BUFx12f_ASAP7_75t_L
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root [clock_buffer clock_root core_clk {} [list 2.0 $pin_y] $trunk_cell]
set west [clock_buffer clock_west [clock_output $root] {} [list 4.0 $spine_y] $trunk_cell]
set spine [clock_buffer clock_spine [clock_output $west] {} [list [expr {$center_x / 2}] $spine_y] $trunk_cell]
set center [clock_buffer clock_center [clock_output $spine] {} [list $center_x $spine_y] $trunk_cell]
set trunk [list $root $west $spine $center]
set halves {}
foreach {half first second} {west 0 1 east 2 3} {
  set loads {}
  foreach column [list $first $second] {
    foreach {key pins} [array get sinks $column,*] {
      lappend loads {*}$pins
    }
  }
  set x [expr {([dict get $column_x $first] + [dict get $column_x $second]) / 2}]
  set buffer [clock_buffer clock_half_$half [clock_output $center] $loads [list $x $spine_y] $trunk_cell]
  dict set halves $first $buffer
  dict set halves $second $buffer
  lappend trunk $buffer
}

# Taps, each with a branch to its tiles, one to its clock gates and one to its
# ungated registers
set branches {}
foreach column {0 1 2 3} {
  set x [dict get $column_x $column]
  set loads {}
  foreach {key pins} [array get sinks $column,*] {
    lappend loads {*}$pins
  }
  set tap [clock_buffer clock_tap$column [clock_output [dict get $halves $column]] $loads \
    [list $x $spine_y] BUFx8_ASAP7_75t_L]
  lappend trunk $tap
  foreach kind {tiles gates registers} offset {0.0 2.0 -2.0} {
    if {[info exists sinks($column,$kind)]} {
      dict set branches $column $kind [clock_buffer clock_${kind}_$column [clock_output $tap] \
        $sinks($column,$kind) [list [expr {$x + $offset}] $spine_y] BUFx4_ASAP7_75t_L]
    }
  }
}
set trunk_nets [lmap buffer $trunk {clock_output $buffer}]

# Double width and spacing on the trunk
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# Register trees under the branches, behind the clock gates, and for ring_clk
set tree_nets {ring_clk}
dict for {column kinds} $branches {
  dict for {kind buffer} $kinds {
    if {$kind ne "tiles"} {
      lappend tree_nets [clock_output $buffer]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -max_skew 30 -sink_clustering_size 30 -sink_clustering_max_diameter 40

# One arrival for every register
# The tiles count with their own insertion. The trees behind the clock gates are
# built apart and differ in depth, so every tile branch, ungated branch and
# clock gate gets delay cells ahead of it until the mean arrival behind it
# reaches that of the latest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tile_insertion [liberty_clock_tree_path $::env(TILE_VIEWS)/viq_tile_slow.lib]
puts [format "tile insertion from its view: %.1f ps" $tile_insertion]
set groups {}
dict for {column kinds} $branches {
  dict set groups [dict get $kinds tiles]/A [list $sinks($column,tiles) $tile_insertion]
  if {[dict exists $kinds registers]} {
    set buffer [dict get $kinds registers]
    dict set groups $buffer/A [list [clock_sinks [clock_output $buffer]] 0.0]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [scan_clock_port [$inst findITerm CLK]] eq "core_clk"} {
    dict set groups [$inst getName]/CLK [list [clock_sinks [[[$inst findITerm GCLK] getNet] getName]] 0.0]
  }
}
set arrivals {}
dict for {pin group} $groups {
  lassign $group ends inside
  dict set arrivals $pin [expr {[mean_arrival $ends] + $inside}]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "register arrival target: %.1f ps" $target]
dict for {pin group} $groups {
  lassign $group ends inside
  set arrival [dict get $arrivals $pin]
  set added 0
  while {$arrival < $target - 8.0 && $added < 24} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name clock_delay -net_name clock_delay
    estimate_parasitics -placement
    set arrival [expr {[mean_arrival $ends] + $inside}]
    incr added
  }
  puts [format "%-48s %6.1f ps, %2d delay cells" $pin $arrival $added]
}
set_dont_touch [concat [get_nets $trunk_nets] [get_cells $trunk]]
detailed_placement

# The spare flops are sinks of the register branches now, and from here on kept from repair.
spare_keep_flops

# Repair behind the tree, both corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
# Hold repair may use the kit's delay cells, which the xp pattern keeps out
# elsewhere. One of them takes the place of three or four small buffers. Setup
# repair runs first, without them.
repair_timing -setup -few_cells
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement

# Clock reports, the tiles' own insertion included
report_clock_spread $tile_insertion
report_clock_latency -include_internal_latency
report_stage cts

write_stage
