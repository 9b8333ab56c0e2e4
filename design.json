{
  "top": "gmundena_rra",
  "files": [
    "rtl/rra_pkg.sv",
    "rtl/gmundena_rra.sv",
    "rtl/rra_aes_cbc.sv",
    "rtl/rra_aes_ctr.sv",
    "rtl/rra_aes_inverse.sv",
    "rtl/rra_aes_round.sv",
    "rtl/rra_aes_sbox.sv",
    "rtl/rra_buffer.sv",
    "rtl/rra_buffer_free.sv",
    "rtl/rra_buffer_read.sv",
    "rtl/rra_cipher.sv",
    "rtl/rra_cipher_ctrl.sv",
    "rtl/rra_clock_gate.sv",
    "rtl/rra_clocks.sv",
    "rtl/rra_ghash.sv",
    "rtl/rra_input.sv",
    "rtl/rra_key_schedule.sv",
    "rtl/rra_output.sv",
    "rtl/rra_parser.sv",
    "rtl/rra_parser_header.sv",
    "rtl/rra_payload_fifo.sv",
    "rtl/rra_reassembly.sv",
    "rtl/rra_reassembly_funnel.sv",
    "rtl/rra_regs.sv",
    "rtl/rra_release_queue.sv",
    "rtl/rra_reorder.sv",
    "rtl/rra_reorder_fragments.sv",
    "rtl/rra_reorder_records.sv",
    "rtl/rra_reorder_release.sv",
    "rtl/rra_reorder_sessions.sv",
    "rtl/rra_reorder_window.sv",
    "rtl/rra_resets.sv",
    "rtl/rra_ring.sv",
    "rtl/rra_sram_128x64.sv",
    "rtl/rra_sram_256x128.sv",
    "rtl/rra_sram_256x32.sv",
    "rtl/rra_sram_64x256.sv",
    "rtl/rra_station_table.sv",
    "rtl/rra_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.041667,
      "target_ns": 1.041667
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rra_tb",
    "files": [
      "tb/rra_tb_pkg.sv",
      "tb/rra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reorder,forced_keep,forced_gaps",
      "+test=security,mld,rekey,group,headers,amsdu_latency",
      "+test=fragments,joiner,held,joiner_lone,room,link_rewrite",
      "+test=errors,fcs_head,tables,control",
      "+test=ap_downlink",
      "+test=ring",
      "+test=resets",
      "+test=div_sync",
      "+test=backpressure",
      "+test=forced",
      "+test=timeout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rra_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block_128",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
