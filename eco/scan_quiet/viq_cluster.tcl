# Cluster, release 1.2 as a metal-only ECO on the frozen layout: every disp_ready and
# ring_out_valid are 0 while scan_en is 1
#
# Each port's buffer takes its signal through a gate of the spare group beside it, whose other
# input is the scan enable from the nearest net of its tree, through the group's first inverter
# where the gate needs it low. The dispatch logic itself keeps reading the ungated signals.
#
# disp_ready: four ports on the group spare_ready, with an AND2, an AO22 (its B pins stay on
# the group's tie-low net), a NOR2 behind the second inverter, and a NAND2 behind which the XOR2
# with one input on the group's tie-high net inverts. The last two take two gate delays, and
# go to the ports with the most setup slack.
# ring_out_valid: the AND2 of the group spare_ring.

source flow/viq_cluster/setup.tcl
source flow/lib/report.tcl
source flow/viq_cluster/clock.tcl
source eco/rewire.tcl
read_stage
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_IN)/$::level.spef
}

# Layers of the routing stage
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

set quiet_ports {disp_ready* ring_out_valid}
eco_report_ports $quiet_ports frozen

set block [ord::get_db_block]

# The port buffer's input net of an output port
proc eco_port_input {port} {
  set buffer [eco_driver [[[ord::get_db_block] findBTerm $port] getNet]]
  set inst [$buffer getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "eco: $port is driven by [[$inst getMaster] getName], not a buffer"
  }
  return [$inst findITerm A]
}

# Ports by setup slack at the slow corner, most slack first
proc eco_ports_by_slack {ports} {
  set slacks {}
  foreach port $ports {
    set path [find_timing_paths -path_delay max -scenes slow -to [get_ports $port]]
    lappend slacks [list $port [get_property $path slack]]
  }
  return [lmap entry [lsort -real -decreasing -index 1 $slacks] {lindex $entry 0}]
}

# The scan enable, inverted by a group's first inverter
proc eco_scan_enable_low {group} {
  set inverter [eco_take_spare ${group}_inv0]
  set box [$inverter getBBox]
  eco_connect $inverter A [eco_port_tree_net scan_en [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set low [eco_net eco_${group}_scan_en_n]
  eco_connect $inverter Y $low
  return $low
}

set ready_ports [eco_ports_by_slack {disp_ready[0] disp_ready[1] disp_ready[2] disp_ready[3]}]
puts "eco: disp_ready by setup slack: $ready_ports"

eco_begin
set ready_low [eco_scan_enable_low spare_ready]
set gates {}
foreach port $ready_ports kind {nand2 nor2 ao22 and2} {
  set pin [eco_port_input $port]
  set signal [$pin getNet]
  set gated [eco_net eco_[regsub -all {[][]} $port _]gated]
  switch $kind {
    nand2 {
      set nand [eco_take_spare spare_ready_nand2]
      set xor [eco_take_spare spare_ready_xor2]
      eco_connect $nand A $signal
      eco_connect $nand B $ready_low
      set inner [eco_net eco_[regsub -all {[][]} $port _]gated_n]
      eco_connect $nand Y $inner
      eco_connect $xor A $inner
      eco_connect $xor B [$block findNet spare_ready_hi]
      eco_connect $xor Y $gated
      lappend gates $nand $xor
    }
    nor2 {
      set inverter [eco_take_spare spare_ready_inv1]
      set nor [eco_take_spare spare_ready_nor2]
      set inner [eco_net eco_[regsub -all {[][]} $port _]n]
      eco_connect $inverter A $signal
      eco_connect $inverter Y $inner
      set box [$nor getBBox]
      eco_connect $nor A $inner
      eco_connect $nor B [eco_port_tree_net scan_en [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      eco_connect $nor Y $gated
      lappend gates $inverter $nor
    }
    ao22 {
      set ao [eco_take_spare spare_ready_ao22]
      eco_connect $ao A1 $signal
      eco_connect $ao A2 $ready_low
      eco_connect $ao Y $gated
      lappend gates $ao
    }
    and2 {
      set and [eco_take_spare spare_ready_and2]
      eco_connect $and A $signal
      eco_connect $and B $ready_low
      eco_connect $and Y $gated
      lappend gates $and
    }
  }
  eco_connect [$pin getInst] A $gated
  puts "eco: $port through $kind"
}

set pin [eco_port_input ring_out_valid]
set signal [$pin getNet]
set ring_low [eco_scan_enable_low spare_ring]
set and [eco_take_spare spare_ring_and2]
eco_connect $and A $signal
eco_connect $and B $ring_low
set gated [eco_net eco_ring_out_valid_gated]
eco_connect $and Y $gated
eco_connect [$pin getInst] A $gated
lappend gates $and
eco_route
foreach inst [concat [$block findInst spare_ready_inv0] [$block findInst spare_ring_inv0] $gates] {
  eco_record $inst
}

# Checks
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
detailed_route -check_only -output_drc $::env(STAGE_OUT)/final_drc.rpt

# The router's patches are lost in extraction, so the layout is written first.
write_stage
write_verilog $::env(STAGE_OUT)/$::env(LEVEL).v

# Extracted timing
extract_routed $::level
eco_report_ports $quiet_ports eco
report_clock_spread [liberty_clock_tree_path $::env(TILE_VIEWS)/viq_tile_slow.lib]
report_clock_latency -include_internal_latency
report_stage $::env(STAGE)
