source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

# routed parasitics and the constraints of the built tree
read_spef $::env(RESULTS_DIR)/eco_start.spef

# nets that the repairs make or change are estimated from placement
# The repair trial on run 11 had no estimate (EST-0027) and timed them
# without wires. estimate_parasitics would replace the routed parasitics of
# every net, and read after it they stop repair_design (EST-0104), so only
# the source is set.
if {$::env(ECO_SKEW) || $::env(ECO_SLEW_REPAIR) || $::env(ECO_SETUP_ITERATIONS) > 0 || $::env(ECO_HOLD_REPAIR)} {
  source $::env(LAYER_PARASITICS_FILE)
  est::set_parasitics_src placement
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set block [ord::get_db_block]
if {$::env(ECO_VT_SWAP)} {
  source $::env(FLOW_DIR)/isiro_attn/vt_swap.tcl
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -digits 1 -fields {fanout cap slew}
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# clones left without an input
# The tree builder of runs 8 and 9 split the tiles' clock net, driving half
# of the tiles from a copy of the root whose input it left unconnected. The
# copy takes its original's input net.
set open_clones {}
foreach inst [$block getInsts] {
  if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $original ne "NULL"} {
      lappend open_clones $iterm $original
    }
  }
}

# cells added or moved need routing again; a swap alone keeps the wires
if {[llength $open_clones] > 0 || $::env(ECO_SKEW) || $::env(ECO_SLEW_REPAIR) || $::env(ECO_SETUP_ITERATIONS) > 0 || $::env(ECO_HOLD_REPAIR)} {
  source $::env(FLOW_DIR)/isiro_attn/eco_route.tcl
} else {
  utl::info FLW 792 "eco: no cells to add or move, routing kept"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
