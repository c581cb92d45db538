# Reads a layout for a report at one corner. Environment: LIB_FILES, TILE_LIB (the cluster: the
# tile's view at the corner, else empty), LAYOUT (.odb), SDC_FILE, SPEF (empty when placed).
# read_layout reads the cells, the layout and the constraints, and returns 1 for a routed
# layout; read_wires then reads its extracted wires, or estimates them from placement
# (PLATFORM_DIR's setRC.tcl).

proc read_layout {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
  }
  read_db $::env(LAYOUT)
  set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
  if {$routed} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  return $routed
}

proc read_wires {routed} {
  if {$routed} {
    read_spef $::env(SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}
