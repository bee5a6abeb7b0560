# routed tile's obstructions on the top's tile master
# The top's database holds the placed tile's LEF from synthesis on. Routing
# adds shapes up to 0.22 um beyond its obstructions at the tile's north edge,
# so each obstruction of the routed tile's LEF (ADDITIONAL_LEFS from the tree
# step on) that the master lacks is added to it; scripts/same_lef.py has
# checked that the rest of the two files is the same.
set tile_lef [lindex $::env(ADDITIONAL_LEFS) 0]
set tile_master [[ord::get_db] findMaster attn_tile]
if {$tile_master eq "NULL"} {
  utl::error FLW 853 "tile obstructions: no master attn_tile"
}
set tech [[ord::get_db] getTech]
set tile_dbu [$tech getDbUnitsPerMicron]
set present [dict create]
foreach box [$tile_master getObstructions] {
  dict set present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set handle [open $tile_lef]
set in_obs 0
set layer ""
set read 0
set added 0
foreach line [split [read $handle] "\n"] {
  set text [string trim $line]
  if {$text eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $text eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
  } elseif {$in_obs && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> x0 y0 x1 y1]} {
    incr read
    set rect {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend rect [expr {round($value * $tile_dbu)}]
    }
    if {[dict exists $present [list $layer {*}$rect]]} {
      continue
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 854 "tile obstructions: unknown layer $layer in $tile_lef"
    }
    odb::dbBox_create $tile_master $tech_layer {*}$rect
    incr added
  } elseif {$in_obs} {
    utl::error FLW 855 "tile obstructions: unread line in $tile_lef: $text"
  }
}
close $handle
if {$read == 0} {
  utl::error FLW 856 "tile obstructions: none read from $tile_lef"
}
utl::info FLW 857 "tile obstructions: $added of $read rectangles of $tile_lef added to attn_tile"
