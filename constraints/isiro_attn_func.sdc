# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival apb_clk]

# scratchpad stream
set_input_delay {*}$core -max 400 [get_ports {sp_valid sp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {sp_valid sp_data[*]}]
set_output_delay {*}$core -max 400 [get_ports sp_ready]
set_output_delay {*}$core -min 0 [get_ports sp_ready]

# matrix-engine stream
set_input_delay {*}$core -max 450 [get_ports me_ready]
set_input_delay {*}$core -min 0 [get_ports me_ready]
set_output_delay {*}$core -max 450 [get_ports {me_valid me_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {me_valid me_data[*]}]

# register bus
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 4000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 4000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# scan chains
# Chains 0 to 14 shift on clk. Chain 15 holds the register bus side of the
# bridge and shifts on apb_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$bus -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[15]}]
# Scan enable is held low in this mode, so scan_in reaches only SI pins that
# the scan multiplexers deselect, and no register's next state depends on it
# (equivalence with scan_en = 0 against the netlist before scan). scan_out is
# defined only in shift mode, where it is timed at 10 ns. Setup is not checked
# on either here, and hold stays. The chains are stitched after placement, so
# a netlist without them gets neither exception.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
  # scan_in feeds only deselected scan inputs in this mode
  set_false_path -setup -from [get_ports scan_in*]
  # scan_out is sampled only in shift mode
  set_false_path -setup -to [get_ports scan_out*]
}

# resets
# rst_n is asserted asynchronously and released through reset_sync, so its
# path to the synchronizer is bounded by one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# hold is not checked on the resynchronized release
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n likewise, bounded by one register bus period
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
# hold is not checked on the resynchronized release
set_false_path -hold -from [get_ports apb_rst_n]

# clock-domain crossings
# Only the APB bridge crosses into the core. Its request passes sync_2ff, and
# address, data and direction are held while the request is stable. One core
# period bounds them, so they settle before the synchronized request is used.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Acknowledge and core reset flag pass sync_2ff back, and read data and error
# are held until the acknowledge falls. The same bound applies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# hold is not checked between the unrelated clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# hold is not checked between the unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
