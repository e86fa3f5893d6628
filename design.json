{
  "top": "hauyne_vpu",
  "files": [
    "rtl/hv_pkg.sv",
    "rtl/hauyne_vpu.sv",
    "rtl/hv_cfg_port.sv",
    "rtl/hv_cfg_regs.sv",
    "rtl/hv_clock_gate.sv",
    "rtl/hv_dispatch.sv",
    "rtl/hv_dma_port.sv",
    "rtl/hv_fetch.sv",
    "rtl/hv_lsu.sv",
    "rtl/hv_mac.sv",
    "rtl/hv_operand_xbar.sv",
    "rtl/hv_packer.sv",
    "rtl/hv_regbank.sv",
    "rtl/hv_reset_sync.sv",
    "rtl/hv_shuffle.sv",
    "rtl/hv_sram_256x128.sv",
    "rtl/hv_sram_256x64.sv",
    "rtl/hv_sync.sv",
    "rtl/hv_thread.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "hauyne_vpu_tb",
    "files": ["tb/hv_tb_pkg.sv", "tb/hv_tb_dma_master.sv", "tb/hv_tb_dispatch_master.sv",
              "tb/hv_tb_register_master.sv", "tb/hauyne_vpu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=ops", "+test=packer", "+test=control",
                 "+test=random +seed=1", "+test=random +seed=2", "+test=dma", "+test=fetch", "+test=dispatch",
                 "+test=regs", "+test=core_reset", "+test=cfg_reset"]
  },
  "spec": "doc/plan.rst",
  "model": "model/hv_iss.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_ops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
