# Hand-off views of the tile at one corner; the slow session also writes the abstract

set corner $::env(VIEW_CORNER)
set out $::env(STAGE_OUT)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)/$::env(LEVEL).odb

# Parasitics of the routed tile, as its stage extracted them. Views of a placed tile,
# which the early checks use, take estimated wires instead.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The port delays count from a register near the mean clock arrival on these wires.
# The views leave out input drivers, since a driver on the clock port would count into every arc.
set ::clock_tree_built 1
set ::hand_off_views 1
read_sdc $::env(SDC_FILE)
# The view keeps the arcs of scan_en, which the top times in shift mode.
unset_case_analysis [get_ports scan_en]

# The SDC drops its derates for the views, and we set sign-off's 5% again here. A setup or
# hold check of the model holds the tile's own clock tree and its first stages, which the
# top cannot derate, since it derates delays and not checks (runs/model_accuracy.rst).
# The clock-to-output arcs are still written underated, and the top derates those itself.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

write_timing_model -library_name $::env(LEVEL)_$corner $out/$::env(LEVEL)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
}
