# Cluster floorplan: die, tiles, rows, pins and scan flops

source flow/viq_cluster/setup.tcl
source flow/lib/scan.tcl

# The tile's abstract goes in between the kit's LEF and the netlist.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_VIEWS)/viq_tile.lef
read_verilog $::env(SYNTH_NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)

# Sizes
set tile_master [[ord::get_db] findMaster viq_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# The spine's height is set at its west end, where 791 pins at two tracks on
# M4 and M6 take 43 um, and where about 900 broadcast wires leave for the columns.
set channel 8.0
set spine 48.0
set row_height 0.27
set core_margin_x 1.08
set core_margin_y 0.54

# Tile corners step on 0.432 um in x, a multiple of both the site and the M5
# pitch, so that the tiles' M5 pins fall on the cluster's own tracks.
set x_grid 0.432

proc snap {value grid} {
  format %.3f [expr {round($value / $grid) * $grid}]
}

set column_x0 [snap $channel $x_grid]
set column_step [snap [expr {$tile_width + $channel}] $x_grid]
set south_y [snap $channel $row_height]
set north_y [snap [expr {$south_y + $tile_height + $spine}] $row_height]
set die_width [snap [expr {$column_x0 + 3 * $column_step + $tile_width + $channel}] $x_grid]
set die_height [snap [expr {$north_y + $tile_height + $channel}] $row_height]
set spine_low [expr {$south_y + $tile_height}]
set spine_high $north_y

# Die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layout_rules

# Tiles: u_tile0 to u_tile3 west to east in the south row, u_tile4 to u_tile7
# above them, mirrored about the x axis so both rows face the spine
foreach tile [get_cells u_tile*] {
  set name [get_full_name $tile]
  regexp {u_tile(\d+)$} $name -> index
  set x [expr {$column_x0 + ($index % 4) * $column_step}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  }
}
foreach tile [get_cells u_tile*] {
  set inst [[ord::get_db_block] findInst [get_full_name $tile]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "tile %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Taps, with a halo of rows cut around the tiles
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

# Pins
# A grade that must drop into the 0.8 GHz grade's place takes its pin shapes
# from the list written from that layout.
if {$::env(PIN_LIST) ne ""} {
  source flow/lib/pins.tcl
  place_pins_from_list $::env(PIN_LIST)
} else {
  # core_clk enters at the southwest corner, below the west tile of the south row.
  place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$south_y / 2}]] -force_to_die_boundary

  set west_ports [get_ports {disp_* ld_* flush_* ring_* core_rst_n test_mode scan_*}]
  set_io_pin_constraint -pin_names $west_ports -region left:[expr {$spine_low - 2}]-[expr {$spine_high + 2}]

  for {set index 0} {$index < 8} {incr index} {
    set x [expr {$column_x0 + ($index % 4) * $column_step}]
    set edge [expr {$index < 4 ? "bottom" : "top"}]
    set tile_ports [get_ports [list \
      "iss_valid\[$index\]" "iss_credit\[$index\]" "wb_valid\[$index\]" \
      "iss_payload\[[expr {143 * $index + 142}]:[expr {143 * $index}]\]" \
      "wb_preg\[[expr {7 * $index + 6}]:[expr {7 * $index}]\]"]]
    set_io_pin_constraint -pin_names $tile_ports -region $edge:$x-[expr {$x + $tile_width}]
  }
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2
}

# Scan flops
# Chains 0 to 31 pass through the tiles. The RTL ties the top's own scan
# outputs low until the chains are stitched.
scan_free_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36]}
puts "scan flops: [scan_swap_flops scan_en]"

source flow/viq_cluster/pdn.tcl

write_stage
