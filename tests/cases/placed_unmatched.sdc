create_clock -name core_clk -period 7.1428 [get_ports core_clk]
create_clock -name ch_rclk -period 10.0 [get_ports ch_rclk]
set_input_delay 4.0 -clock ch_rclk [get_ports phy_*]
set_input_delay 3.2 -clock core_clk [get_ports request_ready]
