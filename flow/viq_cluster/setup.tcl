# Stage setup of the flow library, plus the tile's timing views

source flow/lib/stage.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(TILE_VIEWS)/viq_tile_$corner.lib
}

# The tile's abstract, for extraction outside the layout tool
set ::env(MACRO_LEFS) $::env(TILE_VIEWS)/viq_tile.lef

# Fill of the routed stages, decap first. Both flavours are needed, since a gap
# takes its neighbours' implant.
set fill_cells {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
