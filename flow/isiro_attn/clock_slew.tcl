# a buffer at each register clock pin whose slew is near the limit
# isiro_attn_final_13 missed the clock slew limit (60 ps at TT) on one
# register, u_row_finisher/drain_hop_east[2], at 84.0 ps: a BUFx8 of the
# register tree drove it beside eight leaf buffers, about 80 um away, and
# the flow's timing of the routed top gave it 93 ps at the slow corner.
# Taking that driver up to BUFx12f gave 98 ps on its loads for 107 in a
# trial on the routed database, since the wire sets the slew. Registers
# whose clock pin is over ECO_CLOCK_SLEW ps at the slow corner therefore get
# a BUFx4 of their own beside the pin, driven from the same net; it makes the
# register's clock about 20 ps later, which the repairs after it see. The
# limit is set above the slow-corner slews that passed at TT in
# isiro_attn_final_13 (up to 93.9 ps at clock gates whose load is mostly
# gate input). The new cells are legalised, neighbours moving where needed;
# the routed repair (eco_route.tcl) routes every net again after it. Runs on
# eco_start.odb ahead of eco.tcl, as a step of the routed repair alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
read_spef $::env(RESULTS_DIR)/eco_start.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set limit $::env(ECO_CLOCK_SLEW)
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# one BUFx4 at each register clock pin over the limit
set added [dict create]
set index 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set name clock_slew_$::env(FLOW_VARIANT)_$index
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {[$box xMin] / $site * $site}] [lindex [[$iterm getInst] getLocation] 1]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set out [odb::dbNet_create $block $name]
  $out setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  dict set added $name 1
  utl::info FLW 824 "clock slew: [get_full_name $pin] at [format %.1f $slew] ps on [$net getName] ([llength [$net getITerms]] pins), now behind $name"
  incr index
}

# the new buffers are legalised
# With every other cell locked, the detailed placer found no site for the
# buffer at u_row_finisher/drain_hop_east[2] in a trial (DPL-0036), so its
# neighbours may move too. The routed repair routes every net again.
remove_fillers
detailed_placement
check_placement -verbose
utl::info FLW 825 "clock slew: [dict size $added] buffers added at register clock pins"
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $limit} {
    utl::warn FLW 826 "clock slew: [get_full_name $pin] still at [format %.1f [get_property $pin slew_max]] ps"
  }
}
write_db $::env(RESULTS_DIR)/eco_start.odb
