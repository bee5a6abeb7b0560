# Sourced by abstract.tcl after write_timing_model, with the routed tile,
# its parasitics and the functional constraints loaded and $view written.
# Each input's setup and hold margins are timed again with the derates in
# place and written over the model's values, so that a check at a tile pin
# asks what flat timing asks of the same path.

# inputs at the clock edge, no uncertainty, no output checks
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in {scan_en test_mode}} {
    continue
  }
  lappend inputs $port
}
unset_input_delay $inputs
unset_output_delay [all_outputs]
set_input_delay 0 -clock $clock $inputs

# margins as write_timing_model defines them
# setup: data - clock latency + setup time, that is the period less the slack
# hold: clock latency - data + hold time, that is the slack negated
set margins [dict create]
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {delay check} {max setup min hold} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      if {$check eq "setup"} {
        set margin [expr {$period - $slack}]
      } else {
        set margin [expr {-$slack}]
      }
      dict set margins $name $check $edge $margin
    }
  }
}

# the model's check values, replaced in place
# The writer puts each pin's arcs in a pin group, named as in the netlist,
# with one timing group per check and a scalar table per input edge.
set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle
set pin {}
set check {}
set edge {}
set replaced 0
set worst_raise 0.0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin_name]} {
    set pin [string map {\\ {}} $pin_name]
    set check {}
  } elseif {[regexp {^\s*timing_type\s*:\s*"?(setup|hold)_rising"?\s*;} $line -> kind]} {
    set check $kind
  } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set check {}
  } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> constraint_edge]} {
    set edge $constraint_edge
  } elseif {$check ne {} && $edge ne {} && [regexp {^(\s*values\s*\(\s*")([-0-9.eE+]+)("\s*\)\s*;.*)$} $line -> head value tail]} {
    if {![dict exists $margins $pin $check $edge]} {
      utl::error FLW 895 "view checks: $check of $pin ($edge) is in the model, but no derated path was found"
    }
    set margin [dict get $margins $pin $check $edge]
    # the derates only lengthen a margin; a shorter one means another path set
    if {$margin < $value - 0.5} {
      utl::error FLW 896 "view checks: $check of $pin ($edge) reads $margin with the derates against $value without"
    }
    set worst_raise [expr {max($worst_raise, $margin - $value)}]
    set line "$head[format %.4f $margin]$tail"
    incr replaced
    set edge {}
  }
  lappend out $line
}
if {$replaced == 0} {
  utl::error FLW 897 "view checks: no setup or hold value found in $view"
}
set handle [open $view w]
puts -nonewline $handle [join $out "\n"]
close $handle
utl::info FLW 898 "view checks: $replaced setup and hold values of [llength $inputs] inputs timed with the derates, raised by up to [format %.1f $worst_raise]"
