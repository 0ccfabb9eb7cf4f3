{
  "top": "vre_channel",
  "files": [
    "rtl/vre_sync.sv",
    "rtl/vre_reset_sync.sv",
    "rtl/vre_clock_mux.sv",
    "rtl/vre_clock_gate.sv",
    "rtl/vre_sram_2p_256x32.sv",
    "rtl/vre_sram_1p_256x64.sv",
    "rtl/vre_phy_capture.sv",
    "rtl/vre_boundary_fifo.sv",
    "rtl/vre_elastic_buffer.sv",
    "rtl/vre_crc32.sv",
    "rtl/vre_chunk_check.sv",
    "rtl/vre_staging.sv",
    "rtl/vre_chunk_out.sv",
    "rtl/vre_reorder_table.sv",
    "rtl/vre_request_port.sv",
    "rtl/vre_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "ch_rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vre_tb",
    "files": [
      "rtl/vre_axi_slice.sv",
      "rtl/vre_axi_write.sv",
      "rtl/vre_axil_regs.sv",
      "rtl/vre_clear_sync.sv",
      "rtl/vre_directory_bank.sv",
      "rtl/vre_directory.sv",
      "rtl/vre_image_tracker.sv",
      "rtl/vre_sequencer.sv",
      "rtl/vre_write_arbiter.sv",
      "rtl/vre_top.sv",
      "tb/vre_probe_pkg.sv",
      "tb/vre_ref_pkg.sv",
      "tb/vre_flash_model.sv",
      "tb/vre_dram_model.sv",
      "tb/vre_axil_master.sv",
      "tb/vre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 1500,
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=table",
      "+test=protocol",
      "+test=coverage",
      "+test=entries",
      "+test=backlog",
      "+test=bursts",
      "+test=returns",
      "+test=withdrawals",
      "+test=drain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vre_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vre_channel/config.mk",
    "sdc": [
      "constraints/vre_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
