# the routed repair's first step, on eco_start.odb ahead of eco.tcl
# Two edits that the repairs after it (eco_route.tcl) then take as given.
# Cells move here, since the routed repair routes every net again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
read_spef $::env(RESULTS_DIR)/eco_start.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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
# gate input).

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

# no cells in the band's top row outside the column
# isiro_attn_final_13 missed the IR drop limit on VSS (2.50% for at most 2)
# at wire4504, a scan-out repeater in the band's top row at x = 160 um. That
# row's VSS rail (y = 8.37 um) runs along the tiles' lower edge, where the
# grid's M5 straps stop short of it (they end at 7.85 um, clear of the
# tiles), so outside the column it has via stacks only at x = 0, 280 and
# 1,080 um, and the 144 repeaters in it drew their current along up to
# 100 um of M1 and M2 rail: 16 to 17.5 mV there, against about 7 mV one row
# below. Placement blockages over the row's free stretches, between its tap
# and edge cells, send those cells and any that the repairs add to the rows
# below. eco_fill.tcl takes the blockages off and fills the row after
# routing.
set block [ord::get_db_block]
set tile_y [[[$block findInst u_tile_0] getBBox] yMin]
set column_x [[[$block findInst u_tile_7] getBBox] xMax]
set column_end [[[$block findInst u_tile_8] getBBox] xMin]
set row_box ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $tile_y && ($row_box eq "" || [$box yMax] > [$row_box yMax])} {
    set row_box $box
  }
}
set die [$block getDieArea]
set fixed {}
set in_row 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] != [$row_box yMin] || [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
    lappend fixed [list [$box xMin] [$box xMax]]
  } elseif {[$box xMax] <= $column_x || [$box xMin] >= $column_end} {
    incr in_row
  }
}
set fixed [lsort -integer -index 0 $fixed]
set blockages 0
foreach stretch [list [list [$die xMin] $column_x] [list $column_end [$die xMax]]] {
  lassign $stretch x end
  foreach cell $fixed {
    lassign $cell cell_x0 cell_x1
    if {$cell_x1 <= $x || $cell_x0 >= $end} {
      continue
    }
    if {$cell_x0 > $x} {
      odb::dbBlockage_create $block $x [$row_box yMin] $cell_x0 [$row_box yMax]
      incr blockages
    }
    set x [expr {max($x, $cell_x1)}]
  }
  if {$x < $end} {
    odb::dbBlockage_create $block $x [$row_box yMin] $end [$row_box yMax]
    incr blockages
  }
}
utl::info FLW 827 "band: $in_row cells in the top row ([expr {[$row_box yMin] / 1000.0}] to [expr {[$row_box yMax] / 1000.0}] um) outside the column, $blockages blockages between [llength $fixed] fixed cells"

# the new buffers and the band's cells are legalised
# With every other cell locked, the detailed placer found no site for the
# buffer at u_row_finisher/drain_hop_east[2] in a trial (DPL-0036), so
# neighbours may move too. In a trial on run 13's database the band's 144
# cells moved by 96 um in all, 1.4 um at most.
remove_fillers
detailed_placement
check_placement -verbose
set left {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == [$row_box yMin] && [$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
      && ([$box xMax] <= $column_x || [$box xMin] >= $column_end)} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  utl::error FLW 828 "band: [llength $left] cells left in the top row outside the column: [lrange $left 0 9]"
}
utl::info FLW 825 "clock slew: [dict size $added] buffers added at register clock pins"
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $limit} {
    utl::warn FLW 826 "clock slew: [get_full_name $pin] still at [format %.1f [get_property $pin slew_max]] ps"
  }
}
write_db $::env(RESULTS_DIR)/eco_start.odb
