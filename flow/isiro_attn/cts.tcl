set block [ord::get_db_block]
set trunk_end [$block findNet $::clock_trunk_end]
set tile_root [$block findInst tile_clock_root]

# the tiles' tree joins the trunk
delete_clock [get_clocks tile_tree]
[$tile_root findITerm A] connect $trunk_end
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# column delay
# The tiles' registers are clocked their insertion after their pins, so the
# column's registers must be clocked that much after the tile pins. The
# insertion is the slow view's clock tree path. A chain of buffers at the
# end of the trunk makes up the difference on the column's side, or on the
# tiles' side if the column is late already.
source /opt/signoff/sdc.tcl
proc tile_latency {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins u_tile_*/clk] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found clk slow]} {
      lappend times [dict get $found clk slow]
    }
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
set handle [open [lindex $::env(SLOW_BLOCK_LIBS) 0]]
set view [read $handle]
close $handle
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> insertion]} {
  utl::error FLW 771 "clock: no clock tree path in the tile's slow view"
}
set tiles [tile_latency]
set column [mean_clock_arrival clk slow]
set missing [expr {$tiles + $insertion - $column}]

set chain_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# A difference of less than two buffers is left as it is. In run 8 a single
# buffer ahead of the column's tree, for 34 ps, moved the column 384 ps later
# (978 to 1,362 ps), which was not yet read.
set count [expr {int(round(abs($missing) / 24.0))}]
if {$count < 2} {
  set count 0
}
if {$missing > 0} {
  set moved {}
  foreach iterm [$trunk_end getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $tile_root} {
      lappend moved $iterm
    }
  }
} else {
  set moved [list [$tile_root findITerm A]]
}
lassign [$tile_root getLocation] x y
set net $trunk_end
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $chain_master clock_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_$index]
  [$buffer findITerm Y] connect $net
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $net
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 772 [format "clock: tiles at %.1f ps, insertion %.1f ps, column at %.1f ps; %d delay buffers on the %s side, ahead of %d pins" \
  $tiles $insertion $column $count [expr {$missing > 0 ? "column" : "tiles'"}] [llength $moved]]
utl::info FLW 773 [format "clock: tiles at %.1f ps, column at %.1f ps after the delay" [tile_latency] [mean_clock_arrival clk slow]]

# trunk and tile root as built
# Setup repair after the tree of run 8 cloned the tiles' clock root and left
# the clone's input unconnected.
set_dont_touch [get_cells -quiet {tile_clock_root clock_trunk_* clock_delay_*}]

source $::env(FLOW_DIR)/cts.tcl
