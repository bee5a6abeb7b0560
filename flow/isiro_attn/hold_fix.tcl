# hold chains where repair stops
# repair_timing -hold can stop with RSZ-0064 short of some endpoints. On
# run 10's tree it left the scratchpad inputs (sp_data into
# u_stream_in/row_data) at -100 ps at the slow corner after 4,133 hold
# buffers, with 329 ps of setup slack on the same paths. On run 10's tree
# database, this step took hold from -114.4 to -1.9 ps with 3,858 buffers
# at a margin of 5 ps, and moved setup TNS by 9 ps (worst setup -71.1 ps
# before and after). Each endpoint still short of hold gets a chain of
# BUFx2 ahead of its pin, as long as its hold miss needs and its setup slack
# allows, in three rounds, each legalized before the next is judged.
# hook scripts run inside a procedure, so what hold_chain reads is global
set ::hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# one BUFx2 with a short wire, at the slow corner: 18.7 to 22.5 ps early in
# run 10, so 18 ps for hold and, with the wire that legalization adds, 30 ps
# for setup
set hold_step 18.0
set setup_step 30.0
set setup_kept 20.0
set hold_margin 10.0

# the chain's buffers stand evenly along the line from the net's driver to
# the pin, where the net's wire already runs: placed all at the pin, among
# the registers that they serve, legalization spread them up to 25 um apart
# and each link took 40 to 60 ps at the slow corner in place of 21
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc hold_chain {iterm count name} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set box [$iterm getBBox]
  set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$iterm getNet]
  set start [driver_point $net]
  if {$start eq ""} {
    set start [list $load_x $load_y]
  }
  lassign $start driver_x driver_y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 1.0) / ($count + 1.0)}]
    set x [expr {round($driver_x + ($load_x - $driver_x) * $share) / $site * $site}]
    set y [expr {round($driver_y + ($load_y - $driver_y) * $share)}]
    set buffer [odb::dbInst_create $block $::hold_master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$index]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

set hold_chains 0
set hold_buffers 0
set hold_skipped 0
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set todo {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if {[$pin is_top_level_port]} {
      incr hold_skipped
      continue
    }
    lappend todo [list $pin $slack]
  }
  utl::info FLW 760 "hold: round $round, [llength $todo] endpoints short of hold"
  foreach entry $todo {
    lassign $entry pin slack
    set setup 1e9
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
    set need [expr {int(ceil((-$slack + $hold_margin) / $hold_step))}]
    set room [expr {int(floor(($setup - $setup_kept) / $setup_step))}]
    set count [expr {min($need, $room)}]
    if {$count < 1} {
      incr hold_skipped
      continue
    }
    hold_chain [sta::sta_to_db_pin $pin] $count hold_chain_${round}_$hold_chains
    incr hold_chains
    incr hold_buffers $count
  }
  # each round is judged on legalized positions
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 761 "hold: $hold_buffers buffers in $hold_chains chains; $hold_skipped endpoints skipped (output ports, or no setup slack to spare)"
