# useful skew on the routed top
# On run 11 after the SLVT swap, sign-off's worst setup paths at SS end at
# registers whose clock arrives early: u_scheduler/unit_ptr[3] is clocked
# 142 ps before the column's mean arrival, from which sp_valid's input
# delay counts, and the row finisher's centering registers
# (g_norm[2].u_center/near_step[187]) 134 ps before the gated branch that
# launches norm_mean. Their data paths are SLVT from end to end. Each
# register short of setup whose own outputs and inputs leave room gets a
# chain of buffers ahead of its clock pin: later by what its setup needs,
# at most by what the paths that it launches can give up (setup) and by
# what its data input can give up (hold). Registers on one clock net that need
# the same chain share it.
set skew_target $::env(ECO_SKEW_TARGET)
set skew_out_kept $::env(ECO_SKEW_OUT_KEPT)
set skew_hold_kept $::env(ECO_SKEW_HOLD_KEPT)
set skew_max_stages $::env(ECO_SKEW_MAX_STAGES)
set skew_apply $::env(ECO_SKEW_APPLY)
# one BUFx4 driving a few clock pins over a short wire, at the slow corner
set skew_step $::env(ECO_SKEW_STEP)
set ::skew_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::skew_big_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc skew_pins {inst direction} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq $direction && ![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc skew_worst {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# a chain of count buffers from net to the given clock pins
proc skew_chain {net iterms count name} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round(double($x) / [llength $iterms]) / $site * $site}]
  set y [expr {round(double($y) / [llength $iterms])}]
  foreach iterm $iterms {
    $iterm disconnect
  }
  for {set index 0} {$index < $count} {incr index} {
    set master $::skew_master
    if {$index == $count - 1 && [llength $iterms] > 6} {
      set master $::skew_big_master
    }
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

set skew_regs 0
set skew_buffers 0
set skew_chains 0
for {set round 0} {$round < 2} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $skew_target]
  # clock net -> stage count -> clock pins
  set groups [dict create]
  set limited 0
  set none 0
  # the path ends are read before any other query, which frees them
  set items {}
  foreach end $ends {
    lappend items [list [get_property $end endpoint] [get_property $end slack]]
  }
  foreach item $items {
    lassign $item pin slack
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    if {[string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set out [skew_worst [skew_pins $inst output] slack_max]
    # hold at the data pin only: scan input and enable paths have setup
    # to spare for the hold repair that follows
    set hold [skew_worst [get_pins -quiet [get_full_name $inst]/D] slack_min]
    set need [expr {$skew_target - $slack}]
    set room [expr {min($out - $skew_out_kept, $hold - $skew_hold_kept)}]
    set stages [expr {min(int(ceil($need / $skew_step)), int(floor($room / $skew_step)), $skew_max_stages)}]
    if {$stages < int(ceil($need / $skew_step))} {
      incr limited
    }
    if {$stages < 1} {
      incr none
      if {$round == 0} {
        utl::info FLW 772 [format "skew: %s no room (setup %.1f, outputs %.1f, hold at D %.1f)" \
          [get_full_name $pin] $slack $out $hold]
      }
      continue
    }
    set db_pin [sta::sta_to_db_pin $clock_pin]
    set net [$db_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend groups [$net getName] [list $stages $db_pin [get_full_name $pin] $slack $out $hold]
  }
  set regs 0
  foreach {net_name members} $groups {
    set by_stages [dict create]
    foreach member $members {
      lassign $member stages db_pin name slack out hold
      if {$round == 0} {
        utl::info FLW 773 [format "skew: %s on %s, %d stages (setup %.1f, outputs %.1f, hold at D %.1f)" \
          $name $net_name $stages $slack $out $hold]
      }
      dict lappend by_stages $stages $db_pin
    }
    if {!$skew_apply} {
      continue
    }
    set net [[ord::get_db_block] findNet $net_name]
    foreach {stages iterms} $by_stages {
      skew_chain $net $iterms $stages skew_${round}_$skew_chains
      incr skew_chains
      incr skew_buffers $stages
      incr regs [llength $iterms]
    }
  }
  incr skew_regs $regs
  utl::info FLW 774 "skew: round $round, [llength $items] endpoints under $skew_target ps, $regs registers delayed, $limited limited by room, $none without room"
  if {!$skew_apply || $regs == 0} {
    break
  }
  sta::arrivals_invalid
  utl::info FLW 775 [format "skew: after round %d, setup %.1f ps, hold %.1f ps" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
utl::info FLW 776 "skew: $skew_regs registers delayed by $skew_buffers buffers in $skew_chains chains"
