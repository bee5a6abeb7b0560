# the band's top row filled after the routed repair
# eco_prepare.tcl kept cells out of the band's top row outside the column
# by placement blockages, which the filler placement respects. They are
# taken off here and the row is filled like every other, after routing,
# so that only filler cells stand on that row's weakly strapped VSS rail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set tile_y [[[$block findInst u_tile_0] getBBox] yMin]
set row_box ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $tile_y && ($row_box eq "" || [$box yMax] > [$row_box yMax])} {
    set row_box $box
  }
}
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$row_box yMin] && [$box yMax] == [$row_box yMax]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 829 "band: no blockages found in the top row ([expr {[$row_box yMin] / 1000.0}] um)"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
utl::info FLW 830 "band: $removed blockages taken off the top row and the row filled"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
