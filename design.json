{
  "top": "ces_chip",
  "files": [
    "rtl/rs_gf_pkg.sv",
    "rtl/ces_sync.sv",
    "rtl/ces_reset_sync.sv",
    "rtl/ces_clock_gate.sv",
    "rtl/ces_skid_register.sv",
    "rtl/ces_sram_1024x64.sv",
    "rtl/sram_port.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_chien_search.sv",
    "rtl/rs_row_reader.sv",
    "rtl/rs_writeback.sv",
    "rtl/rs_decoder.sv",
    "rtl/seg_rs_encoder.sv",
    "rtl/seg_engine.sv",
    "rtl/reasm_engine.sv",
    "rtl/rx_matrix_ctrl.sv",
    "rtl/playout_acr.sv",
    "rtl/utp_phy_select.sv",
    "rtl/utp_rx_port.sv",
    "rtl/utp_tx_port.sv",
    "rtl/trib_fifo.sv",
    "rtl/trib_port.sv",
    "rtl/spi_counter.sv",
    "rtl/spi_regs.sv",
    "rtl/mbist.sv",
    "rtl/mem_link.sv",
    "rtl/ces_core.sv",
    "rtl/ces_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 9.615, "target_ns": 9.615},
    {"port": "utp_clk", "period_ns": 30.303, "target_ns": 30.303},
    {"port": "trib_clk", "period_ns": 25.720, "target_ns": 25.720}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ces_chip_tb",
    "files": ["tb/ces_tb_pkg.sv", "tb/ces_chip_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=rates", "+test=symbol_errors", "+test=header_errors", "+test=cdv",
                 "+test=utopia", "+test=spi", "+test=bist", "+test=domain_resets", "+test=circuit_reset",
                 "+test=acr", "+test=utopia_races"]
  },
  "spec": "doc/interface.rst",
  "model": "model/gen_vectors.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "decode_cycles_at_width_8", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
