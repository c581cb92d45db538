# Scan insertion by odb edits: flop swap, chain order by location, stitching

# Output ports that the RTL ties low until the chains exist. Each port moves
# to a net of its own, and the tie cell and buffers that are left driving
# nothing are removed.
proc scan_free_ports {ports} {
  set block [ord::get_db_block]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [$net getBTermCount] == 0 && [llength [$net getITerms]] == 1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input NULL
      if {[string match BUF* $master]} {
        set input [[$inst findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        break
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    }
    if {[$block findNet $port] eq "NULL"} {
      $bterm connect [odb::dbNet_create $block $port]
    }
  }
}

# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt. The masters differ in
# pins, so swapMaster refuses them: each flop is rebuilt under its own name.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      lappend flops [list [$inst getName] SDFHx${drive}_ASAP7_75t_$vt]
    }
  }
  foreach flop $flops {
    lassign $flop name master
    set inst [$block findInst $name]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
  }
  return [llength $flops]
}

# Input port behind a register's clock pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops_by_clock {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend groups [scan_clock_port [$inst findITerm CLK]] $inst
    }
  }
  return $groups
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Boustrophedon through bands of the given height, north to south or back
proc scan_snake {flops band direction} {
  set rows {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    dict lappend rows [expr {int($y / $band)}] [list $x $inst]
  }
  set order {}
  set west_first 1
  foreach key [lsort -integer -$direction [dict keys $rows]] {
    set sense [expr {$west_first ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $sense -index 0 [dict get $rows $key]] {
      lappend order [lindex $item 1]
    }
    set west_first [expr {!$west_first}]
  }
  return $order
}

# Chains of equal length in strips of the die, west to east. Each chain runs
# south through the west half of its strip and back north through the east
# half, so that both ends lie at the north edge, beside the scan ports.
proc scan_order_chains {flops count band} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [scan_center $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set strip [lrange $by_x $first $last]
    set middle [expr {[llength $strip] / 2}]
    set west {}
    set east {}
    foreach item [lrange $strip 0 [expr {$middle - 1}]] {
      lappend west [lindex $item 1]
    }
    foreach item [lrange $strip $middle end] {
      lappend east [lindex $item 1]
    }
    set band_dbu [ord::microns_to_dbu $band]
    lappend chains [concat [scan_snake $west $band_dbu decreasing] [scan_snake $east $band_dbu increasing]]
  }
  return $chains
}

# One chain from the scan input port through the flops to the scan output port
proc scan_stitch {order scan_in scan_out} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $scan_in]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $bterm connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [$old getTermCount] == 0} {
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

# Groups of at most size items {x y name}, split along the wider side so that
# every group but one is full
proc scan_split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set middle [expr {($groups + 1) / 2 * $size}]
  concat [scan_split_by_location [lrange $sorted 0 [expr {$middle - 1}]] $size] \
    [scan_split_by_location [lrange $sorted $middle end] $size]
}

# Buffer tree of the scan enable behind its port and port buffer, planned by
# location. The loads are split
# into groups of at most fanout, each behind a buffer at its centre, and the
# buffers are grouped again level by level until one buffer takes them all.
# The tree's nets are kept from repair, which would rebuild it for functional
# timing, in which the net is static. Shift mode times it.
proc scan_enable_tree {port fanout leaf_cell upper_cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set first [lindex [$net getITerms] 0]
  if {[llength [$net getITerms]] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    set net [[[$first getInst] findITerm Y] getNet]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set level 0
  set cell $leaf_cell
  set buffers {}
  while {$level == 0 || [llength $loads] > 1} {
    set next {}
    foreach group [scan_split_by_location $loads $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set pins [get_pins [lmap item $group {lindex $item 2}]]
      set name scan_enable_${level}_[llength $next]
      set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name]
      lappend next [list $x $y "[get_full_name $inst]/A"]
      lappend buffers [get_full_name $inst]
    }
    puts "scan enable tree level $level: [llength $next] buffers of $cell"
    set loads $next
    set cell $upper_cell
    incr level
  }
  set_dont_touch [concat [get_cells $buffers] [get_nets -of_objects [get_cells $buffers]] [get_nets [$net getName]]]
  return [llength $buffers]
}

# Puts each buffer of the scan enable tree back at the middle of its loads, from the leaves up,
# on a global placement. Placement minimizes wire length, which is the same for a driver
# anywhere inside its loads' bounding box, so the net to its own driver draws each buffer to
# the side of its loads that faces the tree's root, and the wires from it to the far loads
# grow. Each buffer goes to the middle of the bounding box of its loads' pins, the tree's top
# buffer to that of its loads and its driver, so that the port's net stays short. A buffer
# left without loads stays where it is. Returns the number of buffers moved.
proc scan_enable_centre {} {
  set block [ord::get_db_block]
  set levels {}
  foreach inst [$block getInsts] {
    if {[regexp {^scan_enable_(\d+)_} [$inst getName] -> level]} {
      dict lappend levels $level $inst
    }
  }
  if {[dict size $levels] == 0} {
    error "scan_enable_centre: no scan enable tree"
  }
  set top [lindex [lsort -integer [dict keys $levels]] end]
  set moved 0
  foreach level [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      set boxes {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend boxes [$iterm getBBox]
        }
      }
      if {[llength $boxes] == 0} {
        continue
      }
      if {$level == $top} {
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver ne "NULL"} {
          lappend boxes [$driver getBBox]
        }
        foreach bterm [$input getBTerms] {
          lappend boxes [$bterm getBBox]
        }
      }
      set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
      set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      set master [$inst getMaster]
      $inst setLocation [expr {($x_low + $x_high - [$master getWidth]) / 2}] \
        [expr {($y_low + $y_high - [$master getHeight]) / 2}]
      incr moved
    }
  }
  return $moved
}
