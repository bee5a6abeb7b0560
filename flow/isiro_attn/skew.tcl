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

# hold at the data pin from other registers
# A register's own loop, such as a counter's increment, keeps its hold
# slack when the register's clock moves, since launch and capture move
# together.
proc skew_hold_from_others {inst} {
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
  # only its own loop among the paths read: the next one is no worse
  return [expr {min($worst, $last)}]
}

# a chain of count buffers from net to the given clock pins
# Names carry the flow variant, since a second repair on a repaired
# database would otherwise meet the first one's names.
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

# port registers stay within the port skew limit of the mean arrival
# Sign-off judges the registers at the interface ports against the mean
# clock arrival (50 ps). The routed repair of run 11 delayed
# u_stream_in/span[2] to 61.8 ps after it at SS.
lassign [::clock_arrival::measure clk] skew_clock skew_latency skew_mean
set skew_mean_slow [sta::time_sta_ui [dict get $skew_mean slow]]
set skew_port_regs [dict create]
set skew_inputs {}
set skew_outputs {}
foreach port [get_ports $::env(ECO_SKEW_PORTS)] {
  if {[get_property $port direction] eq "input"} {
    lappend skew_inputs $port
  } else {
    lappend skew_outputs $port
  }
}
foreach pin [get_fanout -from $skew_inputs -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set skew_port_regs [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to $skew_outputs -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set skew_port_regs [get_full_name [$pin instance]] 1
  }
}
utl::info FLW 818 "skew: [dict size $skew_port_regs] port registers, mean clock arrival [format %.1f $skew_mean_slow] ps at SS"
proc skew_latency {inst} {
  sta::worst_slack_cmd max
  set pin [get_pins [get_full_name $inst]/CLK]
  set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $corners clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $corners clk slow]]
}

# port registers already past the limit go back one chain buffer at a time
set skew_pulled 0
foreach name [dict keys $skew_port_regs] {
  set inst [get_cells -quiet $name]
  if {$inst eq "" || [get_pins -quiet $name/CLK] eq ""} {
    continue
  }
  for {set step 0} {$step < $skew_max_stages} {incr step} {
    set latency [skew_latency $inst]
    if {$latency eq "" || $latency <= $skew_mean_slow + $::env(ECO_SKEW_PORT_LIMIT)} {
      break
    }
    set clock_iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match skew_* [[$driver getInst] getName]]} {
      break
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $upstream
    incr skew_pulled
    sta::arrivals_invalid
    utl::info FLW 817 [format "skew: %s back by one buffer, %.1f ps after the mean at SS" $name [expr {$latency - $skew_mean_slow}]]
  }
}
set skew_removed 1
while {$skew_removed} {
  set skew_removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match skew_* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getITermCount] == 1} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr skew_removed
    }
  }
}
utl::info FLW 819 "skew: $skew_pulled clock pins moved back"

# port registers early against the mean get later
# On run 20's routed top the stream ports' registers sat on early leaves of
# the register tree, 98 of them 50 to 63 ps before the mean arrival at SS.
# With ECO_SKEW_PORT_EARLY set, those more than that many ps before it get
# a chain, as far as the paths that they launch and their data inputs leave
# room.
set skew_early [dict create]
set skew_early_regs_all {}
if {[info exists ::env(ECO_SKEW_PORT_EARLY)]} {
  set skew_early_regs_all [dict keys $skew_port_regs]
}
foreach name $skew_early_regs_all {
  set inst [get_cells -quiet $name]
  if {$inst eq "" || [get_pins -quiet $name/CLK] eq "" || [get_pins -quiet $name/D] eq ""} {
    continue
  }
  set latency [skew_latency $inst]
  if {$latency eq "" || $latency >= $skew_mean_slow - $::env(ECO_SKEW_PORT_EARLY)} {
    continue
  }
  set need [expr {$skew_mean_slow - $::env(ECO_SKEW_PORT_EARLY) - $latency}]
  set out [skew_worst [skew_pins $inst output] slack_max]
  set hold [skew_hold_from_others $inst]
  set room [expr {min($out - $skew_out_kept, $hold - $skew_hold_kept)}]
  set stages [expr {min(int(ceil($need / $skew_step)), int(floor($room / $skew_step)), $skew_max_stages)}]
  utl::info FLW 820 [format "skew: port register %s at %.1f ps before the mean, %d stages (outputs %.1f, hold at D %.1f)" \
    $name [expr {$skew_mean_slow - $latency}] $stages $out $hold]
  if {$stages < 1} {
    continue
  }
  set db_pin [sta::sta_to_db_pin [get_pins $name/CLK]]
  dict lappend skew_early [[$db_pin getNet] getName] [list $stages $db_pin]
}
set skew_early_regs 0
set skew_early_chains 0
if {$skew_apply} {
  foreach {net_name members} $skew_early {
    set net [[ord::get_db_block] findNet $net_name]
    set by_stages [dict create]
    foreach member $members {
      dict lappend by_stages {*}$member
    }
    foreach {stages iterms} $by_stages {
      skew_chain $net $iterms $stages skew_$::env(FLOW_VARIANT)_port_$skew_early_chains
      incr skew_early_chains
      incr skew_early_regs [llength $iterms]
    }
  }
  sta::arrivals_invalid
}
utl::info FLW 821 "skew: $skew_early_regs early port registers delayed in $skew_early_chains chains"

set skew_regs 0
set skew_buffers 0
set skew_chains 0
for {set round 0} {$round < 2} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $skew_target]
  # clock net -> stage count -> clock pins
  set groups [dict create]
  set nets [dict create]
  set seen [dict create]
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
    if {$::env(ECO_SKEW_OWN_LOOPS)} {
      set hold [skew_hold_from_others $inst]
    } else {
      set hold [skew_worst [get_pins -quiet [get_full_name $inst]/D] slack_min]
    }
    set need [expr {$skew_target - $slack}]
    set room [expr {min($out - $skew_out_kept, $hold - $skew_hold_kept)}]
    if {[dict exists $skew_port_regs [get_full_name $inst]]} {
      set latency [skew_latency $inst]
      if {$latency ne ""} {
        set room [expr {min($room, $skew_mean_slow + $::env(ECO_SKEW_PORT_LIMIT) - $latency)}]
      }
    }
    set stages [expr {min(int(ceil($need / $skew_step)), int(floor($room / $skew_step)), $skew_max_stages)}]
    if {$stages < int(ceil($need / $skew_step))} {
      incr limited
    }
    if {$stages < 1} {
      incr none
      if {$round == 0} {
        utl::info FLW 812 [format "skew: %s no room (setup %.1f, outputs %.1f, hold at D %.1f)" \
          [get_full_name $pin] $slack $out $hold]
      }
      continue
    }
    set db_pin [sta::sta_to_db_pin $clock_pin]
    set net [$db_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[dict exists $seen [$db_pin getName]]} {
      continue
    }
    dict set seen [$db_pin getName] 1
    dict set nets [$net getName] $net
    dict lappend groups [$net getName] [list $stages $db_pin [get_full_name $pin] $slack $out $hold]
  }
  set regs 0
  foreach {net_name members} $groups {
    set by_stages [dict create]
    foreach member $members {
      lassign $member stages db_pin name slack out hold
      if {$round == 0} {
        utl::info FLW 813 [format "skew: %s on %s, %d stages (setup %.1f, outputs %.1f, hold at D %.1f)" \
          $name $net_name $stages $slack $out $hold]
      }
      dict lappend by_stages $stages $db_pin
    }
    if {!$skew_apply} {
      continue
    }
    set net [dict get $nets $net_name]
    foreach {stages iterms} $by_stages {
      skew_chain $net $iterms $stages skew_$::env(FLOW_VARIANT)_${round}_$skew_chains
      incr skew_chains
      incr skew_buffers $stages
      incr regs [llength $iterms]
    }
  }
  incr skew_regs $regs
  utl::info FLW 814 "skew: round $round, [llength $items] endpoints under $skew_target ps, $regs registers delayed, $limited limited by room, $none without room"
  if {!$skew_apply || $regs == 0} {
    break
  }
  sta::arrivals_invalid
  utl::info FLW 815 [format "skew: after round %d, setup %.1f ps, hold %.1f ps" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
utl::info FLW 816 "skew: $skew_regs registers delayed by $skew_buffers buffers in $skew_chains chains"
