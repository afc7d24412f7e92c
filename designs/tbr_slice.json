{
  "top": "tbr_slice",
  "files": [
    "rtl/tbr_pkg.sv",
    "rtl/common/tbr_clock_gate.sv",
    "rtl/common/tbr_sram_256x128.sv",
    "rtl/common/tbr_sram_64x28.sv",
    "rtl/slice/tbr_classifier.sv",
    "rtl/slice/tbr_context_store.sv",
    "rtl/slice/tbr_crc_cb.sv",
    "rtl/slice/tbr_crc_data_term.sv",
    "rtl/slice/tbr_crc_state_step.sv",
    "rtl/slice/tbr_crc_tb.sv",
    "rtl/slice/tbr_packer.sv",
    "rtl/slice/tbr_packer_residue.sv",
    "rtl/slice/tbr_packer_shifter.sv",
    "rtl/slice/tbr_page_alloc.sv",
    "rtl/slice/tbr_readout.sv",
    "rtl/slice/tbr_ring.sv",
    "rtl/slice/tbr_ring_writer.sv",
    "rtl/slice/tbr_slice.sv",
    "rtl/slice/tbr_slot_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tbr_tb",
    "files": [
      "rtl/common/tbr_sync2.sv",
      "rtl/common/tbr_sram_128x64.sv",
      "rtl/common/tbr_sram_64x256.sv",
      "rtl/top/tbr_axi_resp.sv",
      "rtl/top/tbr_axi_write.sv",
      "rtl/top/tbr_context.sv",
      "rtl/top/tbr_desc_push.sv",
      "rtl/top/tbr_gather.sv",
      "rtl/top/tbr_gather_slice.sv",
      "rtl/top/tbr_queue.sv",
      "rtl/top/tbr_read_pipe.sv",
      "rtl/top/tbr_reg_block.sv",
      "rtl/top/tbr_reg_port.sv",
      "rtl/top/tbr_top.sv",
      "rtl/top/tbr_verdict_fifo.sv",
      "tb/tbr_ref_pkg.sv",
      "tb/tbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +workload_cbs=16 +window_cycles=120000",
      "+test=basic",
      "+test=retransmission",
      "+test=latency",
      "+test=axi_stall",
      "+test=abort",
      "+test=short",
      "+test=credits",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tbr_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/tbr_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.212, Multiplexing and channel coding",
      "AMBA AXI and ACE Protocol Specification"
    ]
  }
}
