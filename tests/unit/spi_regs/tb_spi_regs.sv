// Unit testbench of spi_regs: register access, counters, interrupt.
`timescale 1ns/1ps
module tb_spi_regs;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic irq_n;
  logic spi_sclk_s;
  logic spi_select_s;
  logic spi_mosi_s;
  int   errors = 0;

  always #4.8075 clk = !clk;

  // counter events
  logic [3:0]      cells_sent_inc = '0;
  logic [3:0]      cells_overtaken_inc = '0;
  logic [4*8-1:0]  cells_lost_add = '0;
  logic [3:0]      add_dropped_inc = '0;
  logic            utp_parity_inc = 1'b0;
  logic            bist_done_pulse = 1'b0;

  logic            utp_reset;
  logic            trib_reset;
  logic [3:0]      circuit_reset;
  logic [4:0]      phy_base;
  logic [3:0]      cfg_e3;
  logic [4*4-1:0]  cfg_kp_shift;
  logic [4*4-1:0]  cfg_ki_shift;
  logic [4*32-1:0] tx_header;
  logic [4*32-1:0] rx_header;
  logic [4*15-1:0] fill_target;
  logic            bist_start;
  logic [3:0]      bist_macro;

  ces_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sclk, !spi_cs_n, spi_mosi}),
    .q     ({spi_sclk_s, spi_select_s, spi_mosi_s})
  );

  spi_regs #(.DEC_WIDTH(8)) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .spi_sclk_s            (spi_sclk_s),
    .spi_cs_n_s            (!spi_select_s),
    .spi_mosi_s            (spi_mosi_s),
    .spi_miso              (spi_miso),
    .irq_n                 (irq_n),
    .cells_sent_inc        (cells_sent_inc),
    .cells_overtaken_inc   (cells_overtaken_inc),
    .cells_received_inc    (4'd0),
    .cells_lost_add        (cells_lost_add),
    .cells_misinserted_inc (4'd0),
    .hunt_discarded_inc    (4'd0),
    .sn_corrected_inc      (4'd0),
    .sn_discarded_inc      (4'd0),
    .header_mismatch_inc   (4'd0),
    .job_done              (4'd0),
    .rows_corrected_inc    (4'd0),
    .rows_failed_inc       (4'd0),
    .overflow_inc          (4'd0),
    .underrun_inc          (4'd0),
    .add_dropped_inc       (add_dropped_inc),
    .utp_parity_inc        (utp_parity_inc),
    .utp_runt_inc          (1'b0),
    .utp_refused_inc       (1'b0),
    .utp_aborted_inc       (1'b0),
    .rx_sync               (4'b0100),
    .playing               (4'b0010),
    .rate_word             ({32'h0A93_2414, 32'h0DC3_D200, 32'h0DC3_D201, 32'h0DC3_D202}),
    .fill                  ({15'd4, 15'd3, 15'h1234, 15'd1}),
    .bist_busy             (1'b0),
    .bist_done             (1'b1),
    .bist_fail             (1'b0),
    .bist_refused          (1'b1),
    .bist_last_macro       (4'd7),
    .bist_done_pulse       (bist_done_pulse),
    .utp_reset             (utp_reset),
    .trib_reset            (trib_reset),
    .circuit_reset         (circuit_reset),
    .phy_base              (phy_base),
    .cfg_e3                (cfg_e3),
    .cfg_kp_shift          (cfg_kp_shift),
    .cfg_ki_shift          (cfg_ki_shift),
    .tx_header             (tx_header),
    .rx_header             (rx_header),
    .fill_target           (fill_target),
    .bist_start            (bist_start),
    .bist_macro            (bist_macro)
  );

  // SPI MASTER, MODE 0, 10 MHZ
  task automatic transfer(input logic write, input logic [6:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, input int bits = 40);
    logic [39:0] frame;
    frame = {write, address, data};
    read_data = '0;
    spi_cs_n = 1'b0;
    #100;
    for (int i = 39; i > 39 - bits; i--) begin
      spi_mosi = frame[i];
      #50;
      spi_sclk = 1'b1;
      if (i < 32) begin
        read_data[i] = spi_miso;
      end
      #50;
      spi_sclk = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    #150;
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    transfer(1'b0, address, 32'h0, value);
    if (value !== expected) begin
      $display("ERROR %s: address 0x%02h read 0x%08h, expected 0x%08h", what, address, value, expected);
      errors++;
    end
  endtask

  task automatic pulse(ref logic [3:0] signal, input int bit_index, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      signal[bit_index] = 1'b1;
      @(negedge clk);
      signal[bit_index] = 1'b0;
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // reset values
    expect_reg(7'h00, 32'h0CE5_0001, "CHIP_ID");
    expect_reg(7'h01, 32'h0000_00F0, "CONTROL reset");
    expect_reg(7'h09, 32'd8, "DECODER_WIDTH");
    expect_reg(7'h10, 32'h000F_0200, "CONFIG(0) reset");
    expect_reg(7'h43, 32'h0000_2000, "FILL_TARGET(3) reset");
    expect_reg(7'h06, 32'h0000_007A, "BIST_STATUS");
    if (circuit_reset !== 4'hF) begin
      $display("ERROR circuits not held in reset after rst_n");
      errors++;
    end

    // writes and read-back
    write_reg(7'h31, 32'h1234_5678);
    expect_reg(7'h31, 32'h1234_5678, "TX_HEADER(2)");
    if (tx_header[2*32 +: 32] !== 32'h1234_5678) begin
      $display("ERROR TX_HEADER(2) output 0x%08h", tx_header[2*32 +: 32]);
      errors++;
    end
    write_reg(7'h01, 32'hFFFF_FF53);
    expect_reg(7'h01, 32'h0000_0053, "CONTROL reserved bits");
    if ({circuit_reset, trib_reset, utp_reset} !== 6'b0101_11) begin
      $display("ERROR CONTROL outputs");
      errors++;
    end
    write_reg(7'h02, 32'd27);
    write_reg(7'h02, 32'd28);
    expect_reg(7'h02, 32'd27, "PHY_BASE above 27 ignored");
    write_reg(7'h20, 32'h0005_0301);
    expect_reg(7'h20, 32'h0005_0301, "CONFIG(1)");
    expect_reg(7'h24, 32'h0DC3_D201, "RATE_WORD(1)");
    expect_reg(7'h25, 32'h1234_0002, "STATUS(1)");

    // a transfer cut short writes nothing
    begin
      logic [31:0] unused;
      transfer(1'b1, 7'h12, 32'hDEAD_BEEF, unused, 39);
    end
    expect_reg(7'h12, 32'h0, "RX_HEADER(0) after a short write");

    // counters
    pulse(cells_sent_inc, 1, 5);
    expect_reg(7'h26, 32'h0000_0005, "COUNT_A(1)");
    expect_reg(7'h26, 32'h0000_0000, "COUNT_A(1) cleared");

    // clearing read and increment in one cycle
    pulse(cells_overtaken_inc, 1, 3);
    fork
      expect_reg(7'h26, 32'h0003_0000, "COUNT_A(1) read racing an increment");
      begin
        @(negedge clk iff dut.read_strobe);
        cells_overtaken_inc[1] = 1'b1;
        @(negedge clk);
        cells_overtaken_inc[1] = 1'b0;
      end
    join
    expect_reg(7'h26, 32'h0001_0000, "increment kept by the cleared counter");

    // saturation
    for (int i = 0; i < 520; i++) begin
      @(negedge clk);
      cells_lost_add[3*8 +: 8] = 8'd128;
    end
    @(negedge clk);
    cells_lost_add = '0;
    expect_reg(7'h47, 32'hFFFF_0000, "CELLS_LOST(3) saturated");

    // interrupt: a new event wins over the clear
    expect_reg(7'h03, 32'h0000_000A, "IRQ_STATUS after events of circuits 1 and 3");
    write_reg(7'h03, 32'h0000_003F);
    write_reg(7'h04, 32'h0000_0022);
    expect_reg(7'h03, 32'h0000_0000, "IRQ_STATUS cleared by writing ones");
    if (irq_n !== 1'b1) begin
      $display("ERROR irq_n low with no enabled event");
      errors++;
    end
    pulse(cells_overtaken_inc, 1, 1);
    repeat (3) @(posedge clk);
    if (irq_n !== 1'b0) begin
      $display("ERROR irq_n not asserted");
      errors++;
    end
    fork
      write_reg(7'h03, 32'h0000_0002);
      begin
        @(negedge clk iff dut.write_strobe);
        add_dropped_inc[1] = 1'b1;
        @(negedge clk);
        add_dropped_inc[1] = 1'b0;
      end
    join
    expect_reg(7'h03, 32'h0000_0002, "IRQ_STATUS set wins over clear");
    write_reg(7'h03, 32'h0000_0002);
    expect_reg(7'h03, 32'h0000_0000, "IRQ_STATUS cleared");
    repeat (3) @(posedge clk);
    if (irq_n !== 1'b1) begin
      $display("ERROR irq_n not released");
      errors++;
    end
    expect_reg(7'h2D, 32'h0000_0001, "ADD_DROPPED(1)");

    // BIST start
    fork
      write_reg(7'h05, 32'h0000_0091);
      begin
        @(posedge clk iff bist_start);
        if (bist_macro !== 4'd9) begin
          $display("ERROR BIST macro %0d", bist_macro);
          errors++;
        end
      end
    join

    // UTOPIA counter saturation: 65,540 parity events, one a cycle, leave
    // UTP_PARITY at 0xFFFF (the count passes 0xFFFF on the 65,536th); the
    // clearing read returns it and empties the pair.
    @(negedge clk);
    utp_parity_inc = 1'b1;
    repeat (65540) @(negedge clk);
    utp_parity_inc = 1'b0;
    expect_reg(7'h07, 32'h0000_FFFF, "UTP_PARITY saturated");
    expect_reg(7'h07, 32'h0000_0000, "UTP_COUNT_A cleared after saturation");

    if (errors == 0) begin
      $display("PASS spi_regs");
    end else begin
      $display("FAIL spi_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL spi_regs: timeout");
    $finish;
  end

endmodule
