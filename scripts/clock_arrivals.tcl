source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# CLOCK_STATE is cts, grt or routed; reports go to CLOCK_OUT_DIR
set state $::env(CLOCK_STATE)
set out_dir [file normalize [expr {[info exists ::env(CLOCK_OUT_DIR)] ? $::env(CLOCK_OUT_DIR) : "$::env(REPORTS_DIR)/clock"}]]
if {[string first [file normalize $::env(RESULTS_DIR)] $out_dir] == 0} {
  utl::error FLW 860 "clock arrivals: $out_dir is inside the results folder"
}
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 861 "clock arrivals: load one corner, not $::env(CORNERS)"
}
file mkdir $out_dir

# database and wire models
switch $state {
  cts {
    read_db $::env(RESULTS_DIR)/4_cts.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    # as the tree step estimated its wires (pre_cts.tcl)
    set_wire_rc -clock -layer M5
  }
  grt {
    read_db $::env(RESULTS_DIR)/5_1_grt.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  routed {
    read_db $::env(RESULTS_DIR)/6_final.odb
  }
  default {
    utl::error FLW 862 "clock arrivals: unknown state $state"
  }
}

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# parasitics
# global route is not run again: the guides that 5_1_grt.odb holds are the
# routes that the flow's last estimate used and that detailed routing followed
switch $state {
  cts {
    estimate_parasitics -placement
  }
  grt {
    if {![grt::have_routes]} {
      utl::error FLW 863 "clock arrivals: no global route in 5_1_grt.odb"
    }
    estimate_parasitics -global_routing
  }
  routed {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc gate_above {net} {
  set name [$net getName]
  if {[info exists ::gate_cache($name)]} {
    return $::gate_cache($name)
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
        set gate [gate_above $input]
      }
    }
  }
  set ::gate_cache($name) $gate
  return $gate
}

proc arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    utl::error FLW 864 "clock arrivals: no pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

# registers
set rows [list "register,cell,gate,net,arrival_ps,slew_ps"]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set arrival [get_property $pin arrival_max_rise]
  if {$net eq "NULL" || $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    utl::error FLW 865 "clock arrivals: no arrival at [get_full_name $pin]"
  }
  lappend rows [format "%s,%s,%s,%s,%.1f,%.1f" [[$iterm getInst] getName] \
    [[[$iterm getInst] getMaster] getName] [gate_above $net] [$net getName] \
    $arrival [get_property $pin slew_max_rise]]
}
if {[llength $rows] == 1} {
  utl::error FLW 866 "clock arrivals: no registers found"
}
set handle [open $out_dir/clock_registers_$state.csv w]
puts $handle [join $rows "\n"]
close $handle
utl::info FLW 867 "clock arrivals: [expr {[llength $rows] - 1}] register clock pins in clock_registers_$state.csv"

# clock nets, from the clock port down through buffers, inverters and gates
set source [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set nets [list [[$block findBTerm $source] getNet]]
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne "" && $output ne "NULL"} {
      lappend nets $output
    }
  }
}

# wire lengths of each net by layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    lappend layers [$layer getName]
  }
}
set lengths [dict create]
if {$state eq "grt"} {
  # the router's own account of its routes, layer by layer
  set router_file $out_dir/clock_nets_grt_router.txt
  grt::create_wl_report_file $router_file 1
  foreach net $nets {
    grt::report_net_wire_length $net 1 0 1 $router_file
  }
  set router [open $router_file]
  set header [split [regsub -all {\s+} [string trim [gets $router]] " "] " "]
  while {[gets $router line] >= 0} {
    set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
    if {[llength $fields] != [llength $header]} {
      continue
    }
    set name [lindex $fields [lsearch -exact $header net]]
    foreach column $header value $fields {
      if {[regexp {^(.+)_wl$} $column -> layer] && $layer ne "total" && $value > 0} {
        dict set lengths $name $layer [expr {$value * 1000.0}]
      }
    }
  }
  close $router
} elseif {$state eq "routed"} {
  # points of one path are summed on the layer in force; a via moves the
  # path to its other layer at the same point, and a junction starts a new
  # branch, so no length is counted across either
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 868 "clock arrivals: [$net getName] is not routed"
    }
    $decoder begin $wire
    set last ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          set key [list [$net getName] [[$decoder getLayer] getName]]
          if {![dict exists $lengths {*}$key]} {
            dict set lengths {*}$key 0
          }
          dict set lengths {*}$key [expr {[dict get $lengths {*}$key] + $step}]
        }
        set last $point
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last ""
      }
    }
  }
}

# one row per net
set dbu [$block getDbUnitsPerMicron]
set rows [list "net,driver,driver_cell,input_net,gate,fanout,hpwl_um,[join [lmap layer $layers {string cat $layer _um}] ,],total_um,wire_cap_ff,driver_in_ps,driver_out_ps,sink_min_ps,sink_max_ps"]
foreach net $nets {
  set name [$net getName]
  set xs {}
  set ys {}
  set driver ""
  set driver_cell ""
  set driver_in ""
  set input_net ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
      set driver_cell [[[$iterm getInst] getMaster] getName]
      set input [expr {[string match ICG* $driver_cell] ? "CLK" : "A"}]
      set driver_in [arrival "[[$iterm getInst] getName]/$input"]
      set input_net [[[$iterm getInst] findITerm $input] getNet]
      set input_net [expr {$input_net eq "NULL" ? "" : [$input_net getName]}]
    } else {
      lappend sinks [arrival $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set driver [$bterm getName]
    set driver_cell port
    set driver_in [arrival $driver]
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    utl::error FLW 869 "clock arrivals: $name has no driver or no sink"
  }
  set columns {}
  set total 0
  if {![dict exists $lengths $name]} {
    dict set lengths $name {}
  }
  foreach layer [dict keys [dict get $lengths $name]] {
    if {$layer ni $layers} {
      utl::error FLW 870 "clock arrivals: $name has wire on $layer"
    }
  }
  foreach layer $layers {
    set length 0
    if {[dict exists $lengths $name $layer]} {
      set length [expr {[dict get $lengths $name $layer] / double($dbu)}]
    }
    lappend columns [format %.2f $length]
    set total [expr {$total + $length}]
  }
  set total [format %.2f $total]
  if {$state eq "cts"} {
    set columns [lrepeat [llength $layers] ""]
    set total ""
  }
  set sinks [lsort -real $sinks]
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend rows [format "%s,%s,%s,%s,%s,%d,%.2f,%s,%s,%.3f,%.1f,%.1f,%.1f,%.1f" $name $driver $driver_cell $input_net \
    [gate_above $net] [llength $sinks] [expr {$hpwl / double($dbu)}] [join $columns ,] $total \
    [expr {[[get_nets -quiet $name] wire_capacitance $scene max] * 1e15}] \
    $driver_in [arrival $driver] [lindex $sinks 0] [lindex $sinks end]]
}
set handle [open $out_dir/clock_nets_$state.csv w]
puts $handle [join $rows "\n"]
close $handle
utl::info FLW 871 "clock arrivals: [llength $nets] clock nets in clock_nets_$state.csv"
