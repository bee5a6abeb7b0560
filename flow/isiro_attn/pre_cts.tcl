source $::env(FLOW_DIR)/pre_cts.tcl
source $::env(FLOW_DIR)/isiro_attn/tile_obs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# clock trunk
# clk enters on the west edge inside the band and runs east along the band
# to the column's south-west corner, with a repeater every 60 um, so that
# the column's tree and the tiles' tree start from one point.
set column_x 0
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_tile_7"} {
    set column_x [expr {[[$inst getBBox] xMax] + round($::env(CHANNEL_WIDTH) * $dbu)}]
  }
}
# The sinks of the port, through the repeaters that placement put on its net,
# which the trunk replaces.
proc clock_sinks {net repeaters_name} {
  upvar $repeaters_name repeaters
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend repeaters $inst
      lappend found {*}[clock_sinks [[$inst findITerm Y] getNet] repeaters]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set port [$block findBTerm clk]
set port_net [$port getNet]
set repeaters {}
set sinks [clock_sinks $port_net repeaters]
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set trunk_y [expr {[[$block getCoreArea] yMin] + 14 * $row}]
set trunk_x [expr {[[$block getCoreArea] xMin] + 4 * $site}]
set step [expr {round(60.0 * $dbu)}]
set count [expr {int(ceil(double($column_x - $trunk_x) / $step))}]
set net $port_net
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  set x [expr {min($trunk_x + $index * $step, $column_x + round(5.0 * $dbu))}]
  $buffer setLocation [expr {$x / $site * $site}] $trunk_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_trunk_$index]
  [$buffer findITerm Y] connect $net
}
set trunk_end $net
set ::clock_trunk_end [$net getName]

# column and tiles
# Every sink of the port but the tiles moves to the end of the trunk. The
# tiles' clock pins get a tree of their own, built here by hand and left
# unconnected while the column's tree is built. The tree builder would
# otherwise count the tiles' insertion behind it and delay the column's free
# registers against its clock gates; and, given the tiles' net as a clock of
# its own in runs 8 and 9, it drove tiles 8 to 15 from a copy of the root
# whose input it left open.
set tile_pins {}
foreach iterm $sinks {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {[[[$iterm getInst] getMaster] getName] eq "attn_tile"} {
    lappend tile_pins $iterm
  } else {
    $iterm connect $trunk_end
  }
}
set tiles [llength $tile_pins]
if {$tiles != 16} {
  utl::error FLW 778 "clock: $tiles tile clock pins on the port's net, 16 expected"
}

# The tiles' tree is a binary tree in one dimension: the root at the middle
# of the column, and below it a buffer at the middle of each half, quarter
# and pair of tiles, so that every path from the root to a tile pin has the
# same buffers, the same wire lengths and the same loads. The tile pins stand
# one pitch apart on the tiles' south edges; the tree runs in the band below
# them. A branch longer than the repeater distance gets evenly spaced
# repeaters, the same number on every branch of its level.
proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set tile_pins [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $tile_pins]
# Hook scripts run inside a procedure: what the procedures share is global.
set ::tile_tree [dict create y [expr {$trunk_y + 6 * $row}] site $site \
  master $trunk_master step [expr {round(130.0 * $dbu)}]]
set ::tile_tree_cells {}
set ::tile_tree_nets {}
proc tile_tree_buffer {name x net} {
  set block [ord::get_db_block]
  set site [dict get $::tile_tree site]
  set buffer [odb::dbInst_create $block [dict get $::tile_tree master] $name]
  $buffer setLocation [expr {$x / $site * $site}] [dict get $::tile_tree y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lappend ::tile_tree_cells $name
  lappend ::tile_tree_nets $name
  return $output
}
# the branch from a buffer at from_x to the group of pins, as net
proc tile_tree_branch {name net from_x pins} {
  set repeater_step [dict get $::tile_tree step]
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $net
    return
  }
  set xs {}
  foreach iterm $pins {
    lappend xs [pin_x $iterm]
  }
  set hub [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set repeaters [expr {int(ceil(abs($hub - $from_x) / double($repeater_step))) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$from_x + ($hub - $from_x) * $index / ($repeaters + 1)}]
    set net [tile_tree_buffer ${name}_r$index $x $net]
  }
  set net [tile_tree_buffer $name $hub $net]
  set half [expr {[llength $pins] / 2}]
  tile_tree_branch ${name}0 $net $hub [lrange $pins 0 [expr {$half - 1}]]
  tile_tree_branch ${name}1 $net $hub [lrange $pins $half end]
}
set root_x [expr {([pin_x [lindex $tile_pins 7]] + [pin_x [lindex $tile_pins 8]]) / 2}]
set tile_root [odb::dbInst_create $block $trunk_master tile_clock_root]
$tile_root setLocation [expr {$root_x / $site * $site}] [dict get $::tile_tree y]
$tile_root setPlacementStatus PLACED
set tile_net [odb::dbNet_create $block tile_clock]
$tile_net setSigType CLOCK
[$tile_root findITerm Y] connect $tile_net
lappend ::tile_tree_cells tile_clock_root
lappend ::tile_tree_nets tile_clock
tile_tree_branch tile_clock_w $tile_net $root_x [lrange $tile_pins 0 7]
tile_tree_branch tile_clock_e $tile_net $root_x [lrange $tile_pins 8 15]
global_connect
detailed_placement
utl::info FLW 770 "clock: trunk of $count repeaters in place of [llength $repeaters], [expr {[llength $sinks] - $tiles}] column sinks, $tiles tile pins on a tree of [llength $::tile_tree_cells] buffers"
