source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# one corner is loaded in each session, so a view never mixes them
set corner [lindex $::env(CORNERS) 0]
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# functional constraints, without the clock port's driver
set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
set ::timing_view 1
read_sdc constraints/attn_tile_func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# clock tree paths of a placed tile
# Before the tree, the model's clock tree paths measure one unbuffered net of
# several thousand sinks (477 to 3,238 ps at the slow corner). They are left
# out, and the top times the tile's ports against an ideal clock, as it times
# its own registers until its tree is built.
if {!$::clock_tree_built} {
  set handle [open $view]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{\s*$} $line]} {
      set depth 1
      set group [list $line]
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0 && ![string match *clock_tree_path* [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set handle [open $view w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}

# setup and hold of the inputs with on-chip variation
# write_timing_model sets the derates aside, so the routed tile's check arcs
# lack the 5% on its clock tree and input paths, which flat timing applies.
if {$::clock_tree_built} {
  source $::env(FLOW_DIR)/view_checks.tcl
}
