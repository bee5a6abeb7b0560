# detailed routing of the routed repair (ecor), in a session of its own
# eco.tcl with ECO_ROUTE_APART set ends with the edited and globally routed
# database 6_0_eco_placed.odb; this session loads it without timing data and
# routes it in detail (eco_detail_route.tcl), as the flow's route stage does
# with 5_1_grt.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_placed.odb eco_start.sdc
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  utl::error FLW 832 "eco: 6_0_eco_placed.odb holds no global routes"
}
utl::info FLW 833 "eco: $guided nets with route guides"
source $::env(FLOW_DIR)/isiro_attn/eco_detail_route.tcl
