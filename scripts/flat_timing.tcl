# flat timing of the top with its 16 tile copies, one mode and corner a session
# The netlists and parasitics are those of the last sign-off run at each
# level, so the figures belong to the layouts that sign-off judged.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set tile_out $::env(FLAT_TILE_OUT)
set top_out $::env(FLAT_TOP_OUT)
set report $::env(FLAT_REPORT)
set spef $::env(FLAT_SPEF)

proc fail {message} {
  puts "FLAT FAIL $::mode $::corner $::check: $message"
  exit 1
}

set inputs [list $tile_out/layout/final.v $top_out/layout/final.v $spef \
  constraints/isiro_attn_$mode.sdc]
foreach file $inputs {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
if {![llength $::env(FLAT_LIBS)]} {
  fail "no Liberty files for $corner"
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $tile_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design isiro_attn

set copies [get_cells -quiet -filter "ref_name == attn_tile" *]
if {[llength $copies] != 16} {
  fail "expected 16 tile copies, found [llength $copies]"
}

# parasitics
# Every net across a tile boundary is one D_NET in the flat SPEF written by
# scripts/flat_spef.py.  OpenSTA joins pieces read with read_spef -path only
# when the top is read first, and drops the tile pieces when it is read last.
sta::redirect_string_begin
set spef_read [read_spef $spef]
set spef_log [sta::redirect_string_end]
if {!$spef_read || [regexp -line {^(Warning|Error).*$} $spef_log line]} {
  fail "read_spef $spef: [expr {$spef_read ? $line : {failed}}]"
}

set ::clock_tree_built 1
read_sdc constraints/isiro_attn_$mode.sdc
set_propagated_clock [all_clocks]

# scan enable in shift mode
# Held at the port, scan_en also holds every clock gate's SE at 1, and
# OpenSTA then passes no clock edge through the gate, which leaves the gated
# registers untimed. It is held at the scan flops' SE pins instead.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
  set enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
  if {[llength $enables] == 0 || [llength $enables] != [llength $scan_flops]} {
    fail "[llength $enables] SE pins on [llength $scan_flops] scan flops"
  }
  set_case_analysis 1 $enables
  puts "flat: scan_en held at the SE pins of [llength $scan_flops] scan flops"
}

# annotation
# Every driver with a load must have parasitics for all of its loads.
# Drivers without any load (dummy clock loads, unused inputs) have no net to
# extract and are only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line \
               -> partial_count]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> pin]} {
    lappend unannotated $pin
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
    lappend partial $pin
  } elseif {$section ne "partial" || ![regexp {^  \S+$} $line]} {
    fail "unparsed report_parasitic_annotation line: $line"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || [llength $unannotated] != $unannotated_count
    || [llength $partial] != $partial_count} {
  fail "incomplete report_parasitic_annotation"
}

set unloaded 0
set missing {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      fail "cannot find unannotated driver $name"
    }
    set pin [sta::get_port_pin $port]
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $connected finish
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts "flat: $unannotated_count drivers without parasitics, $unloaded of\
  them without a load and excluded"
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers with loads and no parasitics, first\
    [lindex $missing 0]"
}
if {$partial_count > 0} {
  fail "$partial_count drivers with loads lacking parasitics, first\
    [lindex $partial 0]"
}
puts "flat: parasitics annotated on every driver with a load"

set side [expr {$check eq "setup" ? "max" : "min"}]
set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
report_checks -path_delay $side -group_path_count 10 -digits 1 > $report
puts [format "flat: %-5s %-2s %-5s worst slack %8.1f ps" $mode $corner $check $slack]
if {$slack < 0} {
  fail "worst slack [format %.1f $slack] ps"
}
puts "FLAT PASS $mode $corner $check"
