# flat timing of the top with its 16 tile copies, one mode and corner a session
# The netlists and parasitics are those of the last sign-off run at each
# level, so the figures belong to the layouts that sign-off judged.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set tile_out $::env(FLAT_TILE_OUT)
set top_out $::env(FLAT_TOP_OUT)
set report $::env(FLAT_REPORT)

proc fail {message} {
  puts "FLAT FAIL $::mode $::corner $::check: $message"
  exit 1
}

set inputs [list $tile_out/layout/final.v $top_out/layout/final.v \
  $tile_out/parasitics/$corner.spef $top_out/parasitics/$corner.spef \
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

# parasitics, the tile's once for each copy
set copies [get_cells -quiet -filter "ref_name == attn_tile" *]
if {[llength $copies] != 16} {
  fail "expected 16 tile copies, found [llength $copies]"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $tile_out/parasitics/$corner.spef
}
read_spef $top_out/parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc constraints/isiro_attn_$mode.sdc
set_propagated_clock [all_clocks]

# every net with a driver and a load carries parasitics
set annotation [sta::redirect_string_begin]
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> missing]} {
  fail "unparsed report_parasitic_annotation: [string range $annotation 0 200]"
}
if {$missing > 0} {
  fail "$missing nets without parasitics"
}

set side [expr {$check eq "setup" ? "max" : "min"}]
set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
report_checks -path_delay $side -group_path_count 10 -digits 1 > $report
puts [format "flat: %-5s %-2s %-5s worst slack %8.1f ps" $mode $corner $check $slack]
if {$slack < 0} {
  fail "worst slack [format %.1f $slack] ps"
}
puts "FLAT PASS $mode $corner $check"
