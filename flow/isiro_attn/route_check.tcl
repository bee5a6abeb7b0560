# every signal net with two or more pins has wires
# The incremental patch of run 18 (variant rc17h) ended its detailed routing
# with 0 violations, but none of its 119 new nets had a wire: incremental
# global routing gave them no guides, and the router routes only nets with
# guides. Sign-off then found 199 nets without parasitics. This check stops
# the stage on such a database. Sourced with $block loaded, or run alone:
#   ROUTE_CHECK_ODB=<database> openroad -no_init -exit flow/isiro_attn/route_check.tcl
if {[info exists ::env(ROUTE_CHECK_ODB)]} {
  read_db $::env(ROUTE_CHECK_ODB)
}
set route_check_block [ord::get_db_block]
if {$route_check_block eq "NULL"} {
  utl::error FLW 861 "route check: no database loaded"
}
set route_check_open {}
set route_check_nets 0
foreach net [$route_check_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr route_check_nets
  if {[$net getWire] eq "NULL"} {
    lappend route_check_open [$net getName]
  }
}
if {[llength $route_check_open] > 0} {
  utl::error FLW 862 "route check: [llength $route_check_open] of $route_check_nets signal nets with two or more pins have no wires, among them [lrange $route_check_open 0 9]"
}
utl::info FLW 863 "route check: all $route_check_nets signal nets with two or more pins have wires"
