# Pins spread evenly along an edge, in a given order

# Port names of the patterns, each bus from bit 0 up
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Pins of the names, in order, at even steps from one point of the edge to
# another, each on the nearest track of the layer
proc place_pins_evenly {names edge layer from to} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge eq "top" || $edge eq "bottom"} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set origin [ord::dbu_to_microns $origin]
  set pitch [ord::dbu_to_microns $pitch]
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set along [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    switch $edge {
      top    { set location [list $along $die_y1] }
      bottom { set location [list $along $die_y0] }
      left   { set location [list $die_x0 $along] }
      right  { set location [list $die_x1 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Pins at the shapes of a list written by flow/viq_cluster/pin_list.py, one
# for every signal port
proc place_pins_from_list {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set input [open $file]
  set placed [dict create]
  foreach line [split [read $input] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [dict exists $placed $name]} {
      error "$file: no port or a second line for $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    # The database calls a DEF pin's FIXED status FIRM.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    dict set placed $name 1
  }
  close $input
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      error "$file: no pin for [$bterm getName]"
    }
  }
  puts "pins: [dict size $placed] placed from $file"
}
