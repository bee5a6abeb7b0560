# cells as they stand before the edits
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# edits on the routed database
remove_fillers

# clones join their original's input net
set rejoined {}
foreach {iterm original} $open_clones {
  set net [[$original findITerm [[$iterm getMTerm] getName]] getNet]
  $iterm connect $net
  lappend rejoined $net
  utl::info FLW 791 "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joined to [$net getName]"
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the flow's list of cells not to use
# Without it, the repair trial on run 11 took HB4xp67 for hold.
set_dont_use $::env(DONT_USE_CELLS)

# useful skew ahead of the repairs
if {$::env(ECO_SKEW)} {
  source $::env(FLOW_DIR)/isiro_attn/skew.tcl
}
utl::info FLW 807 "eco: repairs start at [clock format [clock seconds] -format %H:%M:%S]"

# slew, then timing repair
if {$::env(ECO_SLEW_REPAIR)} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}

# loads split among new buffers where slew still misses
# repair_design judges a net by the placement estimate, which on run 11 put
# the two gain-buffer nets of u_stream_in and u_bcast_drive under the limit
# while their routed wires gave 338 to 419 ps. Each such net's loads are
# sorted along the column and split into groups of at most
# ECO_SPLIT_GROUP, each driven by a BUFx12f at its centre. Nets within
# ECO_SPLIT_MARGIN ps of the limit are split too, since the routed repair
# of run 11 left 383 ps on a split net whose estimate had been under it.
proc split_loads {net group_size name} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    set buffer [odb::dbInst_create $block $master ${name}_$group]
    $buffer setLocation [expr {round(double($x) / [llength $members]) / $site * $site}] [expr {round(double($y) / [llength $members])}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_$group]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
  }
  return $groups
}

proc split_near_limit {round} {
  set_max_transition [expr {320 - $::env(ECO_SPLIT_MARGIN)}] [current_design]
  sta::with_output_to_variable slew_report {
    report_check_types -max_slew -violators
  }
  set_max_transition 320 [current_design]
  set split_nets [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set split_nets [$net getName] $net
    }
  }
  set split_count 0
  foreach {net_name net} $split_nets {
    set added [split_loads $net $::env(ECO_SPLIT_GROUP) slew_split_$::env(FLOW_VARIANT)_${round}_$split_count]
    utl::info FLW 808 "eco: loads of $net_name split among $added buffers for slew"
    incr split_count
  }
}

if {$::env(ECO_SLEW_REPAIR)} {
  split_near_limit 0
}
if {$::env(ECO_SETUP_ITERATIONS) > 0} {
  repair_timing -setup -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_pin_swap -skip_gate_cloning
}
if {$::env(ECO_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# hold buffers load the nets that they join, so the split runs once more
if {$::env(ECO_SLEW_REPAIR)} {
  split_near_limit 1
}
utl::info FLW 806 "eco: edits done at [clock format [clock seconds] -format %H:%M:%S]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -violators -digits 1

# only new and resized cells move
# Detailed placement otherwise shifts neighbours of every new buffer, and
# each shifted cell's nets would have to be routed again.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $rejoined {
  dict set touched [$net getName] $net
}

# every signal net routed again
# The routed repair trial on run 11 kept the wires of 46,837 nets beside
# 112,130 rerouted ones, met DRT-1231 on a kept one, and its first
# iterations left more violations than the full route of run 11 had. Here
# every signal net loses its wires, global routing runs afresh as in the
# flow's own step, and detailed routing starts as on a placed database.
if {$::env(ECO_REROUTE_ALL)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 805 "eco: $added cells added, wires of all $cleared routed signal nets removed"
  source_env_var_if_exists FASTROUTE_TCL
  source $::env(FLOW_DIR)/isiro_attn/global_route.tcl
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
} else {
  # nets of the new cells' neighbours
  # The first routing of run 8's repair stopped with DRT-1231 (no access point)
  # on a scan enable pin of an unchanged flip-flop beside a new hold buffer,
  # whose old wires blocked the new access. Cells within a bin of a changed
  # cell have their wires routed again too, which alone did not prevent it in
  # a test on the routed tile.
  # ECO_NEIGHBOURS set to 0 leaves them out: on run 17's top, 179 new cells
  # had 14,694 cells within a bin, whose 19,790 nets took the router past
  # 33 GB in its first iteration. The router's retries after DRT-1231
  # (eco_detail_route.tcl) then reroute only the nets that it names.
  set bin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set candidates {}
  if {$::env(ECO_NEIGHBOURS)} {
    set candidates [$block getInsts]
  }
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin - 1}]} {$x <= [$box xMax] / $bin + 1} {incr x} {
      for {set y [expr {[$box yMin] / $bin - 1}]} {$y <= [$box yMax] / $bin + 1} {incr y} {
        dict set changed $x,$y 1
      }
    }
  }
  set neighbours 0
  foreach inst $candidates {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $changed [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]]} {
      continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # A pin taken off and put back marks the net for incremental global routing,
  # which gives it new guides. The edits come before incremental routing is
  # opened, since edits made while it was open stopped it with GRT-0703.
  # In a session loaded from a routed database, incremental global routing
  # routes nothing (run 18: no guides and no message, and 199 nets left
  # without wires). With ECO_GLOBAL_ROUTE=full the touched nets lose their
  # wires and global routing runs on the whole block, which gave guides to
  # all 199 open nets of run 18's database in about a minute. Global
  # routing that leaves no routes stops the stage (FLW-0864).
  set mode incremental
  if {[info exists ::env(ECO_GLOBAL_ROUTE)]} {
    set mode $::env(ECO_GLOBAL_ROUTE)
  }
  if {$mode ni {incremental full kept}} {
    utl::error FLW 865 "eco: ECO_GLOBAL_ROUTE is $mode, not incremental, full or kept"
  }

  # guides of the nets that keep their wires
  # Run 23's patch kept the wires of the nets that it left alone but gave
  # every net new guides from a full global route, and detailed routing held
  # 3,572 violations between kept wires and new nets for 60 passes. With
  # ECO_GLOBAL_ROUTE=kept the block is routed globally in full for the
  # touched nets' guides, and every other net then gets back the guides that
  # its wires were routed in.
  set kept_guides {}
  if {$mode eq "kept"} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
      }
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      }
      if {[llength $guides] == 0} {
        utl::error FLW 866 "eco: [$net getName] has wires but no guides to keep"
      }
      lappend kept_guides $net $guides
    }
  }

  if {$mode eq "incremental"} {
    global_route -start_incremental
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {$mode ne "incremental"} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held
    }
  }
  utl::info FLW 790 "eco: $added cells added, $neighbours cells beside changed ones, wires of [dict size $touched] nets removed"
  if {$mode eq "incremental"} {
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  } else {
    source_env_var_if_exists FASTROUTE_TCL
    source $::env(FLOW_DIR)/isiro_attn/global_route.tcl
    global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  }
  if {![grt::have_routes]} {
    utl::error FLW 864 "eco: global routing left no routes for the touched nets"
  }

  # kept nets' guides back in place
  set restored 0
  foreach {net guides} $kept_guides {
    $net clearGuides
    foreach entry $guides {
      lassign $entry layer via_layer x_min y_min x_max y_max congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
      incr restored
    }
  }
  if {$mode eq "kept"} {
    utl::info FLW 867 "eco: [expr {[llength $kept_guides] / 2}] nets keep their wires and $restored guides"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# detailed routing here, or in a session of its own
# The first full try of run 14's routed repair was killed for memory in its
# first detailed routing iteration, at 49 GB with 8 threads, since this
# session still held the timing graph, the routed parasitics and global
# routing. With ECO_ROUTE_APART set, the session ends here with the globally
# routed database, and eco_droute.tcl routes it in detail in a new one, as
# the flow's own route stage does.
if {[info exists ::env(ECO_ROUTE_APART)] && $::env(ECO_ROUTE_APART)} {
  utl::info FLW 831 "eco: globally routed database written, detailed routing left to eco_droute.tcl"
  return
}
source $::env(FLOW_DIR)/isiro_attn/eco_detail_route.tcl
