// UTOPIA transmit interface: two shared cell slots from the ATM layer to reassembly.
module utp_tx_port (
  input  logic        utp_clk,
  input  logic        utp_rst_n,
  input  logic        utp_chip_rst_n,
  input  logic        clk,
  input  logic        core_utp_rst_n,
  input  logic        scan_en,

  // UTOPIA transmit pins
  input  logic [15:0] utp_tx_data,
  input  logic        utp_tx_soc,
  input  logic        utp_tx_prty,
  input  logic        utp_tx_enb_n,
  input  logic [4:0]  utp_tx_addr,
  output logic        utp_tx_clav,
  output logic        utp_tx_clav_oe,

  // cells to reassembly, core clock
  output logic        cell_valid,
  output logic [1:0]  cell_circuit,
  input  logic [4:0]  cell_word_addr,
  output logic [15:0] cell_word,
  input  logic        cell_done,

  // configuration and counters, core clock
  input  logic [4:0]  phy_base,
  input  logic [3:0]  circuit_active,
  output logic        utp_parity_inc,
  output logic        utp_runt_inc,
  output logic        utp_refused_inc
);

  localparam int SLOT_BITS = 416;      // every word but word 2

  // UTOPIA HALF

  logic [SLOT_BITS-1:0] slot_data [2];     // held for the core half while full
  logic [1:0]  slot_circuit_q [2];
  logic [1:0]  full_toggle_q;
  logic [1:0]  return_sync;
  logic        write_slot_q;
  logic [3:0]  active_sync;
  logic        receiving_q;
  logic [1:0]  receive_phy_q;
  logic [4:0]  word_count_q;
  logic        parity_bad_q;
  logic        parity_toggle_q;
  logic        runt_toggle_q;
  logic        refused_toggle_q;

  // Kept out of the UTOPIA reset, so that Clav and the start of a cell are
  // right from the first cycle after it.
  ces_sync #(.WIDTH(4), .STAGES(2)) u_active_sync (
    .clk   (utp_clk),
    .rst_n (utp_chip_rst_n),
    .d     (circuit_active),
    .q     (active_sync)
  );

  // POLL AND SELECTION

  logic [3:0] clav_next;
  logic       select_valid;
  logic [1:0] select_phy;

  utp_phy_select u_phy (
    .utp_clk      (utp_clk),
    .utp_rst_n    (utp_rst_n),
    .base_rst_n   (utp_chip_rst_n),
    .phy_base     (phy_base),
    .utp_addr     (utp_tx_addr),
    .utp_enb_n    (utp_tx_enb_n),
    .clav_next    (clav_next),
    .utp_clav     (utp_tx_clav),
    .utp_clav_oe  (utp_tx_clav_oe),
    .select_valid (select_valid),
    .select_phy   (select_phy)
  );

  // WORD RECEPTION

  logic [1:0] slot_free;
  logic       take;
  logic       word_good;
  logic       start;
  logic       refuse;
  logic       runt;
  logic       continue_cell;
  logic       last_word;
  logic       parity_bad;
  logic       complete;
  logic       shift;

  assign slot_free = ~(full_toggle_q ^ return_sync);
  assign take = !utp_tx_enb_n && select_valid;
  assign word_good = ^{utp_tx_data, utp_tx_prty};
  assign runt = take && utp_tx_soc && receiving_q;
  assign start = take && utp_tx_soc && slot_free[write_slot_q] && active_sync[select_phy];
  assign refuse = take && utp_tx_soc && !start;
  assign continue_cell = take && !utp_tx_soc && receiving_q && select_phy == receive_phy_q;
  assign last_word = word_count_q == 5'd26;
  assign parity_bad = parity_bad_q || !word_good;
  assign complete = continue_cell && last_word && !parity_bad;
  assign shift = start || (continue_cell && word_count_q != 5'd2);

  // NEXT STATE

  logic       receiving_next;
  logic       write_slot_next;
  logic [1:0] full_toggle_next;
  logic       space_next;

  assign receiving_next = start || (receiving_q && !(continue_cell && last_word) && !refuse);
  assign write_slot_next = complete ? !write_slot_q : write_slot_q;

  always_comb begin
    full_toggle_next = full_toggle_q;
    if (complete) begin
      full_toggle_next[write_slot_q] = !full_toggle_q[write_slot_q];
    end
  end

  // Clav answers with the state after this edge. While a cell comes in, the
  // next whole cell needs the other slot.
  assign space_next = receiving_next ? (full_toggle_next[!write_slot_next] == return_sync[!write_slot_next])
                                     : (full_toggle_next[write_slot_next] == return_sync[write_slot_next]);
  assign clav_next = active_sync & {4{space_next}};

  always_ff @(posedge utp_clk or negedge utp_rst_n) begin
    if (!utp_rst_n) begin
      receiving_q <= 1'b0;
      receive_phy_q <= 2'd0;
      word_count_q <= 5'd0;
      parity_bad_q <= 1'b0;
      write_slot_q <= 1'b0;
      full_toggle_q <= 2'b00;
      slot_circuit_q[0] <= 2'd0;
      slot_circuit_q[1] <= 2'd0;
      parity_toggle_q <= 1'b0;
      runt_toggle_q <= 1'b0;
      refused_toggle_q <= 1'b0;
    end else begin
      receiving_q <= receiving_next;
      write_slot_q <= write_slot_next;
      full_toggle_q <= full_toggle_next;

      if (start) begin
        receive_phy_q <= select_phy;
        slot_circuit_q[write_slot_q] <= select_phy;
        word_count_q <= 5'd1;
        parity_bad_q <= !word_good;
      end else if (continue_cell) begin
        word_count_q <= word_count_q + 5'd1;
        parity_bad_q <= parity_bad;
      end

      if (continue_cell && last_word && parity_bad) begin
        parity_toggle_q <= !parity_toggle_q;
      end
      if (runt) begin
        runt_toggle_q <= !runt_toggle_q;
      end
      if (refuse) begin
        refused_toggle_q <= !refused_toggle_q;
      end
    end
  end

  // SLOT STORAGE
  // Each slot is a shift register on its own gated clock. A complete cell
  // shifts exactly 26 words, which pushes out any discarded one.

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] data_q;

    ces_clock_gate u_gate (
      .clk_in      (utp_clk),
      .enable      (shift && write_slot_q == 1'(s)),
      .test_enable (scan_en),
      .clk_out     (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge utp_rst_n) begin
      if (!utp_rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= {data_q[SLOT_BITS-17:0], utp_tx_data};
      end
    end

    assign slot_data[s] = data_q;
  end

  // CORE HALF

  logic [1:0]  full_sync;
  logic [1:0]  return_toggle_q;
  logic        read_slot_q;
  logic [2:0]  event_sync;
  logic [2:0]  event_seen_q;
  logic [2:0]  event_q;

  ces_sync #(.WIDTH(2), .STAGES(2)) u_full_sync (
    .clk   (clk),
    .rst_n (core_utp_rst_n),
    .d     (full_toggle_q),
    .q     (full_sync)
  );

  ces_sync #(.WIDTH(2), .STAGES(2)) u_return_sync (
    .clk   (utp_clk),
    .rst_n (utp_rst_n),
    .d     (return_toggle_q),
    .q     (return_sync)
  );

  ces_sync #(.WIDTH(3), .STAGES(2)) u_event_sync (
    .clk   (clk),
    .rst_n (core_utp_rst_n),
    .d     ({parity_toggle_q, runt_toggle_q, refused_toggle_q}),
    .q     (event_sync)
  );

  // SLOT READ

  logic [4:0]  read_pair;
  logic [15:0] slot_word [2];

  assign cell_valid = full_sync[read_slot_q] != return_toggle_q[read_slot_q];
  assign cell_circuit = slot_circuit_q[read_slot_q];
  assign read_pair = (cell_word_addr < 5'd2) ? cell_word_addr : cell_word_addr - 5'd1;
  assign slot_word[0] = slot_data[0][SLOT_BITS-1-16*read_pair -: 16];
  assign slot_word[1] = slot_data[1][SLOT_BITS-1-16*read_pair -: 16];
  assign cell_word = (cell_word_addr == 5'd2) ? 16'h0000 : slot_word[read_slot_q];

  always_ff @(posedge clk or negedge core_utp_rst_n) begin
    if (!core_utp_rst_n) begin
      return_toggle_q <= 2'b00;
      read_slot_q <= 1'b0;
      event_seen_q <= 3'b000;
      event_q <= 3'b000;
    end else begin
      if (cell_done && cell_valid) begin
        return_toggle_q[read_slot_q] <= !return_toggle_q[read_slot_q];
        read_slot_q <= !read_slot_q;
      end
      event_seen_q <= event_sync;
      event_q <= event_sync ^ event_seen_q;
    end
  end

  assign utp_parity_inc = event_q[2];
  assign utp_runt_inc = event_q[1];
  assign utp_refused_inc = event_q[0];

endmodule
