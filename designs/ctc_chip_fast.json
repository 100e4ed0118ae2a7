{
  "top": "ctc_chip_fast",
  "files": [
    "rtl/ctc_pkg.sv",
    "rtl/align_delay.sv",
    "rtl/bist_pair.sv",
    "rtl/buffer_writer.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/ctc_chip.sv",
    "rtl/ctc_core.sv",
    "rtl/memory_bist.sv",
    "rtl/neighbor_majority.sv",
    "rtl/patch_crossbar.sv",
    "rtl/patch_sum.sv",
    "rtl/raw_readout.sv",
    "rtl/register_ring.sv",
    "rtl/reset_control.sv",
    "rtl/reset_mux.sv",
    "rtl/ring_control_segment.sv",
    "rtl/ring_datapath_segment.sv",
    "rtl/ring_handshake.sv",
    "rtl/sample_fifo_storage.sv",
    "rtl/sample_input.sv",
    "rtl/sliding_sum.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/status_snapshot.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_output_mux.sv",
    "rtl/trigger_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "smp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ctc_tb",
    "files": [
      "tb/ctc_model_pkg.sv",
      "tb/sram_2p_model.sv",
      "tb/ctc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +align_depth=24",
      "+test=config +seed=1 +align_depth=24",
      "+test=config +seed=2 +align_depth=24",
      "+test=readout +align_depth=24",
      "+test=ring +align_depth=24",
      "+test=bist +align_depth=24",
      "+test=bist_restart +sram_fault=patch_mem[2],B,300,17 +align_depth=24",
      "+test=bist +sram_fault=patch_mem[1],AB,300,17,1 +align_depth=24",
      "+test=resets +align_depth=24",
      "+test=reset_sweep +align_depth=24",
      "+test=clock_stop +align_depth=24",
      "+test=abort +align_depth=24"
    ],
    "defines": {
      "CTC_FAST": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/ctc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ctc_chip_fast_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "CTC_FAST": "1"
  }
}
