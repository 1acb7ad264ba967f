// ATM LAYER, RECEIVE INTERFACE
// The bench drives address and enable after a rising edge. The chip samples
// them at the next edge and answers in the cycle after, so a Clav or a cell
// word seen at an edge belongs to what was driven two edges before.
logic [4:0] rx_addr_drive = 5'd31;
logic rx_enb_drive = 1'b1;
assign utp_rx_addr = rx_addr_drive;
assign utp_rx_enb_n = rx_enb_drive;

longint utp_edge;                      // rising edges of utp_clk
int rx_addr_history [2] = '{-1, -1};   // driven one and two edges ago
bit rx_enb_history [2] = '{1'b1, 1'b1};
bit rx_pull_history [2];
bit rx_scan_history [2];               // poll driven by a scan, with the pull flipping
bit rx_clav_known [32];
logic [1:0] rx_scan_seen [32];         // Clav values seen in a scan, bit 1 for a 1
bit rx_clav_value [32];
longint rx_poll_edge [32];             // edge at which the answered poll was driven
longint rx_done_edge [32];             // edge at which the last transfer of the address ended

bit rx_paused;                         // take no new cell
bit rx_stall [4];                      // leave this circuit's cells alone
bit rx_unpolled [4];                   // and do not poll its address either
bit rx_scan;                           // poll every address, move no cell
int rx_scan_next;
int rx_poll_next;
int rx_xfer_phy = -1;                  // PHY being read, -1 when idle
int rx_low_driven;                     // enable cycles driven low for this cell
int rx_words;
cell_t rx_cell;
int rx_pause_word = -1;                // pause after this many words of a cell of rx_pause_circuit
int rx_pause_circuit = -1;
int rx_pause_left;
int rx_abort_word = -1;                // select another address after this many words
int rx_abort_circuit = -1;
int rx_abort_address;
int rx_quiet_skip;                     // edges without the undriven check
int rx_foreign_cells;                  // cells to read from another device on the bus
int rx_foreign_address;
int rx_foreign_low = -1;               // enable cycles driven low for its cell, -1 before the select cycle
int rx_next_phy_index;
longint rx_aborted [4];
realtime rx_first_clav_time;           // first Clav after a UTOPIA reset
bit rx_watch_clav;

// FIXED PATTERN
// Both interfaces poll the four pattern_addresses in turn with the enable
// high. At pattern edge pattern_select_edge cells of another device start:
// its address with the enable high, then the enable low while the polls go
// on, for one cell on the transmit interface and for pattern_low_cycles on
// the receive interface. The Clav pulls stay opposite to what a PHY of the
// chip answers just after a UTOPIA reset (transmit 1, receive 0), so every
// driven answer shows. The ATM layer above stays paused meanwhile.
bit pattern_on;
int pattern_addresses [4];
longint pattern_select_edge = -1;
int pattern_select_address;
int pattern_low_cycles;
cell_t pattern_cell;                   // sent on the transmit interface
longint rx_pattern_edge;
longint tx_pattern_edge;
int rx_pattern_history [2] = '{-1, -1};
int tx_pattern_history [2] = '{-1, -1};
longint rx_pattern_first = -1;         // first edge with a PHY of the chip answered
longint tx_pattern_first = -1;
int rx_pattern_missed;                 // unanswered polls of the chip in the 8 edges after that
int tx_pattern_missed;
int rx_pattern_foreign;                // answers for other addresses
int tx_pattern_foreign;
int rx_pattern_foreign_address;        // the first of them
int tx_pattern_foreign_address;
int rx_pattern_bus;                    // cycles with the receive data bus driven

task automatic pattern_restart();
  rx_pattern_edge = 0;
  tx_pattern_edge = 0;
  rx_pattern_first = -1;
  tx_pattern_first = -1;
  rx_pattern_missed = 0;
  tx_pattern_missed = 0;
  rx_pattern_foreign = 0;
  tx_pattern_foreign = 0;
  rx_pattern_bus = 0;
  rx_pattern_history = '{-1, -1};
  tx_pattern_history = '{-1, -1};
endtask

function automatic int pattern_poll(input longint count);
  return pattern_addresses[int'(count % 4)];
endfunction

function automatic bit is_chip_address(input int address);
  return address >= phy_base && address < phy_base + 4;
endfunction

function automatic bit rx_can_take(input int circuit);
  int address = phy_base + circuit;
  return rx_clav_known[address] && rx_clav_value[address] && rx_poll_edge[address] > rx_done_edge[address] + 1
         && !rx_stall[circuit];
endfunction

// Per-edge values of the processes below, kept at module level
int rx_seen_address;
bit rx_word_now;
int rx_next_address;
bit rx_next_enb;
int rx_pick;

always @(posedge utp_clk) begin
  utp_edge++;

  // Clav answers the poll driven two edges ago
  // A scan poll is judged by the scan, even when the scan has ended since.
  // Its pull may be high, so an undriven Clav there would read as a 1.
  rx_seen_address = rx_addr_history[1];
  if (rx_seen_address >= 0 && rx_scan_history[1] && is_chip_address(rx_seen_address))
    rx_scan_seen[rx_seen_address][utp_rx_clav === 1'b1] = 1'b1;
  if (rx_seen_address >= 0) begin
    if (is_chip_address(rx_seen_address) && !rx_scan_history[1]) begin
      rx_clav_known[rx_seen_address] = 1'b1;
      rx_clav_value[rx_seen_address] = (utp_rx_clav === 1'b1);
      rx_poll_edge[rx_seen_address] = utp_edge - 2;
      if (rx_watch_clav && utp_rx_clav === 1'b1) begin
        rx_first_clav_time = $realtime;
        rx_watch_clav = 1'b0;
      end
    end else if (!is_chip_address(rx_seen_address) && utp_rx_clav !== rx_pull_history[0]) begin
      fail($sformatf("receive Clav driven for address %0d, which is not a PHY of the chip", rx_seen_address));
    end
  end

  // Cell words and the undriven bus
  rx_word_now = (rx_enb_history[1] == 1'b0) && rx_xfer_phy >= 0 && rx_words < CELL_WORDS;
  if (rx_word_now) begin
    if (rx_words == 0 && utp_rx_soc !== 1'b1) fail($sformatf("receive word 0 from address %0d without soc", rx_xfer_phy));
    if (rx_words != 0 && utp_rx_soc !== 1'b0) fail($sformatf("receive word %0d from address %0d with soc", rx_words, rx_xfer_phy));
    if ((^utp_rx_data ^ utp_rx_prty) !== 1'b1) fail($sformatf("receive word %0d from address %0d: parity not odd", rx_words, rx_xfer_phy));
    rx_cell[rx_words*16 +: 16] = utp_rx_data;
    rx_words++;
    if (rx_words == CELL_WORDS) begin
      rx_done_edge[rx_xfer_phy] = utp_edge;
      chip_cell(rx_xfer_phy, rx_cell);
      rx_xfer_phy = -1;
      rx_words = 0;
    end
  end else if (rx_quiet_skip > 0) begin
    rx_quiet_skip--;
  end else if (rx_words == 0 && rst_n) begin
    if (utp_rx_data !== {16{rx_bus_pull}} || utp_rx_soc !== rx_bus_pull || utp_rx_prty !== rx_bus_pull) begin
      if (pattern_on) rx_pattern_bus++;
      else fail($sformatf("receive data bus driven outside a cell (%04h soc %b)", utp_rx_data, utp_rx_soc));
    end
  end

  // Next address and enable
  rx_next_enb = 1'b1;
  if (rx_scan) begin
    rx_next_address = rx_scan_next;
    rx_scan_next = (rx_scan_next + 1) % 32;
  end else begin
    for (int i = 0; i < 3 && rx_unpolled[rx_poll_next]; i++) rx_poll_next = (rx_poll_next + 1) % 4;
    rx_next_address = phy_base + rx_poll_next;
    rx_poll_next = (rx_poll_next + 1) % 4;
  end
  if (rx_xfer_phy >= 0 && rx_low_driven < CELL_WORDS) begin
    if (rx_abort_circuit == rx_xfer_phy - phy_base && rx_low_driven == rx_abort_word) begin
      // another address with the enable high aborts the cell
      rx_next_address = rx_abort_address;
      rx_aborted[rx_abort_circuit]++;
      rx_abort_circuit = -1;
      rx_xfer_phy = -1;
      rx_words = 0;
      rx_quiet_skip = 3;
    end else if (rx_pause_circuit == rx_xfer_phy - phy_base && rx_low_driven == rx_pause_word && rx_pause_left > 0) begin
      rx_next_address = rx_xfer_phy;
      rx_pause_left--;
      if (rx_pause_left == 0) rx_pause_circuit = -1;
    end else begin
      rx_next_enb = 1'b0;
      rx_low_driven++;
    end
  end else if (rx_xfer_phy < 0 && rx_words == 0 && rx_foreign_cells > 0 && !rx_scan && rst_n) begin
    // a cell from another device: its address with the enable high, then the
    // enable low for 27 cycles while the chip's PHYs are polled, then two
    // cycles with the enable high as after a cell of the chip
    if (rx_foreign_low < 0) begin
      rx_next_address = rx_foreign_address;
      rx_foreign_low = 0;
    end else begin
      rx_next_enb = rx_foreign_low >= CELL_WORDS;
      rx_foreign_low++;
      if (rx_foreign_low == CELL_WORDS + 2) begin
        rx_foreign_low = -1;
        rx_foreign_cells--;
      end
    end
  end else if (rx_xfer_phy < 0 && rx_words == 0 && !rx_paused && !rx_scan && rst_n) begin
    // select the next circuit with a cell, round robin
    rx_pick = -1;
    for (int i = 0; i < 4; i++)
      if (rx_pick < 0 && rx_can_take((rx_next_phy_index + i) % 4)) rx_pick = (rx_next_phy_index + i) % 4;
    if (rx_pick >= 0) begin
      rx_next_phy_index = (rx_pick + 1) % 4;
      rx_next_address = phy_base + rx_pick;
      rx_xfer_phy = phy_base + rx_pick;
      rx_low_driven = 0;
      rx_words = 0;
      rx_clav_known[phy_base + rx_pick] = 1'b0;
    end
  end
  rx_addr_drive <= 5'(rx_next_address);
  rx_enb_drive <= rx_next_enb;
  rx_addr_history[1] = rx_addr_history[0];
  rx_addr_history[0] = rx_next_address;
  rx_enb_history[1] = rx_enb_history[0];
  rx_enb_history[0] = rx_next_enb;
  rx_scan_history[1] = rx_scan_history[0];
  rx_scan_history[0] = rx_scan;
  // Flip the pulls every scan round so that a driven pin shows in one of two
  // rounds. The pull follows the poll answered in the next cycle, so that a
  // poll outside a scan never sees the pull high.
  rx_pull_history[1] = rx_pull_history[0];
  rx_pull_history[0] = rx_scan_history[1] ? utp_edge[5] : 1'b0;
  rx_clav_pull <= rx_pull_history[0];
  rx_bus_pull <= ~utp_edge[1];

  if (pattern_on) begin
    rx_pattern_edge++;
    if (rx_pattern_history[1] >= 0) begin
      if (is_chip_address(rx_pattern_history[1])) begin
        if (utp_rx_clav !== 1'b1 && rx_pattern_first < 0) rx_pattern_first = rx_pattern_edge;
        else if (utp_rx_clav === 1'b1 && rx_pattern_first >= 0 && rx_pattern_edge < rx_pattern_first + 8) rx_pattern_missed++;
      end else if (utp_rx_clav !== 1'b1) begin
        if (rx_pattern_foreign == 0) rx_pattern_foreign_address = rx_pattern_history[1];
        rx_pattern_foreign++;
      end
    end
    rx_next_address = pattern_poll(rx_pattern_edge);
    rx_next_enb = 1'b1;
    if (pattern_select_edge >= 0 && rx_pattern_edge == pattern_select_edge) rx_next_address = pattern_select_address;
    else if (pattern_select_edge >= 0 && rx_pattern_edge > pattern_select_edge
             && rx_pattern_edge <= pattern_select_edge + pattern_low_cycles) rx_next_enb = 1'b0;
    rx_addr_drive <= 5'(rx_next_address);
    rx_enb_drive <= rx_next_enb;
    rx_clav_pull <= 1'b1;
    rx_pattern_history[1] = rx_pattern_history[0];
    rx_pattern_history[0] = rx_next_address;
    rx_addr_history = '{-1, -1};
    rx_enb_history = '{1'b1, 1'b1};
  end
end

// ATM LAYER, TRANSMIT INTERFACE
logic [4:0] tx_addr_drive = 5'd31;
logic tx_enb_drive = 1'b1;
logic [15:0] tx_data_drive = 16'h0000;
logic tx_soc_drive = 1'b0;
logic tx_prty_drive = 1'b1;
assign utp_tx_addr = tx_addr_drive;
assign utp_tx_enb_n = tx_enb_drive;
assign utp_tx_data = tx_data_drive;
assign utp_tx_soc = tx_soc_drive;
assign utp_tx_prty = tx_prty_drive;

int tx_addr_history [2] = '{-1, -1};
bit tx_pull_history [2];
bit tx_scan_history [2];
bit tx_clav_known [32];
logic [1:0] tx_scan_seen [32];
bit tx_clav_value [32];
longint tx_poll_edge [32];
longint tx_free_edge;                  // polls driven before this edge are stale

bit tx_paused;
bit tx_scan;
int tx_unselected_cells;               // cells sent with the enable low throughout, no select cycle
int tx_unselected_word;
cell_t tx_unselected_cell;
int tx_scan_next;
int tx_poll_next;
int tx_next_circuit;
int tx_sending = -1;                   // circuit of the cell on the bus, 4 for a special cell
int tx_word;
int tx_length;
cell_t tx_cell;
int tx_bad_parity_word;
int tx_target;
realtime tx_first_clav_time;
bit tx_watch_clav;
realtime tx_done_time;                 // edge at which the chip took word 26 of the last cell

longint cells_delivered [4];
longint delivered_column127 [4];
realtime column127_time [4][16];       // delivery of column 127 of matrix k

function automatic bit tx_ready(input int circuit);
  int address = phy_base + circuit;
  if (tx_queue[circuit].size() == 0) return 1'b0;
  if (tx_release[circuit][0] > $realtime || hold_until[circuit] > $realtime) return 1'b0;
  if (tx_column[circuit][0] == COLUMNS - 1) begin
    if (hold_column_gate[circuit]) return 1'b0;
    if (hold_last_column[circuit] && (tx_queue[circuit].size() < 5 || tx_release[circuit][4] > $realtime) && add_on[circuit])
      return 1'b0;
  end
  return tx_clav_known[address] && tx_clav_value[address] && tx_poll_edge[address] >= tx_free_edge;
endfunction

task automatic tx_delivered(input int circuit, input cell_t cl, input int column, input longint matrix);
  cells_delivered[circuit]++;
  if (column == COLUMNS - 1) begin
    delivered_column127[circuit]++;
    if (matrix >= 0 && matrix < 16) column127_time[circuit][matrix] = $realtime;
  end
  model_cell(circuit, cl);
endtask

int tx_done_column;
longint tx_done_matrix;

int tx_seen_address;
int tx_next_address;
int tx_pick;
logic [15:0] tx_word_value;
special_t tx_item;

always @(posedge utp_clk) begin

  tx_seen_address = tx_addr_history[1];
  if (tx_seen_address >= 0 && tx_scan_history[1] && is_chip_address(tx_seen_address))
    tx_scan_seen[tx_seen_address][utp_tx_clav === 1'b1] = 1'b1;
  if (tx_seen_address >= 0) begin
    if (is_chip_address(tx_seen_address) && !tx_scan_history[1]) begin
      tx_clav_known[tx_seen_address] = 1'b1;
      tx_clav_value[tx_seen_address] = (utp_tx_clav === 1'b1);
      tx_poll_edge[tx_seen_address] = utp_edge - 2;
      if (tx_watch_clav && utp_tx_clav === 1'b1) begin
        tx_first_clav_time = $realtime;
        tx_watch_clav = 1'b0;
      end
    end else if (!is_chip_address(tx_seen_address) && utp_tx_clav !== tx_pull_history[0]) begin
      fail($sformatf("transmit Clav driven for address %0d, which is not a PHY of the chip", tx_seen_address));
    end
  end

  if (tx_scan) begin
    tx_next_address = tx_scan_next;
    tx_scan_next = (tx_scan_next + 1) % 32;
  end else begin
    tx_next_address = phy_base + tx_poll_next;
    tx_poll_next = (tx_poll_next + 1) % 4;
  end

  if (tx_sending < 0 && tx_unselected_cells > 0) begin
    // polls go on with the enable low, so no address is selected
    tx_word_value = cell_word(tx_unselected_cell, tx_unselected_word);
    tx_enb_drive <= 1'b0;
    tx_addr_drive <= 5'(tx_next_address);
    tx_data_drive <= tx_word_value;
    tx_soc_drive <= (tx_unselected_word == 0);
    tx_prty_drive <= ~(^tx_word_value);
    tx_unselected_word = (tx_unselected_word + 1) % CELL_WORDS;
    if (tx_unselected_word == 0) tx_unselected_cells--;
  end else if (tx_sending >= 0 && tx_word < tx_length) begin
    // one word a cycle with the enable low
    tx_word_value = cell_word(tx_cell, tx_word % CELL_WORDS);
    if (tx_word >= CELL_WORDS) tx_word_value = 16'(~tx_word);
    tx_addr_drive <= 5'(tx_target);
    tx_enb_drive <= 1'b0;
    tx_next_address = -1;
    tx_data_drive <= tx_word_value;
    tx_soc_drive <= (tx_word == 0);
    tx_prty_drive <= ~(^tx_word_value) ^ (tx_word == tx_bad_parity_word);
    tx_word++;
  end else begin
    if (tx_sending >= 0) begin
      // the chip took the last word at this edge
      tx_done_time = $realtime;
      if (tx_sending < 4) tx_delivered(tx_sending, tx_cell, tx_done_column, tx_done_matrix);
      tx_sending = -1;
      tx_free_edge = utp_edge + 2;

      // The first poll that counts, two edges on, asks the circuit after the
      // last one served. Circuits with cells due then take turns, as with a
      // round-robin ATM layer, instead of following the poll phase.
      tx_poll_next = (tx_next_circuit + 3) % 4;
    end
    tx_soc_drive <= 1'b0;
    tx_data_drive <= 16'(~utp_edge);
    tx_prty_drive <= utp_edge[0];
    if (!tx_paused && !tx_scan && rst_n) begin
      tx_pick = -1;
      if (special_queue.size() > 0) begin
        if (special_queue[0].forced || (is_chip_address(special_queue[0].address)
            && tx_clav_known[special_queue[0].address] && tx_clav_value[special_queue[0].address]
            && tx_poll_edge[special_queue[0].address] >= tx_free_edge)) tx_pick = 4;
      end
      for (int i = 0; i < 4; i++)
        if (tx_pick < 0 && tx_ready((tx_next_circuit + i) % 4)) tx_pick = (tx_next_circuit + i) % 4;
      if (tx_pick == 4) begin
        tx_item = special_queue.pop_front();
        tx_cell = tx_item.cl;
        tx_target = tx_item.address;
        tx_length = tx_item.length;
        tx_bad_parity_word = tx_item.bad_parity_word;
        tx_sending = tx_item.deliver ? tx_item.address - phy_base : 4;
        tx_done_column = -1;
        tx_done_matrix = -1;
      end else if (tx_pick >= 0) begin
        tx_next_circuit = (tx_pick + 1) % 4;
        tx_cell = tx_queue[tx_pick].pop_front();
        void'(tx_release[tx_pick].pop_front());
        tx_done_column = tx_column[tx_pick].pop_front();
        tx_done_matrix = tx_matrix[tx_pick].pop_front();
        tx_target = phy_base + tx_pick;
        tx_length = CELL_WORDS;
        tx_bad_parity_word = -1;
        tx_sending = tx_pick;
      end
      if (tx_pick >= 0) begin
        // select cycle: enable high with the address
        tx_next_address = tx_target;
        tx_word = 0;
        tx_clav_known[tx_target] = 1'b0;
      end
    end
    tx_addr_drive <= 5'(tx_next_address);
    tx_enb_drive <= 1'b1;
  end
  tx_addr_history[1] = tx_addr_history[0];
  tx_addr_history[0] = tx_next_address;
  tx_scan_history[1] = tx_scan_history[0];
  tx_scan_history[0] = tx_scan;
  tx_pull_history[1] = tx_pull_history[0];
  tx_pull_history[0] = tx_scan_history[1] ? utp_edge[5] : 1'b0;
  tx_clav_pull <= tx_pull_history[0];

  if (pattern_on) begin
    tx_pattern_edge++;
    if (tx_pattern_history[1] >= 0) begin
      if (is_chip_address(tx_pattern_history[1])) begin
        if (utp_tx_clav === 1'b1 && tx_pattern_first < 0) tx_pattern_first = tx_pattern_edge;
        else if (utp_tx_clav !== 1'b1 && tx_pattern_first >= 0 && tx_pattern_edge < tx_pattern_first + 8) tx_pattern_missed++;
      end else if (utp_tx_clav !== 1'b0) begin
        if (tx_pattern_foreign == 0) tx_pattern_foreign_address = tx_pattern_history[1];
        tx_pattern_foreign++;
      end
    end
    tx_next_address = pattern_poll(tx_pattern_edge);
    tx_enb_drive <= 1'b1;
    tx_soc_drive <= 1'b0;
    tx_data_drive <= 16'(~tx_pattern_edge);
    tx_prty_drive <= tx_pattern_edge[0];
    if (pattern_select_edge >= 0 && tx_pattern_edge == pattern_select_edge) begin
      tx_next_address = pattern_select_address;
    end else if (pattern_select_edge >= 0 && tx_pattern_edge > pattern_select_edge
                 && tx_pattern_edge <= pattern_select_edge + CELL_WORDS) begin
      tx_word_value = cell_word(pattern_cell, int'(tx_pattern_edge - pattern_select_edge - 1));
      tx_enb_drive <= 1'b0;
      tx_data_drive <= tx_word_value;
      tx_soc_drive <= (tx_pattern_edge == pattern_select_edge + 1);
      tx_prty_drive <= ~(^tx_word_value);
    end
    tx_addr_drive <= 5'(tx_next_address);
    tx_clav_pull <= 1'b0;
    tx_pattern_history[1] = tx_pattern_history[0];
    tx_pattern_history[0] = tx_next_address;
    tx_addr_history = '{-1, -1};
  end
end
