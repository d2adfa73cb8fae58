# Scan shift mode of xhc_engine

# The tester drives all three clock ports from one 25 MHz source, in phase, so they are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name link_clk -period 40.0 [get_ports link_clk]
create_clock -name lite_clk -period 40.0 [get_ports lite_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode is high throughout test, so every reset comes straight from its port, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset inactive while it shifts, or the chains would be cleared.
set_case_analysis 1 [get_ports {core_rst_n link_rst_n lite_rst_n bridge_rst_n}]

source [file join [file dirname [info script]] xhc_engine.common.sdc]

# Scan ports and the functional ports, which the tester holds or ignores while it shifts, all get a
# quarter of the period each way on the clock of their interface.
# Chains 0 to 5 are on core_clk, chain 6 on link_clk and chain 7 on lite_clk.
set core [at_mean_arrival core_clk]
set core_in [concat [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}] \
  [interface_ports m_axi_* input] [interface_ports bridge_w_* input] [interface_ports bridge_e_* input]]
set core_out [concat [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}] \
  [interface_ports m_axi_* output] [interface_ports irq* output] [interface_ports bridge_w_* output] \
  [interface_ports bridge_e_* output]]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# AXI4-Lite subordinate, lite_clk
set lite [at_mean_arrival lite_clk]
set lite_in [concat [interface_ports s_axil_* input] [get_ports {scan_in[7]}]]
set lite_out [concat [interface_ports s_axil_* output] [get_ports {scan_out[7]}]]
set_input_delay {*}$lite -max 10.0 $lite_in
set_input_delay {*}$lite -min 0.0 $lite_in
set_output_delay {*}$lite -max 10.0 $lite_out
set_output_delay {*}$lite -min 0.0 $lite_out

# link streams, link_clk
set link [at_mean_arrival link_clk]
set usb_in [concat [interface_ports usb* input] [get_ports {scan_in[6]}]]
set usb_out [concat [interface_ports usb* output] [get_ports {scan_out[6]}]]
set_input_delay {*}$link -max 10.0 $usb_in
set_input_delay {*}$link -min 0.0 $usb_in
set_output_delay {*}$link -max 10.0 $usb_out
set_output_delay {*}$link -min 0.0 $usb_out

# scan enable, every clock

# The tester lowers scan enable for the capture cycle and raises it again to shift, so it is timed as a
# tester input, not held by case analysis. Every scan flop and clock gate must see each change within one
# shift cycle, and the tree's delay then counts against the same budget as the other ports. It is timed
# against each clock, since it reaches the flops and gates of all three.
set_input_delay {*}$core -max 10.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$link -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$link -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$lite -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$lite -min 0.0 -add_delay [get_ports scan_en]

# crossings between core_clk and link_clk

# The tester drives all three clocks from one source, so the paths between core_clk and link_clk are
# timed as one clock system at the shift period. A capture pulse clocks both sides at once, so these
# paths keep their hold check, which the layout meets in shift mode.
