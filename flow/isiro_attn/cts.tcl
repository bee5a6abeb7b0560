set block [ord::get_db_block]
set trunk_end [$block findNet $::clock_trunk_end]
set tile_root [$block findInst tile_clock_root]

# the tiles' tree joins the trunk, with the spacing rule of the trunk's nets
[$tile_root findITerm A] connect $trunk_end
set rule [$trunk_end getNonDefaultRule]
foreach name $::tile_tree_nets {
  [$block findNet $name] setNonDefaultRule $rule
}

# every cell input has a net after the tree
# The tree builder of runs 8 and 9, given the tiles' net as a clock of its
# own, split it and drove tiles 8 to 15 from a copy of the root whose input
# it left unconnected.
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
  set ::gate_registers [dict create]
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
      dict lappend ::gate_registers $gate $pin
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
set chain_of [dict create]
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
  dict set chain_of $gate [list $chains $count]
  incr chains
  utl::info FLW 775 [format "clock: %s, %d registers at %.1f ps, %d delay buffers" $gate [llength $times] $mean $count]
}
array unset gate_above
global_connect
detailed_placement
estimate_parasitics -placement
set all_times [dict get [gate_latencies] ""]
utl::info FLW 776 "clock: column registers at [spread $all_times] after $chains gate delay chains"

# useful skew at the delayed gates
# Balancing moves a gate's registers later, and with them the paths that
# they launch. In run 9 the row finisher's norm_mean registers, behind
# gclk[8] and its six delay buffers, launched into the normalizers' first
# adder stage, clocked 62 ps earlier, and missed setup by 118.5 ps at the
# slow corner. Where a delayed gate's registers launch a path short of setup
# and capture with more slack, buffers come off its chain until the two
# sides are even, or the chain is gone.
proc worst_setup {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set trimmed 0
dict for {gate chain} $chain_of {
  lassign $chain index count
  set pins [dict get $::gate_registers $gate]
  set cells {}
  foreach pin $pins {
    lappend cells [$pin instance]
  }
  set launch [worst_setup -from $pins]
  if {$launch >= 0} {
    continue
  }
  set capture [worst_setup -to $cells]
  set remove [expr {min($count, int(ceil(-$launch / $gate_step)), int(floor(($capture - $launch) / (2 * $gate_step))))}]
  if {$remove < 1} {
    utl::info FLW 766 [format "clock: %s launches at %.1f ps and captures at %.1f ps of setup slack; chain kept" $gate $launch $capture]
    continue
  }
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set keep [expr {$count - $remove}]
  if {$keep > 0} {
    set net [$block findNet clock_gate_delay_${index}_[expr {$keep - 1}]]
  } else {
    set net [[[$block findInst clock_gate_delay_${index}_0] findITerm A] getNet]
  }
  $clock_pin disconnect
  for {set position $keep} {$position < $count} {incr position} {
    set buffer [$block findInst clock_gate_delay_${index}_$position]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $clock_pin connect $net
  estimate_parasitics -placement
  incr trimmed $remove
  utl::info FLW 767 [format "clock: %s launches at %.1f ps and captures at %.1f ps of setup slack; %d of %d delay buffers removed" \
    $gate $launch $capture $remove $count]
}
utl::info FLW 765 "clock: $trimmed gate delay buffers removed for setup"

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
      lappend times [sta::time_sta_ui [dict get $found clk slow]]
    }
  }
  if {[llength $times] != 16} {
    utl::error FLW 769 "clock: [llength $times] of 16 tile clock pins clocked"
  }
  set sorted [lsort -real $times]
  utl::info FLW 768 [format "clock: tile pins at %.1f to %.1f ps" [lindex $sorted 0] [lindex $sorted end]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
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
set ::chain_net $trunk_end
set ::chain_count 0
proc extend_chain {count master moved x y} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_delay_$::chain_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $::chain_net
    set ::chain_net [odb::dbNet_create $block clock_delay_$::chain_count]
    [$buffer findITerm Y] connect $::chain_net
    incr ::chain_count
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $::chain_net
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
# The delay a buffer adds depends on what the chain drives: in run 8 a
# single buffer ahead of the column's tree, for an assumed 34 ps, moved the
# column 384 ps later, and in a trial on run 9's placement three buffers
# moved it 128 ps. So one buffer goes in first, and the rest at the delay
# that it took. A difference of less than half that is left as it is.
lassign [$tile_root getLocation] x y
set each 0.0
set rest 0
if {abs($missing) > 20.0} {
  extend_chain 1 $chain_master $moved $x $y
  set now [expr {[tile_latency] + $insertion - [mean_clock_arrival clk slow]}]
  set each [expr {abs($missing - $now)}]
  if {$each > 1.0 && ($now > 0) == ($missing > 0)} {
    set rest [expr {int(round(abs($now) / $each))}]
  }
  if {$rest > 0} {
    extend_chain $rest $chain_master $moved $x $y
  }
  utl::info FLW 779 [format "clock: the first delay buffer took %.1f ps; %d more" $each $rest]
}
utl::info FLW 772 [format "clock: tiles at %.1f ps, insertion %.1f ps, column at %.1f ps; %d delay buffers on the %s side, ahead of %d pins" \
  $tiles $insertion $column $::chain_count [expr {$missing > 0 ? "column" : "tiles'"}] [llength $moved]]
utl::info FLW 773 [format "clock: tiles at %.1f ps, column at %.1f ps after the delay" [tile_latency] [mean_clock_arrival clk slow]]

# trunk and tile root as built
set_dont_touch [get_cells -quiet {tile_clock* clock_trunk_* clock_delay_* clock_gate_delay_*}]
set_dont_touch [get_nets -quiet {tile_clock*}]

source $::env(FLOW_DIR)/cts.tcl

# hold chains where repair stopped (TOP_HOLD_CHAINS)
if {$::env(POST_CTS_REPAIR) && $::env(TOP_HOLD_CHAINS)} {
  source $::env(FLOW_DIR)/isiro_attn/hold_fix.tcl
  check_placement -verbose
  global_connect
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
