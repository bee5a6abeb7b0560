# routed tile's master on a finished top
# For a database whose tree step added the routed tile's obstructions to the
# placed tile's master: the master then holds both sets of rectangles, which
# sign-off reads as a LEF other than the routed tile's. Routing is unchanged,
# because each placed obstruction lies inside a routed one.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/isiro_attn/tile_obs.tcl
write_db $::env(RESULTS_DIR)/6_final.odb
