# Instances of a routed layout by kind, from the names and masters that the flow gives them.
# Run with LAYOUT=path/to/LEVEL.odb, and INSTANCE_LIMIT for a ceiling to check.

read_db $::env(LAYOUT)

set kinds {
  {hardened blocks} {}
  {tap cells} {}
  {fill and decap} {}
  {clock tree} {^(clkbuf|clkload|clock_)}
  {hold buffers} {^hold}
  {scan enable tree} {^scan_enable}
  {port buffers} {^(input|output|port_buffer)[0-9]}
  {repeaters and repair buffers} {^(rebuffer|load_slew|max_length|split|wire|buffer)[0-9]}
  {spare cells} {^spare_}
  {logic from synthesis} {}
}
set counts [dict create]
foreach {kind pattern} $kinds {
  dict set counts $kind 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind {hardened blocks}
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind {tap cells}
  } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    set kind {fill and decap}
  } else {
    set kind {logic from synthesis}
    foreach {candidate pattern} $kinds {
      if {$pattern ne "" && [regexp $pattern $name]} {
        set kind $candidate
        break
      }
    }
  }
  dict incr counts $kind
}

set placed 0
foreach {kind pattern} $kinds {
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
