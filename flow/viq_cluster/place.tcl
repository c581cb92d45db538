# Cluster placement: scan chains by location, port buffers, timing-driven placement, spare cells

source flow/viq_cluster/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/viq_cluster/chains.tcl
source flow/lib/spares.tcl
read_stage

set block [ord::get_db_block]

# Spine and outer channels, from the tiles as placed
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south_outer [$die yMax]
set south_inner [$die yMin]
set north_inner [$die yMax]
set north_outer [$die yMin]
foreach tile [get_cells u_tile*] {
  set box [[$block findInst [get_full_name $tile]] getBBox]
  if {[$box yMin] < $die_middle} {
    set south_outer [expr {min($south_outer, [$box yMin])}]
    set south_inner [expr {max($south_inner, [$box yMax])}]
  } else {
    set north_inner [expr {min($north_inner, [$box yMin])}]
    set north_outer [expr {max($north_outer, [$box yMax])}]
  }
}
set spine_middle [expr {($south_inner + $north_inner) / 2}]

# Column registers
# Each tile's column registers sit in a strip of the spine along its tile's inner
# edge. A region keeps out every other cell, so the strip holds little more than
# the 356 flops and clock gates of one column (about 125 um2).
set halo [ord::microns_to_dbu 0.54]
set strip [ord::microns_to_dbu 6.0]
set columns {}
foreach tile [get_cells u_tile*] {
  set name [get_full_name $tile]
  regexp {u_tile(\d+)$} $name -> index
  set box [[$block findInst $name] getBBox]
  set region [odb::dbRegion_create $block column$index]
  $region setRegionType INCLUSIVE
  if {$index < 4} {
    set low [expr {$south_inner + $halo}]
    odb::dbBox_create $region [$box xMin] $low [$box xMax] [expr {$low + $strip}]
  } else {
    set high [expr {$north_inner - $halo}]
    odb::dbBox_create $region [$box xMin] [expr {$high - $strip}] [$box xMax] $high
  }
  dict set columns $index $region
}
foreach inst [$block getInsts] {
  if {[regexp {^u_dispatch\.g_column\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    [dict get $columns $index] addInst $inst
  }
}
foreach index [lsort [dict keys $columns]] {
  puts "column $index: [llength [[dict get $columns $index] getRegionInsts]] cells"
}

# First placement, for the chain order
global_placement -density 0.6

# Scan chains
# core_clk flops go into chains 32 to 35 by their x position, ring_clk flops into chain 36.
set chains [scan_flops_by_clock]
if {[lsort [dict keys $chains]] ne {core_clk ring_clk}} {
  error "scan flops clocked from ports other than core_clk and ring_clk: [dict keys $chains]"
}
set core_flops {}
foreach inst [dict get $chains core_clk] {
  lappend core_flops [list [lindex [scan_center $inst] 0] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set chain_length [expr {([llength $core_flops] + 3) / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  set members {}
  foreach item [lrange $core_flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]] {
    lappend members [lindex $item 1]
  }
  set order [cluster_chain_end [cluster_chain_order $members $spine_middle] core_clk]
  scan_stitch $order "scan_in\[[expr {32 + $chain}]\]" "scan_out\[[expr {32 + $chain}]\]"
  puts "scan chain [expr {32 + $chain}]: [llength $order] core_clk flops"
}
set order [cluster_chain_end [cluster_chain_order [dict get $chains ring_clk] $spine_middle] ring_clk]
scan_stitch $order "scan_in\[36\]" "scan_out\[36\]"
puts "scan chain 36: [llength $order] ring_clk flops"

# Port buffers
buffer_ports
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {core_clk ring_clk}
      || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend port_buffers [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -buffer_name port_buffer -net_name port_net]]
  }
}

# Issue and writeback port buffers stay in the outer channels, beside their pins.
set south_channel [odb::dbRegion_create $block south_ports]
$south_channel setRegionType INCLUSIVE
odb::dbBox_create $south_channel [$die xMin] [$die yMin] [$die xMax] [expr {$south_outer - $halo}]
set north_channel [odb::dbRegion_create $block north_ports]
$north_channel setRegionType INCLUSIVE
odb::dbBox_create $north_channel [$die xMin] [expr {$north_outer + $halo}] [$die xMax] [$die yMax]
foreach port [get_ports {iss_* wb_*}] {
  set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]]]
  set inst [$block findInst [get_full_name $buffer]]
  if {[$pin_box yMin] < $die_middle} {
    $south_channel addInst $inst
  } else {
    $north_channel addInst $inst
  }
}

# Scan enable tree, from the port buffer at the west edge to the tiles and the
# top's scan flops and clock gates, on the first placement
scan_enable_tree scan_en 12 BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Timing-driven placement
# The placement's own repair removes the buffer of a port that is constant in
# the mode, such as test_mode, whose 145 um wire to the core reset then broke
# the slew limit. These port buffers are kept through it and sized after.
set_dont_touch [get_cells $port_buffers]
global_placement -timing_driven -density 0.6
unset_dont_touch [get_cells $port_buffers]

# Scan enable tree back on its loads, where the grade asks for it (SCAN_ENABLE_CENTRE)
if {$::env(SCAN_ENABLE_CENTRE)} {
  puts "scan enable buffers centred on their loads: [scan_enable_centre]"
}

# Scan enable strays
# The timing-driven placement carries some scan flops far from the leaf buffer
# planned for them, and the tree's nets are kept from repair. A ring flop
# 190 um from its leaf broke the slew limit in shift mode. A load more than
# 40 um from its leaf moves to the nearest leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_0_* [$inst getName]]} {
    lappend leaves [list {*}[scan_center $inst] [[$inst findITerm Y] getNet]]
  }
}
set stray_limit [ord::microns_to_dbu 40.0]
set moved 0
foreach leaf $leaves {
  lassign $leaf x y net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [scan_center [$iterm getInst]] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) <= $stray_limit} {
      continue
    }
    set distances [lmap other $leaves {
      list [expr {abs($load_x - [lindex $other 0]) + abs($load_y - [lindex $other 1])}] [lindex $other 2]
    }]
    set nearest [lindex [lsort -integer -index 0 $distances] 0 1]
    if {$nearest ne $net} {
      foreach held [list $net $nearest] {
        $held setDoNotTouch 0
      }
      $iterm disconnect
      $iterm connect $nearest
      foreach held [list $net $nearest] {
        $held setDoNotTouch 1
      }
      incr moved
    }
  }
}
puts "scan enable loads moved to a nearer leaf: $moved"

# Scan enable buffers left without loads
# A leaf whose loads all moved drives nothing. It goes with its net, and so does
# a buffer above it that is left with no leaf. Nothing changes where every leaf
# kept a load.
set removed 0
foreach leaf $leaves {
  set net [lindex $leaf 2]
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^scan_enable_\d+_} [$inst getName]]} {
      break
    }
    set loads [$net getBTermCount]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 0} {
      break
    }
    set input [[$inst findITerm A] getNet]
    foreach held [list $inst $net $input] {
      $held setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $input setDoNotTouch 1
    incr removed
    set net $input
  }
}
puts "scan enable buffers removed without loads: $removed"

if {$::env(SCAN_ENABLE_CENTRE) && $moved > 0} {
  puts "scan enable buffers centred on their loads again: [scan_enable_centre]"
}

estimate_parasitics -placement
repair_design

# Spare cells
# Groups of gates with their tie cells: sixteen along the spine, each at the
# centre of one sixteenth of the spine's cells in x order and every fourth with
# a scan flop, four among the west-edge port registers with a scan flop each,
# one at the disp_ready port buffers, one at ring_out_valid's, and one in the
# outer channel at each tile's iss_credit port buffer and the first cell on its
# iss_valid pin.
set clock [[$block findBTerm core_clk] getNet]
set spine_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE" && [$box yMin] > $south_inner && [$box yMax] < $north_inner} {
    lappend spine_cells $inst
  }
}
set index 0
foreach centre [spare_centres $spine_cells 16 x] {
  spare_group [format spare_spine%02d $index] [lindex $centre 0] [ord::dbu_to_microns $spine_middle] \
    [expr {$index % 4 == 0}] $clock
  incr index
}

set west_registers [spare_port_registers [get_ports {disp_valid* disp_uop* ld_* flush_* ring_in_*}]]
set index 0
foreach centre [spare_centres $west_registers 4 y] {
  spare_group spare_west$index {*}$centre 1 $clock
  incr index
}
spare_group spare_ready {*}[lindex [spare_centres [spare_port_buffers [get_ports disp_ready*]] 1 x] 0]
spare_group spare_ring {*}[lindex [spare_centres [spare_port_buffers [get_ports ring_out_valid]] 1 x] 0]

for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile$index]
  set cells [list [[[[$tile findITerm iss_credit] getNet] getFirstOutput] getInst]]
  foreach iterm [[[$tile findITerm iss_valid] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  spare_group spare_tile$index {*}[lindex [spare_centres $cells 1 x] 0] 0 NULL \
    [expr {$index < 4 ? $south_channel : $north_channel}]
}
puts "spare groups: [llength $spine_cells] spine cells, [llength $west_registers] west port registers"

# Legal placement
detailed_placement
spare_fix
check_placement

# Placed timing, slow corner, ideal clocks
estimate_parasitics -placement
report_stage place

write_stage
