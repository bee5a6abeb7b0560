# global routing of the routed repair (ecor), given as FASTROUTE_TCL
# The platform's script keeps 25% of every routing layer in reserve. The
# routed repair of run 13 added 1,597 hold buffers, most of them on scan
# links and scratchpad inputs in u_stream_in, and its global routing of the
# whole top ended with 156 gcell edges over capacity (GRT-0116), all at the
# north edge of the column (x 580 to 620 um, y 130 to 150 um) and at most
# 2 tracks over, at 27% of the resources in all. The router proposed a
# reserve of 11%; the reroute keeps 15%.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
