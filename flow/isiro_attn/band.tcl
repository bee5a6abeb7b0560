# Logic outside the column moves sideways to 5 um inside it. Global
# placement leaves cells of the register bridge in the band, in the end
# channel and along the west tiles' lower edge, near the APB pins. Buffers
# and inverters stay, but for those of the design's own logic, which keep
# the names that synthesis gave them (_148_). An inverter of the bridge left
# in the band at the west end made a 460 um net. Tie cells move too, but for
# those that drive a tile's pins at the strip's ends. The reset
# synchronizers' ties stayed at the west end, 485 um from their flip-flops.
proc tie_for_tile {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc move_band_logic {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_x [expr {[[[$block findInst u_tile_7] getBBox] xMax] + round($::env(CHANNEL_WIDTH) * $dbu)}]
  set column_end [expr {[[[$block findInst u_tile_8] getBBox] xMin] - round(($::env(CHANNEL_WIDTH) + 0.024) * $dbu)}]
  set margin [expr {round(5.0 * $dbu)}]
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [regexp {^TAPCELL} [$master getName]]} {
      continue
    }
    if {[regexp {^TIE} [$master getName]] && [tie_for_tile $inst]} {
      continue
    }
    if {[regexp {^(BUF|INV)} [$master getName]] && ![regexp {^_\d+_$} [lindex [split [$inst getName] /] end]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $column_x || $x > $column_end} {
      $inst setLocation [expr {min(max($x, $column_x + $margin), $column_end - $margin - [$master getWidth])}] $y
      lappend moved "[$inst getName] ([$master getName], [format %.1f [expr {double(min(abs($x - $column_x), abs($x - $column_end))) / $dbu}]] um out)"
    }
  }
  foreach line [lrange $moved 0 9] {
    puts "band: $line"
  }
  return [llength $moved]
}
