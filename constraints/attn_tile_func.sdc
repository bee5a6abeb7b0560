# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
# The tile's timing views are written with no driver on any input, since
# write_timing_model counts a driver's delay into every arc from its port,
# while the top times its own drivers up to the tile's pins.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# broadcast, query and result chains
# A chain signal runs from a register in one tile to the input register of
# the next. Each tile keeps 450 ps of the period for its own side, so the
# neighbour's side and the channel are given 1000 - 30 - 450 = 520 ps.
set chain_inputs [get_ports {bc_in_* qc_in_* rs_in_*}]
set chain_outputs [get_ports {bc_out_* qc_out_* rs_out_*}]
set_input_delay {*}$core -max 520 $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max 520 $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs

# synchronized core reset
# The top's reset tree reaches the farthest tile within 600 ps, and the tile
# registers the reset next to its pin.
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$core -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
