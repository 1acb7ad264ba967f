// Cell reassembly for the four receive circuits: header checks, sequence count and column writes.
module reasm_engine (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      circuit_active,

  input  logic            cell_valid,
  output logic            cell_idle,                // no cell taken from a slot
  input  logic [1:0]      cell_circuit,
  output logic [4:0]      cell_word_addr,
  input  logic [15:0]     cell_word,
  output logic            cell_done,

  input  logic [4*32-1:0] rx_header,

  output logic [3:0]      open_req,
  input  logic [3:0]      open_ok,
  input  logic [4*7-1:0]  base_row,
  output logic [3:0]      close_req,
  output logic [7:0]      close_erase_count,
  output logic [4*7-1:0]  close_erase_pos,
  output logic [3:0]      column_step,
  output logic [7:0]      column_count,

  output logic [3:0]      wr_a_valid,
  input  logic [3:0]      wr_a_ready,
  output logic [9:0]      wr_a_addr,
  output logic [63:0]     wr_a_wdata,
  output logic [7:0]      wr_a_lanes,
  output logic [3:0]      wr_b_valid,
  input  logic [3:0]      wr_b_ready,
  output logic [9:0]      wr_b_addr,
  output logic [63:0]     wr_b_wdata,
  output logic [7:0]      wr_b_lanes,

  output logic [3:0]      cells_received_inc,
  output logic [4*8-1:0]  cells_lost_add,
  output logic [3:0]      cells_misinserted_inc,
  output logic [3:0]      hunt_discarded_inc,
  output logic [3:0]      sn_corrected_inc,
  output logic [3:0]      sn_discarded_inc,
  output logic [3:0]      header_mismatch_inc,
  output logic [3:0]      overflow_inc,
  output logic [3:0]      rx_sync
);

  typedef enum logic [3:0] {
    IDLE,
    HEADER_HIGH,
    HEADER_LOW,
    CHECK,
    DECIDE,
    PLACE,
    OPEN,
    STREAM,
    CLOSE,
    FINISH,
    RELEASE
  } state_t;

  state_t state;

  // PER-CIRCUIT STATE

  logic [3:0]      circuit_sync;
  logic [3:0]      circuit_detect;           // SAR header check in detection mode
  logic [3:0]      circuit_misinserted;      // last placed cell was misinserted
  logic [6:0]      circuit_expected [4];
  logic [7:0]      circuit_erase_count [4];
  logic [4*7-1:0]  circuit_erase_pos [4];

  // WORKING COPY OF THE CURRENT CIRCUIT

  logic [1:0]      current;
  logic [3:0]      current_onehot;
  logic            work_sync;
  logic            work_detect;
  logic            work_misinserted;
  logic [6:0]      work_expected;
  logic [7:0]      work_erase_count;
  logic [4*7-1:0]  work_erase_pos;

  // CELL PIPELINE

  logic [4:0]      word_addr;
  logic [15:0]     slot_word;                // word of the address issued a cycle earlier
  logic [4:0]      slot_addr;
  logic [4:0]      wanted_addr;              // next payload word not yet buffered
  logic [15:0]     word_q;
  logic            word_valid;
  logic [15:0]     spare_word;
  logic            spare_valid;
  logic            word_first;               // word 3: SAR header and payload octet 0
  logic            header_high_match;
  logic [11:0]     header_low;               // RX_HEADER bits 15:4, taken with the high match
  logic            header_match;
  logic            sar_csi;
  logic [2:0]      sar_count;
  logic [7:0]      erase_left;
  logic            write_pending;
  logic            go_hunt;
  logic            opened;
  logic            close_after_write;
  logic [6:0]      column;
  logic [6:0]      next_row;
  logic            bank_a_valid;
  logic [5:0]      bank_a_half;
  logic [7:0]      bank_a_octet;
  logic            bank_b_valid;
  logic [5:0]      bank_b_half;
  logic [7:0]      bank_b_octet;

  logic            current_active;
  logic [27:0]     current_header;        // GFC, VPI and VCI

  assign current_active = circuit_active[current];
  assign current_header = rx_header[32*current+4 +: 28];

  // SLOT WORD

  // The slot word is registered with no logic in front, so the register can
  // be placed at the slot multiplexer, a long wire away from this engine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_word <= 16'd0;
      slot_addr <= 5'd0;
    end else begin
      slot_word <= cell_word;
      slot_addr <= word_addr;
    end
  end

  // SAR HEADER CHECK

  logic [7:0] sar_octet;
  logic [2:0] syndrome;
  logic       parity_error;
  logic [3:0] sar_flip;
  logic [3:0] sar_fixed;                   // CSI and SC after correction
  logic       sar_valid;
  logic       sar_corrected;

  assign sar_octet = slot_word[15:8];
  assign syndrome[0] = sar_octet[1] ^ sar_octet[4] ^ sar_octet[6] ^ sar_octet[7];
  assign syndrome[1] = sar_octet[2] ^ sar_octet[4] ^ sar_octet[5] ^ sar_octet[6];
  assign syndrome[2] = sar_octet[3] ^ sar_octet[5] ^ sar_octet[6] ^ sar_octet[7];
  assign parity_error = ^sar_octet;

  // A single-bit error leaves the syndrome of x^(b-1) for octet bit b. Only
  // CSI and SC are corrected, because the CRC and parity bits are not used.
  always_comb begin
    case (syndrome)
      3'b011:  sar_flip = 4'b0001;
      3'b110:  sar_flip = 4'b0010;
      3'b111:  sar_flip = 4'b0100;
      3'b101:  sar_flip = 4'b1000;
      default: sar_flip = 4'b0000;
    endcase
  end

  assign sar_corrected = parity_error && !work_detect;
  assign sar_valid = (syndrome == 3'b000 && !parity_error) || sar_corrected;
  assign sar_fixed = sar_corrected ? (sar_octet[7:4] ^ sar_flip) : sar_octet[7:4];

  // SEQUENCE COUNT

  logic       mark;
  logic [2:0] distance;
  logic       expected_zero;
  logic [7:0] erase_to_end;
  logic       in_step;

  assign mark = sar_csi && sar_count == 3'd0;
  assign distance = sar_count - work_expected[2:0];
  assign expected_zero = work_expected == 7'd0;
  assign erase_to_end = expected_zero ? 8'd0 : 8'd128 - {1'b0, work_expected};
  assign in_step = (distance == 3'd0 && !expected_zero) || (distance != 3'd0 && distance <= 3'd3);

  // ERASURE STEP

  logic [7:0]     span;
  logic [7:0]     segment;
  logic           segment_ends;
  logic [7:0]     list_count;
  logic [4*7-1:0] list_pos;

  assign span = 8'd128 - {1'b0, work_expected};
  assign segment_ends = erase_left >= span;
  assign segment = segment_ends ? span : erase_left;
  assign list_count = work_erase_count + segment;

  // The first four erased columns of a matrix are kept for the decoder.
  always_comb begin
    list_pos = work_erase_pos;
    for (int slot = 0; slot < 4; slot++) begin
      if (work_erase_count <= 8'(slot) && 8'(slot) < list_count) begin
        list_pos[7*slot +: 7] = work_expected + 7'(slot) - work_erase_count[6:0];
      end
    end
  end

  // COLUMN WRITES

  logic       current_a_ready;
  logic       current_b_ready;
  logic       bank_a_free;
  logic       bank_b_free;
  logic       banks_free;
  logic       word_move;
  logic [6:0] row_after;

  assign current_a_ready = wr_a_ready[current];
  assign current_b_ready = wr_b_ready[current];
  assign bank_a_free = !bank_a_valid || current_a_ready;
  assign bank_b_free = !bank_b_valid || current_b_ready;
  assign banks_free = bank_a_free && bank_b_free;
  assign word_move = state == STREAM && word_valid && banks_free;
  assign row_after = next_row + 7'd1;

  // PAYLOAD WORD FETCH

  logic       accept;
  logic [4:0] wanted_after;
  logic [4:0] fetch_stay;
  logic [4:0] fetch_step;

  // The address runs ahead of the buffered words. A slot word that finds the
  // head and spare full is dropped and read again, which the held slot allows.
  assign accept = slot_addr == wanted_addr && wanted_addr != 5'd27 && (!spare_valid || word_move);
  assign wanted_after = wanted_addr + 5'd1;
  assign fetch_stay = (word_addr == wanted_addr && wanted_addr != 5'd27) ? wanted_after : wanted_addr;
  assign fetch_step = (word_addr == wanted_after && wanted_after != 5'd27) ? wanted_after + 5'd1 : wanted_after;

  // CONTROL

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      current <= 2'd0;
      current_onehot <= 4'd0;
      work_sync <= 1'b0;
      work_detect <= 1'b0;
      work_misinserted <= 1'b0;
      work_expected <= 7'd0;
      work_erase_count <= 8'd0;
      work_erase_pos <= '0;
      word_addr <= 5'd0;
      wanted_addr <= 5'd0;
      word_q <= 16'd0;
      word_valid <= 1'b0;
      spare_word <= 16'd0;
      spare_valid <= 1'b0;
      word_first <= 1'b0;
      header_high_match <= 1'b0;
      header_low <= 12'd0;
      header_match <= 1'b0;
      sar_csi <= 1'b0;
      sar_count <= 3'd0;
      erase_left <= 8'd0;
      write_pending <= 1'b0;
      go_hunt <= 1'b0;
      opened <= 1'b0;
      close_after_write <= 1'b0;
      column <= 7'd0;
      next_row <= 7'd0;
      bank_a_valid <= 1'b0;
      bank_a_half <= 6'd0;
      bank_a_octet <= 8'd0;
      bank_b_valid <= 1'b0;
      bank_b_half <= 6'd0;
      bank_b_octet <= 8'd0;
      close_req <= 4'd0;
      close_erase_count <= 8'd0;
      close_erase_pos <= '0;
      column_step <= 4'd0;
      column_count <= 8'd0;
      cells_received_inc <= 4'd0;
      cells_misinserted_inc <= 4'd0;
      hunt_discarded_inc <= 4'd0;
      sn_corrected_inc <= 4'd0;
      sn_discarded_inc <= 4'd0;
      header_mismatch_inc <= 4'd0;
      overflow_inc <= 4'd0;
    end else begin
      close_req <= 4'd0;
      column_step <= 4'd0;
      cells_received_inc <= 4'd0;
      cells_misinserted_inc <= 4'd0;
      hunt_discarded_inc <= 4'd0;
      sn_corrected_inc <= 4'd0;
      sn_discarded_inc <= 4'd0;
      header_mismatch_inc <= 4'd0;
      overflow_inc <= 4'd0;

      case (state)
        IDLE: begin
          if (cell_valid) begin
            current <= cell_circuit;
            current_onehot <= 4'b0001 << cell_circuit;
            word_addr <= 5'd1;
            state <= HEADER_HIGH;
          end
        end

        HEADER_HIGH: begin
          work_sync <= circuit_sync[current];
          work_detect <= circuit_detect[current];
          work_misinserted <= circuit_misinserted[current];
          work_expected <= circuit_expected[current];
          work_erase_count <= circuit_erase_count[current];
          work_erase_pos <= circuit_erase_pos[current];
          header_high_match <= slot_word == current_header[27:12];
          header_low <= current_header[11:0];
          word_addr <= 5'd3;
          state <= HEADER_LOW;
        end

        HEADER_LOW: begin
          header_match <= header_high_match && slot_word[15:4] == header_low;
          word_addr <= 5'd4;
          state <= CHECK;
        end

        CHECK: begin
          word_q <= slot_word;
          if (!header_match) begin
            header_mismatch_inc <= current_onehot;
            state <= FINISH;
          end else begin
            work_detect <= !(syndrome == 3'b000 && !parity_error);
            sn_corrected_inc <= sar_corrected ? current_onehot : 4'd0;
            sn_discarded_inc <= sar_valid ? 4'd0 : current_onehot;
            sar_csi <= sar_fixed[3];
            sar_count <= sar_fixed[2:0];
            state <= sar_valid ? DECIDE : FINISH;
          end
        end

        DECIDE: begin
          erase_left <= 8'd0;
          write_pending <= 1'b0;
          go_hunt <= 1'b0;
          opened <= 1'b0;
          close_after_write <= 1'b0;
          state <= PLACE;
          if (!work_sync) begin
            if (mark) begin
              work_sync <= 1'b1;
              write_pending <= 1'b1;
            end else begin
              hunt_discarded_inc <= current_onehot;
              state <= FINISH;
            end
          end else if (mark) begin
            work_misinserted <= 1'b0;
            erase_left <= erase_to_end;
            write_pending <= 1'b1;
          end else if (in_step) begin
            work_misinserted <= 1'b0;
            erase_left <= {5'd0, distance};
            write_pending <= 1'b1;
          end else begin
            cells_misinserted_inc <= current_onehot;
            if (work_misinserted) begin
              erase_left <= erase_to_end;
              go_hunt <= 1'b1;
            end else begin
              work_misinserted <= 1'b1;
              state <= FINISH;
            end
          end
        end

        PLACE: begin
          if (erase_left == 8'd0 && !write_pending) begin
            if (go_hunt) begin
              work_sync <= 1'b0;
              work_misinserted <= 1'b0;
              work_expected <= 7'd0;
            end
            state <= FINISH;
          end else if (expected_zero && !opened) begin
            state <= OPEN;
          end else if (erase_left != 8'd0) begin
            work_expected <= work_expected + segment[6:0];
            erase_left <= erase_left - segment;
            column_step <= current_onehot;
            column_count <= segment;
            if (segment_ends) begin
              close_req <= current_onehot;
              close_erase_count <= list_count;
              close_erase_pos <= list_pos;
              work_erase_count <= 8'd0;
              work_erase_pos <= '0;
              opened <= 1'b0;
            end else begin
              work_erase_count <= list_count;
              work_erase_pos <= list_pos;
            end
          end else begin
            column <= work_expected;
            work_expected <= work_expected + 7'd1;
            close_after_write <= work_expected == 7'd127;
            write_pending <= 1'b0;
            column_step <= current_onehot;
            column_count <= 8'd1;
            next_row <= base_row[7*current +: 7];
            word_valid <= 1'b1;
            word_first <= 1'b1;
            wanted_addr <= 5'd4;
            word_addr <= 5'd5;
            state <= STREAM;
          end
        end

        // A matrix that finds fewer than 47 free ring rows is refused, and
        // the circuit hunts for the next mark.
        OPEN: begin
          if (open_ok[current]) begin
            opened <= 1'b1;
            state <= PLACE;
          end else begin
            overflow_inc <= current_onehot;
            work_sync <= 1'b0;
            work_misinserted <= 1'b0;
            work_expected <= 7'd0;
            state <= FINISH;
          end
        end

        STREAM: begin
          if (word_move) begin
            word_first <= 1'b0;
            if (word_first) begin
              next_row <= row_after;
              bank_a_valid <= !next_row[0];
              bank_b_valid <= next_row[0];
              bank_a_half <= next_row[6:1];
              bank_b_half <= next_row[6:1];
              bank_a_octet <= word_q[7:0];
              bank_b_octet <= word_q[7:0];
            end else begin
              next_row <= next_row + 7'd2;
              bank_a_valid <= 1'b1;
              bank_b_valid <= 1'b1;
              if (!next_row[0]) begin
                bank_a_half <= next_row[6:1];
                bank_a_octet <= word_q[15:8];
                bank_b_half <= next_row[6:1];
                bank_b_octet <= word_q[7:0];
              end else begin
                bank_b_half <= next_row[6:1];
                bank_b_octet <= word_q[15:8];
                bank_a_half <= row_after[6:1];
                bank_a_octet <= word_q[7:0];
              end
            end
          end else begin
            bank_a_valid <= bank_a_valid && !current_a_ready;
            bank_b_valid <= bank_b_valid && !current_b_ready;
            // A cell counts once all its octets are written, since a reset of
            // its circuit may still drop it.
            if (!word_valid && wanted_addr == 5'd27 && banks_free) begin
              cells_received_inc <= current_onehot;
              state <= close_after_write ? CLOSE : FINISH;
            end
          end

          // head, spare and the slot word in flight
          if (word_move || !word_valid) begin
            word_q <= spare_valid ? spare_word : slot_word;
            word_valid <= spare_valid || accept;
            spare_word <= slot_word;
            spare_valid <= spare_valid && accept;
          end else if (!spare_valid) begin
            spare_word <= slot_word;
            spare_valid <= accept;
          end
          if (accept) begin
            wanted_addr <= wanted_after;
          end
          word_addr <= accept ? fetch_step : fetch_stay;
        end

        // The last column of a matrix is handed over only once its 47
        // writes are done, so the decoder never reads ahead of them.
        CLOSE: begin
          close_req <= current_onehot;
          close_erase_count <= work_erase_count;
          close_erase_pos <= work_erase_pos;
          work_erase_count <= 8'd0;
          work_erase_pos <= '0;
          state <= FINISH;
        end

        FINISH: begin
          word_addr <= 5'd0;
          state <= RELEASE;
        end

        // The slot flag may take a cycle to fall after cell_done.
        RELEASE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A circuit that goes into reset loses its cell in progress.
      if (state != IDLE && state != FINISH && state != RELEASE && !current_active) begin
        word_valid <= 1'b0;
        spare_valid <= 1'b0;
        bank_a_valid <= 1'b0;
        bank_b_valid <= 1'b0;
        state <= FINISH;
      end
    end
  end

  assign cell_word_addr = word_addr;
  assign cell_done = state == FINISH;
  assign cell_idle = state == IDLE;

  // STATE WRITE-BACK

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      circuit_sync <= 4'd0;
      circuit_detect <= 4'd0;
      circuit_misinserted <= 4'd0;
      for (int n = 0; n < 4; n++) begin
        circuit_expected[n] <= 7'd0;
        circuit_erase_count[n] <= 8'd0;
        circuit_erase_pos[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (!circuit_active[n]) begin
          circuit_sync[n] <= 1'b0;
          circuit_detect[n] <= 1'b0;
          circuit_misinserted[n] <= 1'b0;
          circuit_expected[n] <= 7'd0;
          circuit_erase_count[n] <= 8'd0;
          circuit_erase_pos[n] <= '0;
        end else if (state == FINISH && current_onehot[n]) begin
          circuit_sync[n] <= work_sync;
          circuit_detect[n] <= work_detect;
          circuit_misinserted[n] <= work_misinserted;
          circuit_expected[n] <= work_expected;
          circuit_erase_count[n] <= work_erase_count;
          circuit_erase_pos[n] <= work_erase_pos;
        end
      end
    end
  end

  assign rx_sync = circuit_sync;

  // OUTPUTS

  logic [7:0] lost_amount;
  logic [3:0] lost_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_amount <= 8'd0;
      lost_onehot <= 4'd0;
    end else begin
      lost_onehot <= (state == PLACE && erase_left != 8'd0 && !(expected_zero && !opened)) ? current_onehot : 4'd0;
      lost_amount <= segment;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      cells_lost_add[8*n +: 8] = lost_onehot[n] ? lost_amount : 8'd0;
    end
  end

  assign open_req = state == OPEN ? current_onehot : 4'd0;

  assign wr_a_valid = bank_a_valid ? current_onehot : 4'd0;
  assign wr_a_addr = {bank_a_half, column[6:3]};
  assign wr_a_wdata = {8{bank_a_octet}};
  assign wr_a_lanes = 8'b0000_0001 << column[2:0];
  assign wr_b_valid = bank_b_valid ? current_onehot : 4'd0;
  assign wr_b_addr = {bank_b_half, column[6:3]};
  assign wr_b_wdata = {8{bank_b_octet}};
  assign wr_b_lanes = 8'b0000_0001 << column[2:0];

endmodule
