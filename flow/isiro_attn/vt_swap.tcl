# setup: LVT to SLVT on the worst paths
# An SLVT cell has the LVT cell's outline and pins and differs only in its
# implant layers, so the swap needs no placement or routing change. Each
# round takes the worst path to every endpoint short of the target and swaps
# the LVT cells on it whose outputs keep hold slack to spare. A swapped cell
# whose output then falls short of hold goes back to LVT.
set vt_target $::env(ECO_VT_TARGET)
set vt_hold_guard $::env(ECO_VT_HOLD_GUARD)
set vt_hold_floor $::env(ECO_VT_HOLD_FLOOR)
set vt_rounds $::env(ECO_VT_ROUNDS)

proc output_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set vt_swapped [dict create]
for {set round 0} {$round < $vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $vt_target]
  if {[llength $ends] == 0} {
    break
  }
  set candidates [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $candidates $name] || [dict exists $vt_swapped $name]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
        continue
      }
      if {[get_lib_cells -quiet $faster] eq ""} {
        continue
      }
      dict set candidates $name [list $inst $master $faster]
    }
  }
  set swapped 0
  set held 0
  foreach {name entry} $candidates {
    lassign $entry inst master faster
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch] || [worst_hold [output_pins $inst]] < $vt_hold_guard} {
      incr held
      continue
    }
    replace_cell $inst [lindex [get_lib_cells $faster] 0]
    dict set vt_swapped $name [list $inst $master]
    incr swapped
  }
  # replace_cell leaves the search's worst slack stale (-4,784.8 ps on the
  # tile against +31.8 ps on its worst path), so arrivals are found again
  sta::arrivals_invalid

  # hold after the round
  set reverted 0
  foreach {name entry} $vt_swapped {
    lassign $entry inst master
    if {[worst_hold [output_pins $inst]] < $vt_hold_floor} {
      replace_cell $inst [lindex [get_lib_cells $master] 0]
      dict unset vt_swapped $name
      incr reverted
    }
  }
  sta::arrivals_invalid
  utl::info FLW 780 [format "vt: round %d, %d endpoints under %.0f ps, %d cells to SLVT, %d kept for hold, %d back; setup %.1f ps, hold %.1f ps" \
    $round [llength $ends] $vt_target $swapped $held $reverted \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$swapped == 0} {
    break
  }
}
utl::info FLW 781 "vt: [dict size $vt_swapped] cells swapped to SLVT for setup"

# slew: drivers of pins near the limit
# Sign-off read one pin of run 10 at 331.9 ps against 320, at the end of a
# long repeater wire. An SLVT driver of the same size drives it harder.
set slew_limit 320
set_max_transition [expr {$slew_limit - $::env(ECO_VT_SLEW_MARGIN)}] [current_design]
sta::with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set_max_transition $slew_limit [current_design]
set slew_drivers 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster] && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      replace_cell $inst [lindex [get_lib_cells $faster] 0]
      dict set vt_swapped [get_full_name $inst] [list $inst $master]
      incr slew_drivers
      utl::info FLW 782 "vt: [get_full_name $inst] to SLVT for slew at $name"
    }
  }
}
sta::arrivals_invalid
utl::info FLW 783 "vt: $slew_drivers drivers swapped for slew; [dict size $vt_swapped] cells in SLVT by this step"
