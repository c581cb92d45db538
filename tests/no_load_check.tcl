# Cells whose outputs drive no pin, with spare, tie, tap, fill and decap cells set aside.
# Run with LAYOUT (an .odb, or a .def with LEF_FILES), LAYOUT_NAME (such as viq_cluster/final),
# SPARE_LIST (the layout's spare list) and KNOWN (rows of known cells; empty for none).

proc fail {message} {
  puts "no-load: FAIL, $message"
  exit 1
}

proc require_file {path what} {
  if {![file isfile $path]} {
    fail "no $what at $path"
  }
}

# Line numbers and lines of a list, without comments and blank lines
proc read_rows {path what} {
  require_file $path $what
  set file [open $path]
  set rows {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {![string match #* $line] && [string trim $line] ne ""} {
      lappend rows $number $line
    }
  }
  close $file
  return $rows
}

foreach name {LAYOUT LAYOUT_NAME SPARE_LIST KNOWN} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set layout_name $::env(LAYOUT_NAME)
if {$layout_name eq ""} {
  fail "LAYOUT_NAME is empty"
}

# Spare cells, from the list that tests/spare_list.tcl writes
set spares [dict create]
foreach {number line} [read_rows $::env(SPARE_LIST) "spare list"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 7 || ![string match spare_* [lindex $fields 0]]} {
    fail "$::env(SPARE_LIST) line $number is not a spare row: $line"
  }
  dict set spares [lindex $fields 0] 1
}
if {[dict size $spares] == 0} {
  fail "$::env(SPARE_LIST) lists no spare cell"
}

# Known cells of this layout: layout, instance, master, cause
set known [dict create]
if {$::env(KNOWN) ne ""} {
  foreach {number line} [read_rows $::env(KNOWN) "list of known cells"] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> layout instance master cause]} {
      fail "$::env(KNOWN) line $number is not a row of layout, instance, master and cause: $line"
    }
    if {$layout eq $layout_name} {
      dict set known $instance [list $master [string trim $cause]]
    }
  }
}

# Layout
require_file $::env(LAYOUT) layout
if {[file extension $::env(LAYOUT)] eq ".def"} {
  if {![info exists ::env(LEF_FILES)] || [llength $::env(LEF_FILES)] == 0} {
    fail "a DEF needs LEF_FILES"
  }
  foreach lef $::env(LEF_FILES) {
    require_file $lef LEF
    read_lef $lef
  }
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(LAYOUT) holds no design"
}

# Output pins and their loads
set checked 0
set set_aside 0
set faults 0
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(TIEHI|TIELO|TAPCELL|FILLER|DECAP)} $master]} {
    incr set_aside
    continue
  }
  if {[string match spare_* $name]} {
    if {![dict exists $spares $name]} {
      puts "FAIL $name $master: named as a spare cell but not in $::env(SPARE_LIST)"
      incr faults
      continue
    }
    incr set_aside
    continue
  }
  incr checked
  set outputs {}
  set driven 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend outputs "$pin unconnected"
      continue
    }
    set loads [$net getBTermCount]
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      set driven 1
      break
    }
    lappend outputs "$pin on net [$net getName] with no load"
  }
  if {$driven} {
    continue
  }
  if {[llength $outputs] == 0} {
    set cause "no output pin"
  } else {
    set cause [join $outputs ", "]
  }
  lappend found $name
  if {[dict exists $known $name]} {
    lassign [dict get $known $name] known_master known_cause
    if {$known_master ne $master} {
      puts "FAIL $name $master: $cause (listed as $known_master)"
      incr faults
    } else {
      puts "known $name $master: $cause ($known_cause)"
    }
  } else {
    puts "FAIL $name $master: $cause"
    incr faults
  }
}

# Rows of known cells that the layout no longer holds
foreach name [lsort [dict keys $known]] {
  if {$name ni $found} {
    puts "FAIL $name: listed for $layout_name but drives a load or is gone"
    incr faults
  }
}

set summary "$checked cells of [$block getName] ($layout_name) checked, $set_aside set aside, [llength $found] without a load, [dict size $known] of them known"
if {$faults > 0} {
  fail "$faults faults, $summary"
}
puts "no-load: PASS, $summary"
