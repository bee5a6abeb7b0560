set block [ord::get_db_block]
set trunk_end [$block findNet $::clock_trunk_end]
set tile_root [$block findInst tile_clock_root]

# the tiles' tree joins the trunk
delete_clock [get_clocks tile_tree]
[$tile_root findITerm A] connect $trunk_end

# every cell input has a net after the tree
# The tree builder of runs 8 and 9 split the tiles' clock net, driving tiles
# 8 to 15 from a copy of the root whose input it left unconnected.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 777 "clock: [$inst getName]/[[$iterm getMTerm] getName] has no net after the tree"
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated groups
# The tree builder balances the clock gates' own trees against the free
# registers only roughly. In run 8 the row finisher's registers behind
# gclk[8] and its nested gates were clocked at 800 ps at the slow corner,
# against a median of 900 ps and up to 1,034 ps, and hold repair stopped at
# -114 ps with hold buffers on paths that were short of setup. Each gate
# whose registers are early by more than half a buffer's delay gets a chain
# of buffers ahead of its clock pin, outermost gates first. The target is the
# upper quartile of the column's registers rather than the median, so that
# the late groups, which stay as they are, end within the port skew limit of
# the mean that the others move to.
source /opt/signoff/sdc.tcl
set gate_step 24.0
set gate_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc gate_of_net {net} {
  global gate_above
  set name [$net getName]
  if {[info exists gate_above($name)]} {
    return $gate_above($name)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        set gate [gate_of_net $input]
      }
    }
  }
  set gate_above($name) $gate
  return $gate
}

proc gate_latencies {} {
  global gate_above
  array unset gate_above
  set block [ord::get_db_block]
  set found [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners slow]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_of_net [$iterm getNet]]
    set time [sta::time_sta_ui [dict get $corners slow]]
    # every gate above the register counts it
    while {1} {
      dict lappend found $gate $time
      if {$gate eq ""} {
        break
      }
      set gate [gate_of_net [[[$block findInst $gate] findITerm CLK] getNet]]
    }
  }
  return $found
}

proc spread {times} {
  set sorted [lsort -real $times]
  return [format "%.1f to %.1f ps, median %.1f" [lindex $sorted 0] [lindex $sorted end] \
    [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [gate_latencies]
set all_times [dict get $groups ""]
set target [lindex [lsort -real $all_times] [expr {[llength $all_times] * 3 / 4}]]
utl::info FLW 774 [format "clock: column registers at %s before gate balancing, target %.1f ps" [spread $all_times] $target]

# outermost gates first, so that a nested gate sees its parent's delay
set order {}
dict for {gate times} $groups {
  if {$gate eq ""} {
    continue
  }
  set depth 0
  set above [gate_of_net [[[$block findInst $gate] findITerm CLK] getNet]]
  while {$above ne ""} {
    incr depth
    set above [gate_of_net [[[$block findInst $above] findITerm CLK] getNet]]
  }
  lappend order [list $depth $gate]
}
set added [dict create]
set chains 0
foreach entry [lsort -integer -index 0 $order] {
  set gate [lindex $entry 1]
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set shift 0.0
  set above [gate_of_net [$clock_pin getNet]]
  while {$above ne ""} {
    if {[dict exists $added $above]} {
      set shift [expr {$shift + [dict get $added $above]}]
    }
    set above [gate_of_net [[[$block findInst $above] findITerm CLK] getNet]]
  }
  set times [dict get $groups $gate]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $shift}]
  set count [expr {int(round(($target - $mean) / $gate_step))}]
  if {$count < 1} {
    continue
  }
  lassign [$inst getLocation] x y
  set net [$clock_pin getNet]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $gate_master clock_gate_delay_${chains}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_gate_delay_${chains}_$index]
    [$buffer findITerm Y] connect $net
  }
  $clock_pin disconnect
  $clock_pin connect $net
  dict set added $gate [expr {$count * $gate_step}]
  incr chains
  utl::info FLW 775 [format "clock: %s, %d registers at %.1f ps, %d delay buffers" $gate [llength $times] $mean $count]
}
array unset gate_above
global_connect
detailed_placement
estimate_parasitics -placement
set all_times [dict get [gate_latencies] ""]
utl::info FLW 776 "clock: column registers at [spread $all_times] after $chains gate delay chains"

# column delay
# The tiles' registers are clocked their insertion after their pins, so the
# column's registers must be clocked that much after the tile pins. The
# insertion is the slow view's clock tree path. A chain of buffers at the
# end of the trunk makes up the difference on the column's side, or on the
# tiles' side if the column is late already.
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
set_dont_touch [get_cells -quiet {tile_clock_root clock_trunk_* clock_delay_* clock_gate_delay_*}]

source $::env(FLOW_DIR)/cts.tcl
