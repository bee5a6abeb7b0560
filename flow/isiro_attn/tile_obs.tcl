# routed tile's master in the top's database
# The top's database holds the placed tile's LEF from synthesis on. Routing
# adds shapes up to 0.22 um beyond its obstructions at the tile's north edge.
# Obstructions can only be added to a master, never removed, so the tiles are
# moved to a master read from a run-time copy of the routed tile's LEF
# (ADDITIONAL_LEFS from the tree step on), and the placed tile's master is
# destroyed. scripts/same_lef.py has checked that both LEFs have the same
# size and pins, and that each placed obstruction lies inside a routed one.
set tile_lef [lindex $::env(ADDITIONAL_LEFS) 0]
set tile_db [ord::get_db]
set tile_old [$tile_db findMaster attn_tile]
if {$tile_old eq "NULL"} {
  utl::error FLW 853 "tile master: no master attn_tile"
}

# a copy under another name, since a library is named after its file
set tile_copy $::env(OBJECTS_DIR)/attn_tile_routed.lef
file copy -force $tile_lef $tile_copy
if {[$tile_db findLib attn_tile_routed] ne "NULL"} {
  utl::error FLW 854 "tile master: the database already holds attn_tile_routed"
}
read_lef -library $tile_copy
set tile_new [[$tile_db findLib attn_tile_routed] findMaster attn_tile]
if {$tile_new eq "NULL"} {
  utl::error FLW 855 "tile master: no MACRO attn_tile in $tile_lef"
}

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $tile_old} {
    continue
  }
  if {![$inst swapMaster $tile_new]} {
    utl::error FLW 856 "tile master: [$inst getName] cannot take the routed tile's master"
  }
  incr moved
}
odb::dbMaster_destroy $tile_old

set found [$tile_db findMaster attn_tile]
if {$found ne $tile_new || $moved == 0} {
  utl::error FLW 858 "tile master: attn_tile is not the routed tile's master after $moved moves"
}
utl::info FLW 857 "tile master: $moved tiles on the routed tile's LEF ([llength [$tile_new getObstructions]] obstructions)"
