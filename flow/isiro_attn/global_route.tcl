# clock nets behind the gates without their double spacing
# The tree builder gives every clock net a rule of double spacing. The
# register file's 64 offset-table gates each got a tree of their own, with
# their root buffers side by side near the column's west edge, and global
# routing met 198 tracks of overflow in one cell there, dropping one rule
# for every 30 rounds of rerouting. Only the trunk, the tiles' tree and the
# column's tree up to its gates keep the rule.
set block [ord::get_db_block]
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[regexp {clock_trunk|tile_clock|clock_delay} [$net getName]]} {
    continue
  }
  $net setNonDefaultRule NULL
  incr dropped
}
utl::info FLW 809 "clock: double spacing dropped on $dropped nets behind clock gates"
