# Hold slack of every end of the cluster's functional mode, one line an end, as a
# layout session or a sign-off session reads it. Run in openroad with:
#   DEF, LEFS          the routed layout and its LEF files
#   SPEF               its parasitics
#   CORNERS            "FF" for one corner alone, as sign-off times; "SS FF" for both, as the layout does
#   TILE_VIEWS         the tile's timing views
#   OUT                the table to write: startpoint, endpoint, slack in ps

set platform_libs $::env(PLATFORM_DIR)/lib/NLDM
proc corner_libs {corner} {
  set files {}
  foreach vt {LVT SLVT RVT} {
    lappend files $::platform_libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::platform_libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::platform_libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::platform_libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::platform_libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}
set view_name {SS slow FF fast}

set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}[lmap corner $corners {dict get $view_name $corner}]
}
foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner [dict get $view_name $corner]] : {}}]
  foreach lib [concat [corner_libs $corner] $::env(TILE_VIEWS)/viq_tile_[dict get $view_name $corner].lib] {
    read_liberty {*}$option $lib
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner [dict get $view_name $corner]] : {}}]
  read_spef {*}$option $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc flow/viq_cluster/func.sdc

set fast [expr {[llength $corners] > 1 ? {-corner fast} : {}}]
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$fast]
if {[llength $paths] == 0} {
  error "no hold path found"
}
set table [open $::env(OUT) w]
foreach path $paths {
  puts $table [format "%s\t%s\t%.2f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $table
puts "[llength $paths] ends written to $::env(OUT)"
