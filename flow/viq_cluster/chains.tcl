# Chain order for the cluster's own flops, whose scan ports are on the west edge

# A loop that runs east below split_y and back west above it, so that both
# ends of the chain lie at its west end. Along the loop the flops go in groups
# by the cell that drives their clock pin, since neighbours on different
# branches of the tree differ in clock arrival and need hold buffers between
# them. The groups follow each other by their mean x.
proc cluster_chain_order {flops split_y} {
  set groups [dict create]
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set source [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    dict lappend groups [list [expr {$y < $split_y ? "south" : "north"}] $source] [list $x $inst]
  }
  set order {}
  foreach {half sense} {south -increasing north -decreasing} {
    set ranked {}
    dict for {key members} $groups {
      if {[lindex $key 0] eq $half} {
        set mean [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 0}]] / [llength $members]}]
        lappend ranked [list $mean $members]
      }
    }
    foreach group [lsort -real $sense -index 0 $ranked] {
      foreach item [lsort -integer $sense -index 0 [lindex $group 1]] {
        lappend order [lindex $item 1]
      }
    }
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, whose D comes from
# a register of another clock. The flop nearest the end that is no such stage
# moves to the end; the ring chain's two first stages can sit side by side.
# The D input is followed back through buffers and inverters to its register.
proc synchronizer_first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL"} {
      return [expr {[scan_clock_port $clock_pin] ne $clock}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc cluster_chain_end {order clock} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {![synchronizer_first_stage $flop $clock]} {
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  return $order
}
