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
# Each sits in the band's top row next to the end channel that its net runs up.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_y [expr {[$core yMin] + round($::env(BAND_HEIGHT) * $dbu) - $row_height}]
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

source $::env(FLOW_DIR)/stitch.tcl
