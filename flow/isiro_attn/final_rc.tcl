# supply mesh layers
# The platform gives M8 and M9 no resistance, which stops the final report's
# power grid analysis. The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# nets named as instances
# The trunk's and the delay chain's buffers drive nets of their own names,
# and Yosys cannot read a netlist in which a wire and a cell share a name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && [$net getBTerms] eq ""} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 795 "netlist: $renamed nets renamed apart from instances of the same name"
