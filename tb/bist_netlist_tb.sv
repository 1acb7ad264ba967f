`timescale 1ns/1ps

module bist_netlist_tb;

  // CLOCKS
  // The periods and start offsets of the top-level bench
  localparam real CORE_PERIOD = 9.615;
  localparam real UTP_PERIOD = 30.303;
  localparam real TRIB_PERIOD = 25.720;

  logic core_clk = 1'b0;
  logic utp_clk = 1'b0;
  logic trib_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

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

  wire [15:0] utp_rx_data;
  wire utp_rx_soc;
  wire utp_rx_prty;
  wire utp_rx_clav;
  wire utp_tx_clav;
  wire [7:0] trib_drop_data;
  wire trib_drop_valid;
  logic [2:0] trib_slot = 3'd0;

  always @(negedge trib_clk) trib_slot <= (trib_slot == 3'd4) ? 3'd0 : trib_slot + 3'd1;

  // UTOPIA idle on the null address, tributary framed with no add octet
  ces_chip dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .irq_n           (irq_n),
    .utp_clk         (utp_clk),
    .utp_rx_addr     (5'd31),
    .utp_rx_enb_n    (1'b1),
    .utp_rx_data     (utp_rx_data),
    .utp_rx_soc      (utp_rx_soc),
    .utp_rx_prty     (utp_rx_prty),
    .utp_rx_clav     (utp_rx_clav),
    .utp_tx_addr     (5'd31),
    .utp_tx_enb_n    (1'b1),
    .utp_tx_data     (16'h0000),
    .utp_tx_soc      (1'b0),
    .utp_tx_prty     (1'b0),
    .utp_tx_clav     (utp_tx_clav),
    .trib_clk        (trib_clk),
    .trib_sync       (trib_slot == 3'd0),
    .trib_add_data   (8'h00),
    .trib_add_valid  (1'b0),
    .trib_drop_data  (trib_drop_data),
    .trib_drop_valid (trib_drop_valid)
  );

  // FLIP-FLOP DELAY
  // The clock tree has no delay here, so a flop on a deeper branch would
  // take the new value of a flop on a shallower one. Every flop gets 0.1 ns
  // from clock to output from the SDF that scripts/flop_delay_sdf.py writes.
  string sdf_file;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("ERROR: no +sdf= file with the flip-flop delays");
      $fatal(1);
    end
    $sdf_annotate(sdf_file, dut);
  end

  // MACRO PINS
  // Macro 3n is circuit n's transmit memory, 3n + 1 and 3n + 2 its receive
  // memories A and B.
  wire [11:0] macro_bist_en;

  assign macro_bist_en[0] = dut.\u_core.gen_circuit[0].u_tx_mem.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[1] = dut.\u_core.gen_circuit[0].u_rx_mem_a.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[2] = dut.\u_core.gen_circuit[0].u_rx_mem_b.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[3] = dut.\u_core.gen_circuit[1].u_tx_mem.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[4] = dut.\u_core.gen_circuit[1].u_rx_mem_a.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[5] = dut.\u_core.gen_circuit[1].u_rx_mem_b.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[6] = dut.\u_core.gen_circuit[2].u_tx_mem.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[7] = dut.\u_core.gen_circuit[2].u_rx_mem_a.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[8] = dut.\u_core.gen_circuit[2].u_rx_mem_b.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[9] = dut.\u_core.gen_circuit[3].u_tx_mem.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[10] = dut.\u_core.gen_circuit[3].u_rx_mem_a.u_sram.u_macro .A_BIST_EN;
  assign macro_bist_en[11] = dut.\u_core.gen_circuit[3].u_rx_mem_b.u_sram.u_macro .A_BIST_EN;

  // Every macro whose BIST port was enabled since the last clear
  logic [11:0] bist_seen = '0;
  int overlaps = 0;

  always @(posedge core_clk) begin
    bist_seen <= bist_seen | macro_bist_en;
    if ($countones(macro_bist_en) > 1) overlaps <= overlaps + 1;
  end

  // STUCK READ BIT
  // +stuck_macro=M holds bit STUCK_BIT of macro M's read data at 1.
  localparam int STUCK_BIT = 13;
  int stuck_macro = -1;

  task automatic stick_read_bit(input int macro);
    case (macro)
      0: force dut.\u_core.gen_circuit[0].u_tx_mem.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      1: force dut.\u_core.gen_circuit[0].u_rx_mem_a.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      2: force dut.\u_core.gen_circuit[0].u_rx_mem_b.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      3: force dut.\u_core.gen_circuit[1].u_tx_mem.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      4: force dut.\u_core.gen_circuit[1].u_rx_mem_a.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      5: force dut.\u_core.gen_circuit[1].u_rx_mem_b.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      6: force dut.\u_core.gen_circuit[2].u_tx_mem.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      7: force dut.\u_core.gen_circuit[2].u_rx_mem_a.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      8: force dut.\u_core.gen_circuit[2].u_rx_mem_b.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      9: force dut.\u_core.gen_circuit[3].u_tx_mem.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      10: force dut.\u_core.gen_circuit[3].u_rx_mem_a.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      11: force dut.\u_core.gen_circuit[3].u_rx_mem_b.u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      default: begin
        $display("ERROR: +stuck_macro=%0d names no macro", macro);
        $fatal(1);
      end
    endcase
  endtask

  // RESULT
  int error_count = 0;
  int passed = 0;
  int failed = 0;
  string failed_macros = "";

  task automatic error(input string message);
    error_count++;
    $display("ERROR %.0f ns: %s", $realtime, message);
  endtask

  function automatic string macro_name(input int macro);
    string memory;
    case (macro % 3)
      0: memory = "transmit";
      1: memory = "receive A";
      default: memory = "receive B";
    endcase
    return $sformatf("macro %0d (circuit %0d %s)", macro, macro / 3, memory);
  endfunction

  // SPI MASTER
  // Mode 0 at 10 MHz, 40-bit transfers, chip select high for 100 ns between
  localparam real SPI_HALF = 50.0;

  task automatic spi_transfer(input logic [7:0] command, input logic [31:0] write_data, output logic [31:0] read_data);
    logic [39:0] frame;
    frame = {command, write_data};
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < 40; i++) begin
      spi_mosi = frame[39 - i];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      if (i >= 8) read_data = {read_data[30:0], spi_miso};
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_transfer({1'b1, address}, value, unused);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
    spi_transfer({1'b0, address}, 32'h0, value);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value,
                      expected, mask));
  endtask

  // REGISTERS
  localparam logic [6:0] REG_CHIP_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] REG_BIST_CONTROL = 7'h05;
  localparam logic [6:0] REG_BIST_STATUS = 7'h06;
  localparam logic [31:0] IRQ_BIST = 32'h10;

  // BIST_STATUS fields
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] FAIL = 32'h4;
  localparam logic [31:0] REFUSED = 32'h8;

  function automatic logic [31:0] hold_circuit(input int circuit);
    return 32'h10 << circuit;
  endfunction

  // ONE MEMORY
  // A test takes about 21,000 core cycles, so the wait for irq_n is cut at
  // three times that.
  localparam int TIMEOUT_CYCLES = 63000;

  task automatic test_macro(input int macro);
    logic [31:0] status;
    logic [31:0] value;
    realtime start;
    int cycles;

    if (irq_n !== 1'b1) error($sformatf("%s: irq_n is %b before the start", macro_name(macro), irq_n));
    bist_seen = '0;
    reg_write(REG_BIST_CONTROL, {24'h0, 4'(macro), 4'h1});
    start = $realtime;
    reg_read(REG_BIST_STATUS, status);
    if (status !== {24'h0, 4'(macro), 4'h1})
      error($sformatf("%s: BIST_STATUS 0x%08h after the start, expected busy", macro_name(macro), status));

    fork
      wait (irq_n === 1'b0);
      #(TIMEOUT_CYCLES * CORE_PERIOD);
    join_any
    disable fork;
    cycles = int'(($realtime - start) / CORE_PERIOD);
    if (irq_n !== 1'b0) error($sformatf("%s: irq_n still %b after %0d core cycles", macro_name(macro), irq_n, cycles));

    reg_read(REG_BIST_STATUS, status);
    reg_expect(REG_IRQ_STATUS, IRQ_BIST, '1, $sformatf("%s: IRQ_STATUS at the end", macro_name(macro)));
    reg_write(REG_IRQ_STATUS, IRQ_BIST);
    #(2.0 * CORE_PERIOD);
    if (irq_n !== 1'b1) error($sformatf("%s: irq_n is %b after IRQ_STATUS was cleared", macro_name(macro), irq_n));
    if (bist_seen !== 12'(1 << macro))
      error($sformatf("%s: BIST port enabled on macros %b", macro_name(macro), bist_seen));

    if ((status & ~FAIL) !== {24'h0, 4'(macro), 4'h0} + DONE) begin
      error($sformatf("%s: BIST_STATUS 0x%08h at the end, expected done", macro_name(macro), status));
    end
    if (status[2] === 1'b0 && status[1] === 1'b1) begin
      passed++;
      $display("PASS  BIST %s: BIST_STATUS 0x%08h, irq_n low %0d core cycles after the start",
               macro_name(macro), status, cycles);
    end else begin
      failed++;
      failed_macros = {failed_macros, $sformatf(" %0d", macro)};
      $display("FAIL  BIST %s: BIST_STATUS 0x%08h, irq_n low %0d core cycles after the start",
               macro_name(macro), status, cycles);
    end
  endtask

  // MAIN
  int first_macro = 0;
  int last_macro = 11;

  initial begin
    logic [31:0] status;
    void'($value$plusargs("first_macro=%d", first_macro));
    void'($value$plusargs("last_macro=%d", last_macro));
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      stick_read_bit(stuck_macro);
      $display("note: bit %0d of the read data of %s held at 1", STUCK_BIT, macro_name(stuck_macro));
    end
    $display("BIST on the netlist: macros %0d to %0d, core clock %.3f ns", first_macro, last_macro, CORE_PERIOD);

    // chip reset, then all four circuits are held in reset
    #200;
    rst_n = 1'b1;
    #100;
    reg_expect(REG_CHIP_ID, 32'h0CE50001, '1, "CHIP_ID");
    reg_expect(REG_CONTROL, 32'h000000F0, '1, "CONTROL after reset");
    reg_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after reset");
    reg_write(REG_IRQ_ENABLE, IRQ_BIST);

    // a start for a circuit out of reset is refused, and nothing runs
    reg_write(REG_CONTROL, hold_circuit(first_macro / 3) ^ 32'hF0);
    reg_write(REG_BIST_CONTROL, {24'h0, 4'(first_macro), 4'h1});
    reg_read(REG_BIST_STATUS, status);
    if ((status & (BUSY | DONE | FAIL | REFUSED)) !== REFUSED)
      error($sformatf("start with circuit %0d out of reset: BIST_STATUS 0x%08h, expected refused", first_macro / 3, status));
    if (irq_n !== 1'b1) error("irq_n low after a refused start");
    if (bist_seen !== '0) error($sformatf("BIST port enabled on macros %b after a refused start", bist_seen));

    // each memory with only its own circuit held in reset
    for (int macro = first_macro; macro <= last_macro; macro++) begin
      if (macro == first_macro || macro % 3 == 0) reg_write(REG_CONTROL, hold_circuit(macro / 3));
      test_macro(macro);
    end
    if (overlaps != 0) error($sformatf("BIST port enabled on two macros at once in %0d core cycles", overlaps));

    if (error_count == 0 && failed == 0) begin
      $display("BIST NETLIST PASS: %0d of %0d memories pass", passed, passed);
      $finish;
    end
    $display("BIST NETLIST FAIL: %0d of %0d memories pass, BIST fails on macro%s, %0d other errors", passed,
             passed + failed, failed_macros, error_count);
    $fatal(1);
  end

endmodule
