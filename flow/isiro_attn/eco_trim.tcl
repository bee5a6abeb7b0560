# supply shapes in the tiles' obstructions leave the routed top
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_DIR)/isiro_attn/strap_trim.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
