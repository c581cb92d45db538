# Setup slack of every port group at SS, the loop's cells and their SLVT, and cell area by kind,
# on a placed layout (estimated wires, ideal clock) or a routed one (SPEF, propagated clock).
# Environment: LEVEL, LAYOUT (.odb), SPEF (empty when placed), SDC_FILE, LIB_FILES (SS),
# TILE_LIB (the cluster: the tile's SS view), REPORT

source [file join [file dirname [info script]] read_layout.tcl]
set routed [read_layout]
read_wires $routed

set report [open $::env(REPORT) w]
puts $report "# $::env(LEVEL) [expr {$routed ? {routed, extracted wires} : {placed, estimated wires}}], SS"

# Port groups
set registers [all_registers -edge_triggered]
if {$::env(LEVEL) eq "viq_tile"} {
  set groups [list \
    "spine inputs" [get_ports {core_rst_n wr0_* wr1_* tag_* flush_* cfg_credits*}] {} \
    "iss_credit" [get_ports iss_credit] {} \
    "free_count" {} [get_ports free_count*] \
    "iss_valid, iss_payload" {} [get_ports {iss_valid iss_payload*}] \
    "registers" $registers $registers]
  set loop_pattern {u_entry_array.g_entry*.valid_q* u_entry_array.g_entry*.seg_ready_q* u_entry_array.g_entry*.ready_q* u_entry_array.g_entry*.vd_low_q* u_entry_array.g_entry*.local_valid_q* u_select.g_row*}
} else {
  set tiles [get_cells u_tile*]
  set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  set groups [list \
    "disp_* in" [get_ports {disp_valid* disp_uop*}] {} \
    "disp_ready out" {} [get_ports disp_ready*] \
    "ld_* in" [get_ports {ld_valid* ld_preg*}] {} \
    "flush_* in" [get_ports {flush_valid flush_rob*}] {} \
    "wb_* in" [get_ports {wb_valid* wb_preg*}] {} \
    "iss_credit in" [get_ports iss_credit*] {} \
    "iss_valid, iss_payload out" {} [get_ports {iss_valid* iss_payload*}] \
    "ring_* in" [get_ports {ring_in_valid ring_in_data*}] {} \
    "ring_* out" {} [get_ports {ring_out_valid ring_out_data*}] \
    "registers to tiles" $registers $tile_inputs \
    "tiles to registers" $tile_outputs $registers \
    "ring node's issued count" $registers [get_pins -of_objects [get_cells u_ring.issued*] -filter "name == D"] \
    "scan_in to tiles" [get_ports scan_in*] $tile_inputs \
    "tiles to scan_out" $tile_outputs [get_ports scan_out*] \
    "registers" $registers $registers]
  set loop_pattern {}
}
puts $report [format "%-30s %10s  %s" group slack_ps endpoint]
foreach {name from to} $groups {
  set options {}
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  # One path comes back for each clock's group, so the worst is picked from them.
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
  if {[llength $paths] == 0} {
    error "grade report: no timed path in group '$name'"
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  puts $report [format "%-30s %10.1f  %s" $name [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Loop cells
# The loop runs from the ready bits, ready flags and local tags that each entry registers back
# to the same registers; its cells are those in both the fan-out of their outputs and the
# fan-in of their data pins.
if {$loop_pattern ne ""} {
  set loop_flops [get_cells $loop_pattern]
  set loop_inputs [get_pins -of_objects $loop_flops -filter "direction == input && name == D"]
  set loop_outputs [get_pins -of_objects $loop_flops -filter "direction == output"]
  set fanin [dict create]
  foreach cell [get_fanin -to $loop_inputs -only_cells -flat] {
    dict set fanin [get_full_name $cell] 1
  }
  set cells 0
  set slvt 0
  foreach cell [get_fanout -from $loop_outputs -only_cells -flat] {
    if {![dict exists $fanin [get_full_name $cell]]} {
      continue
    }
    incr cells
    if {[string match *_SL [get_property $cell ref_name]]} {
      incr slvt
    }
  }
  puts $report [format "loop: %d registers, %d cells between them, %d of these SLVT (%.1f%%)" \
    [llength $loop_flops] $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

# Area by kind
source [file join [file dirname [info script]] kinds.tcl]
set count [dict create]
set area [dict create]
set slvt_count [dict create]
foreach {kind pattern} $instance_kinds {
  dict set count $kind 0
  dict set area $kind 0.0
  dict set slvt_count $kind 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set kind [instance_kind $inst]
  if {$kind in {{hardened blocks} {tap cells} {fill and decap}}} {
    continue
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    dict incr slvt_count $kind
  }
}
puts $report [format "%-30s %8s %10s %8s" kind cells area_um2 slvt]
set total_count 0
set total_area 0.0
set total_slvt 0
foreach {kind pattern} $instance_kinds {
  if {$kind in {{hardened blocks} {tap cells} {fill and decap}}} {
    continue
  }
  puts $report [format "%-30s %8d %10.1f %8d" $kind [dict get $count $kind] [dict get $area $kind] [dict get $slvt_count $kind]]
  incr total_count [dict get $count $kind]
  set total_area [expr {$total_area + [dict get $area $kind]}]
  incr total_slvt [dict get $slvt_count $kind]
}
puts $report [format "%-30s %8d %10.1f %8d" "total, without blocks, taps and fill" $total_count $total_area $total_slvt]
close $report
puts "grade report: $::env(REPORT)"
