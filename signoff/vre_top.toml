include = "signoff/vre_top.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/vre_top/synth/synth.v"
odb = "build/vre_top/results/ihp-sg13g2/vre_top/base/6_final.odb"
gds = "build/vre_top/results/ihp-sg13g2/vre_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vre_top.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/vre_top.scan.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/vre_sram_model_1p_256x64.sv"]

[[macro]]
name = "vre_channel"
lef = "build/vre_channel/results/ihp-sg13g2/vre_channel/base/vre_channel.lef"
gds = "build/vre_channel/results/ihp-sg13g2/vre_channel/base/6_final.gds"
lib = { slow = "build/vre_channel/results/ihp-sg13g2/vre_channel/base/vre_channel_slow.lib", typical = "build/vre_channel/results/ihp-sg13g2/vre_channel/base/vre_channel_typ.lib", fast = "build/vre_channel/results/ihp-sg13g2/vre_channel/base/vre_channel_fast.lib" }

# PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*_rst_n", "ch_rclk*", "ch*_phy_*", "ch*_req_*", "m_axi_*", "s_axil_*", "irq", "scan_mode"]
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "resets asserted asynchronously and released through u_core_reset_sync, u_directory_reset_sync, u_arbiter_reset_sync, u_write_reset_sync, u_cfg_reset_sync and, for the core reset state on the AXI4-Lite side, u_regs.u_core_state_sync"

[[crossing]]
scheme = "other"
from = ["ch0_rst_n", "ch1_rst_n", "ch2_rst_n", "ch3_rst_n"]
modes = ["func"]
reason = "each channel reset goes straight to its partition, whose own run proves its reset synchronizer"

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "chains are stitched after placement; the RTL ties the top's scan outputs low"

# POWER
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
