source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# one corner is loaded in each session, so a view never mixes them
set corner [lindex $::env(CORNERS) 0]
set stage $::env(ABSTRACT_STAGE)

# tile views
# The flow settings add the tile's Liberty to the slow and fast corners only.
if {$corner eq "typical"} {
  read_liberty -corner typical $::env(TILE_VIEWS)/attn_tile_typical.lib
}
if {![llength [get_lib_cells -quiet */attn_tile]]} {
  utl::error FLW 890 "abstract: no Liberty view of attn_tile at the $corner corner"
}

read_db $::env(RESULTS_DIR)/$stage.odb
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# functional constraints, without the clock ports' driver
# The top's SDC gives every input a driving cell, clock ports included, and
# write_timing_model would count that cell into every arc of a clock port.
# The clock ports are left out of set_driving_cell while the SDC is read.
set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
rename set_driving_cell set_port_driving_cell
proc set_driving_cell {args} {
  set unclocked [all_inputs -no_clocks]
  set ports {}
  foreach port [sta::get_ports_error ports [lindex $args end]] {
    if {$port in $unclocked} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    set_port_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc constraints/isiro_attn_func.sdc
rename set_driving_cell {}
rename set_port_driving_cell set_driving_cell
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
