include = "signoff/vre_channel.limits.toml"
design = "designs/vre_channel.json"
# The drain before every restore puts up to 1.88 ms of simulated time behind
# each START, and the longest bench runs take 250 to 280 s each on an idle
# machine; on a loaded one (CI's dry run beside the layouts) two of them
# passed the ten-minute limit for a run. Every tool gets twice its time-out.
patience = 2

[files]
synth = "build/vre_channel/synth/synth.v"
odb = "build/vre_channel/results/ihp-sg13g2/vre_channel/base/6_final.odb"
gds = "build/vre_channel/results/ihp-sg13g2/vre_channel/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vre_channel.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/vre_channel.scan.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/vre_sram_model_1p_256x64.sv"]

# PORT BUDGETS
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.1, 4.3]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["cmd_*", "rpt_*", "out_*", "cfg_*", "sts_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.57]
output_ns = [0.0, 3.57]

[[timing.port]]
name = ["phy_*", "req_*", "cmd_*", "rpt_*", "out_*", "cfg_*", "sts_*", "scan_*", "ch_rst_n", "core_rst_n"]
modes = ["scan"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

# PIN TIMING
[[timing.offset]]
name = ["u_phy_capture.beat_data_q*", "u_phy_capture.beat_valid_q*", "u_phy_capture.beat_start_q*"]
reason = "PHY inputs are source synchronous and timed against the clock at the pin, so their capture registers sit on a short branch of ch_rclk at the south edge, ahead of the mean arrival"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ch_rst_n"]
modes = ["func"]
reason = "resets asserted asynchronously and released through u_core_reset_sync and u_ch_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.*write_gray*"]
to = ["u_elastic_buffer.u_write_gray_sync.sync_stage1_q"]
reason = "Gray write pointer from ch_rclk into core_clk; synthesis names its register after the synchronizer input"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.lost_*_q"]
to = ["u_elastic_buffer.u_lost_gray_sync.sync_stage1_q"]
reason = "Gray count of chunks lost without a boundary entry, ch_rclk into core_clk; synthesis merges its top bit with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.u_boundary_fifo.*write_count*"]
to = ["u_elastic_buffer.u_boundary_fifo.u_write_count_sync.sync_stage1_q"]
reason = "Gray count of boundary FIFO entries written, ch_rclk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.read_*_q"]
to = ["u_elastic_buffer.u_read_gray_sync.sync_stage1_q"]
reason = "Gray read pointer from core_clk into ch_rclk; synthesis merges its top bit with the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.u_boundary_fifo.read_count_gray_q"]
to = ["u_elastic_buffer.u_boundary_fifo.u_read_count_sync.sync_stage1_q"]
reason = "Gray count of boundary FIFO entries read, core_clk into ch_rclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ch_reset_sync.reset_stage2_q"]
to = ["u_ch_state_sync.sync_stage1_q"]
gated_by = ["scan_mode"]
reason = "channel reset level into core_clk; the reset bypass mux under scan_mode sits in front of the first stage"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.u_boundary_fifo.entry_q"]
reason = "boundary FIFO words, loaded at the same ch_rclk edge as the Gray count that covers them and read only under that count, which the core sees through the two stages of u_write_count_sync and two more registers, more than three core cycles after the entry was written"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_vault_base[0]", "cfg_vault_base[1]", "cfg_vault_base[2]", "cfg_vault_base[3]", "cfg_vault_base[4]",
  "cfg_vault_base[5]", "cfg_vault_base[6]", "cfg_vault_base[7]", "cfg_vault_base[8]"]
reason = "VAULT_BASE is chunk aligned (512 bytes), so its low nine bits are zero and only bits 31 to 9 enter the address adder; the port keeps the register's full width"

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "chains are stitched after placement; the RTL ties the scan outputs low"

# POWER
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
