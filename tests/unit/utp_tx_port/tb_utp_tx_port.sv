module tb_utp_tx_port;

  logic        utp_clk = 1'b0;
  logic        utp_rst_n = 1'b0;
  logic        utp_chip_rst_n = 1'b0;
  logic        clk = 1'b0;
  logic        core_utp_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] utp_tx_data = 16'h0000;
  logic        utp_tx_soc = 1'b0;
  logic        utp_tx_prty = 1'b1;
  logic        utp_tx_enb_n = 1'b1;
  logic [4:0]  utp_tx_addr = 5'h1f;
  logic        utp_tx_clav;
  logic        utp_tx_clav_oe;
  logic        cell_valid;
  logic [1:0]  cell_circuit;
  logic [4:0]  cell_word_addr;
  logic [15:0] cell_word;
  logic        cell_done;
  logic [4:0]  phy_base = 5'd20;
  logic [3:0]  circuit_active = 4'b1011;
  logic        utp_parity_inc;
  logic        utp_runt_inc;
  logic        utp_refused_inc;

  utp_tx_port dut (.*);

  always #5 clk = !clk;
  always #15 utp_clk = !utp_clk;

  int errors = 0;
  int parity_count = 0;
  int runt_count = 0;
  int refused_count = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [15:0] cell_word_value(input int id, input int w);
    return 16'(id * 256 + w * 3 + 1);
  endfunction

  // CORE SIDE: read each cell word by word, free the slot unless held
  bit   hold_core = 1'b0;
  int   received = 0;
  int   expected_ids [$];
  int   expected_circuits [$];
  logic [15:0] words [27];
  int   read_index = -1;

  assign cell_word_addr = 5'(read_index < 0 ? 0 : read_index);

  always @(posedge clk) begin
    cell_done <= 1'b0;
    if (utp_parity_inc) parity_count++;
    if (utp_runt_inc) runt_count++;
    if (utp_refused_inc) refused_count++;
    if (cell_valid && !cell_done && !hold_core) begin
      if (read_index < 0) begin
        read_index <= 0;
      end else begin
        words[read_index] = cell_word;
        if (read_index == 26) begin
          check_cell();
          cell_done <= 1'b1;
          read_index <= -1;
        end else begin
          read_index <= read_index + 1;
        end
      end
    end
  end

  task automatic check_cell();
    int id;
    int circuit;
    if (expected_ids.size() == 0) begin
      fail("unexpected cell");
      return;
    end
    id = expected_ids.pop_front();
    circuit = expected_circuits.pop_front();
    if (cell_circuit != 2'(circuit)) fail($sformatf("cell %0d on circuit %0d", id, cell_circuit));
    for (int w = 0; w < 27; w++) begin
      logic [15:0] expected;
      expected = (w == 2) ? 16'h0000 : cell_word_value(id, w);
      if (words[w] !== expected) fail($sformatf("cell %0d word %0d: %04x expected %04x", id, w, words[w], expected));
    end
    received++;
  endtask

  // ATM LAYER
  logic seen_clav;
  logic seen_clav_oe;

  task automatic utp_cycle(input logic [4:0] address, input logic enb_n, input logic soc, input logic [15:0] data, input logic bad_parity);
    @(negedge utp_clk);
    utp_tx_addr = address;
    utp_tx_enb_n = enb_n;
    utp_tx_soc = soc;
    utp_tx_data = data;
    utp_tx_prty = ~^data ^ bad_parity;
    @(posedge utp_clk);
    #1;
    seen_clav = utp_tx_clav;
    seen_clav_oe = utp_tx_clav_oe;
  endtask

  task automatic poll(input logic [4:0] address, input logic expect_oe, input logic expect_clav);
    utp_cycle(address, 1'b1, 1'b0, 16'h0000, 1'b0);
    if (seen_clav_oe !== expect_oe) fail($sformatf("poll %0d: clav enable %b", address, seen_clav_oe));
    if (expect_oe && seen_clav !== expect_clav) fail($sformatf("poll %0d: clav %b", address, seen_clav));
  endtask

  // send words first..last of cell id; polls go to poll_address
  task automatic send_words(input int id, input int first, input int last, input logic [4:0] poll_address, input int bad_word);
    for (int w = first; w <= last; w++) begin
      utp_cycle(poll_address, 1'b0, w == 0, cell_word_value(id, w), w == bad_word);
    end
  endtask

  // UTOPIA reset alone, with PHY_BASE changed while it is held
  task automatic utopia_reset(input logic [4:0] base);
    @(negedge utp_clk);
    utp_tx_addr = 5'h1f;
    utp_tx_enb_n = 1'b1;
    core_utp_rst_n = 1'b0;
    utp_rst_n = 1'b0;
    repeat (2) @(negedge utp_clk);
    phy_base = base;
    repeat (10) @(posedge utp_clk);
    #1;
    core_utp_rst_n = 1'b1;
    utp_rst_n = 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    core_utp_rst_n = 1'b1;
    utp_rst_n = 1'b1;
    utp_chip_rst_n = 1'b1;
    if (utp_tx_clav_oe) fail("clav driven after reset");
    repeat (8) @(posedge utp_clk);

    // polls: circuit 2 is in reset
    poll(5'd20, 1, 1);
    poll(5'd21, 1, 1);
    poll(5'd22, 1, 0);
    poll(5'd23, 1, 1);
    poll(5'd19, 0, 0);
    poll(5'd24, 0, 0);
    poll(5'd31, 0, 0);

    // one cell to PHY 21 with a pause and a poll of PHY 20 in the middle
    expected_ids.push_back(1);
    expected_circuits.push_back(1);
    utp_cycle(5'd21, 1'b1, 1'b0, 16'h0000, 1'b0);
    send_words(1, 0, 9, 5'd31, -1);
    utp_cycle(5'd21, 1'b1, 1'b0, 16'hdead, 1'b0);
    utp_cycle(5'd20, 1'b0, 1'b0, cell_word_value(1, 10), 1'b0);
    if (!seen_clav_oe || !seen_clav) fail("poll of PHY 20 during the transfer");
    send_words(1, 11, 26, 5'd31, -1);
    utp_cycle(5'd31, 1'b0, 1'b0, 16'hbeef, 1'b0);    // ignored after word 26
    repeat (100) @(posedge clk);
    if (received != 1) fail("first cell not delivered");

    // both slots: the core holds off, so the second cell takes the last space
    hold_core = 1'b1;
    expected_ids.push_back(2);
    expected_circuits.push_back(0);
    expected_ids.push_back(3);
    expected_circuits.push_back(3);
    utp_cycle(5'd20, 1'b1, 1'b0, 16'h0000, 1'b0);
    send_words(2, 0, 26, 5'd31, -1);
    utp_cycle(5'd23, 1'b1, 1'b0, 16'h0000, 1'b0);
    repeat (4) utp_cycle(5'd23, 1'b1, 1'b0, 16'h0000, 1'b0);
    if (!seen_clav) fail("no clav with one free slot");
    send_words(3, 0, 0, 5'd23, -1);
    if (seen_clav) fail("clav still high after the cell took the last slot");
    send_words(3, 1, 26, 5'd31, -1);

    // refused: no slot, and then a circuit in reset with free slots
    send_words(4, 0, 26, 5'd31, -1);
    hold_core = 1'b0;
    repeat (300) @(posedge clk);
    if (received != 3) fail($sformatf("%0d cells after the full slots", received));
    if (refused_count != 1) fail("cell without a slot not refused");
    poll(5'd22, 1, 0);
    utp_cycle(5'd22, 1'b1, 1'b0, 16'h0000, 1'b0);
    send_words(5, 0, 26, 5'd31, -1);
    poll(5'd23, 1, 1);

    // runt: a new cell starts after ten words, then a parity error
    expected_ids.push_back(7);
    expected_circuits.push_back(3);
    utp_cycle(5'd23, 1'b1, 1'b0, 16'h0000, 1'b0);
    send_words(6, 0, 9, 5'd31, -1);
    send_words(7, 0, 26, 5'd31, -1);
    send_words(8, 0, 26, 5'd31, 13);
    repeat (300) @(posedge clk);

    // a new base is taken some cycles after it changes
    phy_base = 5'd3;
    repeat (8) @(posedge utp_clk);
    poll(5'd20, 0, 0);
    poll(5'd3, 1, 1);
    poll(5'd5, 1, 0);
    poll(5'd6, 1, 1);
    poll(5'd7, 0, 0);
    expected_ids.push_back(9);
    expected_circuits.push_back(1);
    utp_cycle(5'd4, 1'b1, 1'b0, 16'h0000, 1'b0);
    send_words(9, 0, 26, 5'd31, -1);
    repeat (300) @(posedge clk);

    // UTOPIA reset with a new base: the base and addresses stay out of the
    // reset, so from the first cycle after it only 6 to 9 answer and select
    utopia_reset(5'd6);
    poll(5'd0, 0, 0);
    poll(5'd6, 1, 1);
    poll(5'd1, 0, 0);
    poll(5'd7, 1, 1);
    poll(5'd2, 0, 0);
    poll(5'd8, 1, 0);
    poll(5'd3, 0, 0);
    poll(5'd9, 1, 1);
    utopia_reset(5'd6);
    utp_cycle(5'd1, 1'b1, 1'b0, 16'h0000, 1'b0);
    send_words(10, 0, 26, 5'd31, -1);
    repeat (300) @(posedge clk);
    if (received != 5 || refused_count != 2) fail("cell for another device's address seen after the reset");
    expected_ids.push_back(11);
    expected_circuits.push_back(1);
    utp_cycle(5'd7, 1'b1, 1'b0, 16'h0000, 1'b0);
    send_words(11, 0, 26, 5'd31, -1);
    repeat (300) @(posedge clk);

    if (received != 6) fail($sformatf("%0d cells received", received));
    if (refused_count != 2) fail($sformatf("%0d refused", refused_count));
    if (runt_count != 1) fail($sformatf("%0d runts", runt_count));
    if (parity_count != 1) fail($sformatf("%0d parity errors", parity_count));
    $display("utp_tx_port: %0d cells, %0d refused, %0d runts, %0d parity, %0d errors", received, refused_count, runt_count, parity_count, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
