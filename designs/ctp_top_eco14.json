{
  "top": "ctp_top",
  "files": [
    "build/eco14/rtl/ctp_pkg.sv",
    "build/eco14/rtl/ctp_part_tables.sv",
    "build/eco14/rtl/ctp_clock_gate.sv",
    "build/eco14/rtl/ctp_reset_retime.sv",
    "build/eco14/rtl/ctp_sram_1p.sv",
    "build/eco14/rtl/ctp_sram_2p.sv",
    "build/eco14/rtl/ctp_part_write_buffer.sv",
    "build/eco14/rtl/ctp_part_banks.sv",
    "build/eco14/rtl/ctp_part_interp.sv",
    "build/eco14/rtl/ctp_fft_stage.sv",
    "build/eco14/rtl/ctp_fft.sv",
    "build/eco14/rtl/ctp_part_reorder.sv",
    "build/eco14/rtl/ctp_part_output.sv",
    "build/eco14/rtl/ctp_part.sv",
    "build/eco14/rtl/ctp_sync2.sv",
    "build/eco14/rtl/ctp_reset_sync.sv",
    "build/eco14/rtl/ctp_spine_stage.sv",
    "build/eco14/rtl/ctp_cam_input.sv",
    "build/eco14/rtl/ctp_background.sv",
    "build/eco14/rtl/ctp_dealer.sv",
    "build/eco14/rtl/ctp_resample_table.sv",
    "build/eco14/rtl/ctp_sequencer.sv",
    "build/eco14/rtl/ctp_merge.sv",
    "build/eco14/rtl/ctp_ahb_slave.sv",
    "build/eco14/rtl/ctp_reg_bridge.sv",
    "build/eco14/rtl/ctp_registers.sv",
    "build/eco14/rtl/ctp_tap.sv",
    "build/eco14/rtl/ctp_bist.sv",
    "build/eco14/rtl/ctp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fab_clk",
      "period_ns": 14.285,
      "target_ns": 14.285
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctp_tb",
    "files": [
      "tb/ctp_tb_checker.sv",
      "tb/ctp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=fringe_power",
      "+test=backpressure",
      "+test=tables +revision=1.4",
      "+test=core_reset +revision=1.4",
      "+test=fab_reset",
      "+test=tap +revision=1.4",
      "+test=idle",
      "+test=pause +revision=1.4",
      "+test=bist",
      "+test=bist_fault +sram_stuck0=12,9 +bist_expect=12,9 +revision=1.4",
      "+test=align",
      "+test=cases +revision=1.4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ctp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ctp_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ctp_top/config.mk",
    "sdc": [
      "constraints/ctp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
