// COMMON STEPS
task automatic wait_until(input realtime at);
  if (at > $realtime) #(at - $realtime);
endtask

task automatic chip_reset();
  rst_n = 1'b0;
  #200;
  rst_n = 1'b1;
  #100;
endtask

function automatic logic [31:0] header_of(input int circuit);
  return {4'h0, 8'(8'h20 + circuit), 16'(16'h0100 + 3 * circuit), 4'h0};
endfunction

task automatic configure(input logic [3:0] e3, input int fill_target, input int kp = 2, input int ki = 15);
  for (int n = 0; n < 4; n++) begin
    circuit_e3[n] = e3[n];
    tx_header[n] = header_of(n);
    rx_header[n] = header_of(n);
    reg_write(circuit_reg(n, REG_TX_HEADER), tx_header[n]);
    reg_write(circuit_reg(n, REG_RX_HEADER), rx_header[n]);
    write_config(n, {12'h0, 4'(ki), 4'h0, 4'(kp), 7'h0, e3[n]});
    reg_write(circuit_reg(n, REG_FILL_TARGET), 32'(fill_target));
    held_since[n] = $realtime;
  end
  reg_write(REG_PHY_BASE, 32'(phy_base));
endtask

// The nominal rate word follows the E3 bit of CONFIG at once, also while
// the circuit is held in reset. A word already sampled may still be sent.
task automatic write_config(input int circuit, input logic [31:0] value);
  reg_write(circuit_reg(circuit, REG_CONFIG), value);
  rate_e3[circuit] = value[0];
  rate_settle[circuit] = $realtime + 5000.0;
endtask

task automatic release_circuits(input logic [3:0] mask);
  write_control(control_value & ~{24'h0, mask, 4'h0});
  for (int n = 0; n < 4; n++)
    if (mask[n]) begin
      circuit_held[n] = 1'b0;
      rate_e3[n] = circuit_e3[n];
      rate_settle[n] = $realtime + 5000.0;
    end
  #1000;
endtask

task automatic hold_circuits(input logic [3:0] mask);
  write_control(control_value | {24'h0, mask, 4'h0});
  for (int n = 0; n < 4; n++)
    if (mask[n]) begin
      circuit_held[n] = 1'b1;
      held_since[n] = $realtime;
      rate_settle[n] = $realtime + 5000.0;
    end
endtask

// Loopback traffic of one circuit: its add stream, cells checked, looped back and played out
task automatic start_circuit(input int circuit, input real octets_per_second, input longint full_until = MATRIX_OCTETS);
  add_index[circuit] = 0;
  cell_base[circuit] = 0;
  restart_cells(circuit);
  payload_check_on[circuit] = 1'b1;
  loopback_on[circuit] = 1'b1;
  model_reset(circuit);
  start_drop_check(circuit, 0);
  start_add(circuit, octets_per_second, full_until);
endtask

function automatic real line_rate(input int circuit);
  return circuit_e3[circuit] ? E3_OCTET_RATE : DS3_OCTET_RATE;
endfunction

task automatic lose_cell(input int circuit, input longint matrix, input int column);
  impair_lose[impair_key(circuit, matrix, column)] = 1'b1;
endtask

task automatic symbol_error(input int circuit, input longint matrix, input int row, input int column, input logic [7:0] value);
  impair_symbol[impair_key(circuit, matrix, column, row)] = value;
endtask

task automatic wait_drop(input longint octets, input realtime limit, input logic [3:0] mask = 4'hF);
  bit done;
  do begin
    #2000;
    done = 1'b1;
    for (int n = 0; n < 4; n++) if (mask[n] && drop_index[n] < octets) done = 1'b0;
  end while (!done && $realtime < limit);
  if (!done)
    for (int n = 0; n < 4; n++)
      if (mask[n] && drop_index[n] < octets)
        fail($sformatf("circuit %0d: only %0d of %0d drop octets by %.0f ns", n, drop_index[n], octets, $realtime));
endtask

// Once the far end stops, playout runs dry at the end of the last decoded
// matrix and counts an underrun. Stop early in a matrix instead, so that the
// counters are read while every ring still plays.
task automatic wait_matrix_start(input logic [3:0] mask, input realtime limit);
  bit done;
  longint place;
  do begin
    #2000;
    done = 1'b1;
    for (int n = 0; n < 4; n++) begin
      place = drop_count[n] % MATRIX_OCTETS;
      if (mask[n] && (drop_count[n] == 0 || place < 4 * DATA || place > MATRIX_OCTETS / 2)) done = 1'b0;
    end
  end while (!done && $realtime < limit);
  if (!done) fail($sformatf("circuits %b not early in a matrix together by %.0f ns", mask, $realtime));
endtask

// Stop the far end and the mapper, then let the chip finish what it holds
task automatic quiesce(input realtime settle = 60000.0);
  for (int n = 0; n < 4; n++) add_on[n] = 1'b0;
  #2000;
  rx_paused = 1'b1;
  tx_paused = 1'b1;
  wait (rx_xfer_phy < 0 && rx_words == 0 && tx_sending < 0);
  #(settle);
  for (int n = 0; n < 4; n++) drop_check_on[n] = 1'b0;
endtask

task automatic resume_far_end();
  // Clav seen before a pause may be stale
  for (int a = 0; a < 32; a++) begin
    rx_clav_known[a] = 1'b0;
    tx_clav_known[a] = 1'b0;
  end
  rx_paused = 1'b0;
  tx_paused = 1'b0;
endtask

// Counters against the receive model and what the bench saw
task automatic check_traffic_counters(input int circuit, input bit underruns_free = 1'b1, input bit model_counts = 1'b1);
  read_counters(circuit);
  show_counters(circuit);
  expect_counter(circuit, CELLS_SENT, cells_taken[circuit]);
  if (model_counts) begin
    expect_counter(circuit, CELLS_RECEIVED, model_count[circuit][CELLS_RECEIVED]);
    expect_counter(circuit, CELLS_LOST, model_count[circuit][CELLS_LOST]);
    expect_counter(circuit, CELLS_MISINSERTED, model_count[circuit][CELLS_MISINSERTED]);
    expect_counter(circuit, HUNT_DISCARDED, model_count[circuit][HUNT_DISCARDED]);
    expect_counter(circuit, SN_CORRECTED, model_count[circuit][SN_CORRECTED]);
    expect_counter(circuit, SN_DISCARDED, model_count[circuit][SN_DISCARDED]);
    expect_counter(circuit, HEADER_MISMATCH, model_count[circuit][HEADER_MISMATCH]);
    expect_counter(circuit, MATRICES_DECODED, model_closed[circuit]);
    expect_counter(circuit, OVERFLOWS, 0);
  end
  if (underruns_free) expect_counter(circuit, UNDERRUNS, 0);
  expect_counter(circuit, ADD_DROPPED, 0);
endtask

// FIGURES
function automatic longint to_cycles(input realtime span);
  return longint'(span / core_period + 0.999);
endfunction

// WORKLOAD
// Four DS3 circuits both ways. Every matrix loses four cells in four
// different words of the row, so every matrix is decoded with four erasures.
// Column 127 of each matrix is held until four cells of the next matrix
// wait behind it, so that those cells are written while the matrix decodes.
//
// The decoder is not visible at the ports, so the service time is measured on
// each circuit's first matrix: the fill target equals one matrix, so the fill
// reaches it with column 127, and the first drop octet follows the decode.
// FIGURE matrix_decode_cycles is the largest over the four circuits of the
// span from the utp_clk edge at which the chip takes word 26 of column 127 of
// matrix 0 to the trib_clk edge at which the bench samples drop octet 0 of
// that matrix, rounded up to whole core cycles. Besides the decode of the 47
// rows with four erasures and their write-backs, it holds the transmit slot
// hand-over to the core, the 47 row writes of the cell, the closing and
// queueing of the matrix, the playout start, the wait for the NCO tick and
// the circuit's drop slot, and the drop lane crossing, about 100 cycles in
// all, so the figure is an upper bound.
//
// The four add streams start together, so every circuit's cells fall due in
// the same few core cycles, all through the run. No cell may be overtaken,
// and each circuit's cells must leave at its own rate. The far end returns
// circuit n's cells n service times late, so that no first matrix waits in
// the decoder queue behind another.
task automatic test_workload();
  logic [31:0] value;
  int width;
  real stagger_ns;
  realtime worst = 0;
  realtime span;
  realtime window_start;
  realtime window_end;
  real period;
  realtime gap;
  realtime gap_low;
  realtime gap_high;
  realtime span_start;
  int counted;
  watchdog_ns = 6.0e6;
  chip_reset();
  reg_read(REG_DECODER_WIDTH, value);
  width = int'(value[4:0]);
  $display("FIGURE decoder_width %0d", width);
  if (width < 4 || width > 16) fail($sformatf("DECODER_WIDTH %0d outside 4 to 16", width));
  if (width == 0) width = 8;
  stagger_ns = (8000.0 / width + 600.0) * core_period;

  configure(4'b0000, ROWS * COLUMNS);
  for (int n = 0; n < 4; n++) begin
    for (int k = 0; k < 12; k++) begin
      lose_cell(n, k, 9 + k % 8);
      lose_cell(n, k, 37 + k % 8);
      lose_cell(n, k, 70 + k % 8);
      lose_cell(n, k, 101 + k % 8);
    end
    hold_last_column[n] = 1'b1;
  end
  release_circuits(4'hF);

  // one percent fast, so each matrix closes ahead of its playout
  for (int n = 0; n < 4; n++) begin
    loop_delay_ns[n] = n * stagger_ns;
    start_circuit(n, DS3_OCTET_RATE * 1.01);
  end

  // Two matrices played need matrix 2 decoded, since playout would underrun
  // without it, so three decodes of each circuit are judged.
  wait_drop(2 * MATRIX_OCTETS + 500, 5.5e6);

  // Cell spacing from cell 2 on, when the add streams run at their rate. A
  // cell falls due every 47 writes, and 124 of every 128 writes are add octets.
  period = 47.0 * DATA / COLUMNS / (DS3_OCTET_RATE * 1.01) * 1.0e9;
  for (int n = 0; n < 4; n++) begin
    gap_low = period;
    gap_high = 0;
    counted = cell_time[n].size() - 3;
    span_start = counted > 0 ? cell_time[n][2] : 0;
    for (int i = 3; i < cell_time[n].size(); i++) begin
      gap = cell_time[n][i] - cell_time[n][i - 1];
      if (gap < gap_low) gap_low = gap;
      if (gap > gap_high) gap_high = gap;
    end
    if (counted < 2 * COLUMNS) begin
      fail($sformatf("circuit %0d: only %0d cells taken", n, cell_time[n].size()));
    end else begin
      note($sformatf("circuit %0d: %0d cells, mean spacing %.0f ns (%.0f ns expected), %.0f to %.0f ns", n, counted + 3,
                     (cell_time[n][counted + 2] - span_start) / counted, period, gap_low, gap_high));
      if ((cell_time[n][counted + 2] - span_start) / counted > period * 1.005 ||
          (cell_time[n][counted + 2] - span_start) / counted < period * 0.995)
        fail($sformatf("circuit %0d: cells leave every %.0f ns, expected %.0f ns", n,
                       (cell_time[n][counted + 2] - span_start) / counted, period));
      if (gap_low < 0.5 * period || gap_high > 1.5 * period)
        fail($sformatf("circuit %0d: cell spacing from %.0f to %.0f ns, expected about %.0f ns", n, gap_low, gap_high, period));
    end
  end

  for (int n = 0; n < 4; n++) begin
    span = first_drop_time[n][0] - column127_time[n][0];
    note($sformatf("circuit %0d: matrix 0 column 127 in at %.0f ns, first drop octet at %.0f ns, %0d cycles",
                   n, column127_time[n][0], first_drop_time[n][0], to_cycles(span)));
    if (column127_time[n][0] == 0 || first_drop_time[n][0] == 0 || span <= 0) fail($sformatf("circuit %0d: no decode span measured", n));
    else if (span > worst) worst = span;
  end
  $display("FIGURE matrix_decode_cycles %0d", to_cycles(worst));

  // power window: the decode burst of the four circuits' second matrices
  window_start = column127_time[0][1];
  window_end = column127_time[0][1];
  for (int n = 0; n < 4; n++) begin
    if (column127_time[n][1] < window_start) window_start = column127_time[n][1];
    if (column127_time[n][1] > window_end) window_end = column127_time[n][1];
  end
  $display("FIGURE power_window_start_ns %0d", longint'(window_start - 1000.0));
  $display("FIGURE power_window_end_ns %0d", longint'(window_end + worst + 1000.0));

  quiesce();
  for (int n = 0; n < 4; n++) begin
    check_traffic_counters(n);
    expect_counter(n, CELLS_OVERTAKEN, 0);
    if (cells_skipped[n] != 0) fail($sformatf("circuit %0d: %0d cells missing from the chip's stream", n, cells_skipped[n]));
    expect_counter(n, ROWS_CORRECTED, ROWS * model_closed[n]);
    expect_counter(n, ROWS_FAILED, 0);
    if (model_closed[n] < 3) fail($sformatf("circuit %0d: only %0d matrices decoded", n, model_closed[n]));
  end
endtask

// RATES
// Circuits 0 and 2 at E3, 1 and 3 at DS3.
task automatic test_rates();
  logic [31:0] value;
  longint count_before [4];
  longint count_after [4];
  real rate;
  real nominal;
  watchdog_ns = 3.5e6;
  chip_reset();
  configure(4'b0101, ROWS * COLUMNS);
  for (int n = 0; n < 4; n++) begin
    lose_cell(n, 0, 20 + n);
    lose_cell(n, 0, 90 - n);
  end
  release_circuits(4'hF);

  // Two matrices at full add capacity, so that the E3 and DS3 circuits start
  // playout together and the counters are read while every circuit still
  // plays its matrix 0.
  for (int n = 0; n < 4; n++) start_circuit(n, line_rate(n) * 1.01, 2 * MATRIX_OCTETS);

  wait_drop(800, 3.0e6);
  for (int n = 0; n < 4; n++) count_before[n] = drop_count[n];
  #200000;

  // Take every count before the register reads, which cost 8 us each
  for (int n = 0; n < 4; n++) count_after[n] = drop_count[n];
  for (int n = 0; n < 4; n++) begin
    nominal = line_rate(n);
    rate = real'(count_after[n] - count_before[n]) / 200.0e-6;
    note($sformatf("circuit %0d (%s): drop rate %.4f MB/s, %0d rate words, last %08h", n,
                   circuit_e3[n] ? "E3" : "DS3", rate / 1.0e6, rate_words[n], rate_seen[n]));
    if (rate < nominal * 0.96 || rate > nominal * 1.04)
      fail($sformatf("circuit %0d: drop rate %.0f octets/s, nominal %.0f", n, rate, nominal));
    if (rate_words[n] < 100) fail($sformatf("circuit %0d: only %0d rate words", n, rate_words[n]));
    reg_read(circuit_reg(n, REG_RATE_WORD), value);
    if (value < nominal_word(circuit_e3[n]) - nominal_word(circuit_e3[n]) / 32 ||
        value > nominal_word(circuit_e3[n]) + nominal_word(circuit_e3[n]) / 32)
      fail($sformatf("circuit %0d: RATE_WORD %08h outside its range", n, value));
    reg_read(circuit_reg(n, REG_STATUS), value);
    if (value[1:0] !== 2'b11) fail($sformatf("circuit %0d: STATUS %08h, expected SYNC and PLAYING", n, value));
  end
  quiesce();
  for (int n = 0; n < 4; n++) begin
    check_traffic_counters(n);
    expect_counter(n, ROWS_CORRECTED, ROWS * model_closed[n]);
    expect_counter(n, ROWS_FAILED, 0);
  end
endtask

// SYMBOL ERRORS
// Circuit 0: five lost cells, so matrix 0 passes uncorrected.
// Circuit 1: two lost cells and one symbol error in some rows (2e + f = 4).
// Circuit 2: a matrix made from the reference model's rows without erasures,
//            each row with the model's outcome.
// Circuit 3: three lost cells and one symbol error in some rows (2e + f = 5).
localparam int SYMBOL_ROWS_MAX = 200;
logic [7:0] rs_rows_file [1 + 264 * SYMBOL_ROWS_MAX];

task automatic test_symbol_errors();
  int records;
  int used;
  int corrected_rows;
  int failed_rows;
  logic [7:0] rows [47][128];
  logic [7:0] payload [48];
  cell_t cl;
  int lost3 [3] = '{8, 60, 100};
  int lost0 [5] = '{3, 20, 50, 90, 110};
  watchdog_ns = 3.0e6;
  for (int i = 0; i < $size(rs_rows_file); i++) rs_rows_file[i] = 8'h00;
  $readmemh("tests/cases/rs_rows.hex", rs_rows_file);
  records = int'(rs_rows_file[0]);
  if (records < 47 || records > SYMBOL_ROWS_MAX) fail($sformatf("rs_rows.hex holds %0d rows", records));

  // rows without erasures, in file order
  used = 0;
  corrected_rows = 0;
  failed_rows = 0;
  for (int i = 0; i < records && used < ROWS; i++) begin
    int at = 1 + 264 * i;
    if (rs_rows_file[at] != 0) continue;
    for (int c = 0; c < 128; c++) rows[used][c] = rs_rows_file[at + 8 + c];
    for (int c = 0; c < DATA; c++) custom_rows[used][c] = rs_rows_file[at + 136 + c];
    if (rs_rows_file[at + 5] == 1) corrected_rows++;
    if (rs_rows_file[at + 5] == 2) failed_rows++;
    used++;
  end
  if (used < ROWS) fail("rs_rows.hex has fewer than 47 rows without erasures");
  note($sformatf("model matrix: %0d rows corrected, %0d failed", corrected_rows, failed_rows));

  chip_reset();
  configure(4'b0000, ROWS * COLUMNS);

  foreach (lost0[i]) begin
    lose_cell(0, 0, lost0[i]);
    free_columns(0, 0, 63, lost0[i]);
  end

  lose_cell(1, 0, 15);
  lose_cell(1, 0, 77);
  symbol_error(1, 0, 0, 3, 8'h5A);
  symbol_error(1, 0, 1, 123, 8'h01);
  symbol_error(1, 0, 2, 125, 8'hFF);
  symbol_error(1, 0, 3, 0, 8'h80);
  symbol_error(1, 0, 4, 127, 8'h33);

  foreach (lost3[i]) lose_cell(3, 0, lost3[i]);
  for (int r = 1; r < 8; r += 3) begin
    int column = 5 + 13 * r;
    symbol_error(3, 0, r, column, 8'(8'h11 * r));
    drop_xor[drop_key(3, r * DATA + column)] = 8'(8'h11 * r);
    foreach (lost3[i]) free_columns(3, 0, r, lost3[i]);
  end

  release_circuits(4'hF);
  for (int n = 0; n < 4; n++) if (n != 2) start_circuit(n, DS3_OCTET_RATE * 1.01);

  // circuit 2 gets the model's matrix from the far end, with no add stream
  restart_cells(2);
  model_reset(2);
  drop_custom[2] = 1'b1;
  start_drop_check(2, 0);
  for (int c = 0; c < COLUMNS; c++) begin
    payload[0] = column_header(c);
    for (int r = 0; r < ROWS; r++) payload[r + 1] = rows[r][c];
    cl = bench_model::make_cell(rx_header[2], payload);
    queue_cell(2, cl, 0, c, $realtime + 1500.0 * c);
  end

  wait_drop(11 * DATA, 2.5e6, 4'b1011);
  wait_drop(MATRIX_OCTETS, 2.5e6, 4'b0100);
  quiesce();
  for (int n = 0; n < 4; n++) check_traffic_counters(n, n != 2);
  expect_counter(0, ROWS_FAILED, ROWS);
  expect_counter(0, ROWS_CORRECTED, 0);
  expect_counter(1, ROWS_FAILED, 0);
  expect_counter(1, ROWS_CORRECTED, ROWS);
  expect_counter(2, ROWS_FAILED, failed_rows);
  expect_counter(2, ROWS_CORRECTED, corrected_rows);
  expect_counter(2, UNDERRUNS, 1);
  expect_counter(3, ROWS_FAILED, 3);
  expect_counter(3, ROWS_CORRECTED, ROWS - 3);
  for (int n = 0; n < 4; n++) if (model_closed[n] != 1) fail($sformatf("circuit %0d: %0d matrices closed, expected 1", n, model_closed[n]));
endtask

// HEADER ERRORS
// Circuit 0: SAR header errors, single (corrected), in detection mode and
//            multiple (discarded).
// Circuit 1: ATM header differences in GFC, VPI or VCI (discarded) and in PT
//            and CLP (ignored).
// Circuit 2: single misinserted cells, then two in a row, which send the
//            circuit to hunt for the rest of the matrix.
// Circuit 3: the reference model's header sequence, sent by the far end,
//            then the sequence-count scenarios of the protocol model, each
//            from a circuit reset.
logic [15:0] sequence_file [400];

// One SAR header of circuit 3 with a zero payload. A cell that opens a
// matrix in the receive model waits until the ring has 47 free rows besides
// a margin, because the bench model does not keep the ring. Two matrices on
// an empty ring never wait, the third waits for playout to free 17 rows.
// The model takes a cell with its last word, so each cell is sent only once
// the one before has been taken whole.
int ring_matrices_base;
longint ring_drop_base;

task automatic model_opens(input int circuit, input cell_t cl, output bit opens);
  bit detection = model_detection[circuit];
  bit sync = model_sync[circuit];
  int expected = model_expected[circuit];
  bit misinserted = model_misinserted[circuit];
  bit open = model_open[circuit];
  longint matrices = model_matrices[circuit];
  longint closed = model_closed[circuit];
  int erased = model_erased[circuit];
  longint count [COUNTER_FIELDS];
  for (int field = 0; field < COUNTER_FIELDS; field++) count[field] = model_count[circuit][field];
  model_cell(circuit, cl);
  opens = model_matrices[circuit] != matrices;
  model_detection[circuit] = detection;
  model_sync[circuit] = sync;
  model_expected[circuit] = expected;
  model_misinserted[circuit] = misinserted;
  model_open[circuit] = open;
  model_matrices[circuit] = matrices;
  model_closed[circuit] = closed;
  model_erased[circuit] = erased;
  for (int field = 0; field < COUNTER_FIELDS; field++) model_count[circuit][field] = count[field];
endtask

task automatic send_sar_cell(input logic [7:0] sar, input realtime limit);
  logic [7:0] payload [48];
  cell_t cl;
  bit opens;
  payload = '{default: 8'h00};
  payload[0] = sar;
  cl = bench_model::make_cell(rx_header[3], payload);
  model_opens(3, cl, opens);
  while (opens && ROWS * (model_matrices[3] - ring_matrices_base + 1) - (drop_count[3] - ring_drop_base) / DATA > 128 - 4) begin
    if ($realtime > limit) begin
      fail("circuit 3: no ring rows freed for the next matrix");
      break;
    end
    #1000;
  end
  queue_cell(3, cl, -1, -1);
  wait (tx_queue[3].size() == 0 && tx_sending != 3);
endtask

// SEQUENCE-COUNT SCENARIOS
// Each counterexample of the sequence-count model, as a list of cells: a
// genuine column number, -1 for a lost genuine cell, or 256 + a SAR header
// for a misinserted cell. The stream then runs clean for 129 cells after the
// last fault, by which the specification has the receiver back in step. The
// chip's counters must follow the bench model at the end of each scenario.
typedef int scenario_t [$];

task automatic run_scenario(input string name, input scenario_t cells);
  logic [31:0] value;
  int last_fault = 0;
  int next_genuine = 0;
  hold_circuits(4'b1000);
  #3000;
  release_circuits(4'b1000);
  wait (tx_clav_known[phy_base + 3] && tx_clav_value[phy_base + 3]);
  reg_read(circuit_reg(3, REG_STATUS), value);
  if (value !== 32'h0) fail($sformatf("%s: circuit 3 STATUS %08h after its reset, expected an empty ring", name, value));
  model_reset(3);
  ring_matrices_base = model_matrices[3];
  ring_drop_base = drop_count[3];
  foreach (cells[i]) if (cells[i] < 0 || cells[i] >= 256) last_fault = i;
  foreach (cells[i]) if (cells[i] >= 0 && cells[i] < 256) next_genuine = cells[i] + 1;
  for (int i = cells.size(); i <= last_fault + 129; i++) cells.push_back(next_genuine++);
  foreach (cells[i]) begin
    if (cells[i] >= 256) send_sar_cell(8'(cells[i] - 256), watchdog_ns - 300000.0);
    else if (cells[i] >= 0) send_sar_cell(column_header(cells[i] % COLUMNS), watchdog_ns - 300000.0);
  end
  #5000;
  if (!model_sync[3] || model_expected[3] != next_genuine % COLUMNS)
    fail($sformatf("%s: bench model not in step 129 cells after the last fault", name));
  reg_read(circuit_reg(3, REG_STATUS), value);
  if (value[0] !== 1'b1) fail($sformatf("%s: circuit 3 not in sync 129 cells after the last fault", name));
  compare_sequence_counters(name);
  note($sformatf("%s: %0d cells", name, cells.size()));
endtask

task automatic compare_sequence_counters(input string name);
  for (int index = 1; index < 4; index++) read_counter_register(3, index);
  read_counter_register(3, 6);
  for (int field = CELLS_RECEIVED; field <= SN_DISCARDED; field++)
    if (counter_total[3][field] != model_count[3][field])
      fail($sformatf("%s: circuit 3 %s is %0d, expected %0d", name, counter_name(field), counter_total[3][field],
                     model_count[3][field]));
  if (counter_total[3][OVERFLOWS] != 0) fail($sformatf("%s: circuit 3 OVERFLOWS is %0d", name, counter_total[3][OVERFLOWS]));
endtask

task automatic sequence_scenarios();
  scenario_t cells;

  // a misinserted mark in sync is taken, the cells after it go to other columns until the next mark
  cells = {};
  for (int g = 0; g <= 8; g++) cells.push_back(g);
  cells.push_back(256 + sar_header(1'b1, 0));
  run_scenario("misinserted mark", cells);

  // one misinserted cell with the expected count is written in place of its column
  cells = {};
  for (int g = 0; g <= 4; g++) cells.push_back(g);
  cells.push_back(256 + sar_header(1'b0, 5));
  run_scenario("one misinserted cell that fits the count", cells);

  // two such cells move the count, and column 1 is written as column 9
  cells = {0, 256 + sar_header(1'b0, 1), 256 + sar_header(1'b0, 5)};
  run_scenario("two misinserted cells that fit the count", cells);

  // mark, 4 lost, cell 5 discarded, 3 lost, then column 9 written as column 1
  cells = {0, -1, -1, -1, -1, 5, -1, -1, -1};
  run_scenario("count wraps at 8 cells not placed", cells);

endtask

task automatic test_header_errors();
  int cells;
  watchdog_ns = 5.0e6;
  // outcome code ff never occurs, so it marks the words the file leaves unset
  for (int i = 0; i < $size(sequence_file); i++) sequence_file[i] = 16'hFFFF;
  $readmemh("tests/cases/rx_sequence.hex", sequence_file);
  cells = 0;
  while (cells < $size(sequence_file) && sequence_file[cells] != 16'hFFFF) cells++;
  if (cells < 100) fail($sformatf("rx_sequence.hex holds %0d cells", cells));

  chip_reset();
  configure(4'b0000, ROWS * COLUMNS);

  impair_sar[impair_key(0, 0, 10)] = 8'h80;
  impair_sar[impair_key(0, 0, 20)] = 8'h20;
  impair_sar[impair_key(0, 0, 30)] = 8'h04;
  impair_sar[impair_key(0, 0, 40)] = 8'h01;
  impair_sar[impair_key(0, 0, 50)] = 8'h10;
  impair_sar[impair_key(0, 0, 51)] = 8'h40;     // detection mode: discarded
  impair_sar[impair_key(0, 0, 70)] = 8'h60;     // two bits: discarded
  impair_sar[impair_key(0, 0, 100)] = 8'h02;

  impair_atm[impair_key(1, 0, 15)] = 32'h0000_0100;
  impair_atm[impair_key(1, 0, 25)] = 32'h0000_0003;
  impair_atm[impair_key(1, 0, 35)] = 32'h1000_0000;
  impair_atm[impair_key(1, 0, 45)] = 32'h0000_000C;

  impair_misinsert[impair_key(2, 0, 20)] = 1;
  impair_misinsert[impair_key(2, 0, 60)] = 1;
  impair_misinsert[impair_key(2, 0, 90)] = 2;
  for (int c = 91; c < DATA; c++) free_columns(2, 0, 63, c);

  release_circuits(4'hF);
  for (int n = 0; n < 3; n++) start_circuit(n, DS3_OCTET_RATE * 1.01);

  // circuit 3: SAR headers from the model, paced by the bench model's
  // matrices so that a matrix opens only on free ring rows
  restart_cells(3);
  model_reset(3);
  drop_check_on[3] = 1'b0;
  ring_matrices_base = 0;
  ring_drop_base = 0;
  for (int i = 0; i < cells; i++) send_sar_cell(sequence_file[i][15:8], watchdog_ns - 300000.0);
  #10000;
  check_sequence_outcomes(cells);
  compare_sequence_counters("model header sequence");
  note($sformatf("model header sequence: %0d cells", cells));
  sequence_scenarios();

  wait_drop(11 * DATA, 2.6e6, 4'b0111);
  wait_matrix_start(4'b0111, watchdog_ns - 400000.0);
  quiesce();
  // Circuit 2's matrix 0 closes 37 columns early when it goes to hunt, so its
  // playout starts early and runs dry once before matrix 1 is decoded.
  for (int n = 0; n < 4; n++) check_traffic_counters(n, n < 2, n != 3);
  expect_counter_range(2, UNDERRUNS, 0, 1);
  expect_counter(0, SN_CORRECTED, 6);
  expect_counter(0, SN_DISCARDED, 2);
  expect_counter(1, HEADER_MISMATCH, 2);
  expect_counter(2, CELLS_MISINSERTED, 4);
  expect_counter(2, HUNT_DISCARDED, COLUMNS - 91);
  expect_counter(2, ROWS_FAILED, ROWS);
  for (int field = CELLS_RECEIVED; field <= HEADER_MISMATCH; field++)
    expect_counter(3, counter_t'(field), model_count[3][field]);
  expect_counter(3, OVERFLOWS, 0);
endtask

// The bench's receive model against the reference model's outcome codes
task automatic check_sequence_outcomes(input int cells);
  longint saved [COUNTER_FIELDS];
  int written;
  model_reset(3);
  for (int field = 0; field < COUNTER_FIELDS; field++) saved[field] = model_count[3][field];
  written = 0;
  for (int i = 0; i < cells; i++) begin
    logic [7:0] payload [48];
    cell_t cl;
    longint received = model_count[3][CELLS_RECEIVED];
    payload = '{default: 8'h00};
    payload[0] = sequence_file[i][15:8];
    cl = bench_model::make_cell(rx_header[3], payload);
    model_cell(3, cl);
    if ((model_count[3][CELLS_RECEIVED] != received) != (sequence_file[i][7:0] < 8'h80))
      fail($sformatf("bench receive model disagrees with rx_sequence.hex at cell %0d", i));
  end
  for (int field = 0; field < COUNTER_FIELDS; field++) model_count[3][field] = saved[field];
endtask

// CELL DELAY VARIATION
// Circuit 0: the far end sends three matrices in a row with a fill target
//            the ring cannot reach, so the third matrix overflows.
// Circuit 1: the far end stops in mid-matrix for longer than the ring holds,
//            so playout underruns, and then catches up.
// Circuits 2 and 3: loopback with up to 120 us of random delay per cell.
task automatic test_cdv();
  realtime start;
  watchdog_ns = 3.0e6;
  chip_reset();
  configure(4'b0000, ROWS * COLUMNS + 32 * ROWS);
  reg_write(circuit_reg(0, REG_FILL_TARGET), 32'h7FFF);
  reg_write(circuit_reg(1, REG_FILL_TARGET), ROWS * COLUMNS);
  reg_write(REG_IRQ_ENABLE, 32'h3);
  release_circuits(4'hF);
  for (int n = 2; n < 4; n++) begin
    cdv_max_ns[n] = 120000.0;
    start_circuit(n, DS3_OCTET_RATE * 1.01, 2 * MATRIX_OCTETS);
  end

  for (int n = 0; n < 2; n++) begin
    restart_cells(n);
    model_reset(n);
    start_drop_check(n, 0);
    drop_forbidden[n] = 1'b0;
  end
  start = $realtime;
  queue_stream_cells(1, 0, 0, 0, COLUMNS - 1, start, 1000.0);

  // Circuit 0 waits for circuit 1's matrix 0, which needs the whole link
  for (int k = 0; k < 3; k++)
    queue_stream_cells(0, 0, k, 0, COLUMNS - 1, start + 140000.0 + k * COLUMNS * 2000.0, 2000.0);
  // matrix 1 at the DS3 cell rate, with a 400 us gap from column 100
  queue_stream_cells(1, 0, 1, 0, 99, start + 200000.0, 8140.0);
  queue_stream_cells(1, 0, 1, 100, COLUMNS - 1, start + 200000.0 + 100 * 8140.0 + 400000.0, 2000.0);
  queue_stream_cells(1, 0, 2, 0, 40, start + 200000.0 + 100 * 8140.0 + 460000.0, 8140.0);

  wait_drop(MATRIX_OCTETS + 3 * DATA, 2.6e6, 4'b0010);
  wait_drop(11 * DATA, 2.6e6, 4'b1100);
  if (irq_n !== 1'b0) fail("irq_n not asserted after overflow and underrun");
  quiesce();
  check_traffic_counters(0, 1'b1, 1'b0);
  expect_counter(0, OVERFLOWS, 1);
  expect_counter(0, CELLS_RECEIVED, 2 * COLUMNS);
  expect_counter(0, HUNT_DISCARDED, COLUMNS - 1);
  expect_counter(0, MATRICES_DECODED, 2);
  check_traffic_counters(1, 1'b0);
  expect_counter(1, UNDERRUNS, 1);
  for (int n = 2; n < 4; n++) check_traffic_counters(n);
  reg_expect(REG_IRQ_STATUS, 32'h3, 32'h3, "IRQ_STATUS after overflow and underrun");
endtask

// UTOPIA
// Polls of every address with two base addresses, then traffic with a
// parity error, a runt, extra words, a refused cell, an aborted and a paused
// receive cell, a stall of circuit 2 longer than a cell period, cells of
// another device on the receive bus, and PHYs 0 and 1 left unserved.
//
// Every address on both interfaces with the pulls alternating. A PHY of the
// chip must drive Clav (0 here, no cell and no space), every other address
// must be left undriven.
task automatic scan_addresses(input string what, input bit chip_undriven = 1'b0);
  for (int a = 0; a < 32; a++) begin
    rx_scan_seen[a] = 2'b00;
    tx_scan_seen[a] = 2'b00;
  end
  rx_scan = 1'b1;
  tx_scan = 1'b1;
  repeat (132) @(posedge utp_clk);
  rx_scan = 1'b0;
  tx_scan = 1'b0;
  repeat (8) @(posedge utp_clk);
  for (int a = phy_base; a < phy_base + 4; a++) begin
    if (chip_undriven && (rx_scan_seen[a] != 2'b11 || tx_scan_seen[a] != 2'b11))
      fail($sformatf("%s: Clav driven at address %0d (receive %b, transmit %b)", what, a, rx_scan_seen[a], tx_scan_seen[a]));
    if (!chip_undriven && (rx_scan_seen[a] != 2'b01 || tx_scan_seen[a] != 2'b01))
      fail($sformatf("%s: Clav at address %0d not driven low (receive %b, transmit %b)", what, a, rx_scan_seen[a], tx_scan_seen[a]));
  end
endtask

// PHYs 0 and 1 not served
// The ATM layer stops selecting PHYs 0 and 1 for 48 cells of circuits 2 and
// 3, and stops polling PHY 1 as well. Each circuit fills only its own
// receive slot, so circuits 2 and 3 must lose no cell meanwhile. Circuits 0
// and 1 count their cells as overtaken, and send in order again once served.
localparam int UNSERVED_CELLS = 48;

task automatic serve_two_phys();
  longint taken [4];
  longint skipped [4];
  longint overtaken [4];
  realtime start;
  realtime gap;
  realtime worst [4];
  real period;
  int first;

  for (int n = 0; n < 4; n++) begin
    read_counter_register(n, 0);
    overtaken[n] = counter_total[n][CELLS_OVERTAKEN];
    taken[n] = cells_taken[n];
    skipped[n] = cells_skipped[n];
  end
  note("PHYs 0 and 1 no longer selected, PHY 1 no longer polled");
  for (int n = 0; n < 4; n++) cell_resync[n] = 1'b1;
  for (int n = 0; n < 2; n++) begin
    drop_check_on[n] = 1'b0;
    loopback_on[n] = 1'b0;
    rx_stall[n] = 1'b1;
  end
  rx_unpolled[1] = 1'b1;
  start = $realtime;
  while ((cells_taken[2] < taken[2] + UNSERVED_CELLS || cells_taken[3] < taken[3] + UNSERVED_CELLS) && $realtime < start + 600000.0)
    #2000;

  // circuits 2 and 3 kept every cell at their pace
  period = 47.0 * DATA / COLUMNS / (DS3_OCTET_RATE * 1.01) * 1.0e9;
  for (int n = 2; n < 4; n++) begin
    worst[n] = 0;
    for (int i = 1; i < cell_time[n].size(); i++)
      if (cell_time[n][i - 1] >= start) begin
        gap = cell_time[n][i] - cell_time[n][i - 1];
        if (gap > worst[n]) worst[n] = gap;
      end
    read_counter_register(n, 0);
    note($sformatf("circuit %0d: %0d cells in %.0f us while PHYs 0 and 1 wait, longest gap %.0f ns", n,
                   cells_taken[n] - taken[n], ($realtime - start) / 1000.0, worst[n]));
    if (cells_taken[n] < taken[n] + UNSERVED_CELLS)
      fail($sformatf("circuit %0d: only %0d cells while PHYs 0 and 1 wait", n, cells_taken[n] - taken[n]));
    if (cells_skipped[n] != skipped[n])
      fail($sformatf("circuit %0d: %0d cells missing while PHYs 0 and 1 wait", n, cells_skipped[n] - skipped[n]));
    if (counter_total[n][CELLS_OVERTAKEN] != overtaken[n])
      fail($sformatf("circuit %0d: %0d cells overtaken while PHYs 0 and 1 wait", n, counter_total[n][CELLS_OVERTAKEN] - overtaken[n]));
    if (worst[n] > 1.5 * period) fail($sformatf("circuit %0d: cell gap of %.0f ns while PHYs 0 and 1 wait", n, worst[n]));
  end

  // served again: the cell left in the slot, then the cells due now, in order
  for (int n = 0; n < 2; n++) begin
    taken[n] = cells_taken[n];
    rx_clav_known[phy_base + n] = 1'b0;
  end
  rx_unpolled[1] = 1'b0;
  rx_stall[0] = 1'b0;
  rx_stall[1] = 1'b0;
  start = $realtime;
  while ((cells_taken[0] < taken[0] + 3 || cells_taken[1] < taken[1] + 3) && $realtime < start + 100000.0) #1000;
  for (int n = 0; n < 2; n++) skipped[n] = cells_skipped[n];
  while ((cells_taken[0] < taken[0] + 12 || cells_taken[1] < taken[1] + 12) && $realtime < start + 200000.0) #2000;
  for (int n = 0; n < 2; n++) begin
    read_counter_register(n, 0);
    first = cell_time[n].size() - int'(cells_taken[n] - taken[n]);
    worst[n] = 0;
    for (int i = first + 3; i < cell_time[n].size(); i++)
      if (cell_time[n][i] - cell_time[n][i - 1] > worst[n]) worst[n] = cell_time[n][i] - cell_time[n][i - 1];
    note($sformatf("circuit %0d: %0d cells overtaken while not served, %0d cells since, longest gap %.0f ns", n,
                   counter_total[n][CELLS_OVERTAKEN] - overtaken[n], cells_taken[n] - taken[n], worst[n]));
    if (cells_taken[n] < taken[n] + 12) fail($sformatf("circuit %0d: only %0d cells once served again", n, cells_taken[n] - taken[n]));
    if (counter_total[n][CELLS_OVERTAKEN] == overtaken[n]) fail($sformatf("circuit %0d: no cell overtaken while not served", n));
    if (cells_skipped[n] != skipped[n]) fail($sformatf("circuit %0d: cells missing after the first three once served again", n));
    if (worst[n] > 1.5 * period) fail($sformatf("circuit %0d: cell gap of %.0f ns once served again", n, worst[n]));
  end
endtask

task automatic test_utopia();
  realtime stall_start;
  realtime gap;
  realtime worst_gap [4];
  cell_t cl;
  logic [7:0] payload [48];
  watchdog_ns = 4.0e6;
  chip_reset();

  // every address, with the circuits in reset, at two base addresses
  write_control(32'h000000F1);
  reg_write(REG_PHY_BASE, 27);
  phy_base = 27;
  write_control(32'h000000F0);
  scan_addresses("base 27");
  write_control(32'h000000F1);
  reg_write(REG_PHY_BASE, 5);
  phy_base = 5;
  write_control(32'h000000F0);
  scan_addresses("base 5");

  configure(4'b0000, ROWS * COLUMNS);

  // a cell for circuit 3 while it is held in reset is refused
  payload = '{default: 8'h00};
  payload[0] = column_header(0);
  cl = bench_model::make_cell(rx_header[3], payload);
  special_queue.push_back('{cl: cl, address: phy_base + 3, length: CELL_WORDS, bad_parity_word: -1, forced: 1'b1, deliver: 1'b0});
  wait (special_queue.size() == 0);
  #3000;

  release_circuits(4'hF);
  for (int a = phy_base; a < phy_base + 4; a++)
    if (!tx_clav_known[a] || !tx_clav_value[a]) fail($sformatf("transmit Clav not 1 at address %0d after release", a));
  impair_parity[impair_key(0, 0, 12)] = 13;
  impair_parity[impair_key(3, 0, 44)] = 0;
  impair_runt[impair_key(1, 0, 30)] = 10;
  impair_runt[impair_key(3, 0, 80)] = 26;
  impair_runt[impair_key(2, 0, 100)] = 29;
  for (int n = 0; n < 4; n++) start_circuit(n, DS3_OCTET_RATE * 1.01, 2 * MATRIX_OCTETS);

  // receive side: an aborted cell of circuit 0 and a paused cell of circuit 1
  wait (next_column[0] == 40);
  rx_abort_address = phy_base + 9;
  rx_abort_word = 11;
  rx_abort_circuit = 0;
  wait (next_column[1] == 50);
  rx_pause_word = 12;
  rx_pause_left = 30;
  rx_pause_circuit = 1;

  // stall circuit 2 for 2.5 cell periods
  wait (next_column[2] == 60);
  stall_start = $realtime;
  rx_stall[2] = 1'b1;
  #15000;
  rx_stall[2] = 1'b0;
  for (int n = 0; n < 4; n++) begin
    worst_gap[n] = 0;
    for (int i = 1; i < cell_time[n].size(); i++)
      if (cell_time[n][i] > stall_start && cell_time[n][i - 1] < stall_start + 15000.0) begin
        gap = cell_time[n][i] - cell_time[n][i - 1];
        if (gap > worst_gap[n]) worst_gap[n] = gap;
      end
  end
  note($sformatf("cell gaps during the stall: %.0f %.0f %.0f %.0f ns", worst_gap[0], worst_gap[1], worst_gap[2], worst_gap[3]));
  for (int n = 0; n < 4; n++)
    if (n != 2 && worst_gap[n] > 9000.0) fail($sformatf("circuit %0d: cell gap of %.0f ns while circuit 2 stalls", n, worst_gap[n]));

  // Two cells read from another device while circuit 0 has a cell waiting.
  // The chip must leave the bus undriven and send its cell later, whole.
  wait (next_column[0] >= 70);
  rx_stall[0] = 1'b1;
  wait (rx_clav_known[phy_base] && rx_clav_value[phy_base]);
  rx_foreign_address = phy_base + 9;
  rx_foreign_cells = 2;
  wait (rx_foreign_cells == 0);
  rx_stall[0] = 1'b0;


  wait_drop(11 * DATA, 2.8e6);
  serve_two_phys();
  wait_matrix_start(4'b1100, watchdog_ns - 400000.0);
  quiesce();
  read_utp_counters();
  expect_utp(UTP_PARITY, 2);
  expect_utp(UTP_RUNTS, 2);
  expect_utp(UTP_REFUSED, 1);
  expect_utp(UTP_ABORTED, 1);
  for (int n = 0; n < 4; n++) begin
    check_traffic_counters(n, n >= 2);
    expect_counter(n, CELLS_OVERTAKEN, cells_skipped[n] - rx_aborted[n]);
  end
  if (counter_total[2][CELLS_OVERTAKEN] == 0) fail("circuit 2: no cell overtaken during the stall");
  reg_expect(REG_IRQ_STATUS, 32'h20, 32'h20, "IRQ_STATUS UTOPIA error");
endtask

// SPI AND REGISTERS
// Every register at its reset value, except one written since the reset
task automatic expect_reset_values(input string what, input int written = -1);
  logic [31:0] value;
  reg_expect(REG_CHIP_ID, CHIP_ID, '1, {what, ": CHIP_ID"});
  reg_expect(REG_CONTROL, 32'h000000F0, '1, {what, ": CONTROL reset"});
  reg_expect(REG_PHY_BASE, 0, '1, {what, ": PHY_BASE reset"});
  reg_expect(REG_IRQ_STATUS, 0, '1, {what, ": IRQ_STATUS reset"});
  reg_expect(REG_IRQ_ENABLE, 0, '1, {what, ": IRQ_ENABLE reset"});
  reg_expect(REG_BIST_STATUS, 0, '1, {what, ": BIST_STATUS reset"});
  reg_expect(REG_UTP_COUNT_A, 0, '1, {what, ": UTP_COUNT_A reset"});
  reg_expect(REG_UTP_COUNT_B, 0, '1, {what, ": UTP_COUNT_B reset"});
  reg_read(REG_DECODER_WIDTH, value);
  if (value[31:5] != 0 || value[4:0] < 4 || value[4:0] > 16) fail($sformatf("%s: DECODER_WIDTH reads %08h", what, value));
  for (int n = 0; n < 4; n++) begin
    reg_expect(circuit_reg(n, REG_CONFIG), CONFIG_RESET, '1, {what, ": CONFIG reset"});
    if (written != int'(circuit_reg(n, REG_TX_HEADER))) reg_expect(circuit_reg(n, REG_TX_HEADER), 0, '1, {what, ": TX_HEADER reset"});
    reg_expect(circuit_reg(n, REG_RX_HEADER), 0, '1, {what, ": RX_HEADER reset"});
    reg_expect(circuit_reg(n, REG_FILL_TARGET), FILL_TARGET_RESET, '1, {what, ": FILL_TARGET reset"});
    reg_expect(circuit_reg(n, REG_RATE_WORD), NOMINAL_DS3, '1, {what, ": RATE_WORD reset"});
    reg_expect(circuit_reg(n, REG_STATUS), 0, '1, {what, ": STATUS reset"});
    for (int i = 0; i < 8; i++) reg_expect(circuit_reg(n, REG_COUNT_A + 7'(i)), 0, '1, {what, ": counter reset"});
    reg_expect(circuit_reg(n, 7'h1E), 0, '1, {what, ": unlisted address"});
    reg_expect(circuit_reg(n, 7'h1F), 0, '1, {what, ": unlisted address"});
  end
  for (int a = 7'h0A; a < 7'h10; a++) reg_expect(7'(a), 0, '1, {what, ": unlisted address"});
  for (int a = 7'h50; a < 7'h80; a += 7) reg_expect(7'(a), 0, '1, {what, ": unlisted address"});
endtask

task automatic test_spi();
  logic [31:0] value;
  longint sent;
  longint counted;
  watchdog_ns = 1.6e6;
  chip_reset();

  expect_reset_values("reset values");
  reg_read(REG_DECODER_WIDTH, value);

  // read-write registers keep their bits, reserved bits read 0
  reg_write(REG_IRQ_ENABLE, '1);
  reg_expect(REG_IRQ_ENABLE, 32'h3F, '1, "IRQ_ENABLE all ones");
  reg_write(REG_IRQ_ENABLE, 0);
  for (int n = 0; n < 4; n++) begin
    write_config(n, '1);
    reg_expect(circuit_reg(n, REG_CONFIG), 32'h000F0F01, '1, "CONFIG all ones");
    reg_expect(circuit_reg(n, REG_RATE_WORD), NOMINAL_E3, '1, "RATE_WORD of an E3 circuit in reset");
    write_config(n, CONFIG_RESET);
    reg_write(circuit_reg(n, REG_TX_HEADER), 32'hA5C3_0F96 ^ n);
    reg_expect(circuit_reg(n, REG_TX_HEADER), 32'hA5C3_0F96 ^ n, '1, "TX_HEADER");
    reg_write(circuit_reg(n, REG_RX_HEADER), 32'h5A3C_F069 ^ n);
    reg_expect(circuit_reg(n, REG_RX_HEADER), 32'h5A3C_F069 ^ n, '1, "RX_HEADER");
    reg_write(circuit_reg(n, REG_FILL_TARGET), '1);
    reg_expect(circuit_reg(n, REG_FILL_TARGET), 32'h7FFF, '1, "FILL_TARGET all ones");
    // read-only registers ignore writes
    reg_write(circuit_reg(n, REG_RATE_WORD), 32'h1234_5678);
    reg_expect(circuit_reg(n, REG_RATE_WORD), NOMINAL_DS3, '1, "RATE_WORD after a write");
    reg_write(circuit_reg(n, REG_STATUS), '1);
    reg_expect(circuit_reg(n, REG_STATUS), 0, '1, "STATUS after a write");
  end
  reg_write(REG_CHIP_ID, 0);
  reg_expect(REG_CHIP_ID, CHIP_ID, '1, "CHIP_ID after a write");
  reg_write(REG_DECODER_WIDTH, 0);
  reg_expect(REG_DECODER_WIDTH, value, '1, "DECODER_WIDTH after a write");
  reg_write(REG_BIST_STATUS, '1);
  reg_expect(REG_BIST_STATUS, 0, '1, "BIST_STATUS after a write");
  reg_write(REG_IRQ_STATUS, '1);
  reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after writing ones");
  rate_check_on = 1'b0;
  write_control('1);
  rate_frame = -1;
  reg_expect(REG_CONTROL, 32'h000000F3, '1, "CONTROL all ones");
  write_control(32'h000000F0);
  rate_frame = -1;
  #5000;
  rate_check_on = 1'b1;

  // PHY_BASE takes 0 to 27 only
  reg_write(REG_PHY_BASE, 27);
  reg_expect(REG_PHY_BASE, 27, '1, "PHY_BASE 27");
  for (int b = 28; b < 32; b++) begin
    reg_write(REG_PHY_BASE, b);
    reg_expect(REG_PHY_BASE, 27, '1, $sformatf("PHY_BASE after writing %0d", b));
  end
  reg_write(REG_PHY_BASE, 3);
  reg_expect(REG_PHY_BASE, 3, '1, "PHY_BASE 3");

  // a write cut short writes nothing
  begin
    logic [31:0] unused;
    spi_transfer({1'b1, REG_PHY_BASE}, 32'd9, unused, 39);
  end
  reg_expect(REG_PHY_BASE, 3, '1, "PHY_BASE after a cut-short write");

  // counter clearing against increments: circuit 0 is held in reset and
  // gets an add octet in every frame, each counted in ADD_DROPPED. The sum of
  // all reads must be every octet sent.
  reg_write(REG_IRQ_ENABLE, 32'h1);
  add_index[0] = 0;
  add_every_frame[0] = 1'b1;
  add_on[0] = 1'b1;
  counted = 0;
  for (int i = 0; i < 24; i++) begin
    #(core_period * (i % 7 + 1));
    reg_read(circuit_reg(0, REG_COUNT_H), value);
    counted += value[15:0];
    if (value[31:16] != 0) fail("COUNT_H bits 31:16 nonzero");
    if (i == 12) begin
      // the event wins over a clear in the same cycle, so the bit stays set
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h3F, "IRQ_STATUS bit 0 with events continuing");
      if (irq_n !== 1'b0) fail("irq_n high with an enabled event pending");
    end
  end
  add_on[0] = 1'b0;
  #2000;
  sent = add_index[0];
  reg_read(circuit_reg(0, REG_COUNT_H), value);
  counted += value[15:0];
  if (counted != sent) fail($sformatf("ADD_DROPPED reads add up to %0d, %0d octets sent", counted, sent));
  else note($sformatf("ADD_DROPPED reads add up to all %0d octets", sent));

  // a read cut short after its eighth bit still clears
  add_on[0] = 1'b1;
  #3000;
  add_on[0] = 1'b0;
  #1000;
  begin
    logic [31:0] unused;
    spi_transfer({1'b0, circuit_reg(0, REG_COUNT_H)}, 0, unused, 12);
  end
  reg_expect(circuit_reg(0, REG_COUNT_H), 0, '1, "COUNT_H after a cut-short read");

  reg_write(REG_IRQ_STATUS, 32'h1);
  reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after clear");
  #200;
  if (irq_n !== 1'b1) fail("irq_n low with no status bit set");

  // transmit memory of circuit 0 and a receive memory of circuit 1, all circuits held
  bist_run(0);
  bist_run(5);

  add_buffer_overflow();
endtask

// ADD BUFFER OVERFLOW
// With the core clock sixteen times slow, no circuit can take an add octet in
// every frame. Its add buffer fills, and every octet that finds it full is
// dropped and counted in ADD_DROPPED. At the stated clocks nothing is dropped.
task automatic add_buffer_overflow();
  logic [31:0] value;
  longint offered [4];
  real period = core_period;
  release_circuits(4'hF);
  for (int n = 0; n < 4; n++) begin
    add_every_frame[n] = 1'b1;
    add_on[n] = 1'b1;
  end
  #10000;
  for (int n = 0; n < 4; n++) reg_expect(circuit_reg(n, REG_COUNT_H), 0, '1, "ADD_DROPPED at full add capacity");

  // no SPI transfer while the core clock is slow
  for (int n = 0; n < 4; n++) offered[n] = add_index[n];
  core_period = 16.0 * period;
  #15000;
  core_period = period;
  for (int n = 0; n < 4; n++) begin
    offered[n] = add_index[n] - offered[n];
    add_on[n] = 1'b0;
  end
  #5000;
  for (int n = 0; n < 4; n++) begin
    reg_read(circuit_reg(n, REG_COUNT_H), value);
    note($sformatf("circuit %0d: %0d add octets dropped of %0d offered with the core clock slow", n, value[15:0], offered[n]));
    if (value[15:0] == 0 || value[15:0] > offered[n])
      fail($sformatf("circuit %0d: ADD_DROPPED %0d after %0d add octets offered with the core clock slow", n, value[15:0], offered[n]));
  end
  reg_expect(REG_IRQ_STATUS, 32'hF, 32'hF, "IRQ_STATUS after dropped add octets");
endtask

// MEMORY BIST
// Circuit 3 is held in reset and its three memories are tested while the
// other circuits carry traffic.
task automatic bist_run(input int macro);
  logic [31:0] value;
  realtime start = $realtime;
  reg_write(REG_BIST_CONTROL, {24'h0, 4'(macro), 4'h1});
  reg_read(REG_BIST_STATUS, value);
  if (value[0] !== 1'b1 || value[3] !== 1'b0) fail($sformatf("BIST of macro %0d: status %08h after start", macro, value));
  // a second start while one runs is refused
  if (macro == 10) begin
    reg_write(REG_BIST_CONTROL, {24'h0, 4'd11, 4'h1});
    reg_read(REG_BIST_STATUS, value);
    if (value[3] !== 1'b1 || value[0] !== 1'b1) fail($sformatf("second BIST start: status %08h", value));
  end
  // the circuit stays in reset under test whatever CONTROL says
  if (macro == 11) begin
    write_control(control_value & ~32'h80);
    reg_expect(REG_CONTROL, 32'h0, 32'h80, "CONTROL during BIST");
    circuit_held[3] = 1'b0;
  end
  do begin
    #20000;
    reg_read(REG_BIST_STATUS, value);
    if (macro == 11 && value[0] && tx_clav_known[phy_base + 3] && tx_clav_value[phy_base + 3])
      fail("circuit 3 out of reset while its memory is under test");
  end while (value[0] && $realtime < start + 600000.0);
  note($sformatf("BIST of macro %0d: status %08h after %.0f us", macro, value, ($realtime - start) / 1000.0));
  if (value[2:0] !== 3'b010 || value[7:4] != macro) fail($sformatf("BIST of macro %0d: status %08h, expected done and pass", macro, value));
  reg_expect(REG_IRQ_STATUS, 32'h10, 32'h10, "IRQ_STATUS BIST done");
  reg_write(REG_IRQ_STATUS, 32'h10);
endtask

task automatic test_bist();
  logic [31:0] value;
  watchdog_ns = 3.0e6;
  chip_reset();
  configure(4'b0000, ROWS * COLUMNS);
  release_circuits(4'b0111);
  for (int n = 0; n < 3; n++) start_circuit(n, DS3_OCTET_RATE * 1.01, 2 * MATRIX_OCTETS);

  // a start for a circuit out of reset is refused
  reg_write(REG_BIST_CONTROL, {24'h0, 4'd1, 4'h1});
  reg_read(REG_BIST_STATUS, value);
  if (value[3:0] !== 4'b1000) fail($sformatf("BIST of a running circuit: status %08h, expected refused", value));

  for (int macro = 9; macro < 12; macro++) bist_run(macro);

  // circuit 3 starts again from its first matrix
  wait (tx_clav_known[phy_base + 3] && tx_clav_value[phy_base + 3]);
  start_circuit(3, DS3_OCTET_RATE * 1.01, 2 * MATRIX_OCTETS);
  wait_drop(11 * DATA, 2.8e6, 4'b0111);
  wait (next_column[3] >= 20 || $realtime > 2.8e6);
  if (next_column[3] < 20) fail("circuit 3: no cells after the BIST");
  quiesce();
  for (int n = 0; n < 4; n++) begin
    check_traffic_counters(n);
    expect_counter(n, ROWS_FAILED, 0);
  end
endtask

// DOMAIN RESETS
// A tributary reset while only the add side runs, a UTOPIA reset with cells
// moving both ways, and a tributary reset while the drop side runs. After
// each, the first transfer is offered in the first cycle. The run ends with a
// chip reset in traffic and chip resets in a decode.
longint trib_gap_index [4];

task automatic trib_reset(input bit pause_add);
  longint sent [4];
  if (pause_add) begin
    for (int n = 0; n < 4; n++) add_on[n] = 1'b0;
    #1000;
  end
  rate_check_on = 1'b0;
  write_control(control_value | 32'h2);
  rate_frame = -1;
  #(4 * FRAME_NS);
  trib_quiet = 1'b1;
  #3000;
  trib_quiet = 1'b0;
  // the add lane offers an octet in every slot from the edge that ends the reset
  fork
    write_control(control_value & ~32'h2);
    begin
      #(SPI_HALF + 39 * 2 * SPI_HALF);
      for (int n = 0; n < 4; n++) begin
        add_every_frame[n] = 1'b1;
        add_on[n] = 1'b1;
        sent[n] = add_index[n];
        if (pause_add) trib_gap_index[n] = add_index[n];
      end
    end
  join
  rate_mark_expected = 1'b1;
  rate_mark_deadline = spi_last_edge + 20 * FRAME_NS;
  rate_check_on = 1'b1;
  #(4 * FRAME_NS);
  for (int n = 0; n < 4; n++) begin
    add_every_frame[n] = 1'b0;
    note($sformatf("circuit %0d: %0d add octets offered in the first frames after the reset", n, add_index[n] - sent[n]));
  end
endtask

// A mark for circuit 2, so that any circuit that takes it counts it
function automatic cell_t unselected_cell();
  logic [7:0] payload [48];
  payload = '{default: 8'h00};
  payload[0] = column_header(0);
  return bench_model::make_cell(rx_header[2], payload);
endfunction

task automatic test_domain_resets();
  longint skipped_before;
  longint overtaken_before;
  watchdog_ns = 5.8e6;
  chip_reset();
  configure(4'b0000, ROWS * COLUMNS);
  release_circuits(4'hF);
  for (int n = 0; n < 4; n++) begin
    start_circuit(n, DS3_OCTET_RATE * 1.01);
    realign_budget[n] = 1;
    realign_limit[n] = 3;
  end

  // tributary reset, add side only: at most the octets of the first frames are lost
  wait_until(200000.0);
  trib_reset(1'b1);
  for (int n = 0; n < 4; n++) payload_check_on[n] = 1'b0;

  // UTOPIA reset with cells due: the far end stops just before the reset
  // takes effect and offers a transfer in every cycle from the edge that ends it
  wait_until(1000000.0);
  skipped_before = 0;
  for (int n = 0; n < 4; n++) skipped_before += cells_skipped[n];
  fork
    write_control(control_value | 32'h1);
    begin
      #(SPI_HALF + 39 * 2 * SPI_HALF - 1200.0);
      rx_paused = 1'b1;
      tx_paused = 1'b1;
    end
  join
  wait (rx_xfer_phy < 0 && rx_words == 0 && tx_sending < 0);
  rx_watch_clav = 1'b1;
  tx_watch_clav = 1'b1;
  rx_first_clav_time = 0;
  tx_first_clav_time = 0;
  fork
    write_control(control_value & ~32'h1);
    begin
      scan_addresses("UTOPIA reset", 1'b1);
      wait_until(spi_last_edge);
    end
    begin
      // Three cells follow on the transmit interface with the enable low
      // from before the release and no select cycle. No PHY is selected
      // after the reset, so the chip must take none of them.
      #(SPI_HALF + 39 * 2 * SPI_HALF);
      tx_unselected_cell = unselected_cell();
      tx_unselected_word = 0;
      tx_unselected_cells = 3;
      resume_far_end();
    end
  join
  #5000;
  if (tx_first_clav_time == 0 || tx_first_clav_time > spi_last_edge + 14 * UTP_PERIOD)
    fail($sformatf("transmit Clav after the UTOPIA reset at %.0f ns, reset released at %.0f ns", tx_first_clav_time, spi_last_edge));
  else note($sformatf("transmit Clav %.0f ns after the UTOPIA reset write", tx_first_clav_time - spi_last_edge));
  // tributary reset with the drop side running: drop octets in flight are lost
  wait_until(1950000.0);
  for (int n = 0; n < 4; n++) begin
    realign_budget[n] += 1;
    realign_limit[n] = 64;
  end
  trib_reset(1'b0);

  wait_until(2200000.0);
  quiesce();
  read_utp_counters();
  for (int field = 0; field < UTP_FIELDS; field++) expect_utp(utp_counter_t'(field), 0);
  overtaken_before = 0;
  for (int n = 0; n < 4; n++) begin
    check_traffic_counters(n);
    expect_counter(n, ROWS_FAILED, 0);
    overtaken_before += counter_total[n][CELLS_OVERTAKEN];
    foreach (realign_gap[n][i])
      if (realign_at[n][i] > trib_gap_index[n] - 8 && realign_at[n][i] < trib_gap_index[n] + 8 && realign_gap[n][i] > 2)
        fail($sformatf("circuit %0d: %0d add octets lost after the tributary reset", n, realign_gap[n][i]));
    if (drop_index[n] < trib_gap_index[n] + 8) fail($sformatf("circuit %0d: the add gap of the first tributary reset was not played out", n));
  end
  note($sformatf("cells skipped %0d, overtaken %0d", cells_skipped[0] + cells_skipped[1] + cells_skipped[2] + cells_skipped[3],
                 overtaken_before));
  for (int n = 0; n < 4; n++)
    if (cells_skipped[n] - counter_total[n][CELLS_OVERTAKEN] > 1)
      fail($sformatf("circuit %0d: %0d cells lost in the UTOPIA reset, more than its receive slot holds", n,
                     cells_skipped[n] - counter_total[n][CELLS_OVERTAKEN]));

  chip_reset_in_traffic();
endtask

// rst_n low for a little over four UTOPIA cycles, with the bench's view of
// the registers and the rate word cycle following it
task automatic pulse_rst_n();
  rate_check_on = 1'b0;
  rate_frame = -1;
  for (int n = 0; n < 4; n++) drop_check_on[n] = 1'b0;
  rst_n = 1'b0;
  for (int n = 0; n < 4; n++) add_on[n] = 1'b0;
  #(4.3 * UTP_PERIOD);
  rst_n = 1'b1;
  control_value = 32'h000000F0;
  for (int n = 0; n < 4; n++) begin
    circuit_held[n] = 1'b1;
    held_since[n] = $realtime;
    rate_e3[n] = 1'b0;
    rate_settle[n] = $realtime;
    tx_header[n] = 32'h0;
    rx_header[n] = 32'h0;
  end
  rate_mark_expected = 1'b1;
  rate_mark_deadline = $realtime + 20 * FRAME_NS;
  rate_check_on = 1'b1;
endtask

// CHIP RESET IN A DECODE
// rst_n falls while the decoder reads a matrix of circuit 3, at three points
// of the decode. Circuit 3 then gets a matrix from the far end, with the
// reset values of its registers, and the decoder must finish it: a memory
// request of the old decode that outlived the reset would answer into the
// new one. The fill target stays at its reset value, so nothing is played.
task automatic send_matrix_to_circuit3(input longint matrix);
  column127_time[3][matrix] = 0;
  queue_stream_cells(3, 0, matrix, 0, COLUMNS - 1, $realtime, 0.0);
  while (column127_time[3][matrix] == 0 && $realtime < watchdog_ns - 100000.0) #1000;
  if (column127_time[3][matrix] == 0) fail($sformatf("circuit 3: matrix %0d not sent", matrix));
endtask

task automatic chip_reset_in_decode();
  logic [31:0] value;
  real offset [3] = '{2000.0, 6000.0, 11000.0};
  for (int n = 0; n < 4; n++) begin
    flush_loopback(n);
    loopback_on[n] = 1'b0;
    cell_check_on[n] = 1'b0;
  end
  resume_far_end();
  for (int i = 0; i < 3; i++) begin
    send_matrix_to_circuit3(2 * i);
    wait_until(column127_time[3][2 * i] + offset[i]);
    note($sformatf("chip reset %.0f ns after circuit 3's column 127", offset[i]));
    pulse_rst_n();
    #(4.0 * core_period + 0.1);
    write_control(32'h00000070);
    circuit_held[3] = 1'b0;
    send_matrix_to_circuit3(2 * i + 1);
    #30000;
    reg_read(circuit_reg(3, REG_COUNT_E), value);
    if (value[31:16] != 1) fail($sformatf("circuit 3: %0d matrices decoded after the chip reset in a decode, expected 1", value[31:16]));
    reg_read(circuit_reg(3, REG_COUNT_F), value);
    if (value != 0) fail($sformatf("circuit 3: COUNT_F %08h after the chip reset in a decode, expected no row corrected or failed", value));
  end
endtask

// CHIP RESET IN TRAFFIC
// rst_n falls while every circuit adds, plays out and decodes. The far end
// only pauses its transfers around the pulse, because the bench's UTOPIA
// model cannot take a cell cut short. A flop that keeps its state across the pulse shows as a register
// off its reset value, a stray cell or memory access, or a counter that
// does not follow the new traffic.
task automatic chip_reset_in_traffic();
  realtime resume_at;
  realtime release_at;
  for (int n = 0; n < 4; n++) add_on[n] = 1'b1;
  resume_far_end();
  resume_at = $realtime;
  for (int n = 0; n < 4; n++) cell_time[n].delete();

  // registers away from their reset values
  reg_write(REG_IRQ_ENABLE, 32'h3F);
  reg_write(REG_BIST_CONTROL, {24'h0, 4'd0, 4'h1});
  reg_expect(REG_BIST_STATUS, 32'h8, 32'hF, "BIST start before the chip reset");
  for (int n = 0; n < 4; n++) write_config(n, 32'h000A0500);

  // cells moving both ways, the decoder and playout busy
  wait_until(resume_at + 100000.0);
  rx_paused = 1'b1;
  tx_paused = 1'b1;
  wait (rx_xfer_phy < 0 && rx_words == 0 && tx_sending < 0);
  note("chip reset with the circuits running");
  pulse_rst_n();
  release_at = $realtime;

  // the first transfer the specification allows is a write
  #(4.0 * core_period + 0.1);
  reg_write(circuit_reg(3, REG_TX_HEADER), header_of(3));
  reg_expect(circuit_reg(3, REG_TX_HEADER), header_of(3), '1, "TX_HEADER written first after the chip reset");
  expect_reset_values("after the chip reset", int'(circuit_reg(3, REG_TX_HEADER)));

  // bench state from scratch
  for (int n = 0; n < 4; n++) begin
    for (int field = 0; field < COUNTER_FIELDS; field++) begin
      counter_total[n][field] = 0;
      model_count[n][field] = 0;
    end
    model_closed[n] = 0;
    model_matrices[n] = 0;
    cells_taken[n] = 0;
    cells_skipped[n] = 0;
    realign_budget[n] = 0;
    realign_limit[n] = 0;
    flush_loopback(n);
    for (int k = 0; k < 16; k++) column127_time[n][k] = 0;
  end
  for (int field = 0; field < UTP_FIELDS; field++) utp_total[field] = 0;

  // new traffic: transmit matrix 0 from the first add octet, cells looped back
  configure(4'b0000, ROWS * COLUMNS);
  resume_far_end();
  release_circuits(4'hF);
  for (int n = 0; n < 4; n++) start_circuit(n, DS3_OCTET_RATE * 1.01);
  while (!(next_column[0] >= 10 && next_column[1] >= 10 && next_column[2] >= 10 && next_column[3] >= 10) &&
         $realtime < release_at + 1.5e6)
    #2000;
  for (int n = 0; n < 4; n++)
    if (next_column[n] < 10 || next_matrix[n] != 0)
      fail($sformatf("circuit %0d: matrix %0d column %0d after the chip reset, expected column 10 of matrix 0", n,
                     next_matrix[n], next_column[n]));
  quiesce(20000.0);
  read_utp_counters();
  for (int field = 0; field < UTP_FIELDS; field++) expect_utp(utp_counter_t'(field), 0);
  for (int n = 0; n < 4; n++) begin
    check_traffic_counters(n);
    expect_counter(n, CELLS_OVERTAKEN, 0);
    expect_counter(n, ROWS_CORRECTED, 0);
    expect_counter(n, ROWS_FAILED, 0);
    if (cells_skipped[n] != 0) fail($sformatf("circuit %0d: %0d cells skipped after the chip reset", n, cells_skipped[n]));
    reg_expect(circuit_reg(n, REG_RATE_WORD), NOMINAL_DS3, '1, "RATE_WORD before playout");
    reg_expect(circuit_reg(n, REG_STATUS), 32'h1, 32'h3, "STATUS with cells received before playout");
  end

  chip_reset_in_decode();
endtask

// CIRCUIT RESET
// The far end sends matrix 0 of all four circuits at once and holds back
// each column 127. These then close the matrices of circuits 1, 0, 3 and 2 in
// that order while the decoder works on circuit 1's, so that round robin
// must take circuit 3 next and then circuit 0. Playout starts when a matrix
// is decoded, so the first drop octets show the order. Circuit 2 is reset
// while its matrix waits for the decoder. After its
// release it gets a matrix and is reset again while that matrix decodes.
// After the second release, its first matrix must come through, and its
// transmit side must start again from matrix 0. The add octets sent across
// the release show where matrix 0 starts.
//
// The other circuits carry the ring hand-over cases of the protocol model.
// Matrices 1 and 2 lose cells, so each is decoded with erasures and counted
// once in ROWS_CORRECTED: a decoder that took a finished matrix again would
// count it twice. The first cells of matrix 2 come in a burst after column
// 127 of matrix 1, so cell writes meet the decoder's write-backs on the same
// memories, and playout must still send the corrected octets.
task automatic circuit2_restart(output longint first_octet);
  logic [31:0] value;
  longint sent_at_release;
  add_on[2] = 1'b0;
  #1000;
  read_counter_register(2, 7);
  add_index[2] = 0;
  add_every_frame[2] = 1'b1;
  add_on[2] = 1'b1;
  #3000;
  cell_discard[2] = 1'b0;
  restart_cells(2);
  flush_loopback(2);
  model_reset(2);
  drop_forbidden[2] = 1'b0;
  drop_check_on[2] = 1'b0;
  fork
    release_circuits(4'b0100);
    begin
      #(SPI_HALF + 39 * 2 * SPI_HALF);
      sent_at_release = add_index[2];
    end
  join
  #2000;
  reg_read(circuit_reg(2, REG_COUNT_H), value);
  first_octet = value[15:0];
  add_every_frame[2] = 1'b0;
  add_full_until[2] = first_octet + 2 * MATRIX_OCTETS;
  add_step[2] = rate_step(DS3_OCTET_RATE * 1.01);
  note($sformatf("circuit 2: %0d add octets dropped, %0d sent before the release", first_octet, sent_at_release));
  if (first_octet < sent_at_release - 2 || first_octet > sent_at_release + 2)
    fail($sformatf("circuit 2: first add octet taken is %0d, %0d sent before the release", first_octet, sent_at_release));
  cell_base[2] = first_octet;
endtask

// RESETS IN MID-FILL
// Circuit 2 restarts with its add lane at full capacity and is reset while
// its first cell is copied into its receive slot, at a different point of
// the copy each time, while the other circuits carry traffic. A cell being
// copied is abandoned, which frees the slot, and a cell already in the slot
// may still be sent, whole. Every release must bring the first cell again.
//
// The copy starts within about 200 ns of the add octet that makes the cell
// due and takes about 1.2 us, unless the slot filler is busy with another
// circuit's cell. The other add lanes therefore pause from 10 us before that
// octet until the reset, so that the cells they have due are copied first.
// The resets then fall about 0.25, 0.55 and 0.85 us into the copy.
localparam int DUE_OCTET = 46 * DATA + 81;     // add octet of write 5,969, when cell 0 falls due
localparam int FILL_RESETS = 3;

task automatic resets_in_fill(inout longint first_octet);
  realtime due_time;
  real offset;
  longint taken_before;
  longint taken [4];
  longint skipped [4];
  longint overtaken [4];
  int sent;

  for (int n = 0; n < 4; n++) if (n != 2) add_on[n] = 1'b1;
  resume_far_end();
  for (int n = 0; n < 4; n++) begin
    read_counter_register(n, 0);
    overtaken[n] = counter_total[n][CELLS_OVERTAKEN];
    taken[n] = cells_taken[n];
    skipped[n] = cells_skipped[n];
  end
  hold_circuits(4'b0100);
  #3000;

  sent = 0;
  for (int i = 0; i < FILL_RESETS; i++) begin
    circuit2_restart(first_octet);
    taken_before = cells_taken[2];
    wait (add_index[2] >= first_octet + DUE_OCTET - 100);
    due_time = $realtime + real'(first_octet + DUE_OCTET - add_index[2] + 1) * FRAME_NS;
    wait_until(due_time - 10000.0);
    for (int n = 0; n < 4; n++) if (n != 2) add_on[n] = 1'b0;
    offset = 200.0 + 300.0 * i;
    wait_until(due_time + offset - (SPI_HALF + 39 * 2 * SPI_HALF));
    hold_circuits(4'b0100);
    for (int n = 0; n < 4; n++) if (n != 2) add_on[n] = 1'b1;
    #6000;
    note($sformatf("circuit 2: reset %.0f ns after the add octet that makes its first cell due, %0d cell sent",
                   spi_last_edge - due_time, cells_taken[2] - taken_before));
    if (cells_taken[2] > taken_before + 1) fail("circuit 2: a second cell sent after the reset");
    sent += int'(cells_taken[2] - taken_before);
  end

  // the last release must bring cells as before
  circuit2_restart(first_octet);
  wait (next_column[2] >= 4 || $realtime > watchdog_ns - 200000.0);
  if (next_column[2] < 4) fail("circuit 2: no cells after the resets in mid-fill");
  note($sformatf("circuit 2: %0d of %0d resets left a whole cell to send", sent, FILL_RESETS));

  quiesce(20000.0);
  for (int n = 0; n < 4; n++) begin
    read_counter_register(n, 0);
    if (counter_total[n][CELLS_OVERTAKEN] != overtaken[n])
      fail($sformatf("circuit %0d: %0d cells overtaken during the resets in mid-fill", n, counter_total[n][CELLS_OVERTAKEN] - overtaken[n]));
    if (cells_skipped[n] != skipped[n])
      fail($sformatf("circuit %0d: %0d cells missing during the resets in mid-fill", n, cells_skipped[n] - skipped[n]));
    if (n != 2 && cells_taken[n] < taken[n] + FILL_RESETS * 80)
      fail($sformatf("circuit %0d: only %0d cells during the resets in mid-fill", n, cells_taken[n] - taken[n]));
  end
endtask

task automatic test_circuit_reset();
  realtime start;
  longint first_octet;
  watchdog_ns = 7.0e6;
  chip_reset();
  configure(4'b0000, ROWS * COLUMNS);
  release_circuits(4'hF);
  for (int n = 0; n < 4; n++) begin
    add_index[n] = 0;
    cell_base[n] = 0;
    restart_cells(n);
    payload_check_on[n] = 1'b1;
    model_reset(n);
    start_drop_check(n, 0);
    start_add(n, DS3_OCTET_RATE * 1.01, 2 * MATRIX_OCTETS);
  end

  // matrix 0 of every circuit at once, then matrices 1 and 2 at the cell rate
  start = $realtime;
  for (int n = 0; n < 4; n++) hold_column_gate[n] = 1'b1;
  for (int n = 0; n < 4; n++) begin
    logic [127:0] lost1 = '0;
    logic [127:0] lost2 = '0;
    if (n != 2) begin
      lost1[7] = 1'b1;
      lost1[66] = 1'b1;
      lost2[2] = 1'b1;
      lost2[41] = 1'b1;
      lost2[90] = 1'b1;
      lost2[126] = 1'b1;
    end
    queue_stream_cells(n, 0, 0, 0, COLUMNS - 1, start, 3600.0);
    queue_stream_cells(n, 0, 1, 0, COLUMNS - 1, start + 480000.0, 6000.0, lost1);
    queue_stream_cells(n, 0, 2, 0, 7, start + 480000.0 + 128 * 6000.0, 1000.0, lost2);
    queue_stream_cells(n, 0, 2, 8, COLUMNS - 1, start + 480000.0 + 128 * 6000.0 + 8000.0, 7000.0, lost2);
  end
  for (int n = 0; n < 4; n++) wait (tx_column[n].size() > 0 && tx_column[n][0] == COLUMNS - 1);
  #3000;
  hold_column_gate[1] = 1'b0;
  wait (column127_time[1][0] > 0);
  #1500;
  hold_column_gate[0] = 1'b0;
  wait (column127_time[0][0] > 0);
  hold_column_gate[3] = 1'b0;
  wait (column127_time[3][0] > 0);
  hold_column_gate[2] = 1'b0;
  wait (column127_time[2][0] > 0);
  note("circuit 2: reset with its matrix queued behind others");
  hold_circuits(4'b0100);
  cell_discard[2] = 1'b1;
  drop_check_on[2] = 1'b0;
  #3000;
  drop_forbidden[2] = 1'b1;
  flush_loopback(2);
  #20000;

  // second life: a matrix, reset while it decodes
  // The write starts once column 127 is in and takes effect about 4 us later,
  // early in a decode of about 2,000 core cycles at width 4.
  circuit2_restart(first_octet);
  column127_time[2][0] = 0;
  queue_stream_cells(2, 0, 0, 0, COLUMNS - 1, $realtime, 1500.0);
  wait (column127_time[2][0] > 0);
  hold_circuits(4'b0100);
  note($sformatf("circuit 2: reset %.0f ns after its column 127", spi_last_edge - column127_time[2][0]));
  for (int n = 0; n < 4; n++)
    if (n != 2 && column127_time[n][1] > column127_time[2][0] - 30000.0 && column127_time[n][1] < column127_time[2][0] + 5000.0)
      note($sformatf("circuit %0d closed a matrix next to circuit 2's, so the reset may have found it queued", n));
  cell_discard[2] = 1'b1;
  drop_check_on[2] = 1'b0;
  #3000;
  drop_forbidden[2] = 1'b1;
  flush_loopback(2);
  #20000;

  // third life: the first matrix must be played correctly
  circuit2_restart(first_octet);
  start_drop_check(2, 0);
  queue_stream_cells(2, 0, 0, 0, COLUMNS - 1, $realtime, 1500.0);
  queue_stream_cells(2, 0, 1, 0, 60, $realtime + 200000.0, 6000.0);
  wait_drop(11 * DATA, 2.8e6, 4'b0100);
  wait_drop(MATRIX_OCTETS + 11 * DATA, 2.8e6, 4'b1011);
  wait (next_column[2] >= 10 || $realtime > 2.8e6);
  if (next_column[2] < 10) fail("circuit 2: no transmit cells after the reset");
  note($sformatf("decoder order: playout of matrix 0 starts at %.0f, %.0f and %.0f ns for circuits 1, 3 and 0",
                 first_drop_time[1][0], first_drop_time[3][0], first_drop_time[0][0]));
  if (!(first_drop_time[1][0] > 0 && first_drop_time[1][0] < first_drop_time[3][0] &&
        first_drop_time[3][0] < first_drop_time[0][0]))
    fail("matrices of circuits 1, 0 and 3 not decoded in round-robin order 1, 3, 0");
  quiesce();
  for (int n = 0; n < 4; n++) begin
    if (n == 2) continue;
    check_traffic_counters(n);
    expect_counter(n, ROWS_FAILED, 0);
    expect_counter(n, CELLS_OVERTAKEN, 0);
    expect_counter(n, ROWS_CORRECTED, ROWS * (model_closed[n] > 1 ? model_closed[n] - 1 : 0));
    if (model_closed[n] < 2) fail($sformatf("circuit %0d: only %0d matrices closed", n, model_closed[n]));
  end
  read_counters(2);
  show_counters(2);
  expect_counter(2, UNDERRUNS, 0);
  expect_counter(2, ROWS_FAILED, 0);

  resets_in_fill(first_octet);
endtask

// CLOCK RECOVERY
// The far end sends each circuit's stream at a rate off nominal: +1%, -1%,
// nominal and +0.5% (circuit 3 at E3), with KP_SHIFT 15 and KI_SHIFT 12.
//
// Matrix 0 comes at the pace that the transmit bus carries for four circuits,
// and the line-rate stream follows it at once. Cells queued faster than the
// bus takes them would arrive later as a burst and lift the fill about a
// thousand octets above the target. The clamp at nominal/32 drains such an
// excess at only (1/32 - offset) of the line rate, 100 to 250 octets a
// millisecond, so the fill could not come near the target within the run.
//
// The integral adds less than 10 to a rate word in this run, so the loop is
// proportional: the rate word is nominal + (err << 15) within the clamp, and
// the fill error moves to offset * nominal / 2^15 (70 octets at 1%) with a
// time constant of 2^32 / (2^15 * 104 MHz * 128/124), about 1.2 ms. Playout
// starts after about 0.7 ms, so the late windows see the loop most of the
// way there. The checks follow from that law: the rate words agree with the
// fill error seen at the same time, they lie on the side of the offset, the
// change of the fill between the windows agrees with the rate words, and the
// fill stays near the target.
task automatic test_acr();
  localparam int KP = 15;
  localparam int KI = 12;
  real offset [4] = '{0.01, -0.01, 0.0, 0.005};
  realtime start;
  real cell_ns;
  real fill_sum [4][2];
  real time_sum [4][2];
  real law_sum [4];
  int fill_samples [4][2];
  real mean_ppm;
  real law_ppm;
  real ppm_per_octet;
  real octet_rate;
  real fill_mean [2];
  real drift;
  real drift_expected;
  real error_limit;
  logic [31:0] value;
  int target;
  int window;
  real error;
  watchdog_ns = 4.0e6;
  chip_reset();
  target = ROWS * COLUMNS + 600;
  configure(4'b1000, target, KP, KI);
  release_circuits(4'hF);
  start = $realtime;
  for (int n = 0; n < 4; n++) begin
    restart_cells(n);
    cell_check_on[n] = 1'b0;
    model_reset(n);
    start_drop_check(n, 0);
    cell_ns = real'(MATRIX_OCTETS) / COLUMNS / (line_rate(n) * (1.0 + offset[n])) * 1.0e9;
    queue_stream_cells(n, 0, 0, 0, COLUMNS - 1, start, 5000.0);
    for (int k = 1; k < 4; k++)
      queue_stream_cells(n, 0, k, 0, COLUMNS - 1, start + COLUMNS * 5000.0 + (k - 1) * COLUMNS * cell_ns, cell_ns);
  end

  // fill over two late windows, rate words over both
  wait_until(start + 2.0e6);
  for (int n = 0; n < 4; n++) begin
    rate_ppm_sum[n] = 0;
    rate_ppm_count[n] = 0;
  end
  while ($realtime < start + 3.0e6) begin
    for (int n = 0; n < 4; n++) begin
      window = $realtime < start + 2.5e6 ? 0 : 1;
      reg_read(circuit_reg(n, REG_STATUS), value);
      if (value[1:0] !== 2'b11) fail($sformatf("circuit %0d: STATUS %08h, expected SYNC and PLAYING", n, value));
      error = real'(value[30:16]) - real'(target);
      ppm_per_octet = real'(1 << KP) / real'(nominal_word(circuit_e3[n])) * 1.0e6;
      fill_sum[n][window] += value[30:16];
      time_sum[n][window] += $realtime;
      law_sum[n] += error * ppm_per_octet > 31250.0 ? 31250.0 : error * ppm_per_octet < -31250.0 ? -31250.0 : error * ppm_per_octet;
      fill_samples[n][window]++;
    end
  end

  for (int n = 0; n < 4; n++) begin
    ppm_per_octet = real'(1 << KP) / real'(nominal_word(circuit_e3[n])) * 1.0e6;
    octet_rate = real'(nominal_word(circuit_e3[n])) / 4294967296.0 * 1.0e9 / core_period;
    mean_ppm = rate_ppm_sum[n] / (rate_ppm_count[n] > 0 ? rate_ppm_count[n] : 1);
    law_ppm = law_sum[n] / (fill_samples[n][0] + fill_samples[n][1]);
    for (int w = 0; w < 2; w++) fill_mean[w] = fill_sum[n][w] / fill_samples[n][w];
    drift = fill_mean[1] - fill_mean[0];
    drift_expected = (offset[n] - mean_ppm * 1.0e-6) * octet_rate * real'(COLUMNS) / real'(DATA)
                     * (time_sum[n][1] / fill_samples[n][1] - time_sum[n][0] / fill_samples[n][0]) * 1.0e-9;
    error_limit = (offset[n] < 0 ? -offset[n] : offset[n]) * 1.0e6 / ppm_per_octet + 150.0;
    note($sformatf("circuit %0d: offset %.0f ppm, rate word %.0f ppm (fill law %.0f ppm), fill %.0f then %.0f (target %0d), drift %.0f (rate words give %.0f)",
                   n, offset[n] * 1.0e6, mean_ppm, law_ppm, fill_mean[0], fill_mean[1], target, drift, drift_expected));
    if (rate_ppm_count[n] < 100) fail($sformatf("circuit %0d: only %0d rate words in the windows", n, rate_ppm_count[n]));
    // 25 octets of fill error: the fill samples and the loop's own see the 47 and 128 octet steps at other times
    if (mean_ppm > law_ppm + 25.0 * ppm_per_octet || mean_ppm < law_ppm - 25.0 * ppm_per_octet)
      fail($sformatf("circuit %0d: rate word %.0f ppm off nominal, the fill error gives %.0f ppm", n, mean_ppm, law_ppm));
    if (offset[n] != 0.0 && (mean_ppm / (offset[n] * 1.0e6) < 0.4 || mean_ppm / (offset[n] * 1.0e6) > 1.3))
      fail($sformatf("circuit %0d: rate word %.0f ppm off nominal, the far end is %.0f ppm off", n, mean_ppm, offset[n] * 1.0e6));
    if (drift > drift_expected + 30.0 || drift < drift_expected - 30.0)
      fail($sformatf("circuit %0d: fill moved by %.0f octets, the rate words give %.0f", n, drift, drift_expected));
    if (fill_mean[1] - target > error_limit || fill_mean[1] - target < -error_limit)
      fail($sformatf("circuit %0d: fill %.0f octets from the target, at most %.0f expected", n, fill_mean[1] - target, error_limit));
  end
  quiesce(20000.0);
  for (int n = 0; n < 4; n++) begin
    read_counters(n);
    show_counters(n);
    expect_counter(n, UNDERRUNS, 0);
    expect_counter(n, OVERFLOWS, 0);
    expect_counter(n, ROWS_FAILED, 0);
  end
endtask

// UTOPIA RACES
// Circuits 0 and 2 add at full capacity from the start, and the ATM layer
// leaves their cells in the receive slots until a part below takes them.
// Circuits 1 and 3 only receive. The three parts race a register write or a
// UTOPIA reset against the port, each swept over its window.
localparam real SPI_LAST_EDGE = SPI_HALF + 39 * 2 * SPI_HALF;   // from the start of a transfer

// UTOPIA RESET IN A CELL HAND-OVER
// Circuits 1 and 3 take turns. Each attempt starts from a circuit reset and
// sends one matrix as fast as the bus takes it, three columns lost. The
// transmit interface then stops after one cell, and a UTOPIA reset takes
// effect while the core takes that cell out of its transmit slot. The cell
// must land whole in its column or be lost and erased, so every row decodes
// with at most four erasures and plays out as sent.
localparam int CUT_ATTEMPTS = 5;

task automatic check_cut(input int attempt, input int circuit);
  longint counts_before [COUNTER_FIELDS];
  longint change [COUNTER_FIELDS];
  wait (drop_index[circuit] >= DATA || $realtime > watchdog_ns - 100000.0);
  if (drop_index[circuit] < DATA) fail($sformatf("circuit %0d: matrix of cut %0d not played", circuit, attempt));
  counts_before = counter_total[circuit];
  for (int index = 1; index < 7; index++) read_counter_register(circuit, index);
  for (int field = 0; field < COUNTER_FIELDS; field++) change[field] = counter_total[circuit][field] - counts_before[field];
  note($sformatf("cut %0d, circuit %0d: %0d cells received, %0d lost, %0d rows corrected, %0d drop octets checked",
                 attempt, circuit, change[CELLS_RECEIVED], change[CELLS_LOST], change[ROWS_CORRECTED], drop_index[circuit]));
  if (change[CELLS_RECEIVED] + change[CELLS_LOST] != COLUMNS || change[CELLS_LOST] < 3 || change[CELLS_LOST] > 4)
    fail($sformatf("cut %0d, circuit %0d: CELLS_RECEIVED %0d and CELLS_LOST %0d, expected %0d in all with 3 or 4 lost",
                   attempt, circuit, change[CELLS_RECEIVED], change[CELLS_LOST], COLUMNS));
  foreach (change[field])
    if (field inside {CELLS_MISINSERTED, HUNT_DISCARDED, SN_CORRECTED, SN_DISCARDED, HEADER_MISMATCH, ROWS_FAILED,
                      OVERFLOWS, UNDERRUNS} && change[field] != 0)
      fail($sformatf("cut %0d, circuit %0d: %s is %0d, expected 0", attempt, circuit, counter_name(field), change[field]));
  if (change[MATRICES_DECODED] != 1)
    fail($sformatf("cut %0d, circuit %0d: MATRICES_DECODED is %0d, expected 1", attempt, circuit, change[MATRICES_DECODED]));
endtask

task automatic cut_attempt(input int attempt, input int circuit, input int other, input real offset);
  logic [127:0] lost = '0;
  int cut_column = 60 + 12 * attempt;
  cell_t cl;
  realtime send_at;
  lost[8 + attempt] = 1'b1;
  lost[30 + attempt] = 1'b1;
  lost[118 + attempt] = 1'b1;
  if (attempt >= 2) begin
    drop_check_on[circuit] = 1'b0;
    hold_circuits(4'(1 << circuit));
    #2000;
    release_circuits(4'(1 << circuit));
  end
  model_reset(circuit);
  start_drop_check(circuit, attempt * MATRIX_OCTETS);

  // the other circuit's matrix is judged while this one's first columns go out
  fork
    begin
      queue_stream_cells(circuit, 0, attempt, 0, cut_column - 1, $realtime, 0.0, lost);
      wait (tx_queue[circuit].size() == 0 && tx_sending < 0);
    end
    if (attempt >= 1) check_cut(attempt - 1, other);
  join

  // The cell leaves the bench 29 UTOPIA cycles after its send time, and
  // the reset write is timed from that.
  make_stream_cell(circuit, 0, attempt, cut_column, cl);
  send_at = $realtime + 4000.0;
  queue_cell(circuit, cl, attempt, cut_column, send_at);
  fork
    begin
      wait_until(send_at + 29.0 * UTP_PERIOD + offset - SPI_LAST_EDGE);
      write_control(control_value | 32'h1);
    end
    begin
      wait (tx_sending == circuit);
      tx_paused = 1'b1;
    end
  join
  wait (tx_sending < 0);
  note($sformatf("cut %0d, circuit %0d: UTOPIA reset written %.0f ns after word 26 of column %0d", attempt, circuit,
                 spi_last_edge - tx_done_time, cut_column));
  write_control(control_value & ~32'h1);
  resume_far_end();
  queue_stream_cells(circuit, 0, attempt, cut_column + 1, COLUMNS - 1, $realtime, 0.0, lost);
  wait (tx_queue[circuit].size() == 0 && tx_sending < 0);
endtask

task automatic cut_sweep();
  real offset [CUT_ATTEMPTS] = '{-30.0, 20.0, 70.0, 120.0, 190.0};
  for (int attempt = 0; attempt < CUT_ATTEMPTS; attempt++)
    cut_attempt(attempt, attempt % 2 ? 1 : 3, attempt % 2 ? 3 : 1, offset[attempt]);
  check_cut(CUT_ATTEMPTS - 1, CUT_ATTEMPTS % 2 ? 3 : 1);
  drop_check_on[1] = 1'b0;
  drop_check_on[3] = 1'b0;
endtask

// TX_HEADER WRITTEN AS A CELL IS LOADED
// Circuit 0's cell waits in its receive slot while the next one is due, so
// the next cell is loaded as soon as the ATM layer has taken word 26. Each
// attempt takes one cell, a cell period after the last, and rewrites
// TX_HEADER(0) with its 40th rising edge at a stepped offset from that
// word. Every octet of the header changes at each write. Each cell must
// carry the value before or after the write that met its loading.
localparam int HEADER_ATTEMPTS = 18;

task automatic header_sweep();
  real period = 47.0 * DATA / COLUMNS * FRAME_NS;
  real offset;
  realtime taken_at;
  longint taken;
  longint skipped;
  longint old_before;
  longint new_before;
  logic [31:0] value;

  // Cells leave as they fall due, and the fourth shows the phase of the
  // windows. Each later take frees the slot half way through a window, while
  // the slot holds the cell of the window before.
  taken = cells_taken[0];
  rx_stall[0] = 1'b0;
  wait (cells_taken[0] >= taken + 4);
  rx_stall[0] = 1'b1;
  taken_at = cell_time[0][$] + 2.5 * period - 1650.0;
  skipped = cells_skipped[0];
  tx_header_old[0] = tx_header[0];
  header_either[0] = 1'b1;
  value = tx_header[0];

  for (int attempt = 0; attempt <= HEADER_ATTEMPTS; attempt++) begin
    taken = cells_taken[0];
    offset = -120.0 + 10.0 * attempt;
    if (attempt < HEADER_ATTEMPTS && taken_at + offset - SPI_LAST_EDGE < $realtime)
      fail($sformatf("header attempt %0d: the bench is late for its write", attempt));
    fork
      if (attempt < HEADER_ATTEMPTS) begin
        for (int octet = 0; octet < 4; octet++) value[8 * octet +: 8] ^= 8'(1 + $urandom_range(254));
        wait_until(taken_at + offset - SPI_LAST_EDGE);
        reg_write(circuit_reg(0, REG_TX_HEADER), value);
      end
      begin
        wait_until(taken_at - 30.0 * UTP_PERIOD);
        rx_stall[0] = 1'b0;
        wait (rx_xfer_phy == phy_base);
        rx_stall[0] = 1'b1;
        wait (cells_taken[0] > taken);
      end
    join
    if (attempt == 0) begin
      old_before = header_old_cells[0];
      new_before = header_new_cells[0];
    end
    if (attempt < HEADER_ATTEMPTS) note($sformatf("TX_HEADER(0) %08h written %.0f ns after a cell left", value, spi_last_edge - cell_time[0][$]));
    tx_header_old[0] = tx_header[0];
    tx_header[0] = value;
    taken_at += period;
  end
  header_either[0] = 1'b0;
  note($sformatf("circuit 0: %0d cells with the header before the write, %0d with the one after",
                 header_old_cells[0] - old_before, header_new_cells[0] - new_before));
  if (header_old_cells[0] == old_before || header_new_cells[0] == new_before)
    fail("TX_HEADER writes did not sweep over the loading of a cell");
  if (cells_skipped[0] != skipped) fail($sformatf("circuit 0: %0d cells missing in the header sweep", cells_skipped[0] - skipped));
endtask

// PHY_BASE AND THE END OF A UTOPIA RESET
// Each trial sets UTP_RESET, may write PHY_BASE, and clears it again, while
// the pattern polls four addresses on both interfaces. At PHY_BASE 0 the
// first answer gives the cycle in which the port accepts transfers again. At
// PHY_BASE 6 the chip's addresses must answer from that same cycle, and the
// addresses 0 to 3 of another device never, though that device has a cell
// read and one sent to address 2 with the select cycle swept over the
// release. Circuit 2's receive slot has a cell again soon after each
// release, while the receive transfer of the other device still runs.
task automatic phy_trial(input string what, input int base, input bit write_base, input longint select_edge,
                         output longint rx_first, output longint tx_first);
  write_control(control_value | 32'h1);
  if (write_base) reg_write(REG_PHY_BASE, base);
  phy_base = base;
  for (int a = 0; a < 4; a++) pattern_addresses[a] = select_edge >= 0 ? a : base + a;
  pattern_select_edge = select_edge;
  pattern_select_address = 2;
  pattern_low_cycles = 4 * CELL_WORDS;
  @(posedge utp_clk);
  #5.0;
  pattern_restart();
  pattern_on = 1'b1;
  repeat (4) @(posedge utp_clk);
  #5.0;
  write_control(control_value & ~32'h1);
  repeat (160) @(posedge utp_clk);
  pattern_on = 1'b0;
  #200;
  rx_first = rx_pattern_first;
  tx_first = tx_pattern_first;
  if (rx_pattern_foreign != 0)
    fail($sformatf("%s: receive Clav driven for %0d polls of other devices' addresses, first for address %0d", what,
                   rx_pattern_foreign, rx_pattern_foreign_address));
  if (tx_pattern_foreign != 0)
    fail($sformatf("%s: transmit Clav driven for %0d polls of other devices' addresses, first for address %0d", what,
                   tx_pattern_foreign, tx_pattern_foreign_address));
  if (rx_pattern_bus != 0)
    fail($sformatf("%s: receive data bus driven in %0d cycles, with address 2 of another device selected", what,
                   rx_pattern_bus));
  if (select_edge < 0) begin
    note($sformatf("%s: first answers at edges %0d (receive) and %0d (transmit), %0d and %0d polls missed after",
                   what, rx_first, tx_first, rx_pattern_missed, tx_pattern_missed));
    if (rx_first < 0 || tx_first < 0) fail($sformatf("%s: a PHY of the chip never answered", what));
    if (rx_pattern_missed != 0 || tx_pattern_missed != 0) fail($sformatf("%s: polls of the chip's PHYs unanswered after the first", what));
  end
endtask

task automatic phy_base_window();
  longint rx_reference;
  longint tx_reference;
  longint rx_first;
  longint tx_first;
  longint counts_before [COUNTER_FIELDS];
  longint utp_before [UTP_FIELDS];
  utp_counter_t kind;
  logic [7:0] payload [48];
  rx_paused = 1'b1;
  tx_paused = 1'b1;
  wait (rx_xfer_phy < 0 && rx_words == 0 && tx_sending < 0);
  read_utp_counters();
  utp_before = utp_total;
  for (int index = 1; index < 5; index++) read_counter_register(2, index);
  counts_before = counter_total[2];
  payload = '{default: 8'h00};
  payload[0] = column_header(0);
  pattern_cell = bench_model::make_cell(rx_header[2], payload);

  phy_trial("PHY_BASE 0", 0, 1'b1, -1, rx_reference, tx_reference);
  phy_trial("PHY_BASE 6", 6, 1'b1, -1, rx_first, tx_first);
  if (rx_first > rx_reference + 1 || tx_first > tx_reference + 1)
    fail($sformatf("PHY_BASE 6: first answers %0d and %0d edges later than at PHY_BASE 0",
                   rx_first - rx_reference, tx_first - tx_reference));
  for (int shift = -3; shift <= 3; shift++)
    phy_trial($sformatf("PHY_BASE 6, address 2 selected at edge %0d", rx_reference + shift), 6, 1'b0,
              rx_reference + shift, rx_first, tx_first);

  #20000;
  read_utp_counters();
  for (int field = 0; field < UTP_FIELDS; field++) begin
    kind = utp_counter_t'(field);
    if (utp_total[field] != utp_before[field])
      fail($sformatf("%s counted %0d in the PHY_BASE trials", kind.name(), utp_total[field] - utp_before[field]));
  end
  for (int index = 1; index < 5; index++) read_counter_register(2, index);
  for (int field = CELLS_RECEIVED; field <= HEADER_MISMATCH; field++)
    if (counter_total[2][field] != counts_before[field])
      fail($sformatf("circuit 2: %s counted %0d, a cell for address 2 was taken", counter_name(field),
                     counter_total[2][field] - counts_before[field]));
endtask

task automatic test_utopia_races();
  watchdog_ns = 2.5e6;
  chip_reset();
  configure(4'b0000, ROWS * COLUMNS);
  release_circuits(4'hF);
  for (int n = 0; n < 4; n += 2) begin
    rx_stall[n] = 1'b1;
    add_index[n] = 0;
    cell_base[n] = 0;
    restart_cells(n);
    payload_check_on[n] = 1'b1;
    cell_resync[n] = 1'b1;
    add_every_frame[n] = 1'b1;
    start_add(n, DS3_OCTET_RATE);
  end
  cut_sweep();
  header_sweep();
  phy_base_window();
endtask
