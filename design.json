{
  "top": "civet_xpb",
  "files": [
    "rtl/xpb_pkg.sv",
    "rtl/xpb_pm_pkg.sv",
    "rtl/xpb_secded_encode.sv",
    "rtl/xpb_secded_decode.sv",
    "rtl/xpb_sram_link.sv",
    "rtl/xpb_allocator.sv",
    "rtl/xpb_pm_queue.sv",
    "rtl/xpb_pm_link_port.sv",
    "rtl/xpb_pointer_manager.sv",
    "rtl/xpb_admission.sv",
    "rtl/xpb_config.sv",
    "rtl/xpb_clock_gate.sv",
    "rtl/xpb_reset_sync.sv",
    "rtl/xpb_reset_copy.sv",
    "rtl/xpb_phase_counter.sv",
    "rtl/xpb_sram_data.sv",
    "rtl/xpb_ingress.sv",
    "rtl/xpb_bank.sv",
    "rtl/xpb_read_xbar.sv",
    "rtl/xpb_read_engine.sv",
    "rtl/civet_xpb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "civet_xpb_tb",
    "files": [
      "model/xpb_model.sv",
      "tb/civet_xpb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=hotspot",
      "+test=reserve,raise_debt,raise_failed",
      "+test=config",
      "+test=ecc,failed_credit,failed_space",
      "+test=protocol",
      "+test=links",
      "+test=queue",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/xpb_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Architecture design and performance analysis of practical buffered-crossbar packet switches",
      "Terabit Burst Switching Progress Report (12/97-2/98)"
    ]
  }
}
