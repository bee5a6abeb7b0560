# clock gate balance and repair on global-route parasitics (after global route)
#
# The tree step balances the column's clock gates against its free registers
# with the placement estimate of the clock wires (set_wire_rc -clock -layer
# M5). In isiro_attn_final_13 the worst setup path ran from the row
# finisher's beat_mean[29], clocked at 1,009 ps at SS behind gclk[0], into
# g_beat[2].u_center/near_step[187], clocked at 859 ps behind gclk[3]: the
# two gated branches stood 150 ps apart on the routed wires. Here each
# gate's registers are timed on global-route parasitics. A gate whose
# registers capture a path shorter of setup than any path they launch gets
# delay buffers ahead of its clock pin; one whose registers launch the
# shorter path gives back buffers of its own delay chain from the tree
# step. The two sides end about even, within one buffer's delay. Then
# setup and hold are repaired on the same parasitics, and the touched nets
# routed again incrementally.
#
# GRT_BALANCE      1 to edit, 0 to report only. Off in the flow: on the
#                  tile's tree, with the condition that one side be short
#                  taken out so that it had something to edit, 28 buffers
#                  ahead of 9 gates cost setup on clock gate enables (-40.0
#                  to -112.3 ps) that the launch measure below did not see,
#                  and repair_timing then stopped on EST-0104.
# GRT_BALANCE_STEP estimated delay of one BUFx4 in a chain, ps
# GRT_BALANCE_MAX  most buffers added ahead of one gate
# GRT_REPAIR       1 to repair setup and hold after the balance
# GRT_SETUP_ITERATIONS  bound on setup repair's iterations
# GRT_CLOCK_SLEW   register clock pins over this slew (ps, slow corner) get
#                  a buffer of their own
# GRT_CLOCK_SLEW_MAX  most such buffers

set block [ord::get_db_block]
# the constraints of the built tree, whose port delays follow its arrivals
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set ::grt_step $::env(GRT_BALANCE_STEP)

proc grt_gate_above {net} {
  set name [$net getName]
  if {[info exists ::grt_gate_cache($name)]} {
    return $::grt_gate_cache($name)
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
        set gate [grt_gate_above $input]
      }
    }
  }
  set ::grt_gate_cache($name) $gate
  return $gate
}

# registers of each gate, nested gates' registers counted for every gate
# above them, and the clock arrival of each at the corner loaded first
proc grt_groups {} {
  array unset ::grt_gate_cache
  set block [ord::get_db_block]
  set ::grt_pins [dict create]
  set ::grt_times [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![string match DFF* $name] && ![string match SDF* $name]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      utl::error FLW 841 "clock balance: no arrival at [$inst getName]/CLK"
    }
    set gate [grt_gate_above [$iterm getNet]]
    while {1} {
      dict lappend ::grt_pins $gate $pin
      dict lappend ::grt_times $gate $arrival
      if {$gate eq ""} {
        break
      }
      set gate [grt_gate_above [[[[ord::get_db_block] findInst $gate] findITerm CLK] getNet]]
    }
  }
  if {![dict exists $::grt_times ""]} {
    utl::error FLW 842 "clock balance: no column register found"
  }
}

proc grt_mean {list} {
  return [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
}

proc grt_spread {list} {
  set sorted [lsort -real $list]
  return [format "%.1f to %.1f ps, median %.1f" [lindex $sorted 0] [lindex $sorted end] \
    [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

proc grt_worst_setup {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc grt_depth {gate} {
  set block [ord::get_db_block]
  set depth 0
  set above [grt_gate_above [[[$block findInst $gate] findITerm CLK] getNet]]
  while {$above ne ""} {
    incr depth
    set above [grt_gate_above [[[$block findInst $above] findITerm CLK] getNet]]
  }
  return $depth
}

# buffers of the tree step's delay chain ahead of a gate's clock pin
proc grt_chain_of {gate} {
  set block [ord::get_db_block]
  set chain {}
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  while {[regexp {^clock_gate_delay_\d+_\d+$} [$net getName]]} {
    set driver [$block findInst [$net getName]]
    if {$driver eq "NULL"} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc grt_report {label file} {
  grt_groups
  set times [dict get $::grt_times ""]
  utl::info FLW 843 "clock balance: $label, column registers at [grt_spread $times]"
  # every gate's registers, for comparison with the routed tree
  set out [open $::env(REPORTS_DIR)/$file w]
  puts $out "gate,registers,min_ps,mean_ps,max_ps"
  dict for {gate list} $::grt_times {
    set sorted [lsort -real $list]
    puts $out [format "%s,%d,%.1f,%.1f,%.1f" [expr {$gate eq "" ? "(all)" : $gate}] [llength $list] \
      [lindex $sorted 0] [grt_mean $list] [lindex $sorted end]]
  }
  close $out
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}

grt_report "global-route parasitics" clock_gates_grt.csv
set median [lindex [lsort -real [dict get $::grt_times ""]] [expr {[llength [dict get $::grt_times ""]] / 2}]]

# every gate, outermost first; a gate below one that changes is left alone
set order {}
dict for {gate times} $::grt_times {
  if {$gate ne ""} {
    lappend order [list [grt_depth $gate] $gate]
  }
}
# edits are made inside an incremental global route, so that the router
# knows the nets that they create (a trial on the tile, with the nets made
# before it started, crashed in the router's callback during legalisation)
if {$::env(GRT_BALANCE)} {
  global_route -start_incremental
}
set moved {}
set added 0
set removed 0
set index 0
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry [lsort -integer -index 0 $order] {
  set gate [lindex $entry 1]
  set above [grt_gate_above [[[$block findInst $gate] findITerm CLK] getNet]]
  set skip 0
  while {$above ne ""} {
    if {[lsearch -exact $moved $above] >= 0} {
      set skip 1
    }
    set above [grt_gate_above [[[$block findInst $above] findITerm CLK] getNet]]
  }
  if {$skip} {
    continue
  }
  set pins [dict get $::grt_pins $gate]
  set cells {}
  foreach pin $pins {
    lappend cells [$pin instance]
  }
  set launch [grt_worst_setup -from $pins]
  set capture [grt_worst_setup -to $cells]
  set mean [grt_mean [dict get $::grt_times $gate]]
  set shift [expr {int(($launch - $capture) / (2 * $::grt_step))}]
  if {$shift == 0 || ($launch >= 0 && $capture >= 0)} {
    continue
  }
  set clock_pin [[$block findInst $gate] findITerm CLK]
  if {$shift > 0} {
    # captures short: the gate later
    set count [expr {min($shift, $::env(GRT_BALANCE_MAX))}]
    utl::info FLW 844 [format "clock balance: %s (%d registers at %.1f ps, median %.1f) launches at %.1f ps and captures at %.1f ps; %d buffers added" \
      $gate [llength $pins] $mean $median $launch $capture $count]
    if {!$::env(GRT_BALANCE)} {
      continue
    }
    lassign [[$block findInst $gate] getLocation] x y
    set net [$clock_pin getNet]
    for {set position 0} {$position < $count} {incr position} {
      set buffer [odb::dbInst_create $block $master grt_gate_delay_${index}_$position]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block grt_gate_delay_${index}_$position]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $clock_pin disconnect
    $clock_pin connect $net
    incr index
    incr added $count
  } else {
    # launches short: buffers of the gate's own chain come off
    set chain [grt_chain_of $gate]
    set count [expr {min(-$shift, [llength $chain])}]
    utl::info FLW 845 [format "clock balance: %s (%d registers at %.1f ps, median %.1f) launches at %.1f ps and captures at %.1f ps; %d of %d chain buffers removed" \
      $gate [llength $pins] $mean $median $launch $capture $count [llength $chain]]
    if {$count == 0 || !$::env(GRT_BALANCE)} {
      continue
    }
    set keep [expr {[llength $chain] - $count}]
    set first [lindex $chain $keep]
    set net [[$first findITerm A] getNet]
    $clock_pin disconnect
    foreach buffer [lrange $chain $keep end] {
      $buffer setDoNotTouch 0
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    $clock_pin connect $net
    incr removed $count
  }
  lappend moved $gate
}
utl::info FLW 846 "clock balance: [llength $moved] gates changed, $added buffers added, $removed removed"

proc grt_reroute {name} {
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$name.rpt
  estimate_parasitics -global_routing
}

# the chains are connected to the supplies before they are kept from repair,
# since global_connect skips cells marked do-not-touch
if {$::env(GRT_BALANCE)} {
  global_connect
  set_dont_touch [get_cells -quiet grt_gate_delay_*]
  grt_reroute balance
  if {[llength $moved] > 0} {
    grt_report "after the balance" clock_gates_balance.csv
  }
}

# setup and hold on global-route parasitics, with the constraints of the
# built tree
# Slew and capacitance are repaired first, with the flow's slew margin, on
# the same parasitics: isiro_attn_final_13 missed the slew limit on 20 pins,
# on nets that the placement estimate had kept under it.
if {$::env(GRT_REPAIR)} {
  repair_design_helper
  # as the flow's own repair after global routing: the repair runs on the
  # global-route parasitics, outside an incremental route (inside one, it
  # stopped on EST-0104 in a trial on the tile), and the nets that it and
  # the legaliser change are routed again after it
  repair_timing_helper -setup -max_iterations $::env(GRT_SETUP_ITERATIONS)
  repair_timing_helper -hold
}

# a buffer at each register clock pin whose slew is near the limit
# isiro_attn_final_13 missed the clock slew limit (60 ps at TT) on one
# register, u_row_finisher/drain_hop_east[2], at 84.0 ps: a BUFx8 of the
# register tree drove it beside eight leaf buffers, about 80 um away, and
# the flow's timing of the routed top gave it 93 ps at the slow corner.
# Taking that driver up to BUFx12f gave 98 ps on its loads for 107 in a
# trial on the routed database, since the wire sets the slew. Registers
# whose clock pin is over GRT_CLOCK_SLEW ps at the slow corner on
# global-route parasitics therefore get a BUFx4 of their own beside the pin,
# driven from the same net, as the routed repair (eco_prepare.tcl) gave
# them; it makes the register's clock about 20 ps later. At most
# GRT_CLOCK_SLEW_MAX pins, the slowest first, get one.
# The buffers are made inside the incremental global route that follows the
# repairs, since repair_design after a reroute of their own stopped on
# EST-0104 in run 16; the repairs do not see their 20 ps.
set over {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(GRT_CLOCK_SLEW)} {
    lappend over [list $slew $pin]
  }
}
set over [lsort -real -decreasing -index 0 $over]
utl::info FLW 847 "clock slew: [llength $over] register clock pins over $::env(GRT_CLOCK_SLEW) ps at the slow corner on global-route parasitics"
if {[llength $over] > $::env(GRT_CLOCK_SLEW_MAX)} {
  utl::warn FLW 848 "clock slew: only the $::env(GRT_CLOCK_SLEW_MAX) slowest get a buffer"
  set over [lrange $over 0 [expr {$::env(GRT_CLOCK_SLEW_MAX) - 1}]]
}
# port registers early against the mean clock arrival get later
# Sign-off holds the registers on port paths within 50 ps of the mean clock
# arrival at every corner. On run 20's routed top, 98 of the stream ports'
# registers sat on early leaves of the ungated register tree, 50 to 63 ps
# before the mean at SS, and 48 of its 68 setup misses ran from sp_valid
# into such registers. Each clk port register more than GRT_PORT_EARLY ps
# before the mean at the slow corner gets a chain of BUFx4 ahead of its
# clock pin (GRT_BALANCE_STEP ps each, at most GRT_BALANCE_MAX), as far as
# the setup of the paths that it launches (less GRT_PORT_OUT_KEPT ps) and
# the hold at its data pin from other registers and ports (less
# GRT_PORT_HOLD_KEPT ps) leave room; registers on one clock net that need
# the same count share a chain. The chains are made with the clock slew
# buffers below, after the repairs, which do not see them; the registers
# that get a clock slew buffer are left out. GRT_PORT_EARLY = 0 turns the
# step off.
proc grt_port_hold {inst} {
  set name [get_full_name $inst]
  set items {}
  foreach path [find_timing_paths -to [get_pins $name/D] -path_delay min \
                  -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    lappend items [list [get_property $path startpoint] [get_property $path slack]]
  }
  set worst 1e9
  set last 1e9
  foreach item $items {
    lassign $item start slack
    set last $slack
    if {$start in {NULL {}}} {
      continue
    }
    if {![$start is_top_level_port] && [get_full_name [$start instance]] eq $name} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
  }
  return [expr {min($worst, $last)}]
}
proc grt_port_out {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set port_early {}
if {$::env(GRT_PORT_EARLY) > 0} {
  set port_mean [mean_clock_arrival clk slow]
  set port_regs [dict create]
  set port_in {}
  set port_out {}
  foreach port [get_ports $::env(ECO_SKEW_PORTS)] {
    if {[get_property $port direction] eq "input"} {
      lappend port_in $port
    } else {
      lappend port_out $port
    }
  }
  foreach pin [get_fanout -from $port_in -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_regs [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to $port_out -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_regs [get_full_name [$pin instance]] 1
    }
  }
  set slew_pins {}
  foreach entry $over {
    lappend slew_pins [get_full_name [lindex $entry 1]]
  }
  set port_late 0
  set port_short 0
  foreach name [lsort [dict keys $port_regs]] {
    if {[get_pins -quiet $name/CLK] eq "" || [get_pins -quiet $name/D] eq "" || "$name/CLK" in $slew_pins} {
      continue
    }
    set pin [get_pins $name/CLK]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk slow]} {
      continue
    }
    set latency [sta::time_sta_ui [dict get $found clk slow]]
    if {$latency > $port_mean + $::env(GRT_PORT_EARLY)} {
      incr port_late
    }
    if {$latency >= $port_mean - $::env(GRT_PORT_EARLY)} {
      continue
    }
    set inst [get_cells $name]
    set need [expr {$port_mean - $::env(GRT_PORT_EARLY) - $latency}]
    set out [grt_port_out $inst]
    set hold [grt_port_hold $inst]
    set room [expr {min($out - $::env(GRT_PORT_OUT_KEPT), $hold - $::env(GRT_PORT_HOLD_KEPT))}]
    set stages [expr {min(int(ceil($need / $::grt_step)), int(floor($room / $::grt_step)), $::env(GRT_BALANCE_MAX))}]
    utl::info FLW 853 [format "port skew: %s at %.1f ps before the mean of %.1f ps, %d stages (outputs %.1f, hold at D %.1f)" \
      $name [expr {$port_mean - $latency}] $port_mean $stages $out $hold]
    if {$stages < 1} {
      incr port_short
      continue
    }
    lappend port_early [list [sta::sta_to_db_pin $pin] $stages]
  }
  utl::info FLW 854 "port skew: [dict size $port_regs] port registers, [llength $port_early] to be delayed, $port_short early without room, $port_late late by more than $::env(GRT_PORT_EARLY) ps"
}

global_route -start_incremental
if {[llength $over] > 0} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set index 0
  foreach entry $over {
    lassign $entry slew pin
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set name clock_slew_grt_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {[$box xMin] / $site * $site}] [lindex [[$iterm getInst] getLocation] 1]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set out [odb::dbNet_create $block $name]
    $out setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    utl::info FLW 849 "clock slew: [get_full_name $pin] at [format %.1f $slew] ps on [$net getName] ([llength [$net getITerms]] pins), now behind $name"
    incr index
  }
}
# the port registers' chains, one a clock net and stage count
set port_groups [dict create]
foreach entry $port_early {
  lassign $entry iterm stages
  dict lappend port_groups [list [[$iterm getNet] getName] $stages] $iterm
}
set port_chains 0
set port_buffers 0
dict for {key iterms} $port_groups {
  lassign $key net_name stages
  set net [$block findNet $net_name]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {round(double($x) / [llength $iterms]) / $site * $site}]
  set y [expr {round(double($y) / [llength $iterms])}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name port_skew_grt_${port_chains}_$stage
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr port_buffers
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr port_chains
}
utl::info FLW 855 "port skew: [llength $port_early] port registers behind $port_chains chains of $port_buffers buffers"
grt_reroute repair
if {$::env(GRT_PORT_EARLY) > 0} {
  set port_mean [mean_clock_arrival clk slow]
  set port_offsets {}
  foreach name [dict keys $port_regs] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found clk slow]} {
      lappend port_offsets [expr {[sta::time_sta_ui [dict get $found clk slow]] - $port_mean}]
    }
  }
  if {[llength $port_offsets] > 0} {
    set port_offsets [lsort -real $port_offsets]
    utl::info FLW 856 [format "port skew: %d clk port registers from %.1f to %.1f ps of the mean of %.1f ps at SS after the chains" \
      [llength $port_offsets] [lindex $port_offsets 0] [lindex $port_offsets end] $port_mean]
  }
}
foreach entry $over {
  set pin [lindex $entry 1]
  if {[get_property $pin slew_max] > $::env(GRT_CLOCK_SLEW)} {
    utl::warn FLW 850 "clock slew: [get_full_name $pin] still at [format %.1f [get_property $pin slew_max]] ps"
  }
}
grt_report "after repair" clock_gates_repair.csv

# the band's top row opens again once every cell is legalised
# global_place.tcl blocked it outside the column, so that no cell stands on
# its weakly strapped VSS rail; the filler placement after detailed routing
# respects blockages, so they come off here and the row is filled like
# every other.
set tile_y [[[$block findInst u_tile_0] getBBox] yMin]
set row_box ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $tile_y && ($row_box eq "" || [$box yMax] > [$row_box yMax])} {
    set row_box $box
  }
}
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMin] == [$row_box yMin] && [$box yMax] == [$row_box yMax]} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened == 0} {
  utl::error FLW 851 "band: no blockage found in the top row ([expr {[$row_box yMin] / 1000.0}] um)"
}
utl::info FLW 852 "band: $opened blockages taken off the top row"
write_guides $::env(RESULTS_DIR)/route.guide
