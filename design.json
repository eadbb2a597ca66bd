{
  "top": "npusch_rx",
  "files": [
    "rtl/npusch_constants.sv",
    "rtl/allocation_control.sv",
    "rtl/channel_estimator.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/crc24a_check.sv",
    "rtl/extrinsic_scale.sv",
    "rtl/frequency_loop.sv",
    "rtl/ingress.sv",
    "rtl/npusch_rx.sv",
    "rtl/phase_flag.sv",
    "rtl/qpp_address.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sincos_table.sv",
    "rtl/siso.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/stream_output.sv",
    "rtl/turbo_crossbar.sv",
    "rtl/turbo_decoder.sv",
    "rtl/turbo_load.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "axil_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npusch_rx_tb",
    "files": [
      "tb/npusch_rx_tb_pkg.sv",
      "tb/npusch_rx_port_checker.sv",
      "tb/npusch_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=smoke,shared_tone +seed=1",
      "+test=offsets +seed=1",
      "+test=reuse +seed=1",
      "+test=saturated,zero_order +seed=1",
      "+test=absent,tone_chains +seed=1",
      "+test=weak128 +seed=1",
      "+test=nco375 +seed=1",
      "+test=backpressure +seed=1",
      "+test=resets,reset_flush +seed=1",
      "+test=phases,cancel_race +seed=1",
      "+test=registers +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/npusch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}