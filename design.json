{
  "top": "rtu",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_fifo2.sv",
    "rtl/rtu_port_buffer.sv",
    "rtl/rtu_first_one.sv",
    "rtl/rtu_sram_64x256.sv",
    "rtl/rtu_sram_256x128.sv",
    "rtl/rtu_child_sort.sv",
    "rtl/rtu_trail.sv",
    "rtl/rtu_ring_stack.sv",
    "rtl/rtu_ray_table.sv",
    "rtl/rtu_lane_in.sv",
    "rtl/rtu_lane_ctrl.sv",
    "rtl/rtu_lane.sv",
    "rtl/rtu_reset_ctrl.sv",
    "rtl/rtu_clock_ctrl.sv",
    "rtl/rtu_ingress.sv",
    "rtl/rtu_ray_store.sv",
    "rtl/rtu_admit.sv",
    "rtl/rtu_result_steer.sv",
    "rtl/rtu_obj_steer.sv",
    "rtl/rtu_step_arb.sv",
    "rtl/rtu_hit_merge.sv",
    "rtl/rtu_mbist.sv",
    "rtl/rtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtu_tb",
    "files": [
      "tb/rtu_fault_pkg.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.mem"
    ],
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=instance",
      "+test=stalls +then=stream,tree,throttle",
      "+test=reset +verilator+rand+reset+2",
      "+test=gating +then=admissions",
      "+test=bist",
      "+test=bist +inject=all",
      "+test=special +then=duplicate",
      "+test=limit",
      "+test=deadlock +then=backlog,picks",
      "+test=counters +then=reset_errors"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "model/traversal.py",
  "macros": [
    "rtu_lane",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu/config.mk",
    "sdc": [
      "constraints/rtu_func.sdc",
      "constraints/rtu_bist.sdc",
      "constraints/rtu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
