{
  "top": "rtr_port",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_sync.sv",
    "rtl/rtr_rst_sync.sv",
    "rtl/rtr_clkgate.sv",
    "rtl/rtr_clkmux.sv",
    "rtl/rtr_crc.sv",
    "rtl/rtr_afifo.sv",
    "rtl/rtr_route.sv",
    "rtl/rtr_txclk.sv",
    "rtl/rtr_rx.sv",
    "rtl/rtr_tx.sv",
    "rtl/rtr_link.sv",
    "rtl/rtr_credit.sv",
    "rtl/rtr_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "lnk_fast_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lnk_slow_clk", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "rx_clk", "period_ns": 0.9998, "target_ns": 0.9998},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lnk_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "drammen_rtr_tb",
    "files": ["rtl/rtr_sram_2p.sv", "rtl/rtr_inbuf.sv", "rtl/rtr_alloc.sv", "rtl/rtr_xbar.sv", "rtl/rtr_nic.sv", "rtl/rtr_regs.sv", "rtl/drammen_rtr.sv", "tb/fakeregfile_128x64.sv", "tb/rtr_tb_pkg.sv", "tb/rtr_tb_neighbor.sv", "tb/rtr_tb_nic.sv", "tb/drammen_rtr_tb.sv"],
    "inc": [],
    "instance": "dut.u_port_xn",
    "plusargs": ["+test=workload", "+test=compat", "+test=latency", "+test=rate_switch", "+test=resets", "+test=reset_phases", "+test=crc", "+test=registers", "+test=counters", "+test=clocks", "+test=restart", "+test=link_down"],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/plan.rst",
  "model": "model/rtr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/rtr_port/setup.tcl", "sdc": ["constraints/rtr_port/fast.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
