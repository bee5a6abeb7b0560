# supply shapes in the tiles' obstructions leave the grid as it is built
# (flow/isiro_attn/strap_trim.tcl; run 20's routed top had two), and both
# supplies are checked to stay connected without them
source $::env(FLOW_DIR)/isiro_attn/strap_trim.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}
