source $::env(FLOW_DIR)/detail_place.tcl
source $::env(FLOW_DIR)/isiro_attn/band.tcl

# logic legalized into the band
# The band's blockages are soft from global placement on, so that repeaters
# can stand there, and legalization may put a crowded cell of the column's
# edge into the band beside it. Such cells move back inside the column.
set moved [move_band_logic]
if {$moved} {
  detailed_placement
}
utl::info FLW 762 "band: $moved cells of logic moved back into the column after legalization"
