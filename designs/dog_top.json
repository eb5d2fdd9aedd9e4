{
  "top": "dog_top",
  "files": [
    "rtl/common/dog_pkg.sv",
    "rtl/common/dog_channel_rx.sv",
    "rtl/common/dog_channel_tx.sv",
    "rtl/common/dog_clock_buffer.sv",
    "rtl/common/dog_clock_gate.sv",
    "rtl/common/dog_regfile_128x64.sv",
    "rtl/common/dog_sram_256x128.sv",
    "rtl/common/dog_sram_256x64.sv",
    "rtl/common/dog_sync.sv",
    "rtl/stripe/dog_counter_bank.sv",
    "rtl/stripe/dog_divider.sv",
    "rtl/stripe/dog_exchange_rx.sv",
    "rtl/stripe/dog_exchange_tx.sv",
    "rtl/stripe/dog_feedthrough.sv",
    "rtl/stripe/dog_load.sv",
    "rtl/stripe/dog_predict.sv",
    "rtl/stripe/dog_predict_lane.sv",
    "rtl/stripe/dog_prefix_adder.sv",
    "rtl/stripe/dog_resample.sv",
    "rtl/stripe/dog_rng_bank.sv",
    "rtl/stripe/dog_scale_product.sv",
    "rtl/stripe/dog_scatter.sv",
    "rtl/stripe/dog_sequencer.sv",
    "rtl/stripe/dog_sort_counter.sv",
    "rtl/stripe/dog_stripe.sv",
    "rtl/stripe/dog_unload.sv",
    "rtl/stripe/dog_update.sv",
    "rtl/stripe/dog_update_factor.sv",
    "rtl/stripe/dog_update_lane.sv",
    "rtl/top/dog_config_cdc.sv",
    "rtl/top/dog_down_queue.sv",
    "rtl/top/dog_loader.sv",
    "rtl/top/dog_measure_store.sv",
    "rtl/top/dog_normalize.sv",
    "rtl/top/dog_reset_sync.sv",
    "rtl/top/dog_ring_node.sv",
    "rtl/top/dog_ring_regs.sv",
    "rtl/top/dog_skid_buffer.sv",
    "rtl/top/dog_sram_256x256.sv",
    "rtl/top/dog_status_cdc.sv",
    "rtl/top/dog_top.sv",
    "rtl/top/dog_unloader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dog_tb",
    "files": [
      "tests/bench/dog_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=leavers,alternation",
      "+test=zero,births,exits +also=scale",
      "+test=overflow",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both +seed=3",
      "+test=tile_time",
      "+test=credits",
      "+test=status +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dog_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "dog_stripe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dog_top/config.mk",
    "sdc": [
      "flow/sdc/dog_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
