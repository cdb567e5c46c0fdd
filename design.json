{
  "top": "lse_slice",
  "files": [
    "rtl/lse_ahb_bridge.sv",
    "rtl/lse_ahb_regs.sv",
    "rtl/lse_clock_gate.sv",
    "rtl/lse_deframer.sv",
    "rtl/lse_framer.sv",
    "rtl/lse_gated_register.sv",
    "rtl/lse_ghash.sv",
    "rtl/lse_keystream_ring.sv",
    "rtl/lse_mix_columns.sv",
    "rtl/lse_read_tags.sv",
    "rtl/lse_register_file.sv",
    "rtl/lse_replay.sv",
    "rtl/lse_reset_sync.sv",
    "rtl/lse_round_unit.sv",
    "rtl/lse_sbox.sv",
    "rtl/lse_sequence.sv",
    "rtl/lse_skid_buffer.sv",
    "rtl/lse_sram_256x128.sv",
    "rtl/lse_sram_256x64.sv",
    "rtl/lse_sync.sv",
    "rtl/lse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lse_slice_tb",
    "files": [
      "tb/lse_tb_crypto.sv",
      "tb/lse_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/known_frames.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=verdict,verdict_short",
      "+test=order,tag_reissue,response_credit",
      "+test=keys",
      "+test=rollover",
      "+test=retry,retry_open,retry_queued,retry_numbering,retry_framing,retry_backlog,retry_marked,retry_context",
      "+test=ack,stale_ack,ack_disabled,ack_invalid,ack_queued,ack_backlog",
      "+test=interleave",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ahb +verilator+rand+reset+2",
      "+test=stress +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lse_model/link.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lse_slice/setup.tcl",
    "sdc": [
      "constraints/lse_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_keystream_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIPS-197 Advanced Encryption Standard",
      "NIST SP 800-38D Galois/Counter Mode"
    ]
  }
}
