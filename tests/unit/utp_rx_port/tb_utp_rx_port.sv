module tb_utp_rx_port;

  logic         utp_clk = 1'b0;
  logic         utp_rst_n = 1'b0;
  logic         utp_chip_rst_n = 1'b0;
  logic         clk = 1'b0;
  logic         core_utp_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         utp_rx_enb_n = 1'b1;
  logic [4:0]   utp_rx_addr = 5'h1f;
  logic [15:0]  utp_rx_data;
  logic         utp_rx_soc;
  logic         utp_rx_prty;
  logic         utp_rx_data_oe;
  logic         utp_rx_data_low_oe;
  logic         utp_rx_clav;
  logic         utp_rx_clav_oe;
  logic [3:0]   cell_req;
  logic [3:0]   cell_gnt;
  logic [3:0]   cell_octet_valid;
  logic [31:0]  cell_octet_data;
  logic [3:0]   cell_octet_ready;
  logic [127:0] tx_header;
  logic [4:0]   phy_base = 5'd5;
  logic [3:0]   circuit_active = 4'b1111;
  logic [3:0]   cells_sent_inc;
  logic         utp_aborted_inc;

  utp_rx_port dut (.*);

  always #5 clk = !clk;
  always #15 utp_clk = !utp_clk;

  int errors = 0;
  int sent [4] = '{0, 0, 0, 0};
  int taken [4] = '{0, 0, 0, 0};
  int aborted = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $time, text);
  endtask

  logic [31:0] header_of [4] = '{32'ha0b0c0d0, 32'ha0b0c0d1, 32'ha0b0c0d2, 32'ha0b0c0d3};
  logic [31:0] expect_header [4] = '{32'ha0b0c0d0, 32'ha0b0c0d1, 32'ha0b0c0d2, 32'ha0b0c0d3};

  function automatic logic [7:0] cell_octet(input int circuit, input int index, input int k);
    if (k == 0) return 8'((circuit << 6) | index);
    return 8'((circuit * 64 + index * 7 + k) & 255);
  endfunction

  function automatic logic [15:0] expected_word(input int circuit, input int index, input int w);
    logic [31:0] header;
    header = expect_header[circuit];
    if (w == 0) return header[31:16];
    if (w == 1) return header[15:0];
    if (w == 2) return 16'h0000;
    return {cell_octet(circuit, index, 2 * (w - 3)), cell_octet(circuit, index, 2 * (w - 3) + 1)};
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_header
    assign tx_header[32 * n +: 32] = header_of[n];
  end

  // CELL SOURCES
  // Each behaves like seg_engine: a request per cell, 48 octets after the
  // grant, and a circuit reset throws away the cell in progress.
  int pending [4] = '{0, 0, 0, 0};
  int produced [4] = '{0, 0, 0, 0};
  int octet_index [4] = '{-1, -1, -1, -1};
  int expected [4][$];
  bit slot_full [4] = '{0, 0, 0, 0};    // a complete cell the ATM layer has not taken
  bit lost_in_reset [4] = '{0, 0, 0, 0};
  int grants [4] = '{0, 0, 0, 0};

  for (genvar n = 0; n < 4; n++) begin : g_source
    logic req_q = 1'b0;
    logic valid_q = 1'b0;
    assign cell_req[n] = req_q;
    assign cell_octet_valid[n] = valid_q && octet_index[n] >= 0 && circuit_active[n];
    assign cell_octet_data[8 * n +: 8] = cell_octet(n, produced[n], octet_index[n] < 0 ? 0 : octet_index[n]);
    always @(posedge clk) begin
      valid_q <= ($urandom % 3) != 0;
      if (!circuit_active[n]) begin
        req_q <= 1'b0;
        if (octet_index[n] >= 0 || cell_gnt[n]) begin
          octet_index[n] <= -1;
          produced[n] <= produced[n] + 1;
          pending[n] <= pending[n] - 1;
        end
      end else begin
        if (cell_gnt[n]) begin
          grants[n]++;
          if (!req_q) fail($sformatf("circuit %0d: grant without request", n));
          if (slot_full[n]) fail($sformatf("circuit %0d: grant while its slot holds a cell", n));
          octet_index[n] <= 0;
        end else if (cell_octet_valid[n] && cell_octet_ready[n]) begin
          if (octet_index[n] == 47) begin
            if (lost_in_reset[n]) begin
              lost_in_reset[n] = 1'b0;
            end else begin
              expected[n].push_back(produced[n]);
              slot_full[n] = 1'b1;
            end
            octet_index[n] <= -1;
            produced[n] <= produced[n] + 1;
            pending[n] <= pending[n] - 1;
          end else begin
            octet_index[n] <= octet_index[n] + 1;
          end
        end
        req_q <= pending[n] > 0 && octet_index[n] < 0 && !cell_gnt[n] && !(cell_octet_valid[n] && cell_octet_ready[n] && octet_index[n] == 47);
      end
    end
  end

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) if (cells_sent_inc[m]) sent[m]++;
    if (utp_aborted_inc) aborted++;
  end

  // ATM LAYER: drive for one edge, then return what the chip shows after it
  logic [15:0] seen_data;
  logic        seen_soc;
  logic        seen_prty;
  logic        seen_oe;
  logic        seen_clav;
  logic        seen_clav_oe;

  task automatic utp_cycle(input logic [4:0] address, input logic enb_n);
    int circuit;
    @(negedge utp_clk);
    utp_rx_addr = address;
    utp_rx_enb_n = enb_n;
    @(posedge utp_clk);
    #1;
    seen_data = utp_rx_data;
    seen_soc = utp_rx_soc;
    seen_prty = utp_rx_prty;
    seen_oe = utp_rx_data_oe;
    seen_clav = utp_rx_clav;
    seen_clav_oe = utp_rx_clav_oe;

    // clav only for a complete cell
    circuit = int'(address) - int'(phy_base);
    if (seen_clav_oe && seen_clav && circuit >= 0 && circuit < 4 && expected[circuit].size() == 0)
      fail($sformatf("circuit %0d: clav with no complete cell", circuit));
  endtask

  task automatic poll(input logic [4:0] address, input logic expect_oe, input logic expect_clav);
    utp_cycle(address, 1'b1);
    if (seen_clav_oe !== expect_oe) fail($sformatf("poll %0d: clav enable %b", address, seen_clav_oe));
    if (expect_oe && seen_clav !== expect_clav) fail($sformatf("poll %0d: clav %b", address, seen_clav));
  endtask

  task automatic check_word(input int circuit, input int w);
    logic [15:0] want;
    int index;
    if (expected[circuit].size() == 0) begin
      fail($sformatf("circuit %0d: word %0d of a cell that was never complete", circuit, w));
      return;
    end
    index = expected[circuit][0];
    want = expected_word(circuit, index, w);
    if (!seen_oe) fail($sformatf("circuit %0d word %0d not driven", circuit, w));
    if (seen_data !== want) fail($sformatf("circuit %0d cell %0d word %0d: %04x expected %04x", circuit, index, w, seen_data, want));
    if (seen_soc !== (w == 0)) fail($sformatf("word %0d: soc %b", w, seen_soc));
    if (seen_prty !== ~^seen_data) fail($sformatf("word %0d: parity", w));
  endtask

  task automatic set_active(input int circuit, input logic active);
    @(negedge clk);
    circuit_active[circuit] = active;
  endtask

  int reading = -1;    // circuit whose cell is on the bus

  // select the PHY of a circuit and take its whole cell, optionally with a
  // circuit reset from a pause before word reset_word up to word release_word
  task automatic take_cell(input int circuit, input int reset_word = -1, input int release_word = -1);
    utp_cycle(phy_base + 5'(circuit), 1'b1);
    reading = circuit;
    for (int w = 0; w < 27; w++) begin
      if (w == reset_word) begin
        set_active(circuit, 1'b0);
        utp_cycle(phy_base + 5'(circuit), 1'b1);
        if (w > 0 && !seen_oe) fail($sformatf("circuit %0d: paused transfer not driven", circuit));
      end
      if (w == release_word) set_active(circuit, 1'b1);
      utp_cycle(5'd31, 1'b0);
      check_word(circuit, w);
    end
    reading = -1;
    if (expected[circuit].size() > 0) void'(expected[circuit].pop_front());
    slot_full[circuit] = 1'b0;
    taken[circuit]++;
    utp_cycle(5'd31, 1'b1);
    if (seen_oe) fail("data driven after the last word");
  endtask

  // poll the PHYs in mask in turn and take every cell offered, until each
  // has given count cells; PHYs in watch are polled only
  task automatic serve(input logic [3:0] mask, input int count, input int limit, input logic [3:0] watch = 4'b0000);
    int got [4] = '{0, 0, 0, 0};
    int cycles = 0;
    bit done = 1'b0;
    while (!done && cycles < limit) begin
      done = 1'b1;
      for (int n = 0; n < 4; n++) begin
        if (watch[n] && !mask[n]) begin
          utp_cycle(phy_base + 5'(n), 1'b1);
          cycles++;
        end
        if (!mask[n] || got[n] >= count) continue;
        done = 1'b0;
        utp_cycle(phy_base + 5'(n), 1'b1);
        cycles++;
        if (seen_clav_oe !== 1'b1) fail($sformatf("poll of circuit %0d not answered", n));
        if (seen_clav) begin
          take_cell(n);
          got[n]++;
          cycles += 29;
        end
      end
    end
    for (int n = 0; n < 4; n++)
      if (mask[n] && got[n] < count) fail($sformatf("circuit %0d: %0d of %0d cells in %0d UTOPIA cycles", n, got[n], count, limit));
  endtask

  task automatic wait_slot_full(input int circuit);
    for (int i = 0; i < 2000 && !slot_full[circuit]; i++) @(posedge clk);
    if (!slot_full[circuit]) fail($sformatf("circuit %0d: slot never filled", circuit));
    repeat (8) @(posedge utp_clk);
  endtask

  // CIRCUIT RESETS

  // Reset once the fill has reached octet (-1: header) and hold it for hold
  // polls and a read attempt of the PHY. The source has a second cell to send
  // as soon as the reset ends.
  task automatic reset_in_fill(input int circuit, input int octet, input int hold);
    logic [4:0] phy;
    int lost;
    int was_sent;
    int was_aborted;

    phy = phy_base + 5'(circuit);
    pending[circuit] = 2;
    for (int i = 0; i < 2000 && !cell_gnt[circuit]; i++) @(posedge clk);
    if (!cell_gnt[circuit]) fail($sformatf("circuit %0d: no grant", circuit));
    if (octet < 0) begin
      repeat (2) @(posedge clk);
      @(negedge clk);
    end else begin
      for (int i = 0; i < 2000 && octet_index[circuit] < octet; i++) @(negedge clk);
    end
    if (octet_index[circuit] != (octet < 0 ? 0 : octet)) fail($sformatf("circuit %0d: reset not placed at octet %0d", circuit, octet));
    lost = produced[circuit];
    was_sent = sent[circuit];
    was_aborted = aborted;
    circuit_active[circuit] = 1'b0;

    // nothing to poll or read
    for (int i = 0; i < hold; i++) poll(phy, 1, 0);
    utp_cycle(phy, 1'b1);
    for (int i = 0; i < 4; i++) begin
      utp_cycle(5'd31, 1'b0);
      if (seen_oe) fail($sformatf("circuit %0d: data driven from the slot of a fill in reset", circuit));
    end
    poll(5'd31, 0, 0);
    if (produced[circuit] != lost + 1) fail($sformatf("circuit %0d: cell in progress not dropped", circuit));

    // slot free, next cell whole
    set_active(circuit, 1'b1);
    for (int i = 0; i < 100 && !cell_gnt[circuit]; i++) @(posedge clk);
    if (!cell_gnt[circuit]) fail($sformatf("circuit %0d: slot not free after the reset", circuit));
    for (int i = 0; i < 400 && !slot_full[circuit]; i++) utp_cycle(phy, 1'b1);
    if (!slot_full[circuit]) fail($sformatf("circuit %0d: slot never filled after the reset", circuit));
    repeat (8) @(posedge utp_clk);
    poll(phy, 1, 1);
    take_cell(circuit);
    repeat (20) @(posedge clk);
    if (sent[circuit] != was_sent + 1 || aborted != was_aborted)
      fail($sformatf("circuit %0d: %0d sent, %0d aborted over the reset", circuit, sent[circuit] - was_sent, aborted - was_aborted));
  endtask

  // Reset with a complete cell in the slot, from before the poll (reset_word
  // -1) or from a pause before a word of the transfer, and ended before the
  // poll (release_word -1), before a word, or after the transfer (27).
  task automatic reset_full_slot(input int circuit, input int reset_word, input int release_word);
    logic [4:0] phy;
    int was_sent;
    int was_aborted;

    phy = phy_base + 5'(circuit);
    pending[circuit] = 1;
    wait_slot_full(circuit);
    was_sent = sent[circuit];
    was_aborted = aborted;

    if (reset_word < 0) begin
      set_active(circuit, 1'b0);
      repeat (20) @(posedge utp_clk);
      poll(phy, 1, 1);
    end

    // the next cell must wait for the slot
    if (release_word < 0) begin
      pending[circuit] = 1;
      set_active(circuit, 1'b1);
      repeat (200) @(posedge clk);
      poll(phy, 1, 1);
    end

    take_cell(circuit, reset_word, release_word);
    repeat (20) @(posedge clk);
    if (sent[circuit] != was_sent + 1 || aborted != was_aborted)
      fail($sformatf("circuit %0d: %0d sent, %0d aborted for a cell taken in reset", circuit, sent[circuit] - was_sent, aborted - was_aborted));
    if (!circuit_active[circuit]) begin
      poll(phy, 1, 0);
      set_active(circuit, 1'b1);
    end

    if (release_word >= 0) pending[circuit] = 1;
    serve(4'(1 << circuit), 1, 400);
  endtask

  // Once the other circuits are being served, reset in the second fill after
  // octet 16 with a cell of another circuit on the bus, and hold the reset
  // for a number of core cycles.
  task automatic reset_in_traffic(input int circuit, input int cycles);
    int earlier [4];

    for (int i = 0; i < 3000 && reading < 0; i++) @(posedge clk);
    pending[circuit] = 2;
    for (int i = 0; i < 3000 && octet_index[circuit] < 16; i++) @(posedge clk);
    while (reading < 0 && octet_index[circuit] >= 0) @(posedge clk);
    if (octet_index[circuit] < 0 || reading < 0) fail($sformatf("circuit %0d: reset not placed in a fill during a transfer", circuit));
    earlier = sent;
    set_active(circuit, 1'b0);
    repeat (cycles) @(posedge clk);
    for (int n = 0; n < 4; n++)
      if (n != circuit && sent[n] < earlier[n] + 3)
        fail($sformatf("circuit %0d: %0d cells sent during the reset of circuit %0d", n, sent[n] - earlier[n], circuit));
    set_active(circuit, 1'b1);
  endtask

  // Started by the main sequence, which serves the other circuits meanwhile.
  // A fork in the main sequence is avoided because Verilator 5.046 splits the
  // long initial block and loses the fork's join variable.
  int traffic_reset = -1;

  initial begin
    wait (traffic_reset >= 0);
    reset_in_traffic(traffic_reset, 1500);
    traffic_reset = -1;
  end

  function automatic int total(input int values [4]);
    return values[0] + values[1] + values[2] + values[3];
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    core_utp_rst_n = 1'b1;
    utp_rst_n = 1'b1;
    utp_chip_rst_n = 1'b1;
    if (utp_rx_data_oe || utp_rx_clav_oe) fail("outputs driven after reset");
    repeat (8) @(posedge utp_clk);

    // polls: only PHY_BASE to PHY_BASE + 3 answer, nothing waits yet
    poll(5'd5, 1, 0);
    poll(5'd8, 1, 0);
    poll(5'd4, 0, 0);
    poll(5'd9, 0, 0);
    poll(5'd31, 0, 0);

    // one cell each for circuits 0 and 2
    pending[0] = 1;
    pending[2] = 1;
    repeat (400) @(posedge clk);
    poll(5'd5, 1, 1);
    poll(5'd6, 1, 0);
    poll(5'd7, 1, 1);
    poll(5'd8, 1, 0);

    // select PHY 5 and take circuit 0's cell with a pause and polls of PHY 7
    utp_cycle(5'd5, 1'b1);
    for (int w = 0; w < 27; w++) begin
      utp_cycle(w == 6 ? 5'd7 : 5'd31, 1'b0);
      check_word(0, w);
      if (w == 6 && (!seen_clav_oe || !seen_clav)) fail("poll of PHY 7 during the transfer");
      if (w == 10) begin
        utp_cycle(5'd5, 1'b1);
        check_word(0, w);
        utp_cycle(5'd5, 1'b1);
        check_word(0, w);
      end
    end
    void'(expected[0].pop_front());
    slot_full[0] = 1'b0;
    taken[0]++;
    utp_cycle(5'd5, 1'b1);
    if (seen_oe) fail("data driven after the last word");
    if (!seen_clav_oe || seen_clav) fail("PHY 5 still shows a cell");
    repeat (20) @(posedge clk);
    if (sent[0] != 1) fail($sformatf("cells sent %0d", sent[0]));

    // select PHY 7, take five words, then select PHY 6: the cell is aborted
    utp_cycle(5'd7, 1'b1);
    for (int w = 0; w < 5; w++) begin
      utp_cycle(5'd31, 1'b0);
      check_word(2, w);
    end
    utp_cycle(5'd6, 1'b1);
    utp_cycle(5'd31, 1'b0);
    if (seen_oe) fail("data driven for a PHY without a cell");
    void'(expected[2].pop_front());
    slot_full[2] = 1'b0;
    poll(5'd7, 1, 0);
    repeat (20) @(posedge clk);
    if (aborted != 1 || sent[2] != 0) fail($sformatf("aborted %0d, sent %0d", aborted, sent[2]));

    // two cells of circuit 1: the second waits for the first to leave
    pending[1] = 2;
    repeat (600) @(posedge clk);
    if (grants[1] != 1) fail($sformatf("circuit 1: %0d grants with one slot", grants[1]));
    poll(5'd6, 1, 1);
    take_cell(1);
    wait_slot_full(1);
    poll(5'd6, 1, 1);
    take_cell(1);
    repeat (20) @(posedge clk);
    if (sent[1] != 2) fail($sformatf("circuit 1 cells sent %0d", sent[1]));

    // PHYs 5 and 6 are never selected while 7 and 8 are served: circuits 2
    // and 3 keep sending, circuits 0 and 1 keep their own slots only
    for (int n = 0; n < 4; n++) pending[n] = 8;
    serve(4'b1100, 6, 1500);
    poll(5'd5, 1, 1);
    poll(5'd6, 1, 1);
    if (grants[0] != 2 || grants[1] != 3) fail($sformatf("grants to unserved circuits %0d %0d", grants[0], grants[1]));
    if (!cell_req[0] || !cell_req[1]) fail("unserved circuits no longer ask");
    serve(4'b1111, 2, 1000);
    serve(4'b0011, 6, 1500);
    repeat (20) @(posedge clk);
    for (int n = 0; n < 4; n++) begin
      if (pending[n] != 0) fail($sformatf("circuit %0d: %0d cells left", n, pending[n]));
      if (sent[n] != taken[n]) fail($sformatf("circuit %0d: %0d sent, %0d taken", n, sent[n], taken[n]));
    end

    // circuit reset in a fill: the partial cell never shows, the slot is
    // free again and the next cell is sent whole
    reset_in_fill(1, -1, 8);
    reset_in_fill(1, 1, 3);
    reset_in_fill(2, 30, 20);
    reset_in_fill(3, 47, 5);

    // circuit reset with a complete cell in the slot: the cell is still sent
    reset_full_slot(3, -1, 27);
    reset_full_slot(0, -1, -1);
    reset_full_slot(2, 9, 27);
    reset_full_slot(1, 4, 20);
    reset_full_slot(0, 0, 27);

    // circuit 1 in reset from mid-fill while the others keep sending
    pending = '{12, 0, 12, 12};
    traffic_reset = 1;
    serve(4'b1101, 12, 2500, 4'b0010);
    wait (traffic_reset < 0);
    serve(4'b0010, 1, 400);
    repeat (20) @(posedge clk);
    for (int n = 0; n < 4; n++) begin
      if (pending[n] != 0 || expected[n].size() != 0) fail($sformatf("circuit %0d: cells left after the resets", n));
      if (sent[n] != taken[n]) fail($sformatf("circuit %0d: %0d sent, %0d taken", n, sent[n], taken[n]));
    end

    // UTOPIA reset in mid-fill: the rest of the cell is taken and dropped
    pending[0] = 2;
    for (int i = 0; i < 2000 && octet_index[0] < 10; i++) @(posedge clk);
    @(negedge clk);
    lost_in_reset[0] = 1'b1;
    core_utp_rst_n = 1'b0;
    utp_rst_n = 1'b0;
    repeat (100) @(posedge clk);
    if (octet_index[0] >= 0 || lost_in_reset[0]) fail("cell cut off by the UTOPIA reset not taken");
    core_utp_rst_n = 1'b1;
    utp_rst_n = 1'b1;
    repeat (8) @(posedge utp_clk);
    serve(4'b0001, 1, 400);

    // TX_HEADER written after the first header octet of a fill: the cell
    // carries the value of its grant whole
    pending[0] = 1;
    for (int i = 0; i < 2000 && !(dut.fill_active_q && dut.fill_count_q == 6'd1); i++) @(negedge clk);
    if (!(dut.fill_active_q && dut.fill_count_q == 6'd1)) fail("circuit 0: header write not placed");
    header_of[0] = 32'h1a6f1cba;
    wait_slot_full(0);
    poll(5'd5, 1, 1);
    take_cell(0);
    expect_header[0] = 32'h1a6f1cba;
    pending[0] = 1;
    serve(4'b0001, 1, 400);

    // a new base is taken some cycles after it changes
    phy_base = 5'd27;
    repeat (8) @(posedge utp_clk);
    poll(5'd5, 0, 0);
    poll(5'd27, 1, 0);
    poll(5'd30, 1, 0);
    poll(5'd31, 0, 0);

    // test_mode forces the low data enables only
    test_mode = 1'b1;
    #1;
    if (!utp_rx_data_low_oe || utp_rx_data_oe) fail("test_mode enables");
    test_mode = 1'b0;

    $display("utp_rx_port: taken %0d %0d %0d %0d, sent %0d, aborted %0d, %0d errors", taken[0], taken[1], taken[2], taken[3],
             total(sent), aborted, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
