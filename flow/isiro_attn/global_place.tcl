set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {round(($::env(CORE_INSET_Y) + $::env(BAND_HEIGHT)) * $dbu)}]

# logic left in the band
# Global placement can leave a cell or two under the band's hard blockage.
# They move into the column, so that detailed placement legalizes them there
# and not back at the column's edge.
source $::env(FLOW_DIR)/isiro_attn/band.tcl
set moved [move_band_logic]
utl::info FLW 760 "band: $moved cells of logic moved from the band into the column"

# result chain ties at the strip's ends
# Each sits in the band's second row from the top, next to the end channel
# that its net runs up; the top row is kept free (below).
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_y [expr {[$core yMin] + round($::env(BAND_HEIGHT) * $dbu) - 2 * $row_height}]
foreach {name side} {u_tile_0 west u_tile_15 east} {
  set net [[[$block findInst $name] findITerm rs_in_valid] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    }
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  if {$side eq "west"} {
    set tie_x [expr {[$core xMin] + 2 * $site}]
  } else {
    set tie_x [expr {[$core xMax] - 2 * $site - [[$tie getMaster] getWidth]}]
  }
  $tie setLocation $tie_x $tie_y
  utl::info FLW 761 "$name: tie [$tie getName] for [$net getITermCount] pins placed at the $side end"
}

# port buffers on the west edge
# Global placement pulls each port's buffer toward its logic, which left the
# register bus's read data buffers in the column, 490 um from their pins,
# and the resizer left those nets unrepeated (1.8 ns of slew at apb_prdata).
# They stand at their pins instead, so that the long net lies between the
# buffer and the logic.
set west_x [[[$block findInst u_tile_0] getBBox] xMin]
set placed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$box xMax] > $west_x} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} {
      continue
    }
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation [$core xMin] $y
    incr placed
  }
}
utl::info FLW 764 "ports: $placed buffers placed at their west-edge pins"

# the band opens to buffers
# Its blockages become soft once the logic is placed, so that repeaters and
# clock buffers can be legalized there.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] <= $band_top} {
    set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    [odb::dbBlockage_create $block {*}$region] setSoft
  }
}

# no cells in the band's top row outside the column
# isiro_attn_final_13 missed the IR drop limit on VSS (2.50% for at most 2)
# at wire4504, a scan-out repeater in the band's top row at x = 160 um. That
# row's VSS rail (y = 8.37 um) runs along the tiles' lower edge, where the
# grid's M5 straps stop short of it (they end at 7.85 um, clear of the
# tiles), so outside the column it has via stacks only at x = 0, 280 and
# 1,080 um, and the 144 repeaters in it drew their current along up to
# 100 um of M1 and M2 rail: 16 to 17.5 mV there, against about 7 mV one row
# below. Hard placement blockages over the row's stretches between its
# fixed tap and edge cells send those cells, and any that the tree and the
# repairs add, to the rows below. grt_balance.tcl takes them off after the
# last legalisation before routing, so that the row is filled like every
# other. The routed repair (eco_prepare.tcl) did the same on a routed top.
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
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == [$row_box yMin] && ![[$inst getMaster] isBlock]
      && [$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
    lappend fixed [list [$box xMin] [$box xMax]]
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
if {$blockages == 0} {
  utl::error FLW 831 "band: no blockage made in the top row"
}
utl::info FLW 832 "band: top row ([expr {[$row_box yMin] / double($dbu)}] to [expr {[$row_box yMax] / double($dbu)}] um) blocked outside the column in $blockages stretches between [llength $fixed] fixed cells"

source $::env(FLOW_DIR)/stitch.tcl
