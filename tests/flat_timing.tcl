# Flat timing across both levels at one corner and in one mode, with clock insertion and skew

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT)
set failures {}

proc note {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  note "FAIL: $text"
  lappend ::failures $text
}

set report [open $report_file w]
note "$level, mode $mode, corner $corner"

# Libraries and netlists
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level

# Parasitics, the hardened block's once for each copy. The flow's rule passes the top's
# file with every net across a copy's edge joined to its part inside the copy, and the
# block's file without those nets.
read_spef $::env(SPEF_FILE)
set copies {}
if {$::env(BLOCK) ne ""} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(BLOCK)} {
      lappend copies [get_full_name $cell]
    }
  }
  if {![llength $copies]} {
    fail "no instance of $::env(BLOCK) in $level"
  }
  foreach copy $copies {
    read_spef -path $copy $::env(BLOCK_SPEF)
  }
}
note "[llength [get_cells -hierarchical *]] instances, [llength $copies] block copies"

# Fail above 1% of the instances. A block copy whose SPEF did not attach leaves
# every driver in it bare, while the full adders' unused carry outputs add a few dozen.
with_output_to_variable annotation_text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation_text -> bare bare_list partial partial_list]} {
  fail "parasitic annotation report not understood"
  lassign {0 {} 0 {}} bare bare_list partial partial_list
}
set drivers_limit [expr {[llength [get_cells -hierarchical *]] / 100}]
note "unannotated drivers: $bare (limit $drivers_limit), partially annotated: $partial"
if {$bare > $drivers_limit} {
  fail "$bare drivers without parasitics"
}

# Nets across a copy's edge come whole from the top's file, joined by tests/spef_stitch.py,
# so none of their drivers may lack parasitics, even a few.
if {[llength $copies]} {
  set unannotated {}
  foreach name [concat $bare_list $partial_list] {
    dict set unannotated $name 1
  }
  set boundary_drivers {}
  foreach copy $copies {
    foreach pin [get_pins $copy/*] {
      set nets [get_nets -of_objects $pin]
      lappend nets {*}[get_nets -quiet $copy/[get_name $pin]]
      foreach net $nets {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          if {![get_property $driver is_hierarchical]} {
            dict set boundary_drivers [get_full_name $driver] 1
          }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
          dict set boundary_drivers [get_full_name $port] 1
        }
      }
    }
  }
  set bare_boundary [lmap driver [dict keys $boundary_drivers] {
    if {![dict exists $unannotated $driver]} continue
    set driver
  }]
  note "drivers of nets across the block copies' edges: [dict size $boundary_drivers],\
    [llength $bare_boundary] of them without parasitics or with loads unreached"
  if {![dict size $boundary_drivers]} {
    fail "no driver found on the nets across the block copies' edges"
  } elseif {[llength $bare_boundary]} {
    fail "[llength $bare_boundary] drivers across the block copies' edges lack parasitics,\
      such as [lindex $bare_boundary 0]"
  }
}

# Constraints of the mode, with the clock tree propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Shift mode holds scan_en at 1. At a clock gate's SE pin that makes the kit's
# conditional CLK to GCLK arcs true, and OpenSTA then drops the plain arc, which
# is the only one with a rising table, so no rising edge reaches a gated register.
# We hold the scan flops' SE pins at 1 instead and leave the gates' SE pins free.
# Every other pin that scan_en reaches through the buffers of its tree is held at 1 too, as
# sign-off's case analysis holds it: the gates of release 1.2 that hold iss_valid, disp_ready
# and ring_out_valid at 0 in shift take it on such pins, and left free they would time
# scan_en into those outputs.
proc scan_enable_leaves {} {
  set leaves {}
  set frontier [list [get_ports scan_en]]
  while {[llength $frontier] > 0} {
    set from [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set from_name [get_full_name $from]
    foreach pin [get_fanout -from $from -flat -levels 1] {
      if {[get_full_name $pin] eq $from_name || [get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match BUF* $ref] || [string match HB* $ref]} {
        lappend frontier [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {![string match ICG* $ref]} {
        lappend leaves $pin
      }
    }
  }
  return $leaves
}

if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set leaves [scan_enable_leaves]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  set other {}
  foreach pin $leaves {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend other $pin
    }
  }
  if {[llength $other] > 0} {
    set_case_analysis 1 $other
  }
  note "scan_en held at 1 at [llength $leaves] pins of its tree, [llength $other] of them not on scan flops"
}

# Slack over every path, and over the paths between registers alone
proc worst_path {delay args} {
  lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args] 0
}

set launch_pins [all_registers -edge_triggered -clock_pins]
set capture_pins [all_registers -edge_triggered -data_pins]
foreach {delay name} {max setup min hold} {
  foreach {scope limits} [list "" {} " between registers" [list -from $launch_pins -to $capture_pins]] {
    set worst [worst_path $delay {*}$limits]
    if {$worst eq ""} {
      fail "no constrained $name path$scope"
      continue
    }
    set slack [get_property $worst slack]
    note [format "worst %s slack%s %.1f ps, %s to %s" $name $scope $slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
      fail "$name slack$scope [format %.1f $slack] ps"
    }
  }
}

# Clock insertion, with the SDC's derates
set registers [all_registers -clock core_clk -edge_triggered -clock_pins]
if {![llength $registers]} {
  fail "no register on core_clk"
  set registers {}
}
set latest {}
set unclocked {}
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers get no rising edge of core_clk, such as [lindex $unclocked 0]"
}
if {[llength $latest]} {
  lassign $latest insertion pin
  note [format "insertion of core_clk at %d registers: %.1f ps at %s (limit %s)" \
    [llength $registers] $insertion $pin $::env(INSERTION_LIMIT_PS)]
  if {$insertion > $::env(INSERTION_LIMIT_PS)} {
    fail "insertion [format %.1f $insertion] ps"
  }
}

# Skew without the derate, from the arrival midway between early and late
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set arrivals {}
foreach pin $registers {
  if {[get_full_name $pin] in $unclocked} continue
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  dict set arrivals [get_full_name $pin] $arrival
}
if {[dict size $arrivals]} {
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $sorted 0 1] first_pin first
  lassign [lrange $sorted end-1 end] last_pin last
  set skew [expr {$last - $first}]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  note [format "core_clk arrival without derate: %.1f to %.1f ps, mean %.1f ps" $first $last $mean]
  if {[llength $copies]} {
    set own {}
    dict for {pin arrival} $arrivals {
      if {[lindex [split $pin /] 0] ni $copies} {
        lappend own $arrival
      }
    }
    if {[llength $own]} {
      note [format "mean arrival at the %d registers outside the block copies: %.1f ps" \
        [llength $own] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]
    }
  }
  note [format "skew %.1f ps from %s to %s (limit %s)" $skew $first_pin $last_pin $::env(SKEW_LIMIT_PS)]
  if {$skew > $::env(SKEW_LIMIT_PS)} {
    fail "skew [format %.1f $skew] ps"
  }

  # Skew between registers that talk to each other, over the worst path to each
  # of the most critical register endpoints. It is reported, not judged.
  foreach {delay name} {max setup min hold} {
    set pairs 0
    set low ""
    set high ""
    foreach path [find_timing_paths -path_delay $delay -from $launch_pins -to $capture_pins \
                    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $path startpoint_clock] ne [get_property $path endpoint_clock]} continue
      set launch [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
      set capture [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
      if {[llength $launch] != 1 || [llength $capture] != 1} continue
      set launch [get_full_name $launch]
      set capture [get_full_name $capture]
      if {![dict exists $arrivals $launch] || ![dict exists $arrivals $capture]} continue
      set pair_skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
      incr pairs
      if {$low eq "" || $pair_skew < [lindex $low 0]} {
        set low [list $pair_skew $launch $capture]
      }
      if {$high eq "" || $pair_skew > [lindex $high 0]} {
        set high [list $pair_skew $launch $capture]
      }
    }
    if {$pairs} {
      note [format "capture minus launch over %d worst %s pairs: %.1f to %.1f ps (largest %s to %s)" \
        $pairs $name [lindex $low 0] [lindex $high 0] [lindex $high 1] [lindex $high 2]]
    } else {
      note "no register pairs among the worst $name paths"
    }
  }
}

if {[llength $failures]} {
  note "flat timing $level $mode $corner: FAIL ([llength $failures])"
  close $report
  exit 1
}
note "flat timing $level $mode $corner: PASS"
close $report
exit 0
