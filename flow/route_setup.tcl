# ROUTING TRACKS
# The platform's tracks on Metal2 and Metal3 are out of step with the cells: sites are 0.48 um wide
# and rows 3.78 um (nine 0.42 um steps) high. Every signal layer gets tracks on that grid, which
# leaves the router fewer off-grid pin accesses.
set block [ord::get_db_block]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $layer_name -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5. Metal2 carries the cell pins' escapes and Metal3 the dense local
# wiring, so both are derated more than the upper layers to keep detailed routing short.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# TIMING MODES
# Repair after global routing sees every mode, as after the tree.
source $::env(PROJECT_DIR)/flow/cts_modes.tcl
