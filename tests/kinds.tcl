# Kinds of instances, from the names and masters that the flow gives them

set instance_kinds {
  {hardened blocks} {}
  {tap cells} {}
  {fill and decap} {}
  {clock tree} {^(clkbuf|clkload|clock_)}
  {hold buffers} {^hold}
  {scan enable tree} {^scan_enable}
  {port buffers} {^(input|output|port_buffer)[0-9]}
  {repeaters and repair buffers} {^(rebuffer|load_slew|max_length|split|wire|buffer)[0-9]}
  {spare cells} {^spare_}
  {flops} {}
  {clock gates} {}
  {other logic} {}
}

proc instance_kind {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return {hardened blocks}
  }
  if {$type eq "CORE_WELLTAP"} {
    return {tap cells}
  }
  if {$type eq "CORE_SPACER" || [string match DECAP* $master_name]} {
    return {fill and decap}
  }
  foreach {kind pattern} $::instance_kinds {
    if {$pattern ne "" && [regexp $pattern [$inst getName]]} {
      return $kind
    }
  }
  if {[regexp {^(SDF|DFF)} $master_name]} {
    return flops
  }
  if {[string match ICG* $master_name]} {
    return {clock gates}
  }
  return {other logic}
}
