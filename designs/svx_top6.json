{
  "top": "svx_top",
  "files": [
    "rtl/svx_pkg.sv",
    "rtl/common/svx_clock_gate.sv",
    "rtl/common/svx_clock_mux.sv",
    "rtl/common/svx_reset_sync.sv",
    "rtl/common/svx_sram_1r1w.sv",
    "rtl/common/svx_sram_1rw.sv",
    "rtl/common/svx_sync.sv",
    "rtl/engine/svx_drain.sv",
    "rtl/engine/svx_engine.sv",
    "rtl/engine/svx_engine_config.sv",
    "rtl/engine/svx_engine_issue.sv",
    "rtl/engine/svx_helix.sv",
    "rtl/engine/svx_mbist.sv",
    "rtl/engine/svx_merge.sv",
    "rtl/engine/svx_module_map.sv",
    "rtl/engine/svx_range.sv",
    "rtl/engine/svx_request_fifo.sv",
    "rtl/engine/svx_window.sv",
    "rtl/top/svx_axi_slave.sv",
    "rtl/top/svx_bist_sequencer.sv",
    "rtl/top/svx_distributor.sv",
    "rtl/top/svx_distributor_events.sv",
    "rtl/top/svx_distributor_sector.sv",
    "rtl/top/svx_hit_pipe.sv",
    "rtl/top/svx_latency_monitor.sv",
    "rtl/top/svx_register_file.sv",
    "rtl/top/svx_request_merger.sv",
    "rtl/top/svx_reset_control.sv",
    "rtl/top/svx_tap.sv",
    "rtl/top/svx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "SVX_SIX_ENGINES": "1"
  },
  "bench": {
    "top": "svx_tb",
    "files": [
      "tb/svx_tb_pkg.sv",
      "tb/svx_tb_random_pkg.sv",
      "tb/svx_tb_model_pkg.sv",
      "tb/svx_tb_generator_pkg.sv",
      "tb/svx_tb_stream.sv",
      "tb/svx_tb_sink.sv",
      "tb/svx_tb_hit.sv",
      "tb/svx_tb_axi.sv",
      "tb/svx_tb_tap.sv",
      "tb/svx_tb_scoreboard.sv",
      "tb/svx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pipeline",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=tap",
      "+test=tables",
      "+test=bist",
      "+test=bist +stuck_mem=g_engine[0].,g_engine[5]. +stuck_bit=9",
      "+test=protocol"
    ],
    "defines": {
      "SVX_SIX_ENGINES": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/svx_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "svx_engine"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
