# supply shapes that reach into a tile
# The top's M6 straps in the channels end in a via to the M7 strap above
# them. Where an M7 strap crosses a tile's edge, that via and the strap's
# end reach into the tile, whose abstract obstructs the whole of M6, and
# sign-off counts each as a short (run 20: VSS in the top row beside
# u_tile_1 and u_tile_6). Such strap pieces are removed with the vias on
# them, since the M7 strap reaches the tile's own pins through the tiles'
# grid. Sourced with the block loaded, or run alone:
#   STRAP_TRIM_ODB=<database> openroad -no_init -exit flow/isiro_attn/strap_trim.tcl
if {[info exists ::env(STRAP_TRIM_ODB)]} {
  read_db $::env(STRAP_TRIM_ODB)
}
set trim_block [ord::get_db_block]
if {$trim_block eq "NULL"} {
  utl::error FLW 870 "strap trim: no database loaded"
}

proc trim_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc trim_inside {a b} {
  expr {[lindex $a 0] >= [lindex $b 0] && [lindex $a 2] <= [lindex $b 2]
        && [lindex $a 1] >= [lindex $b 1] && [lindex $a 3] <= [lindex $b 3]}
}

# a tile's rectangle in die coordinates
proc trim_place {inst box} {
  set bbox [$inst getBBox]
  lassign $box x1 y1 x2 y2
  set width [[$inst getMaster] getWidth]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] \
                   [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
    }
    MY {
      return [list [expr {[$bbox xMin] + $width - $x2}] [expr {[$bbox yMin] + $y1}] \
                   [expr {[$bbox xMin] + $width - $x1}] [expr {[$bbox yMin] + $y2}]]
    }
    default {
      utl::error FLW 871 "strap trim: [$inst getName] has orientation [$inst getOrient]"
    }
  }
}

# obstructions and supply pins of the tiles, by layer
set ::trim_obstructions [dict create]
set ::trim_pins [dict create]
foreach inst [$trim_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    dict lappend ::trim_obstructions [$layer getName] \
      [trim_place $inst [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        dict lappend ::trim_pins [$mterm getName],[$layer getName] \
          [trim_place $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}

# the layer rectangles of a supply shape: a wire, or a via's bottom and top
proc trim_shapes {box} {
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$box isVia]} {
    return [list [[$box getTechLayer] getName] $rect]
  }
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] $rect [[$via getTopLayer] getName] $rect]
}

proc trim_reaches_in {net box} {
  foreach {layer rect} [trim_shapes $box] {
    if {![dict exists $::trim_obstructions $layer]} {
      continue
    }
    foreach obstruction [dict get $::trim_obstructions $layer] {
      if {![trim_overlap $rect $obstruction]} {
        continue
      }
      set on_pin 0
      if {[dict exists $::trim_pins $net,$layer]} {
        foreach pin [dict get $::trim_pins $net,$layer] {
          if {[trim_inside $rect $pin]} {
            set on_pin 1
            break
          }
        }
      }
      if {!$on_pin} {
        return 1
      }
    }
  }
  return 0
}

set trim_removed 0
foreach net [$trim_block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  foreach swire [$net getSWires] {
    # wires that reach in, then the vias on them
    set cut {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [trim_reaches_in $net_name $box]} {
        lappend cut [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    set doomed {}
    foreach box [$swire getWires] {
      if {[trim_reaches_in $net_name $box]} {
        lappend doomed $box
        continue
      }
      if {![$box isVia]} {
        continue
      }
      foreach {layer rect} [trim_shapes $box] {
        foreach item $cut {
          if {[lindex $item 0] eq $layer && [trim_inside $rect [lindex $item 1]]} {
            lappend doomed $box
            break
          }
        }
      }
    }
    foreach box [lsort -unique $doomed] {
      set dbu [$trim_block getDbUnitsPerMicron]
      utl::info FLW 872 [format "strap trim: %s %s at %.3f %.3f %.3f %.3f removed" $net_name \
        [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      odb::dbSBox_destroy $box
      incr trim_removed
    }
  }
}
utl::info FLW 873 "strap trim: $trim_removed supply shapes removed from the tiles' obstructions"
