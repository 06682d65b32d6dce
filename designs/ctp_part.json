{
  "top": "ctp_part",
  "files": [
    "rtl/ctp_pkg.sv",
    "rtl/ctp_part_tables.sv",
    "rtl/ctp_clock_gate.sv",
    "rtl/ctp_reset_retime.sv",
    "rtl/ctp_sram_1p.sv",
    "rtl/ctp_sram_2p.sv",
    "rtl/ctp_part_write_buffer.sv",
    "rtl/ctp_part_banks.sv",
    "rtl/ctp_part_interp.sv",
    "rtl/ctp_fft_stage.sv",
    "rtl/ctp_fft.sv",
    "rtl/ctp_part_reorder.sv",
    "rtl/ctp_part_output.sv",
    "rtl/ctp_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ctp_tb",
    "files": [
      "rtl/ctp_pkg.sv",
      "rtl/ctp_sync2.sv",
      "rtl/ctp_reset_sync.sv",
      "rtl/ctp_spine_stage.sv",
      "rtl/ctp_cam_input.sv",
      "rtl/ctp_background.sv",
      "rtl/ctp_dealer.sv",
      "rtl/ctp_resample_table.sv",
      "rtl/ctp_sequencer.sv",
      "rtl/ctp_merge.sv",
      "rtl/ctp_ahb_slave.sv",
      "rtl/ctp_reg_bridge.sv",
      "rtl/ctp_registers.sv",
      "rtl/ctp_tap.sv",
      "rtl/ctp_bist.sv",
      "rtl/ctp_top.sv",
      "tb/ctp_tb_checker.sv",
      "tb/ctp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +case=fringe_power",
      "+test=backpressure",
      "+test=tables",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=tap",
      "+test=idle",
      "+test=pause",
      "+test=bist",
      "+test=bist_fault +sram_stuck0=12,9 +bist_expect=12,9",
      "+test=align"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ctp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ctp_part/config.mk",
    "sdc": [
      "constraints/ctp_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
