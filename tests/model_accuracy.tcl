# Worst slack at the tile's ports across the cluster, with the tile as its timing model or flat

set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set block $::env(BLOCK)

proc fail {text} {
  puts stderr "model accuracy: $text"
  exit 1
}

foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SPEF_FILE) $::env(BLOCK_SPEF) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

# Libraries, netlists and parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEVEL)
read_spef $::env(SPEF_FILE)

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $block} {
    lappend copies [get_full_name $cell]
  }
}
if {![llength $copies]} {
  fail "no instance of $block"
}
if {$::env(BLOCK_SPEF) ne ""} {
  foreach copy $copies {
    read_spef -path $copy $::env(BLOCK_SPEF)
  }
}

# Constraints of the mode. The model session writes them out as read, and the flat
# session reads that file, so that the port delays of both count from the same register.
# Left to itself, the flat session would pick its reference among the tiles' registers too.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$view eq "model"} {
  write_sdc -digits 4 $::env(SDC_OUT)
}
# Shift mode leaves scan_en free, so that its own paths into the tile are timed. Held at 1,
# it would also make the clock gates pass no rising edge and leave gated registers unclocked.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Port groups of the mode. Every port of the tile but its clock must fall into
# exactly one group of one mode.
set groups {
  func wr0 wr0_* func wr1 wr1_* func tag tag_* func flush flush_*
  func cfg_credits cfg_credits* func core_rst_n core_rst_n func iss iss_*
  func free_count free_count*
  shift scan_in scan_in* shift scan_out scan_out* shift scan_en scan_en
}
set copy [lindex $copies 0]
set ports [lsort [lmap pin [get_pins $copy/*] {
  set name [get_name $pin]
  if {$name eq "core_clk"} continue
  set name
}]]
set grouped {}
foreach {group_mode group pattern} $groups {
  set matched [lsearch -all -inline -glob $ports $pattern]
  if {![llength $matched]} {
    fail "group $group ($pattern) matches no port of $block"
  }
  lappend grouped {*}$matched
}
foreach port $ports {
  set count [llength [lsearch -all -exact $grouped $port]]
  if {$count == 0} {
    fail "port $port of $block is in no group"
  } elseif {$count > 1} {
    fail "port $port of $block is in $count groups"
  }
}

proc end_inside_copy {path} {
  set end [get_full_name [get_property $path endpoint]]
  expr {[lindex [split $end /] 0] in $::copies}
}

# Worst path and the number of ends for each group, direction and check.
# Into the tile, the model ends at the copy's input pin and flat timing ends on
# the registers behind it. Out of the tile, both views go through the copy's output pin.
set output [open $::env(OUT).part w]
puts $output "# view $view, mode $mode, corner $corner, copies [llength $copies]"
if {[array exists ::clock_arrival::chosen]} {
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts $output "# port delays of [join [split $name ,] { from }]"
  }
}
foreach {group_mode group pattern} $groups {
  if {$group_mode ne $mode} continue
  foreach direction {input output} {
    set pins [get_pins -quiet -filter "direction == $direction" [lmap copy $copies {string cat $copy/$pattern}]]
    if {![llength $pins]} continue
    if {$direction eq "input" && $view eq "model"} {
      set scope [list -to $pins]
    } else {
      set scope [list -through $pins]
    }
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay {*}$scope -group_path_count 100000 \
                   -endpoint_path_count 1 -sort_by_slack]
      if {$direction eq "input" && $view eq "flat"} {
        set paths [lmap path $paths {
          if {![end_inside_copy $path]} continue
          set path
        }]
      }
      if {![llength $paths]} {
        fail "no $check path for $group $direction pins in the $view view"
      }
      set worst [lindex $paths 0]
      set start [get_full_name [get_property $worst startpoint]]
      set end [get_full_name [get_property $worst endpoint]]
      puts $output [format "%s\t%s\t%s\t%s\t%.2f\t%d\t%s\t%s" $group $direction $check $mode \
        [get_property $worst slack] [llength $paths] $start $end]
    }
  }
}
close $output
file rename -force $::env(OUT).part $::env(OUT)
exit 0
