source constraints/isiro_attn_func.sdc

# scan enable and test mode
# The flow times scan enable as data, so that the scan paths get their hold
# repair. Sign-off holds both by case analysis in each mode. They change
# with the tester's shift clock, a virtual clock of 10 ns, and settle within
# one of its periods. Test mode is left free as well, because the port
# buffer and the resizer skip a net under case analysis, and its net to the
# 16 tiles stayed unbuffered over 1,100 um with a slew of 9.4 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
create_clock -name tester -period 10000
set_input_delay -clock tester -max 4000 [get_ports {scan_en test_mode}]
set_input_delay -clock tester -min 0 [get_ports {scan_en test_mode}]
# one shift period for setup, wherever it goes
set_multicycle_path 10 -setup -from [get_clocks tester]
# hold stays at the launching edge
set_multicycle_path 9 -hold -from [get_clocks tester]

# slew on the tiles' pins
# The tile's views carry no slew limit, so nets that end on tile pins alone,
# such as scan_in_7_chain over 425 um of band, were left unbuffered with a
# 1,335 ps slew. The cells' own library default applies to every pin here.
set_max_transition 320 [current_design]
