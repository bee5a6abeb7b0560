# constraints on the built tree
# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$::env(POST_CTS_REPAIR)} {
  if {[info exists ::env(POST_CTS_REPAIR_DESIGN)] && $::env(POST_CTS_REPAIR_DESIGN)} {
    repair_design_helper
  }
  if {[info exists ::env(POST_CTS_SETUP_ITERATIONS)]} {
    repair_timing_helper -setup -max_iterations $::env(POST_CTS_SETUP_ITERATIONS)
    repair_timing_helper -hold
  } else {
    repair_timing_helper
  }
}
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
