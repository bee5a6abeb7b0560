TILE_RTL_FILES = attn_pkg.sv silu_table_pkg.sv clock_gate.sv fp32_add.sv score_dot.sv \
  bias_lookup.sv silu_pwl.sv bcast_port.sv query_store.sv value_mac.sv result_port.sv \
  tile_ctrl.sv attn_tile.sv
