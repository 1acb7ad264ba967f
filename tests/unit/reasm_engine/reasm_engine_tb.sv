// Sequence-count, header-check and column-write test of reasm_engine with four rx_matrix_ctrl.
`timescale 1ns/1ps
module reasm_engine_tb;

  localparam int C = 2;                      // circuit under test

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // DUT

  logic [3:0]      circuit_active;
  logic            cell_valid;
  logic            cell_idle;
  logic [1:0]      cell_circuit;
  logic [4:0]      cell_word_addr;
  logic [15:0]     cell_word;
  logic            cell_done;
  logic [4*32-1:0] rx_header;
  logic [3:0]      open_req;
  logic [3:0]      open_ok;
  logic [4*7-1:0]  base_row;
  logic [3:0]      close_req;
  logic [7:0]      close_erase_count;
  logic [4*7-1:0]  close_erase_pos;
  logic [3:0]      column_step;
  logic [7:0]      column_count;
  logic [3:0]      wr_a_valid;
  logic [3:0]      wr_a_ready;
  logic [9:0]      wr_a_addr;
  logic [63:0]     wr_a_wdata;
  logic [7:0]      wr_a_lanes;
  logic [3:0]      wr_b_valid;
  logic [3:0]      wr_b_ready;
  logic [9:0]      wr_b_addr;
  logic [63:0]     wr_b_wdata;
  logic [7:0]      wr_b_lanes;
  logic [3:0]      cells_received_inc;
  logic [4*8-1:0]  cells_lost_add;
  logic [3:0]      cells_misinserted_inc;
  logic [3:0]      hunt_discarded_inc;
  logic [3:0]      sn_corrected_inc;
  logic [3:0]      sn_discarded_inc;
  logic [3:0]      header_mismatch_inc;
  logic [3:0]      overflow_inc;
  logic [3:0]      rx_sync;

  logic [3:0]      job_req;
  logic [4*7-1:0]  job_base_row;
  logic [4*8-1:0]  job_erase_count;
  logic [4*4*7-1:0] job_erase_pos;
  logic [3:0]      job_done;
  logic [4*8-1:0]  rows_ready;
  logic [4*7-1:0]  play_row;
  logic [3:0]      row_release;
  logic [4*15-1:0] fill_octets;

  reasm_engine u_dut (.*);

  for (genvar n = 0; n < 4; n++) begin : gen_ring
    rx_matrix_ctrl u_ring (
      .clk               (clk),
      .rst_n             (rst_n && circuit_active[n]),
      .hold              (1'b0),
      .open_req          (open_req[n]),
      .open_ok           (open_ok[n]),
      .base_row          (base_row[7*n +: 7]),
      .close_req         (close_req[n]),
      .close_erase_count (close_erase_count),
      .close_erase_pos   (close_erase_pos),
      .column_step       (column_step[n]),
      .column_count      (column_count),
      .job_req           (job_req[n]),
      .job_base_row      (job_base_row[7*n +: 7]),
      .job_erase_count   (job_erase_count[8*n +: 8]),
      .job_erase_pos     (job_erase_pos[28*n +: 28]),
      .job_done          (job_done[n]),
      .rows_ready        (rows_ready[8*n +: 8]),
      .play_row          (play_row[7*n +: 7]),
      .row_release       (row_release[n]),
      .fill_octets       (fill_octets[15*n +: 15])
    );
  end

  // TRANSMIT SLOT

  logic [15:0] slot [27];

  assign cell_word = slot[cell_word_addr];

  // RECEIVE MEMORIES AND EVENT COUNTS

  logic [63:0] memory [4][2][1024];
  int          writes [4];
  int          received [4];
  int          lost [4];
  int          misinserted [4];
  int          hunt_discarded [4];
  int          sn_corrected [4];
  int          sn_discarded [4];
  int          header_mismatch [4];
  int          overflows [4];
  int          closes [4];
  int          last_close_count;
  logic [6:0]  last_close_pos [4];
  int          errors = 0;
  int          ready_pattern = 0;

  always_ff @(posedge clk) begin
    ready_pattern <= ready_pattern + 1;
    for (int n = 0; n < 4; n++) begin
      if (wr_a_valid[n] && wr_a_ready[n]) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (wr_a_lanes[lane]) memory[n][0][wr_a_addr][8*lane +: 8] <= wr_a_wdata[8*lane +: 8];
        end
        writes[n] <= writes[n] + 1 + ((wr_b_valid[n] && wr_b_ready[n]) ? 1 : 0);
      end else if (wr_b_valid[n] && wr_b_ready[n]) begin
        writes[n] <= writes[n] + 1;
      end
      if (wr_b_valid[n] && wr_b_ready[n]) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (wr_b_lanes[lane]) memory[n][1][wr_b_addr][8*lane +: 8] <= wr_b_wdata[8*lane +: 8];
        end
      end
      received[n] <= received[n] + int'(cells_received_inc[n]);
      lost[n] <= lost[n] + int'(cells_lost_add[8*n +: 8]);
      misinserted[n] <= misinserted[n] + int'(cells_misinserted_inc[n]);
      hunt_discarded[n] <= hunt_discarded[n] + int'(hunt_discarded_inc[n]);
      sn_corrected[n] <= sn_corrected[n] + int'(sn_corrected_inc[n]);
      sn_discarded[n] <= sn_discarded[n] + int'(sn_discarded_inc[n]);
      header_mismatch[n] <= header_mismatch[n] + int'(header_mismatch_inc[n]);
      overflows[n] <= overflows[n] + int'(overflow_inc[n]);
      if (close_req[n]) begin
        closes[n] <= closes[n] + 1;
        last_close_count <= int'(close_erase_count);
        for (int slot_index = 0; slot_index < 4; slot_index++) begin
          last_close_pos[slot_index] <= close_erase_pos[7*slot_index +: 7];
        end
      end
    end
  end

  // Bank ports stall in a fixed pattern, as playout and the decoder would.
  assign wr_a_ready = (ready_pattern % 7 == 3) ? 4'b0000 : 4'b1111;
  assign wr_b_ready = (ready_pattern % 5 == 1) ? 4'b0000 : 4'b1111;

  // STIMULUS TASKS

  function automatic logic [7:0] sar_octet(input logic csi, input logic [2:0] count);
    logic [6:0] remainder;
    logic [7:0] octet;
    remainder = {csi, count, 3'b000};
    for (int bit_index = 6; bit_index >= 3; bit_index--) begin
      if (remainder[bit_index]) remainder = remainder ^ (7'b1011 << (bit_index - 3));
    end
    octet = {csi, count, remainder[2:0], 1'b0};
    octet[0] = ^octet;
    return octet;
  endfunction

  function automatic logic [7:0] payload(input int number, input int index);
    return 8'((number * 29 + index * 7 + 3) & 255);
  endfunction

  int cell_number = 0;
  logic [7:0] expected [4][128][128];       // ring row, column
  logic       expected_set [4][128][128];

  task automatic send(input int circuit, input logic [7:0] octet, input logic [31:0] header);
    slot[0] = header[31:16];
    slot[1] = header[15:0];
    slot[2] = 16'h0000;
    slot[3] = {octet, payload(cell_number, 0)};
    for (int word = 4; word < 27; word++) begin
      slot[word] = {payload(cell_number, 2 * word - 7), payload(cell_number, 2 * word - 6)};
    end
    cell_circuit = 2'(circuit);
    cell_valid = 1'b1;
    do @(negedge clk); while (!cell_done);
    cell_valid = 1'b0;
    @(negedge clk);
  endtask

  // Records the payload of a cell expected as column `column` of the matrix at `base`.
  task automatic expect_column(input int circuit, input int base, input int column);
    for (int row = 0; row < 47; row++) begin
      expected[circuit][(base + row) % 128][column] = payload(cell_number, row);
      expected_set[circuit][(base + row) % 128][column] = 1'b1;
    end
  endtask

  task automatic deliver(input int circuit, input logic [7:0] octet, input int base, input int column);
    if (column >= 0) expect_column(circuit, base, column);
    send(circuit, octet, 32'h1234_567A);
    cell_number++;
  endtask

  task automatic check(input string what, input int got, input int want);
    if (got != want) begin
      $display("FAIL %s: got %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  task automatic check_counts(input string step, input int r, input int l, input int m, input int h,
                              input int sc, input int sd, input int hm, input int o, input int cl);
    check({step, " received"}, received[C], r);
    check({step, " lost"}, lost[C], l);
    check({step, " misinserted"}, misinserted[C], m);
    check({step, " hunt_discarded"}, hunt_discarded[C], h);
    check({step, " sn_corrected"}, sn_corrected[C], sc);
    check({step, " sn_discarded"}, sn_discarded[C], sd);
    check({step, " header_mismatch"}, header_mismatch[C], hm);
    check({step, " overflows"}, overflows[C], o);
    check({step, " closes"}, closes[C], cl);
  endtask

  task automatic check_close(input string step, input int count, input int p0, input int p1, input int p2, input int p3);
    check({step, " erase count"}, last_close_count, count);
    check({step, " erase pos 0"}, int'(last_close_pos[0]), p0);
    check({step, " erase pos 1"}, int'(last_close_pos[1]), p1);
    check({step, " erase pos 2"}, int'(last_close_pos[2]), p2);
    check({step, " erase pos 3"}, int'(last_close_pos[3]), p3);
  endtask

  task automatic pulse_done(input int circuit);
    job_done[circuit] = 1'b1;
    @(negedge clk);
    job_done[circuit] = 1'b0;
  endtask

  task automatic release_rows(input int circuit, input int count);
    for (int row = 0; row < count; row++) begin
      row_release[circuit] = 1'b1;
      @(negedge clk);
    end
    row_release[circuit] = 1'b0;
  endtask

  // SEQUENCE

  initial begin
    circuit_active = 4'b0000;
    cell_valid = 1'b0;
    cell_circuit = 2'd0;
    job_done = 4'd0;
    row_release = 4'd0;
    rx_header = {32'h1234_5670, 32'h1234_5670, 32'h1234_5670, 32'hCAFE_0010};
    for (int n = 0; n < 4; n++) begin
      writes[n] = 0;
      received[n] = 0;
      lost[n] = 0;
      misinserted[n] = 0;
      hunt_discarded[n] = 0;
      sn_corrected[n] = 0;
      sn_discarded[n] = 0;
      header_mismatch[n] = 0;
      overflows[n] = 0;
      closes[n] = 0;
      for (int row = 0; row < 128; row++) begin
        for (int column = 0; column < 128; column++) begin
          expected_set[n][row][column] = 1'b0;
        end
      end
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    circuit_active = 4'b1111;
    repeat (3) @(negedge clk);

    // hunt and first mark
    deliver(C, sar_octet(0, 3), 0, -1);
    check_counts("hunt other", 0, 0, 0, 1, 0, 0, 0, 0, 0);
    deliver(C, sar_octet(1, 0), 0, 0);
    check("sync after mark", int'(rx_sync[C]), 1);
    deliver(C, sar_octet(0, 1), 0, 1);
    check_counts("in step", 2, 0, 0, 1, 0, 0, 0, 0, 0);

    // two lost cells, then misinserted ones
    deliver(C, sar_octet(0, 4), 0, 4);
    check_counts("d = 2", 3, 2, 0, 1, 0, 0, 0, 0, 0);
    deliver(C, sar_octet(0, 2), 0, -1);
    check_counts("d = 5", 3, 2, 1, 1, 0, 0, 0, 0, 0);
    deliver(C, sar_octet(0, 5), 0, 5);
    check_counts("d = 0 after misinsertion", 4, 2, 1, 1, 0, 0, 0, 0, 0);
    deliver(C, sar_octet(0, 2), 0, -1);
    check_counts("d = 4", 4, 2, 2, 1, 0, 0, 0, 0, 0);
    deliver(C, sar_octet(0, 3), 0, -1);
    check_counts("second misinsertion", 4, 124, 3, 1, 0, 0, 0, 0, 1);
    check_close("second misinsertion", 124, 2, 3, 6, 7);
    check("hunt after second misinsertion", int'(rx_sync[C]), 0);

    // back to sync in the next matrix, SAR header errors
    deliver(C, sar_octet(0, 0), 0, -1);
    check_counts("hunt non-mark SC 0", 4, 124, 3, 2, 0, 0, 0, 0, 1);
    deliver(C, sar_octet(1, 0), 47, 0);
    deliver(C, sar_octet(0, 1) ^ 8'h40, 47, 1);
    check_counts("single-bit SC error", 6, 124, 3, 2, 1, 0, 0, 0, 1);
    deliver(C, sar_octet(0, 2) ^ 8'h30, 47, -1);
    check_counts("double error in detection", 6, 124, 3, 2, 1, 1, 0, 0, 1);
    deliver(C, sar_octet(0, 2), 47, 2);
    deliver(C, sar_octet(0, 3) ^ 8'h01, 47, 3);
    check_counts("parity bit error", 8, 124, 3, 2, 2, 1, 0, 0, 1);
    deliver(C, sar_octet(0, 4) ^ 8'h02, 47, -1);
    check_counts("single error in detection", 8, 124, 3, 2, 2, 2, 0, 0, 1);
    deliver(C, sar_octet(0, 4), 47, 4);
    send(C, sar_octet(0, 5), 32'h1234_568A);
    cell_number++;
    check_counts("header mismatch", 9, 124, 3, 2, 2, 2, 1, 0, 1);
    deliver(C, sar_octet(0, 5) ^ 8'h30, 47, -1);
    check_counts("double error in correction", 9, 124, 3, 2, 2, 3, 1, 0, 1);
    deliver(C, sar_octet(0, 5), 47, 5);
    check_counts("back in step", 10, 124, 3, 2, 2, 3, 1, 0, 1);

    // another circuit in between leaves this one alone
    deliver(0, sar_octet(1, 0), 0, -1);
    check("other circuit header mismatch", header_mismatch[0], 1);
    expect_column(0, 0, 0);
    send(0, sar_octet(1, 0), 32'hCAFE_001F);
    cell_number++;
    check("other circuit received", received[0], 1);
    check("other circuit sync", int'(rx_sync[0]), 1);

    // a mark closes the matrix, and the ring has no room for the next
    deliver(C, sar_octet(1, 0), 0, -1);
    check_counts("mark with e = 6, ring full", 10, 246, 3, 2, 2, 3, 1, 1, 2);
    check_close("mark with e = 6", 122, 6, 7, 8, 9);
    check("hunt after overflow", int'(rx_sync[C]), 0);
    deliver(C, sar_octet(1, 0), 0, -1);
    check_counts("mark in hunt, ring full", 10, 246, 3, 2, 2, 3, 1, 2, 2);

    // decode and play out both matrices, then a matrix across the ring end
    pulse_done(C);
    pulse_done(C);
    release_rows(C, 94);
    deliver(C, sar_octet(1, 0), 94, 0);
    for (int column = 1; column < 126; column++) begin
      deliver(C, sar_octet(0, 3'(column)), 94, column);
    end
    check_counts("columns 1 to 125", 136, 246, 3, 2, 2, 3, 1, 2, 2);
    deliver(C, sar_octet(0, 3'(129)), 13, 1);
    check_counts("d = 3 across the matrix end", 137, 249, 3, 2, 2, 3, 1, 2, 3);
    check_close("d = 3 across the matrix end", 2, 126, 127, 0, 0);
    for (int column = 2; column < 128; column++) begin
      deliver(C, sar_octet(0, 3'(column)), 13, column);
    end
    check_counts("close after column 127", 263, 249, 3, 2, 2, 3, 1, 2, 4);
    check_close("close after column 127", 1, 0, 0, 0, 0);
    check("fill of two closed matrices", int'(fill_octets[15*C +: 15]), 2 * 6016);
    check("rows ready", int'(rows_ready[8*C +: 8]), 0);

    // a circuit reset drops the cell in progress
    fork
      send(C, sar_octet(1, 0), 32'h1234_5670);
      begin
        repeat (12) @(negedge clk);
        circuit_active[C] = 1'b0;
        repeat (4) @(negedge clk);
        circuit_active[C] = 1'b1;
      end
    join
    cell_number++;
    check("reset drops the cell", received[C], 263);
    check("reset returns to hunt", int'(rx_sync[C]), 0);

    // a cell cut by a circuit reset while its octets are written does not count
    fork
      send(3, sar_octet(1, 0), 32'h1234_5670);
      begin
        do @(negedge clk); while (u_dut.state != u_dut.STREAM);
        repeat (6) @(negedge clk);
        circuit_active[3] = 1'b0;
        repeat (4) @(negedge clk);
        circuit_active[3] = 1'b1;
      end
    join
    cell_number++;
    check("reset drops the cell being written", received[3], 0);

    // RX_HEADER written between the two header compares: a cell with the old
    // high half and the new low half matches neither value
    fork
      send(1, sar_octet(1, 0), 32'h1234_9990);
      begin
        do @(negedge clk); while (u_dut.state != u_dut.HEADER_LOW);
        rx_header[32 +: 32] = 32'hABCD_9990;
      end
    join
    cell_number++;
    check("torn header mismatch", header_mismatch[1], 1);
    rx_header[32 +: 32] = 32'h1234_5670;

    // every written octet sits in its ring row and lane
    for (int n = 0; n < 4; n++) begin
      for (int row = 0; row < 128; row++) begin
        for (int column = 0; column < 128; column++) begin
          if (expected_set[n][row][column]) begin
            logic [63:0] word_value;
            word_value = memory[n][row % 2][16 * (row / 2) + column / 8];
            if (word_value[8 * (column % 8) +: 8] != expected[n][row][column]) begin
              $display("FAIL circuit %0d ring row %0d column %0d: got %02x, expected %02x", n, row, column,
                       word_value[8 * (column % 8) +: 8], expected[n][row][column]);
              errors++;
            end
          end
        end
      end
    end
    check("octet writes", writes[C], 47 * 263);

    if (errors == 0) begin
      $display("PASS reasm_engine");
    end else begin
      $display("FAIL reasm_engine: %0d errors", errors);
    end
    $finish;
  end

endmodule
