# usage: NET_LAYERS_ODB=<routed odb> NET_LAYERS_CSV=<out csv> openroad -no_init -exit scripts/net_layers.tcl
foreach name {NET_LAYERS_ODB NET_LAYERS_CSV} {
  if {![info exists ::env($name)]} {
    utl::error FLW 880 "net layers: set $name"
  }
}
read_db $::env(NET_LAYERS_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# routing and cut layers, bottom up
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend metals [$layer getName]
    set upper [$layer getUpperLayer]
    if {$upper ne "NULL" && [$upper getType] eq "CUT"} {
      lappend cuts [$upper getName]
    }
  }
}

# clock nets
# The flow leaves every net SIGNAL, so the clock tree is walked from the
# clock port down through buffers, inverters and clock gates.
proc clock_nets {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 881 "net layers: no clock port $port"
  }
  set nets [list [$bterm getNet]]
  set seen([[$bterm getNet] getName]) 1
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      }
      if {$output ne "NULL" && ![info exists seen([$output getName])]} {
        set seen([$output getName]) 1
        lappend nets $output
      }
    }
  }
  return $nets
}
set port [expr {[info exists ::env(NET_LAYERS_CLOCK_PORT)] ? $::env(NET_LAYERS_CLOCK_PORT) : "clk"}]
foreach net [clock_nets $block $port] {
  set is_clock([$net getName]) 1
}

# lengths and vias of each net
# Points of one path are summed on the layer in force; a via moves the path
# to its other layer at the same point, and a junction starts a new branch.
set decoder [odb::dbWireDecoder]
set breaks [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
              $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set handle [open $::env(NET_LAYERS_CSV) w]
puts $handle "net,kind,[join [lmap m $metals {string cat $m _um}] ,],[join $cuts ,]"
set written 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  array unset length
  array unset vias
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set layer [[$decoder getLayer] getName]
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $step : $step}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set cut [[[$via getBottomLayer] getUpperLayer] getName]
      incr vias($cut)
    } elseif {$op in $breaks} {
      set last ""
    }
  }
  set row [list [$net getName] [expr {[info exists is_clock([$net getName])] ? "clock" : "signal"}]]
  foreach m $metals {
    lappend row [format %.3f [expr {[info exists length($m)] ? $length($m) / $dbu : 0.0}]]
  }
  foreach c $cuts {
    lappend row [expr {[info exists vias($c)] ? $vias($c) : 0}]
  }
  # net names may hold commas in escaped buses
  set name [lindex $row 0]
  if {[string first , $name] >= 0 || [string first \" $name] >= 0} {
    lset row 0 "\"[string map {\" \"\"} $name]\""
  }
  puts $handle [join $row ,]
  incr written
}
close $handle
utl::info FLW 882 "net layers: $written routed nets, [array size is_clock] clock nets, $unrouted without wire, in $::env(NET_LAYERS_CSV)"
