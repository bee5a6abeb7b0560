# detailed routing of the repaired top, then fill
# Sourced by eco_route.tcl in the repair's own session, or by eco_droute.tcl
# in a session of its own; $block is the loaded block.
# detailed routing, again after each pin without access
# On a routed database the router can stop with DRT-1231 on a pin of a net
# that the edits did not touch. That net's wires are removed as well and the
# router runs again on the guides that it already has. Global routing is not
# run again here, since in a session loaded from the database it gives every
# net new guides, and the second router run then rerouted the whole top
# (69,807 violations after its first pass, against 3,572) and ran out of
# memory.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set retries 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args} result]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$retries >= $::env(ECO_ROUTE_RETRIES)
      || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    utl::error FLW 793 "eco: detailed routing stopped after $retries retries: $result"
  }
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr retries
  utl::info FLW 794 "eco: wires of [$net getName] removed for the access of $pin_name, retry $retries"
}
source $::env(FLOW_DIR)/isiro_attn/route_check.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
