# CLOCKS
# Shift clock from the test pad. The west muxes put it on the core_clk and
# cfg_clk trees, and each partition passes it on to its ch_rclk side.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Shift: every clock mux selects scan_clk and the reset synchronizers pass
# their pins straight through.
set_case_analysis 1 [get_ports scan_mode]
# Shift: scan enable high, so every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift: the recovered clocks are idle, and each partition clocks its
# channel side from its core_clk pin.
set_case_analysis 0 [get_ports {ch_rclk0 ch_rclk1 ch_rclk2 ch_rclk3}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# SCAN_CLK PORTS
# The tester holds every other pin on the shift clock, the resets and the
# idle recovered clocks included, so all of them take the test ports' 10 ns.
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival scan_clk]

set test_inputs [get_ports {*_rst_n ch_rclk* ch*_phy_* ch*_req_ready m_axi_awready m_axi_wready
  m_axi_bresp[*] m_axi_bvalid s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
  scan_mode scan_en scan_in[*]}]
set_input_delay {*}$test_outside -max 10.0 $test_inputs
set_input_delay {*}$test_outside -min 0.0 $test_inputs
set_output_delay {*}$test_outside -max 10.0 [all_outputs]
set_output_delay {*}$test_outside -min 0.0 [all_outputs]

# RESETS IN SHIFT
# The tester holds every reset released for the whole of shift, so no reset
# edge is timed in this mode.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n ch0_rst_n ch1_rst_n ch2_rst_n ch3_rst_n}]

# SYNCHRONIZER STAGES
# Synchronizer stages stay plain flops in no chain, and in shift every scan
# flop takes its SCD input, so what a first stage captures is never used.
# Its hold check against the shared shift clock is cut. The chain trace of
# the scan shift check shows that no chain passes a synchronizer stage.
set_false_path -hold -to [get_cells {*sync_stage1_q*}]
