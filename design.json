{
  "top": "pongola_kvc",
  "files": [
    "rtl/kvc_pkg.sv",
    "rtl/kvc_clock_gate.sv",
    "rtl/kvc_sync2.sv",
    "rtl/kvc_reset_sync.sv",
    "rtl/kvc_sram_256x256.sv",
    "rtl/kvc_sram_256x64.sv",
    "rtl/kvc_sram_256x32.sv",
    "rtl/kvc_skid_buffer.sv",
    "rtl/kvc_quantizer_lane.sv",
    "rtl/kvc_quantizer.sv",
    "rtl/kvc_rescale_lane.sv",
    "rtl/kvc_rescale.sv",
    "rtl/kvc_apb_slave.sv",
    "rtl/kvc_cfg_bridge.sv",
    "rtl/kvc_wait_counter.sv",
    "rtl/kvc_write_input.sv",
    "rtl/kvc_write_quantize.sv",
    "rtl/kvc_write_stage4.sv",
    "rtl/kvc_bank_channel.sv",
    "rtl/kvc_merge_unit.sv",
    "rtl/kvc_block_table.sv",
    "rtl/kvc_read_pipeline.sv",
    "rtl/kvc_read_scale.sv",
    "rtl/kvc_read_response.sv",
    "rtl/kvc_dma_port.sv",
    "rtl/kvc_register_file.sv",
    "rtl/pongola_kvc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvc_tb",
    "files": [
      "tb/kvc_tb_pkg.sv",
      "tb/kvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=7",
      "+test=raw +seed=2",
      "+test=contention +seed=3",
      "+test=dma +seed=4",
      "+test=apb +seed=5",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=8",
      "+test=numeric +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kvc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
