# Paths through one pin of a hardened tile, in the tile alone, the model or flat timing

set view $::env(VIEW)
set pin $::env(PIN)

foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SPEF_FILES) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    puts stderr "boundary path: missing file $file"
    exit 1
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEVEL)

set ::clock_tree_built 1
if {$view eq "block"} {
  set ::hand_off_views 1
}
read_sdc $::env(SDC_FILE)

# The tile alone as its views are written, with the top's load on the pin and the
# clock slew that flat timing has at the tile's clock pin
if {$view eq "block"} {
  unset_case_analysis [get_ports scan_en]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_input_transition $::env(CLOCK_SLEW) [get_ports core_clk]
  set_load $::env(LOAD) [get_ports $pin]
  set scope [list -to [get_ports $pin]]
} else {
  set scope [list -through [get_pins $pin]]
}

# Parasitics last: a load set after the SDC's own port timing left the reduced
# parasitics of its first update in place. The top's file, then the block's once for each copy
set spef_files $::env(SPEF_FILES)
read_spef [lindex $spef_files 0]
if {[llength $spef_files] > 1} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(BLOCK)} {
      read_spef -path [get_full_name $cell] [lindex $spef_files 1]
    }
  }
}

file delete -force $::env(OUT)
foreach delay {min max} {
  report_checks -path_delay $delay {*}$scope -fields {cap slew input_pins} \
    -format full_clock_expanded -digits 2 >> $::env(OUT)
}
exit 0
