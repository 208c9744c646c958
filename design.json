{
  "top": "dwm_top",
  "files": [
    "rtl/dwm_crc_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/cpl_unit.sv",
    "rtl/decide.sv",
    "rtl/decide_credit.sv",
    "rtl/decide_frame_counter.sv",
    "rtl/decide_segment_table.sv",
    "rtl/decide_window.sv",
    "rtl/fp_bank.sv",
    "rtl/fp_cache.sv",
    "rtl/fp_hash.sv",
    "rtl/fp_insert.sv",
    "rtl/fp_order_queue.sv",
    "rtl/fp_result_queue.sv",
    "rtl/ingest_lane.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/rc_port.sv",
    "rtl/reset_sync.sv",
    "rtl/seg_buffer.sv",
    "rtl/sram_cpl.sv",
    "rtl/sram_fp.sv",
    "rtl/sram_seg.sv",
    "rtl/sync_cell.sv",
    "rtl/dwm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "dwm_tb",
    "files": [
      "tb/dwm_model.sv",
      "tb/dwm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collisions +seed=1",
      "+test=collisions +seed=2",
      "+test=stalls +seed=1",
      "+test=wrap +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=link +seed=1",
      "+test=crcerror +seed=1",
      "+test=crcerror +seed=2",
      "+test=apb +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dwm_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
