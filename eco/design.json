{
  "top": "pongola_kvc",
  "files": [
    "build/eco1/rtl/kvc_pkg.sv",
    "build/eco1/rtl/kvc_clock_gate.sv",
    "build/eco1/rtl/kvc_sync2.sv",
    "build/eco1/rtl/kvc_reset_sync.sv",
    "build/eco1/rtl/kvc_sram_256x256.sv",
    "build/eco1/rtl/kvc_sram_256x64.sv",
    "build/eco1/rtl/kvc_sram_256x32.sv",
    "build/eco1/rtl/kvc_skid_buffer.sv",
    "build/eco1/rtl/kvc_quantizer_lane.sv",
    "build/eco1/rtl/kvc_quantizer.sv",
    "build/eco1/rtl/kvc_rescale_lane.sv",
    "build/eco1/rtl/kvc_rescale.sv",
    "build/eco1/rtl/kvc_apb_slave.sv",
    "build/eco1/rtl/kvc_cfg_bridge.sv",
    "build/eco1/rtl/kvc_wait_counter.sv",
    "build/eco1/rtl/kvc_write_input.sv",
    "build/eco1/rtl/kvc_write_quantize.sv",
    "build/eco1/rtl/kvc_write_stage4.sv",
    "build/eco1/rtl/kvc_bank_channel.sv",
    "build/eco1/rtl/kvc_merge_unit.sv",
    "build/eco1/rtl/kvc_block_table.sv",
    "build/eco1/rtl/kvc_read_pipeline.sv",
    "build/eco1/rtl/kvc_read_scale.sv",
    "build/eco1/rtl/kvc_read_response.sv",
    "build/eco1/rtl/kvc_dma_port.sv",
    "build/eco1/rtl/kvc_register_file.sv",
    "build/eco1/rtl/pongola_kvc.sv"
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
      "build/eco1/tb/kvc_tb_pkg.sv",
      "build/eco1/tb/kvc_tb.sv"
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
      "+test=numeric +seed=9",
      "+test=read_holds +seed=10",
      "+test=drain_holds +seed=11"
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
