{
  "top": "fdb_slice",
  "files": [
    "rtl/fdb_pkg.sv",
    "rtl/fdb_clock_gate.sv",
    "rtl/fdb_sram_256x64.sv",
    "rtl/fdb_hash.sv",
    "rtl/fdb_response_queue.sv",
    "rtl/fdb_ring_station.sv",
    "rtl/fdb_bank_queue.sv",
    "rtl/fdb_bank.sv",
    "rtl/fdb_maint.sv",
    "rtl/fdb_client_port.sv",
    "rtl/fdb_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fdb_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/fdb_skid_buffer.sv",
      "rtl/fdb_reset_pipe.sv",
      "rtl/fdb_spine_station.sv",
      "rtl/fdb_cfg_unit.sv",
      "rtl/fdb_top.sv",
      "tb/fdb_ref_model.sv",
      "tb/fdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=directed_table",
      "+test=directed_config",
      "+test=latency",
      "+test=workload",
      "+test=hotspot",
      "+test=collide",
      "+test=config_race",
      "+test=config_read_load",
      "+test=reset_traffic",
      "+test=reset_config",
      "+test=flush_race",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/fdb_ref_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fdb_slice/config.mk", "sdc": ["constraints/fdb_slice_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
