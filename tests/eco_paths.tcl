# Setup and hold slack at the output ports that a metal-only ECO gated, in one mode, at the
# slow and the fast corner, on a routed layout and its extracted parasitics. A port with no
# timed path (held constant by the mode's case analysis) reads "none".
# Environment: LAYOUT (.odb), SPEF, SDC_FILE, MODE, PORTS, SLOW_LIB_FILES, FAST_LIB_FILES,
# TILE_VIEWS (the cluster: the tile's Liberty by corner), REPORT

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
    read_liberty -corner $corner $::env(TILE_VIEWS)/viq_tile_$corner.lib
  }
}
read_db $::env(LAYOUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set report [open $::env(REPORT) w]
puts $report "# mode corner check port slack_ps startpoint"
set count 0
set names {}
foreach port [get_ports $::env(PORTS)] {
  lappend names [get_full_name $port]
}
foreach port [lsort $names] {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set paths [find_timing_paths -path_delay $delay -scenes $corner -to [get_ports $port]]
      if {[llength $paths] == 0} {
        puts $report [format "%s %s %s %s none -" $::env(MODE) $corner $check $port]
        continue
      }
      set path [lindex $paths 0]
      puts $report [format "%s %s %s %s %.1f %s" $::env(MODE) $corner $check $port \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
      incr count
    }
  }
}
close $report
if {$count == 0 && $::env(MODE) eq "func"} {
  error "eco paths: no timed path to $::env(PORTS) in mode func"
}
puts "eco paths: $count timed checks in $::env(REPORT)"
