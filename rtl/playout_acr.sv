// Playout of decoded ring rows to the drop lane, paced by a fill-steered NCO.
module playout_acr (
  input  logic         clk,
  input  logic         rst_n,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic         rd_bank,
  output logic [9:0]   rd_addr,
  input  logic         rd_rvalid,
  input  logic [63:0]  rd_rdata,

  input  logic [7:0]   rows_ready,
  input  logic [6:0]   play_row,
  output logic         row_release,
  input  logic [14:0]  fill_octets,

  output logic         drop_valid,
  input  logic         drop_ready,
  output logic [7:0]   drop_data,

  input  logic         cfg_e3,
  input  logic [3:0]   kp_shift,
  input  logic [3:0]   ki_shift,
  input  logic [14:0]  fill_target,

  output logic [31:0]  rate_word,
  output logic         underrun_inc,
  output logic         playing
);

  localparam logic [31:0] NOMINAL_DS3 = 32'h0DC3_D200;
  localparam logic [31:0] NOMINAL_E3 = 32'h0A93_2414;

  // ROW READS

  logic       read_offset;                   // read row is play_row + 1
  logic [3:0] read_word;
  logic [6:0] read_row;
  logic       read_row_decoded;
  logic [1:0] in_flight;
  logic [1:0] buffered;
  logic       read_issue;

  assign read_row = play_row + {6'd0, read_offset};
  assign read_row_decoded = read_offset ? rows_ready > 8'd1 : rows_ready != 8'd0;
  assign rd_bank = read_row[0];
  assign rd_addr = {read_row[6:1], read_word};
  assign read_issue = rd_valid && rd_ready;

  // TWO-WORD BUFFER

  logic [63:0] entry_data [2];
  logic [1:0]  entry_valid;
  logic [1:0]  entry_last;                   // word 15: four data octets, then parity
  logic        write_slot;
  logic        read_slot;
  logic [3:0]  return_word;
  logic [2:0]  lane;
  logic        head_valid;
  logic        head_last;
  logic        octet_last;
  logic        octet_sent;
  logic        tick;

  assign head_valid = entry_valid[read_slot];
  assign head_last = entry_last[read_slot];
  assign octet_last = lane == 3'd7 || (head_last && lane == 3'd3);
  assign drop_valid = tick && playing && head_valid;
  assign drop_data = entry_data[read_slot][8*lane +: 8];
  assign octet_sent = drop_valid && drop_ready;
  assign buffered = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

  // The request comes from a register, because the memory port's grant
  // decides the cell writes behind it in the same cycle. The cycle after an
  // issue is skipped, since the counts above do not yet show it.
  logic rd_valid_q;

  assign rd_valid = rd_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= read_row_decoded && (in_flight + buffered) < 2'd2 && !read_issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset <= 1'b0;
      read_word <= 4'd0;
      in_flight <= 2'd0;
      return_word <= 4'd0;
      entry_valid <= 2'b00;
      entry_last <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      lane <= 3'd0;
      row_release <= 1'b0;
    end else begin
      if (read_issue) begin
        read_word <= read_word + 4'd1;
      end
      read_offset <= read_offset + (read_issue && read_word == 4'd15) - row_release;
      in_flight <= in_flight + {1'b0, read_issue} - {1'b0, rd_rvalid};

      if (rd_rvalid) begin
        return_word <= return_word + 4'd1;
        entry_valid[write_slot] <= 1'b1;
        entry_last[write_slot] <= return_word == 4'd15;
        write_slot <= !write_slot;
      end

      row_release <= 1'b0;
      if (octet_sent) begin
        lane <= octet_last ? 3'd0 : lane + 3'd1;
        if (octet_last) begin
          entry_valid[read_slot] <= 1'b0;
          read_slot <= !read_slot;
          row_release <= head_last;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_data[0] <= 64'd0;
      entry_data[1] <= 64'd0;
    end else if (rd_rvalid) begin
      entry_data[write_slot] <= rd_rdata;
    end
  end

  // NCO
  // Ticks count only while playing, when rate_word equals the loop word, so
  // the adder takes the loop register and not the output select.

  logic [31:0] phase;
  logic [31:0] loop_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
      tick <= 1'b0;
    end else begin
      {tick, phase} <= {1'b0, phase} + {1'b0, loop_word};
    end
  end

  // PLAY STATE

  logic fill_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_reached <= 1'b0;
      playing <= 1'b0;
      underrun_inc <= 1'b0;
    end else begin
      fill_reached <= fill_octets >= fill_target;
      underrun_inc <= tick && playing && !head_valid;
      if (!playing) begin
        playing <= head_valid && fill_reached;
      end else if (tick && !head_valid) begin
        playing <= 1'b0;
      end
    end
  end

  // LOOP FILTER

  // The update runs once every 1,024 cycles as a short sequence with one
  // shifter and one adder, taking at most 40 cycles.
  typedef enum logic [3:0] {
    LOOP_IDLE,
    LOOP_ERROR,
    LOOP_INTEGRAL,
    LOOP_SATURATE,
    LOOP_SHIFT_P,
    LOOP_ADD_P,
    LOOP_LOAD_I,
    LOOP_SHIFT_I,
    LOOP_ADD_I,
    LOOP_CLAMP
  } loop_state_t;

  loop_state_t        loop_state;
  logic [9:0]         loop_count;
  logic [3:0]         shift_count;
  logic               loop_e3;               // CONFIG fields of this update
  logic [3:0]         loop_ki_shift;
  logic [31:0]        nominal;
  logic [31:0]        rate_high;
  logic [31:0]        rate_low;
  logic [15:0]        error;
  logic signed [31:0] integral;
  logic signed [33:0] operand;
  logic signed [33:0] total;
  logic signed [33:0] total_sum;
  logic signed [33:0] rate_high_wide;
  logic signed [33:0] rate_low_wide;

  assign nominal = cfg_e3 ? NOMINAL_E3 : NOMINAL_DS3;
  assign rate_high = loop_e3 ? NOMINAL_E3 + (NOMINAL_E3 >> 5) : NOMINAL_DS3 + (NOMINAL_DS3 >> 5);
  assign rate_low = loop_e3 ? NOMINAL_E3 - (NOMINAL_E3 >> 5) : NOMINAL_DS3 - (NOMINAL_DS3 >> 5);
  assign rate_high_wide = {2'b00, rate_high};
  assign rate_low_wide = {2'b00, rate_low};
  assign error = {1'b0, fill_octets} - {1'b0, fill_target};
  assign total_sum = total + operand;

  // The loop register is held in reset with the circuit, so the nominal word
  // of the configured mode is selected here while the circuit is not playing.
  assign rate_word = playing ? loop_word : nominal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_state <= LOOP_IDLE;
      loop_count <= 10'd0;
      shift_count <= 4'd0;
      loop_e3 <= 1'b0;
      loop_ki_shift <= 4'd0;
      integral <= 32'sd0;
      operand <= 34'sd0;
      total <= 34'sd0;
      loop_word <= NOMINAL_DS3;
    end else begin
      loop_count <= loop_count + 10'd1;
      if (!playing) begin
        loop_state <= LOOP_IDLE;
        integral <= 32'sd0;
        loop_word <= nominal;
      end else begin
        case (loop_state)
          LOOP_IDLE: begin
            if (loop_count == 10'd1023) begin
              loop_state <= LOOP_ERROR;
            end
          end

          LOOP_ERROR: begin
            operand <= {{18{error[15]}}, error};
            total <= {{2{integral[31]}}, integral};
            loop_state <= LOOP_INTEGRAL;
          end

          LOOP_INTEGRAL: begin
            total <= total_sum;
            loop_state <= LOOP_SATURATE;
          end

          // The integral saturates at the limits of 32 bits. CONFIG is read
          // here alone, so that a write during the update cannot mix its
          // fields.
          LOOP_SATURATE: begin
            if (total[32] != total[31]) begin
              integral <= total[33] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
            end else begin
              integral <= total[31:0];
            end
            shift_count <= kp_shift;
            loop_ki_shift <= ki_shift;
            loop_e3 <= cfg_e3;
            total <= {2'b00, nominal};
            loop_state <= LOOP_SHIFT_P;
          end

          LOOP_SHIFT_P: begin
            if (shift_count == 4'd0) begin
              loop_state <= LOOP_ADD_P;
            end else begin
              operand <= operand <<< 1;
              shift_count <= shift_count - 4'd1;
            end
          end

          LOOP_ADD_P: begin
            total <= total_sum;
            loop_state <= LOOP_LOAD_I;
          end

          LOOP_LOAD_I: begin
            operand <= {{2{integral[31]}}, integral};
            shift_count <= loop_ki_shift;
            loop_state <= LOOP_SHIFT_I;
          end

          LOOP_SHIFT_I: begin
            if (shift_count == 4'd0) begin
              loop_state <= LOOP_ADD_I;
            end else begin
              operand <= operand >>> 1;
              shift_count <= shift_count - 4'd1;
            end
          end

          LOOP_ADD_I: begin
            total <= total_sum;
            loop_state <= LOOP_CLAMP;
          end

          LOOP_CLAMP: begin
            if (total > rate_high_wide) begin
              loop_word <= rate_high;
            end else if (total < rate_low_wide) begin
              loop_word <= rate_low;
            end else begin
              loop_word <= total[31:0];
            end
            loop_state <= LOOP_IDLE;
          end

          default: begin
            loop_state <= LOOP_IDLE;
          end
        endcase
      end
    end
  end

endmodule
