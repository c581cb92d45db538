# Tile floorplan: die, rows, taps, pins, power grid and scan flops

source flow/viq_tile/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_netlist

# Die
# The outline gives 52% utilization once the tree and hold buffers are in.
# Width is a multiple of 0.432 um (8 sites, 9 M5 tracks) and height of 0.54 um
# (a row pair), so that the cluster can place the tile on its own grid in
# either orientation.
set die_width 85.104
set die_height 85.32
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layout_rules

# Taps and end caps at the kit's spacing
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Pins
# Every port faces the spine on the inner (north) edge, with core_clk at its
# middle, except the issue link on the outer edge. West to east: test and
# control, first write port, the ten tags, second write port, and what goes
# back to the spine. Each tag keeps its valid bit and register number together.
set middle [expr {$die_width / 2}]
set pin_margin 2.0
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary

set tags {}
for {set tag 0} {$tag < 10} {incr tag} {
  lappend tags [concat tag_valid\[$tag\] [lmap bit {0 1 2 3 4 5 6} {format "tag_preg\[%d\]" [expr {7 * $tag + $bit}]}]]
}
set west [concat \
  [ports_in_order {scan_en scan_in* core_rst_n flush_* cfg_credits*}] \
  [ports_in_order {wr0_valid wr0_ready* wr0_uop*}] \
  {*}[lrange $tags 0 4]]
set east [concat \
  {*}[lrange $tags 5 9] \
  [ports_in_order {wr1_valid wr1_ready* wr1_uop*}] \
  [ports_in_order {free_count* scan_out*}]]
place_pins_evenly $west top M5 $pin_margin [expr {$middle - 0.5}]
place_pins_evenly $east top M5 [expr {$middle + 0.5}] [expr {$die_width - $pin_margin}]

place_pins_evenly [ports_in_order {iss_credit iss_valid iss_payload*}] bottom M5 \
  $pin_margin [expr {$die_width - $pin_margin}]

# Scan flops
# They are swapped ahead of the power grid, whose global connections then
# reach their supply pins too.
scan_free_ports [ports_in_order scan_out*]
puts "scan flops: [scan_swap_flops scan_en]"

source flow/viq_tile/pdn.tcl

write_stage
