# Spare cells for metal-only fixes: groups of tied gates and scan flops

# Cells of a group and the level their inputs are tied to. NAND and AND inputs
# sit at 1 and all others at 0, the value that lets the other input through,
# so that a fix can take over one input of a gate and leave the other tied.
set spare_cells {
  inv0  INVx1_ASAP7_75t_L   0
  inv1  INVx1_ASAP7_75t_L   0
  buf   BUFx2_ASAP7_75t_L   0
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2  NOR2x1_ASAP7_75t_L  0
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   0
  ao22  AO22x1_ASAP7_75t_L  0
  xor2  XOR2x2_ASAP7_75t_L  0
}
set spare_flop SDFHx1_ASAP7_75t_L

# One group in two rows around x y (um), with a TIELO and a TIEHI of its own.
# Flops, if any, hang on the given clock net. They stay free of dont_touch
# until the clock tree is built, since the tree builder stops on a dont_touch
# sink (ODB-0370).
proc spare_group {name x y {flops 0} {clock NULL} {region NULL}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tielo]
  [$tie_low findITerm L] connect $low
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${name}_tiehi]
  [$tie_high findITerm H] connect $high
  set insts [list $tie_low $tie_high]
  set kept [list $tie_low $tie_high]

  foreach {kind master level} $::spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$level ? $high : $low}]
      }
    }
    lappend insts $inst
    lappend kept $inst
  }
  for {set k 0} {$k < $flops} {incr k} {
    set inst [odb::dbInst_create $block [$db findMaster $::spare_flop] ${name}_flop$k]
    foreach pin {D SI SE} {
      [$inst findITerm $pin] connect $low
    }
    [$inst findITerm CLK] connect $clock
    lappend insts $inst
  }

  # Two rows of about equal width from the left end, kept inside the core
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set x0 [expr {[ord::microns_to_dbu $x] - $total / 4}]
  set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $total))}]
  set y0 [expr {[ord::microns_to_dbu $y] - $row_height}]
  set y0 [expr {max([$core yMin], min($y0, [$core yMax] - 2 * $row_height))}]
  set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / $row_height * $row_height}]
  set row_y $y0
  set left $x0
  set used 0
  foreach inst $insts {
    if {$used >= $total / 2 && $row_y == $y0} {
      set row_y [expr {$y0 + $row_height}]
      set left $x0
    }
    $inst setLocation $left $row_y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} {
      $region addInst $inst
    }
    set width [[$inst getMaster] getWidth]
    incr left $width
    incr used $width
  }

  set_dont_touch [concat [get_cells [lmap inst $kept {$inst getName}]] [get_nets [list ${name}_lo ${name}_hi]]]
  return [llength $insts]
}

# Centres of count shares of the instances, sorted along x or y, in um
proc spare_centres {insts count axis} {
  set items {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend items [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set items [lsort -real -index [expr {$axis eq "x" ? 0 : 1}] $items]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set share [lrange $items [expr {$k * [llength $items] / $count}] [expr {($k + 1) * [llength $items] / $count - 1}]]
    set xs [lmap item $share {lindex $item 0}]
    set ys [lmap item $share {lindex $item 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  return $centres
}

# Scan flops among the cells of the given pins
proc spare_registers {pins} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [get_cells -of_objects $pins] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict set flops [$inst getName] $inst
    }
  }
  dict values $flops
}

# Registers that capture from the given input ports through at most two cells
# (the port buffer and one gate)
proc spare_port_registers {ports} {
  set pins {}
  foreach pin [get_fanout -from $ports -flat -levels 2] {
    if {[string match */D [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  spare_registers $pins
}

# Cells that drive the given ports, which are their port buffers
proc spare_port_buffers {ports} {
  set block [ord::get_db_block]
  set buffers {}
  foreach port $ports {
    set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
    lappend buffers [$driver getInst]
  }
  return $buffers
}

# After legalization: every spare cell fixed in place (FIRM, FIXED in the DEF) and on the supplies
proc spare_fix {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr count
    }
  }
  puts [format "spare cells: %d fixed, %.2f um2" $count $area]
  # The spare cells came after the grid's supply connections: join their rails too.
  global_connect
}

# Behind the clock tree: the spare flops kept from repair too
proc spare_keep_flops {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $::spare_flop} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    set_dont_touch [get_cells $names]
  }
  puts "spare flops kept: [llength $names]"
}
