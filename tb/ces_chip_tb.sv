`timescale 1ns/1ps

module ces_chip_tb;

  import ces_tb_pkg::*;

  // CLOCKS
  localparam real UTP_PERIOD = 30.303;
  localparam real TRIB_PERIOD = 25.720;
  localparam real FRAME_NS = 5.0 * TRIB_PERIOD;

  real core_period = 9.615;
  logic core_clk = 1'b0;
  logic utp_clk = 1'b0;
  logic trib_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The port clocks start off the core edges and drift against it
  initial begin
    #3.1;
    forever #(UTP_PERIOD / 2.0) utp_clk = ~utp_clk;
  end

  initial begin
    #7.3;
    forever #(TRIB_PERIOD / 2.0) trib_clk = ~trib_clk;
  end

  // CHIP PINS
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic [4:0] utp_rx_addr;
  logic utp_rx_enb_n;
  wire [15:0] utp_rx_data;
  wire utp_rx_soc;
  wire utp_rx_prty;
  wire utp_rx_clav;

  logic [4:0] utp_tx_addr;
  logic utp_tx_enb_n;
  logic [15:0] utp_tx_data;
  logic utp_tx_soc;
  logic utp_tx_prty;
  wire utp_tx_clav;

  logic trib_sync = 1'b0;
  logic [7:0] trib_add_data = 8'h00;
  logic trib_add_valid = 1'b0;
  wire [7:0] trib_drop_data;
  wire trib_drop_valid;

  // Weak pulls on the tri-state outputs. The bench flips them to tell an
  // undriven pin from a driven one.
  logic rx_bus_pull = 1'b1;
  logic rx_clav_pull = 1'b0;
  logic tx_clav_pull = 1'b0;
  assign (weak0, weak1) utp_rx_data = {16{rx_bus_pull}};
  assign (weak0, weak1) utp_rx_soc = rx_bus_pull;
  assign (weak0, weak1) utp_rx_prty = rx_bus_pull;
  assign (weak0, weak1) utp_rx_clav = rx_clav_pull;
  assign (weak0, weak1) utp_tx_clav = tx_clav_pull;

  ces_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq_n(irq_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .utp_clk(utp_clk),
    .utp_rx_addr(utp_rx_addr),
    .utp_rx_enb_n(utp_rx_enb_n),
    .utp_rx_data(utp_rx_data),
    .utp_rx_soc(utp_rx_soc),
    .utp_rx_prty(utp_rx_prty),
    .utp_rx_clav(utp_rx_clav),
    .utp_tx_addr(utp_tx_addr),
    .utp_tx_enb_n(utp_tx_enb_n),
    .utp_tx_data(utp_tx_data),
    .utp_tx_soc(utp_tx_soc),
    .utp_tx_prty(utp_tx_prty),
    .utp_tx_clav(utp_tx_clav),
    .trib_clk(trib_clk),
    .trib_sync(trib_sync),
    .trib_add_data(trib_add_data),
    .trib_add_valid(trib_add_valid),
    .trib_drop_data(trib_drop_data),
    .trib_drop_valid(trib_drop_valid)
  );

  // RESULT
  string test_name = "workload";
  int error_count = 0;
  localparam int ERROR_LIMIT = 40;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("ERROR %.0f ns: %s", $realtime, message);
    if (error_count == ERROR_LIMIT) $display("ERROR: further errors are counted, not printed");
  endtask

  task automatic note(input string message);
    $display("%.0f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // SHARED STATE
  int phy_base = 0;
  bit circuit_e3 [4];
  logic [31:0] tx_header [4];
  logic [31:0] rx_header [4];
  bit circuit_held [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  realtime held_since [4];

  `include "tb_spi.svh"
  `include "tb_mapper.svh"
  `include "tb_receive.svh"
  `include "tb_utopia.svh"
  `include "tb_tests.svh"

  // WATCHDOG
  realtime watchdog_ns = 6.0e6;

  initial begin
    #1;
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running at %.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    bench_model::init();
    $display("test %s, core clock %.3f ns", test_name, core_period);
    case (test_name)
      "workload": test_workload();
      "rates": test_rates();
      "symbol_errors": test_symbol_errors();
      "header_errors": test_header_errors();
      "cdv": test_cdv();
      "utopia": test_utopia();
      "spi": test_spi();
      "bist": test_bist();
      "domain_resets": test_domain_resets();
      "circuit_reset": test_circuit_reset();
      "acr": test_acr();
      "utopia_races": test_utopia_races();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
