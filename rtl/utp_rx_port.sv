// UTOPIA receive interface: one cell slot per circuit towards the ATM layer.
module utp_rx_port (
  input  logic         utp_clk,
  input  logic         utp_rst_n,
  input  logic         utp_chip_rst_n,
  input  logic         clk,
  input  logic         core_utp_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // UTOPIA receive pins
  input  logic         utp_rx_enb_n,
  input  logic [4:0]   utp_rx_addr,
  output logic [15:0]  utp_rx_data,
  output logic         utp_rx_soc,
  output logic         utp_rx_prty,
  output logic         utp_rx_data_oe,       // utp_rx_data[15:8], soc and prty
  output logic         utp_rx_data_low_oe,   // utp_rx_data[7:0]
  output logic         utp_rx_clav,
  output logic         utp_rx_clav_oe,

  // cells from the segmentation engines, circuit n at bit n or octet n
  input  logic [3:0]   cell_req,
  output logic [3:0]   cell_gnt,
  input  logic [3:0]   cell_octet_valid,
  input  logic [31:0]  cell_octet_data,
  output logic [3:0]   cell_octet_ready,

  // configuration and counters, core clock
  input  logic [127:0] tx_header,
  input  logic [4:0]   phy_base,
  input  logic [3:0]   circuit_active,
  output logic [3:0]   cells_sent_inc,
  output logic         utp_aborted_inc
);

  localparam int SLOT_BITS = 416;      // four header octets and 48 cell octets

  // CORE HALF
  // Slot n belongs to circuit n.

  logic [SLOT_BITS-1:0] slot_data [4];     // held for the UTOPIA half while full
  logic [3:0]  full_toggle_q;
  logic [3:0]  return_seen_q;
  logic [3:0]  return_sync;
  logic        fill_active_q;
  logic [1:0]  fill_circuit_q;
  logic [5:0]  fill_count_q;
  logic [1:0]  last_grant_q;
  logic [31:0] fill_header_q;              // TX_HEADER taken at the grant
  logic [3:0]  gnt_q;
  logic [3:0]  sent_q;
  logic        aborted_q;

  // returned slot status, held by the UTOPIA half
  logic [3:0]  return_toggle_q;
  logic [3:0]  return_aborted_q;

  ces_sync #(.WIDTH(4), .STAGES(2)) u_return_sync (
    .clk   (clk),
    .rst_n (core_utp_rst_n),
    .d     (return_toggle_q),
    .q     (return_sync)
  );

  // ROUND-ROBIN GRANT
  // A circuit is served only while its own slot is empty, so a PHY that the
  // ATM layer leaves alone holds back no other circuit.

  logic [3:0] slot_held;
  logic [3:0] eligible;
  logic       grant;
  logic [1:0] grant_circuit;

  assign slot_held = full_toggle_q ^ return_seen_q;
  assign eligible = cell_req & circuit_active & ~slot_held;

  always_comb begin
    grant_circuit = last_grant_q;
    grant = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!grant && eligible[2'(last_grant_q + step)]) begin
        grant = 1'b1;
        grant_circuit = 2'(last_grant_q + step);
      end
    end
    if (fill_active_q) begin
      grant = 1'b0;
    end
  end

  // FILL

  logic       fill_header;
  logic       fill_shift;
  logic       fill_last;
  logic       fill_lost;
  logic [1:0] header_index;
  logic [7:0] header_octet;
  logic [7:0] fill_octet;

  assign fill_header = fill_count_q[5:2] == 4'd0;
  assign header_index = ~fill_count_q[1:0];
  assign header_octet = fill_header_q[8*header_index +: 8];
  assign fill_octet = fill_header ? header_octet : cell_octet_data[8*fill_circuit_q +: 8];
  assign fill_lost = !circuit_active[fill_circuit_q];
  assign fill_shift = fill_active_q && !fill_lost && (fill_header || cell_octet_valid[fill_circuit_q]);
  assign fill_last = fill_shift && fill_count_q == 6'd51;

  // A circuit offers octets only while its fill is active, except when a
  // UTOPIA reset has cut the fill off in mid-cell. The rest of that cell is
  // then taken and dropped, so the transmit engine is not left waiting.
  always_comb begin
    cell_octet_ready = 4'b1111;
    cell_octet_ready[fill_circuit_q] = !fill_active_q || !fill_header;
  end

  assign cell_gnt = gnt_q;
  assign cells_sent_inc = sent_q;
  assign utp_aborted_inc = aborted_q;

  // A circuit reset ends the fill at once. The slot is then free again,
  // since its full toggle never moved. The header is taken whole at the
  // grant, because a TX_HEADER write between its octets would tear it.
  always_ff @(posedge clk or negedge core_utp_rst_n) begin
    if (!core_utp_rst_n) begin
      fill_active_q <= 1'b0;
      fill_circuit_q <= 2'd0;
      fill_count_q <= 6'd0;
      fill_header_q <= 32'd0;
      last_grant_q <= 2'd3;
      gnt_q <= 4'b0000;
      full_toggle_q <= 4'b0000;
    end else begin
      gnt_q <= 4'b0000;
      if (grant) begin
        gnt_q[grant_circuit] <= 1'b1;
        last_grant_q <= grant_circuit;
        fill_active_q <= 1'b1;
        fill_circuit_q <= grant_circuit;
        fill_count_q <= 6'd0;
        fill_header_q <= tx_header[32*grant_circuit +: 32];
      end

      if (fill_shift) begin
        fill_count_q <= fill_count_q + 6'd1;
      end
      if (fill_last) begin
        fill_active_q <= 1'b0;
        full_toggle_q[fill_circuit_q] <= !full_toggle_q[fill_circuit_q];
      end
      if (fill_active_q && fill_lost) begin
        fill_active_q <= 1'b0;
      end
    end
  end

  // SLOT STORAGE
  // Each slot is a shift register on its own gated clock, so its 416 flops
  // need no enable multiplexers.

  for (genvar n = 0; n < 4; n++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] data_q;

    ces_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (fill_shift && fill_circuit_q == 2'(n)),
      .test_enable (scan_en),
      .clk_out     (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge core_utp_rst_n) begin
      if (!core_utp_rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= {data_q[SLOT_BITS-9:0], fill_octet};
      end
    end

    assign slot_data[n] = data_q;
  end

  // RETURNED SLOTS
  // A slot comes back either sent or aborted.

  logic [3:0] returned;

  assign returned = return_sync ^ return_seen_q;

  always_ff @(posedge clk or negedge core_utp_rst_n) begin
    if (!core_utp_rst_n) begin
      return_seen_q <= 4'b0000;
      sent_q <= 4'b0000;
      aborted_q <= 1'b0;
    end else begin
      return_seen_q <= return_sync;
      sent_q <= returned & ~return_aborted_q;
      aborted_q <= (returned & return_aborted_q) != 4'b0000;
    end
  end

  // UTOPIA HALF

  logic [3:0]  full_sync;
  logic [3:0]  clav_next;
  logic        select_valid;
  logic [1:0]  select_phy;
  logic        xfer_active_q;
  logic [1:0]  xfer_slot_q;
  logic [4:0]  xfer_word_q;
  logic [15:0] data_q;
  logic        soc_q;
  logic        prty_q;
  logic        oe_q;

  ces_sync #(.WIDTH(4), .STAGES(2)) u_full_sync (
    .clk   (utp_clk),
    .rst_n (utp_rst_n),
    .d     (full_toggle_q),
    .q     (full_sync)
  );

  utp_phy_select u_phy (
    .utp_clk      (utp_clk),
    .utp_rst_n    (utp_rst_n),
    .base_rst_n   (utp_chip_rst_n),
    .phy_base     (phy_base),
    .utp_addr     (utp_rx_addr),
    .utp_enb_n    (utp_rx_enb_n),
    .clav_next    (clav_next),
    .utp_clav     (utp_rx_clav),
    .utp_clav_oe  (utp_rx_clav_oe),
    .select_valid (select_valid),
    .select_phy   (select_phy)
  );

  // TRANSFER
  // A selection change is seen one edge later, and no word of the old cell
  // leaves at that edge. A full slot is sent even while its circuit is in
  // reset.

  logic [3:0] slot_full;
  logic       abort;
  logic       in_cell;
  logic       start_ready;
  logic       enable;
  logic       start;
  logic       advance;
  logic       finish;
  logic [3:0] release_slot;

  assign slot_full = full_sync ^ return_toggle_q;
  assign abort = xfer_active_q && (!select_valid || select_phy != xfer_slot_q);
  assign in_cell = xfer_active_q && !abort;
  assign start_ready = !in_cell && select_valid && slot_full[select_phy];
  assign enable = !utp_rx_enb_n;
  assign advance = enable && in_cell;
  assign start = enable && start_ready;
  assign finish = advance && xfer_word_q == 5'd26;

  always_comb begin
    release_slot = 4'b0000;
    release_slot[xfer_slot_q] = abort || finish;
  end

  // WORD SELECT
  // The word of a running cell is selected from registers alone, and the
  // first word of a new cell is always the top of the selected slot.

  logic [4:0]  word_pair;
  logic [SLOT_BITS-1:0] xfer_data;
  logic [15:0] next_word;
  logic [15:0] first_word;
  logic        next_parity;
  logic        first_parity;

  assign word_pair = (xfer_word_q < 5'd2) ? xfer_word_q : xfer_word_q - 5'd1;
  assign xfer_data = slot_data[xfer_slot_q];
  assign next_word = (xfer_word_q == 5'd2) ? 16'h0000 : xfer_data[SLOT_BITS-1-16*word_pair -: 16];
  assign next_parity = ~^next_word;
  assign first_word = slot_data[select_phy][SLOT_BITS-1 -: 16];
  assign first_parity = ~^first_word;

  // NEXT STATE

  logic       xfer_active_next;
  logic [1:0] xfer_slot_next;

  assign xfer_active_next = start || (in_cell && !finish);
  assign xfer_slot_next = start ? select_phy : xfer_slot_q;

  // Clav answers with the state after this edge, so a cell that starts now no
  // longer counts as waiting.
  always_comb begin
    clav_next = slot_full & ~release_slot;
    if (xfer_active_next) begin
      clav_next[xfer_slot_next] = 1'b0;
    end
  end

  always_ff @(posedge utp_clk or negedge utp_rst_n) begin
    if (!utp_rst_n) begin
      xfer_active_q <= 1'b0;
      xfer_slot_q <= 2'd0;
      xfer_word_q <= 5'd0;
      return_toggle_q <= 4'b0000;
      return_aborted_q <= 4'b0000;
      data_q <= 16'h0000;
      soc_q <= 1'b0;
      prty_q <= 1'b0;
      oe_q <= 1'b0;
    end else begin
      xfer_active_q <= xfer_active_next;
      xfer_slot_q <= xfer_slot_next;
      return_toggle_q <= return_toggle_q ^ release_slot;

      if (abort) begin
        return_aborted_q[xfer_slot_q] <= 1'b1;
      end else if (finish) begin
        return_aborted_q[xfer_slot_q] <= 1'b0;
      end

      if (start) begin
        xfer_word_q <= 5'd1;
      end else if (advance) begin
        xfer_word_q <= xfer_word_q + 5'd1;
      end

      if (start) begin
        data_q <= first_word;
        soc_q <= 1'b1;
        prty_q <= first_parity;
      end else if (advance) begin
        data_q <= next_word;
        soc_q <= 1'b0;
        prty_q <= next_parity;
      end
      oe_q <= start || advance || xfer_active_next;
    end
  end

  assign utp_rx_data = data_q;
  assign utp_rx_soc = soc_q;
  assign utp_rx_prty = prty_q;
  assign utp_rx_data_oe = oe_q;
  assign utp_rx_data_low_oe = oe_q || test_mode;

endmodule
