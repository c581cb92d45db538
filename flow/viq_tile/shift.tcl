# Tile shift-mode pass

source flow/viq_tile/setup.tcl
source flow/lib/shift.tcl
