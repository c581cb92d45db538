# Instances of a routed layout by kind, from the names and masters that the flow gives them.
# Run with LAYOUT=path/to/LEVEL.odb, and INSTANCE_LIMIT for a ceiling to check.

read_db $::env(LAYOUT)

source [file join [file dirname [info script]] kinds.tcl]
set counts [dict create]
foreach {kind pattern} $instance_kinds {
  dict set counts $kind 0
}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [instance_kind $inst]
}

set placed 0
foreach {kind pattern} $instance_kinds {
  puts [format "%-30s %8d" $kind [dict get $counts $kind]]
  if {$kind ni {{tap cells} {fill and decap}}} {
    incr placed [dict get $counts $kind]
  }
}
puts [format "%-30s %8d" "instances without taps and fill" $placed]

# With INSTANCE_LIMIT set, the count without taps and fill must not exceed it.
if {[info exists ::env(INSTANCE_LIMIT)]} {
  if {$placed > $::env(INSTANCE_LIMIT)} {
    puts "instances: FAIL, $placed over the ceiling of $::env(INSTANCE_LIMIT)"
    exit 1
  }
  puts "instances: PASS, $placed within the ceiling of $::env(INSTANCE_LIMIT)"
}
