kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 7.1428

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["ch_rclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
max = 1081000
