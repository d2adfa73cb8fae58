# Functional mode of xhc_engine

# core_clk, 120 MHz from the USB PLL
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]

# link_clk, 125 MHz PIPE clock of the PHY
create_clock -name link_clk -period 8.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.24 [get_clocks link_clk]

# lite_clk, 60 MHz from the same PLL, rising with every second core_clk edge. It is defined on its own
# port with that phase and timed together with core_clk, with no exception between the two.
create_clock -name lite_clk -period 16.666 -waveform {0 8.333} [get_ports lite_clk]
set_clock_uncertainty -setup 0.5 [get_clocks lite_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode is low in functional use, which takes the reset synchronizers' test bypass out of timing.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low in functional use, so the clock gates open on their own enables alone.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xhc_engine.common.sdc]

# resets
set core_resets [get_ports core_rst_n]
set link_resets [get_ports link_rst_n]
set lite_resets [get_ports lite_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] 0.0 $core_resets
set_input_delay {*}[at_mean_arrival link_clk] 0.0 $link_resets
set_input_delay {*}[at_mean_arrival lite_clk] 0.0 $lite_resets

set reset_ports [concat $core_resets $link_resets $lite_resets]

# The resets come from outside without a clock of ours and are released through a synchronizer in their
# own domain. Every path from them is bounded by the longest delay allowed for an asynchronous input,
# and the zero input delays above only give these paths a clock to start from.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports

# A reset's assertion is asynchronous and its release is synchronized before use, so the reset ports
# need no removal or hold check.
set_false_path -hold -from $reset_ports

# AXI4 manager and interrupts, core_clk
set core [at_mean_arrival core_clk]
set axi_in [interface_ports m_axi_* input]
set axi_out [concat [interface_ports m_axi_* output] [interface_ports irq* output]]
set_input_delay {*}$core -max 3.3 $axi_in
set_input_delay {*}$core -min 0.0 $axi_in
set_output_delay {*}$core -max 3.3 $axi_out
set_output_delay {*}$core -min 0.0 $axi_out

# bridge pass-through, core_clk. The bridge's reset is asserted and released on core_clk edges and
# clears the stages' valid and credit bits at a clock edge, so it is timed like the buses.
set bridge_in [concat [interface_ports bridge_w_* input] [interface_ports bridge_e_* input] [get_ports bridge_rst_n]]
set bridge_out [concat [interface_ports bridge_w_* output] [interface_ports bridge_e_* output]]
set_input_delay {*}$core -max 4.2 $bridge_in
set_input_delay {*}$core -min 0.0 $bridge_in
set_output_delay {*}$core -max 4.2 $bridge_out
set_output_delay {*}$core -min 0.0 $bridge_out

# Scan ports carry nothing in functional use. They get the pass-through's budget on the clock of their
# chain, so that the chain ends stay timed once the chains are stitched: chains 0 to 5 are on core_clk,
# chain 6 on link_clk and chain 7 on lite_clk.
set scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core -max 4.2 $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set_output_delay {*}$core -max 4.2 $scan_out
set_output_delay {*}$core -min 0.0 $scan_out

# AXI4-Lite subordinate, lite_clk
set lite [at_mean_arrival lite_clk]
set lite_in [interface_ports s_axil_* input]
set lite_out [interface_ports s_axil_* output]
set_input_delay {*}$lite -max 7.5 $lite_in
set_input_delay {*}$lite -min 0.0 $lite_in
set_output_delay {*}$lite -max 7.5 $lite_out
set_output_delay {*}$lite -min 0.0 $lite_out

# link streams, link_clk
set link [at_mean_arrival link_clk]
set usb_in [interface_ports usb* input]
set usb_out [interface_ports usb* output]
set_input_delay {*}$link -max 4.0 $usb_in
set_input_delay {*}$link -min 0.0 $usb_in
set_output_delay {*}$link -max 4.0 $usb_out
set_output_delay {*}$link -min 0.0 $usb_out

# scan ends of the link and lite chains
set_input_delay {*}$link -max 4.2 [get_ports {scan_in[6]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$link -max 4.2 [get_ports {scan_out[6]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$lite -max 4.2 [get_ports {scan_in[7]}]
set_input_delay {*}$lite -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$lite -max 4.2 [get_ports {scan_out[7]}]
set_output_delay {*}$lite -min 0.0 [get_ports {scan_out[7]}]

# crossings between core_clk and link_clk

# The two clocks are asynchronous. Every signal from one to the other passes a two-stage synchronizer,
# as a Gray-coded pointer or a level, or is a buffer word that such a pointer qualifies. The data path
# is bounded to one link_clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]

# The first synchronizer stage may catch either value, so a crossing has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Signals from link_clk to core_clk cross the same way and get the same bound of one link_clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]

# The first synchronizer stage from link_clk may catch either value, so there is no hold check.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
