# Timing model of the released layout at one corner

source flow/handoff/common.tcl
set corner $::env(CORNER)
set out $::env(OUT_DIR)

read_views $corner
read_db $layout.odb

# The parasitics that the routed stages and sign-off time, from the external extractor; the
# layout tool's own extraction read clock nets about 10% heavier.
read_spef $layout.spef

# Drivers are left out of the model, since a driver on the clock port would count
# into every arc. The derates stay: they go into the setup and hold checks, which hold
# the block's own clock tree and first stages, while the clock-to-output arcs are
# written underated for the chip to derate (runs/model_accuracy.rst).
set input [open $::env(SDC_FILE)]
set model_sdc $::env(WORK_DIR)/model_$corner.sdc
set output [open $model_sdc w]
while {[gets $input line] >= 0} {
  if {![regexp {^set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $model_sdc

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
