# CLOCKS
create_clock -name core_clk -period 7.1428 [get_ports core_clk]
set_clock_uncertainty -setup 0.2143 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The clock unit gives cfg_clk at half the core rate with rising edges
# aligned, so the two are timed against each other with no exception.
create_clock -name cfg_clk -period 14.2856 -waveform {0 7.1428} [get_ports cfg_clk]
set_clock_uncertainty -setup 0.4286 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

foreach channel {0 1 2 3} {
  create_clock -name ch_rclk$channel -period 10.0 [get_ports ch_rclk$channel]
  set_clock_uncertainty -setup 0.30 [get_clocks ch_rclk$channel]
  set_clock_uncertainty -hold 0.05 [get_clocks ch_rclk$channel]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Functional mode holds scan_mode low, so the west clock muxes pass core_clk
# and cfg_clk, each partition's mux passes its ch_rclk and the reset
# synchronizers drive their outputs.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PHY INTERFACE
# Source synchronous, so timed against the clock at the pin.
foreach channel {0 1 2 3} {
  set phy_inputs [get_ports ch${channel}_phy_*]
  set_input_delay -clock ch_rclk$channel -max 4.0 $phy_inputs
  set_input_delay -clock ch_rclk$channel -min 0.4 $phy_inputs
}

# READ REQUEST PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set request_inputs [get_ports ch*_req_ready]
set request_outputs [get_ports {ch*_req_valid ch*_req_addr[*]}]
set_input_delay {*}$core_outside -max 3.2 $request_inputs
set_input_delay {*}$core_outside -min 0.0 $request_inputs
set_output_delay {*}$core_outside -max 3.2 $request_outputs
set_output_delay {*}$core_outside -min 0.0 $request_outputs

# AXI4 WRITE PORTS
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bresp[*] m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
  m_axi_awcache[*] m_axi_awprot[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast
  m_axi_wvalid m_axi_bready}]
set_input_delay {*}$core_outside -max 3.6 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 3.6 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# SCAN PORTS
# The chains carry nothing in functional mode, but their ends are timed so
# that no endpoint is left open, each on the functional clock of its chain:
# ch_rclkN for the first chain of partition N, cfg_clk for chain 11 and
# core_clk for the rest. 1.0 ns at the pins and 2.5 ns of wire across the
# die fit the partitions' 3.57 ns.
set scan_inputs [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_outputs [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 1.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 1.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
foreach channel {0 1 2 3} {
  set chain [expr { 2 * $channel }]
  set_input_delay -clock ch_rclk$channel -max 1.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay -clock ch_rclk$channel -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock ch_rclk$channel -max 1.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock ch_rclk$channel -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# AXI4-LITE PORTS
set cfg_outside [at_mean_arrival cfg_clk]

set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$cfg_outside -max 7.0 $axil_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axil_inputs
set_output_delay {*}$cfg_outside -max 7.0 $axil_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axil_outputs

# The top's cfg_clk registers form scan chain 11, whose ends are timed here.
set_input_delay {*}$cfg_outside -max 1.0 [get_ports {scan_in[11]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$cfg_outside -max 1.0 [get_ports {scan_out[11]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[11]}]

# RESETS
# core_rst_n is asserted asynchronously and released through
# u_core_reset_sync, u_directory_reset_sync, u_arbiter_reset_sync,
# u_write_reset_sync and u_regs.u_core_state_sync, so it gets one core period
# to reach them and no hold check.
set_max_delay 7.1428 -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous assertion: no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is released through u_cfg_reset_sync, bounded like core_rst_n.
set_max_delay 7.1428 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Asynchronous assertion: no hold relation to any clock.
set_false_path -hold -from [get_ports cfg_rst_n]

# Each partition takes core_rst_n and its channel reset straight to its own
# reset synchronizers, so their pins get the same bound.
set partition_resets [get_pins {u_ch*/core_rst_n u_ch*/ch_rst_n}]
set_max_delay 7.1428 -ignore_clock_latency -to $partition_resets
# Asynchronous assertion: no hold relation to any clock.
set_false_path -hold -to $partition_resets
