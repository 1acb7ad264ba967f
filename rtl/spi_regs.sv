// SPI slave and register file: configuration, status, counters and interrupt.
module spi_regs #(
  parameter int DEC_WIDTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,

  // synchronized SPI pins
  input  logic            spi_sclk_s,
  input  logic            spi_cs_n_s,
  input  logic            spi_mosi_s,
  output logic            spi_miso,
  output logic            irq_n,

  // counter events
  input  logic [3:0]      cells_sent_inc,
  input  logic [3:0]      cells_overtaken_inc,
  input  logic [3:0]      cells_received_inc,
  input  logic [4*8-1:0]  cells_lost_add,
  input  logic [3:0]      cells_misinserted_inc,
  input  logic [3:0]      hunt_discarded_inc,
  input  logic [3:0]      sn_corrected_inc,
  input  logic [3:0]      sn_discarded_inc,
  input  logic [3:0]      header_mismatch_inc,
  input  logic [3:0]      job_done,
  input  logic [3:0]      rows_corrected_inc,
  input  logic [3:0]      rows_failed_inc,
  input  logic [3:0]      overflow_inc,
  input  logic [3:0]      underrun_inc,
  input  logic [3:0]      add_dropped_inc,
  input  logic            utp_parity_inc,
  input  logic            utp_runt_inc,
  input  logic            utp_refused_inc,
  input  logic            utp_aborted_inc,

  // status
  input  logic [3:0]      rx_sync,
  input  logic [3:0]      playing,
  input  logic [4*32-1:0] rate_word,
  input  logic [4*15-1:0] fill,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic            bist_fail,
  input  logic            bist_refused,
  input  logic [3:0]      bist_last_macro,
  input  logic            bist_done_pulse,

  // configuration
  output logic            utp_reset,
  output logic            trib_reset,
  output logic [3:0]      circuit_reset,
  output logic [4:0]      phy_base,
  output logic [3:0]      cfg_e3,
  output logic [4*4-1:0]  cfg_kp_shift,
  output logic [4*4-1:0]  cfg_ki_shift,
  output logic [4*32-1:0] tx_header,
  output logic [4*32-1:0] rx_header,
  output logic [4*15-1:0] fill_target,
  output logic            bist_start,
  output logic [3:0]      bist_macro
);

  localparam logic [31:0] CHIP_ID = 32'h0CE5_0001;

  // SPI SHIFT ENGINE
  logic        sclk_d_q;
  logic        sclk_rise;
  logic        sclk_fall;
  logic        selected;
  logic [5:0]  bit_count_q;
  logic [39:0] shift_q;
  logic        command_done_q;
  logic        transfer_done_q;
  logic [31:0] read_shift_q;
  logic        miso_q;
  logic [31:0] read_value;

  assign sclk_rise = spi_sclk_s && !sclk_d_q;
  assign sclk_fall = !spi_sclk_s && sclk_d_q;
  assign selected = !spi_cs_n_s;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_d_q <= 1'b0;
    end else begin
      sclk_d_q <= spi_sclk_s;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count_q     <= '0;
      shift_q         <= '0;
      command_done_q  <= 1'b0;
      transfer_done_q <= 1'b0;
    end else if (!selected) begin
      bit_count_q     <= '0;
      command_done_q  <= 1'b0;
      transfer_done_q <= 1'b0;
    end else begin
      command_done_q  <= sclk_rise && (bit_count_q == 6'd7);
      transfer_done_q <= sclk_rise && (bit_count_q == 6'd39);
      if (sclk_rise && (bit_count_q != 6'd40)) begin
        bit_count_q <= bit_count_q + 1'b1;
        shift_q     <= {shift_q[38:0], spi_mosi_s};
      end
    end
  end

  // The read value is taken one core cycle after the eighth rising edge,
  // well before the falling edge that puts bit 31 out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shift_q <= '0;
      miso_q       <= 1'b0;
    end else if (!selected) begin
      miso_q       <= 1'b0;
    end else if (command_done_q) begin
      read_shift_q <= shift_q[7] ? 32'h0 : read_value;
    end else if (sclk_fall && (bit_count_q >= 6'd8)) begin
      miso_q       <= read_shift_q[31];
      read_shift_q <= {read_shift_q[30:0], 1'b0};
    end
  end

  assign spi_miso = miso_q;

  // ACCESS STROBES
  logic       read_strobe;
  logic       write_strobe;
  logic [6:0] read_address;
  logic [6:0] write_address;
  logic [31:0] write_data;

  assign read_address = shift_q[6:0];
  assign read_strobe = command_done_q && !shift_q[7];
  assign write_address = shift_q[38:32];
  assign write_data = shift_q[31:0];
  assign write_strobe = transfer_done_q && shift_q[39];

  logic [5:1] global_write;
  logic [3:0] circuit_write [4];

  for (genvar a = 1; a < 6; a++) begin : g_global_write
    assign global_write[a] = write_strobe && (write_address == 7'(a));
  end

  for (genvar n = 0; n < 4; n++) begin : g_circuit_decode
    for (genvar r = 0; r < 4; r++) begin : g_reg
      assign circuit_write[n][r] = write_strobe && (write_address == 7'(16 * n + 16 + r));
    end
  end

  // GLOBAL REGISTERS
  logic [3:0] circuit_reset_q;
  logic       utp_reset_q;
  logic       trib_reset_q;
  logic [4:0] phy_base_q;
  logic [5:0] irq_status_q;
  logic [5:0] irq_enable_q;
  logic [5:0] irq_event;
  logic       irq_n_q;
  logic       bist_start_q;
  logic [3:0] bist_macro_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      utp_reset_q     <= 1'b0;
      trib_reset_q    <= 1'b0;
      circuit_reset_q <= 4'hF;
    end else if (global_write[1]) begin
      utp_reset_q     <= write_data[0];
      trib_reset_q    <= write_data[1];
      circuit_reset_q <= write_data[7:4];
    end
  end

  // bases above 27 would put a circuit on the null address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_base_q <= '0;
    end else if (global_write[2] && (write_data[4:0] <= 5'd27)) begin
      phy_base_q <= write_data[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else if (global_write[4]) begin
      irq_enable_q <= write_data[5:0];
    end
  end

  // a new event wins over a write of 1 to clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else if (global_write[3]) begin
      irq_status_q <= (irq_status_q & ~write_data[5:0]) | irq_event;
    end else begin
      irq_status_q <= irq_status_q | irq_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_n_q <= 1'b1;
    end else begin
      irq_n_q <= !(|(irq_status_q & irq_enable_q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      bist_macro_q <= '0;
    end else begin
      bist_start_q <= global_write[5] && write_data[0];
      if (global_write[5]) begin
        bist_macro_q <= write_data[7:4];
      end
    end
  end

  assign utp_reset = utp_reset_q;
  assign trib_reset = trib_reset_q;
  assign circuit_reset = circuit_reset_q;
  assign phy_base = phy_base_q;
  assign irq_n = irq_n_q;
  assign bist_start = bist_start_q;
  assign bist_macro = bist_macro_q;

  // UTOPIA COUNTERS
  logic [15:0] utp_count [4];
  logic [3:0]  utp_event;
  logic [1:0]  utp_clear;

  assign utp_event = {utp_aborted_inc, utp_refused_inc, utp_runt_inc, utp_parity_inc};
  assign utp_clear[0] = read_strobe && (read_address == 7'h07);
  assign utp_clear[1] = read_strobe && (read_address == 7'h08);

  for (genvar k = 0; k < 4; k++) begin : g_utp_count
    spi_counter u_count (
      .clk    (clk),
      .rst_n  (rst_n),
      .amount (utp_event[k]),
      .clear  (utp_clear[k/2]),
      .count  (utp_count[k])
    );
  end

  // CIRCUIT REGISTERS AND COUNTERS
  // Counter k of a circuit sits in register 0x16 + k/2, low half for even k.
  logic [15:0] count [4][15];
  logic [7:0]  count_amount [4][15];
  logic [31:0] circuit_value [4];
  logic [3:0]  circuit_event;

  for (genvar n = 0; n < 4; n++) begin : g_circuit
    logic        e3_q;
    logic [3:0]  kp_shift_q;
    logic [3:0]  ki_shift_q;
    logic [31:0] tx_header_q;
    logic [31:0] rx_header_q;
    logic [14:0] fill_target_q;
    logic [7:0]  count_clear;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        e3_q       <= 1'b0;
        kp_shift_q <= 4'h2;
        ki_shift_q <= 4'hF;
      end else if (circuit_write[n][0]) begin
        e3_q       <= write_data[0];
        kp_shift_q <= write_data[11:8];
        ki_shift_q <= write_data[19:16];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_header_q <= '0;
      end else if (circuit_write[n][1]) begin
        tx_header_q <= write_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_header_q <= '0;
      end else if (circuit_write[n][2]) begin
        rx_header_q <= write_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_target_q <= 15'h2000;
      end else if (circuit_write[n][3]) begin
        fill_target_q <= write_data[14:0];
      end
    end

    assign cfg_e3[n] = e3_q;
    assign cfg_kp_shift[n*4 +: 4] = kp_shift_q;
    assign cfg_ki_shift[n*4 +: 4] = ki_shift_q;
    assign tx_header[n*32 +: 32] = tx_header_q;
    assign rx_header[n*32 +: 32] = rx_header_q;
    assign fill_target[n*15 +: 15] = fill_target_q;

    // counter events
    assign count_amount[n][0]  = {7'd0, cells_sent_inc[n]};
    assign count_amount[n][1]  = {7'd0, cells_overtaken_inc[n]};
    assign count_amount[n][2]  = {7'd0, cells_received_inc[n]};
    assign count_amount[n][3]  = cells_lost_add[n*8 +: 8];
    assign count_amount[n][4]  = {7'd0, cells_misinserted_inc[n]};
    assign count_amount[n][5]  = {7'd0, hunt_discarded_inc[n]};
    assign count_amount[n][6]  = {7'd0, sn_corrected_inc[n]};
    assign count_amount[n][7]  = {7'd0, sn_discarded_inc[n]};
    assign count_amount[n][8]  = {7'd0, header_mismatch_inc[n]};
    assign count_amount[n][9]  = {7'd0, job_done[n]};
    assign count_amount[n][10] = {7'd0, rows_corrected_inc[n]};
    assign count_amount[n][11] = {7'd0, rows_failed_inc[n]};
    assign count_amount[n][12] = {7'd0, overflow_inc[n]};
    assign count_amount[n][13] = {7'd0, underrun_inc[n]};
    assign count_amount[n][14] = {7'd0, add_dropped_inc[n]};

    for (genvar r = 0; r < 8; r++) begin : g_clear
      assign count_clear[r] = read_strobe && (read_address == 7'(16 * n + 16 + 6 + r));
    end

    // The events come from across the core (circuits 0 and 3 and the
    // tributary port lie beside the outer macro rows), so they are registered
    // here before they reach the counters. A counter then moves one cycle
    // after its event; the interrupt status, two registers from the event,
    // still rises no earlier than the count.
    logic [7:0] count_amount_q [15];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 15; k++) begin
          count_amount_q[k] <= '0;
        end
      end else begin
        for (int k = 0; k < 15; k++) begin
          count_amount_q[k] <= count_amount[n][k];
        end
      end
    end

    for (genvar k = 0; k < 15; k++) begin : g_count
      localparam int AMOUNT_WIDTH = (k == 3) ? 8 : 1;

      spi_counter #(.AMOUNT_WIDTH(AMOUNT_WIDTH)) u_count (
        .clk    (clk),
        .rst_n  (rst_n),
        .amount (count_amount_q[k][AMOUNT_WIDTH-1:0]),
        .clear  (count_clear[k/2]),
        .count  (count[n][k])
      );
    end

    assign circuit_event[n] = cells_overtaken_inc[n]
                            || (cells_lost_add[n*8 +: 8] != 8'd0)
                            || cells_misinserted_inc[n]
                            || sn_discarded_inc[n]
                            || header_mismatch_inc[n]
                            || rows_failed_inc[n]
                            || overflow_inc[n]
                            || underrun_inc[n]
                            || add_dropped_inc[n];

    // read values
    always_comb begin
      case (read_address[3:0])
        4'h0:    circuit_value[n] = {12'd0, ki_shift_q, 4'd0, kp_shift_q, 7'd0, e3_q};
        4'h1:    circuit_value[n] = tx_header_q;
        4'h2:    circuit_value[n] = rx_header_q;
        4'h3:    circuit_value[n] = {17'd0, fill_target_q};
        4'h4:    circuit_value[n] = rate_word[n*32 +: 32];
        4'h5:    circuit_value[n] = {1'b0, fill[n*15 +: 15], 14'd0, playing[n], rx_sync[n]};
        4'h6:    circuit_value[n] = {count[n][1], count[n][0]};
        4'h7:    circuit_value[n] = {count[n][3], count[n][2]};
        4'h8:    circuit_value[n] = {count[n][5], count[n][4]};
        4'h9:    circuit_value[n] = {count[n][7], count[n][6]};
        4'hA:    circuit_value[n] = {count[n][9], count[n][8]};
        4'hB:    circuit_value[n] = {count[n][11], count[n][10]};
        4'hC:    circuit_value[n] = {count[n][13], count[n][12]};
        4'hD:    circuit_value[n] = {16'd0, count[n][14]};
        default: circuit_value[n] = '0;
      endcase
    end
  end

  assign irq_event = {utp_event != 4'd0, bist_done_pulse, circuit_event};

  // READ MULTIPLEXER
  logic [31:0] global_value;

  always_comb begin
    case (read_address[3:0])
      4'h0:    global_value = CHIP_ID;
      4'h1:    global_value = {24'd0, circuit_reset_q, 2'd0, trib_reset_q, utp_reset_q};
      4'h2:    global_value = {27'd0, phy_base_q};
      4'h3:    global_value = {26'd0, irq_status_q};
      4'h4:    global_value = {26'd0, irq_enable_q};
      4'h6:    global_value = {24'd0, bist_last_macro, bist_refused, bist_fail, bist_done, bist_busy};
      4'h7:    global_value = {utp_count[1], utp_count[0]};
      4'h8:    global_value = {utp_count[3], utp_count[2]};
      4'h9:    global_value = 32'(DEC_WIDTH);
      default: global_value = '0;
    endcase
  end

  always_comb begin
    case (read_address[6:4])
      3'd0:    read_value = global_value;
      3'd1:    read_value = circuit_value[0];
      3'd2:    read_value = circuit_value[1];
      3'd3:    read_value = circuit_value[2];
      3'd4:    read_value = circuit_value[3];
      default: read_value = '0;
    endcase
  end

endmodule
