kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 7.1428

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 14.2856
uncertainty_ns = [0.05, 0.4286]

[[timing.clock]]
name = ["ch_rclk*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["ch*_phy_*"]
modes = ["func"]
input_ns = [0.4, 4.0]
against = "pin"

[[timing.port]]
name = ["ch*_req_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_restore_mbps"
min = 800

[[goal]]
figure = "bench_dir_latency_ns"
max = 175

[[goal]]
figure = "die_area_um2"
max = 8993000
