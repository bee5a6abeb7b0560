source $::env(FLOW_DIR)/resize.tcl
source $::env(FLOW_DIR)/isiro_attn/band.tcl

# logic placed in the band by repair
# Setup repair may clone a gate or move a cell toward its loads across the
# band's soft blockages. Such cells move into the column before legalization.
set moved [move_band_logic]
utl::info FLW 763 "band: $moved cells of logic moved into the column after repair"
