// CELLS FROM THE CHIP
// Each circuit's cells must come in column order. A skipped column is a cell
// that the chip dropped (overtaken, aborted or lost in a UTOPIA reset).
bit cell_check_on [4];
bit payload_check_on [4];
bit cell_discard [4];                  // cells of a circuit in reset are not expected
bit cell_resync [4];                   // place each cell by its payload, after a gap of any length
longint cell_base [4];                 // add index of octet 0 of transmit matrix 0
longint next_matrix [4];
int next_column [4];
longint cells_taken [4];
longint cells_skipped [4];
realtime cell_time [4][$];             // arrival of every cell, for the spacing check
bit header_either [4];                 // TX_HEADER just rewritten: the old value is right too
logic [31:0] tx_header_old [4];
longint header_old_cells [4];
longint header_new_cells [4];

task automatic restart_cells(input int circuit);
  next_matrix[circuit] = 0;
  next_column[circuit] = 0;
  bench_model::forget_matrix(circuit);
  cell_check_on[circuit] = 1'b1;
  cell_discard[circuit] = 1'b0;
endtask

// The first column at or after the expected one whose SAR header and payload
// match the cell, up to four matrices on. The count alone cannot place a cell
// after more than seven skipped columns.
function automatic int find_column(input int circuit, input cell_t cl, output longint matrix, output int column);
  bit same;
  for (int distance = 0; distance < 4 * COLUMNS; distance++) begin
    column = (next_column[circuit] + distance) % COLUMNS;
    matrix = next_matrix[circuit] + (next_column[circuit] + distance) / COLUMNS;
    if (cell_octet(cl, 0) !== column_header(column)) continue;
    same = 1'b1;
    for (int r = 0; r < ROWS && same; r++)
      if (cell_octet(cl, r + 1) !== bench_model::matrix_octet(circuit, circuit, cell_base[circuit] + matrix * MATRIX_OCTETS, r, column))
        same = 1'b0;
    if (same) return distance;
  end
  return -1;
endfunction

task automatic chip_cell(input int address, input cell_t cl);
  int circuit = address - phy_base;
  logic [7:0] sar;
  int column;
  longint matrix;
  int skipped;
  if (circuit < 0 || circuit > 3) begin
    fail($sformatf("cell taken from address %0d, which is not a PHY of the chip", address));
    return;
  end
  cells_taken[circuit]++;
  cell_time[circuit].push_back($realtime);
  if (cell_discard[circuit]) return;
  if (!cell_check_on[circuit]) begin
    loopback_cell(circuit, -1, -1, cl);
    return;
  end
  if (header_either[circuit] && cell_atm_header(cl) === tx_header_old[circuit]) begin
    header_old_cells[circuit]++;
  end else if (cell_atm_header(cl) !== tx_header[circuit]) begin
    if (header_either[circuit])
      fail($sformatf("circuit %0d: ATM header %08h, expected %08h or %08h", circuit, cell_atm_header(cl),
                     tx_header_old[circuit], tx_header[circuit]));
    else fail($sformatf("circuit %0d: ATM header %08h, expected %08h", circuit, cell_atm_header(cl), tx_header[circuit]));
  end else if (header_either[circuit]) begin
    header_new_cells[circuit]++;
  end
  if (cell_word(cl, 2) !== 16'h0000) fail($sformatf("circuit %0d: cell word 2 is %04h", circuit, cell_word(cl, 2)));
  sar = cell_octet(cl, 0);
  matrix = next_matrix[circuit];
  column = next_column[circuit];
  if (cell_resync[circuit]) begin
    skipped = find_column(circuit, cl, matrix, column);
    if (skipped < 0) begin
      fail($sformatf("circuit %0d: cell (SAR header %02h) matches no column of matrices %0d to %0d", circuit, sar,
                     next_matrix[circuit], next_matrix[circuit] + 4));
      return;
    end
  end else if (sar[7]) begin
    if (column != 0) begin
      skipped = COLUMNS - column;
      matrix++;
    end else begin
      skipped = 0;
    end
    column = 0;
  end else begin
    skipped = (int'(sar[6:4]) - column % 8 + 8) % 8;
    column += skipped;
    if (column >= COLUMNS) begin
      column -= COLUMNS;
      matrix++;
    end
    if (column == 0) begin
      fail($sformatf("circuit %0d: cell with CSI 0 where column 0 is due (SAR header %02h)", circuit, sar));
      column = 8;
      skipped += 8;
    end
  end
  if (sar !== column_header(column))
    fail($sformatf("circuit %0d: SAR header %02h, expected %02h for column %0d", circuit, sar, column_header(column), column));
  if (skipped != 0) note($sformatf("circuit %0d: %0d cells skipped before matrix %0d column %0d", circuit, skipped, matrix, column));
  cells_skipped[circuit] += skipped;
  if (payload_check_on[circuit]) begin
    for (int r = 0; r < ROWS; r++) begin
      logic [7:0] expected = bench_model::matrix_octet(circuit, circuit, cell_base[circuit] + matrix * MATRIX_OCTETS, r, column);
      if (cell_octet(cl, r + 1) !== expected) begin
        fail($sformatf("circuit %0d: matrix %0d column %0d row %0d is %02h, expected %02h", circuit, matrix, column, r,
                       cell_octet(cl, r + 1), expected));
        break;
      end
    end
  end
  next_matrix[circuit] = column == COLUMNS - 1 ? matrix + 1 : matrix;
  next_column[circuit] = (column + 1) % COLUMNS;
  loopback_cell(circuit, matrix, column, cl);
endtask

// RECEIVE MODEL
// The chip's header check and sequence count per circuit, fed with every cell
// that the bench delivers, gives the expected counters.
bit model_detection [4];
bit model_sync [4];
int model_expected [4];
bit model_misinserted [4];
bit model_open [4];
longint model_matrices [4];            // matrices opened
longint model_closed [4];
int model_erased [4];                  // erased columns of the open matrix
longint model_count [4][COUNTER_FIELDS];

task automatic model_reset(input int circuit);
  model_detection[circuit] = 0;
  model_sync[circuit] = 0;
  model_expected[circuit] = 0;
  model_misinserted[circuit] = 0;
  model_open[circuit] = 0;
  model_erased[circuit] = 0;
endtask

function automatic logic [2:0] crc_syndrome(input logic [7:0] octet);
  logic [6:0] remainder = octet[7:1];
  for (int bit_index = 6; bit_index >= 3; bit_index--)
    if (remainder[bit_index]) remainder ^= 7'(7'b0001011 << (bit_index - 3));
  return remainder[2:0];
endfunction

task automatic model_step(input int circuit, input bit write);
  if (model_expected[circuit] == 0) begin
    model_open[circuit] = 1;
    model_matrices[circuit]++;
    model_erased[circuit] = 0;
  end
  if (write) model_count[circuit][CELLS_RECEIVED]++;
  else begin
    model_count[circuit][CELLS_LOST]++;
    model_erased[circuit]++;
  end
  if (model_expected[circuit] == COLUMNS - 1) begin
    model_open[circuit] = 0;
    model_closed[circuit]++;
  end
  model_expected[circuit] = (model_expected[circuit] + 1) % COLUMNS;
endtask

task automatic model_erase_to_end(input int circuit);
  if (!model_open[circuit]) return;
  while (model_expected[circuit] != 0) model_step(circuit, 0);
endtask

task automatic model_cell(input int circuit, input cell_t cl);
  logic [7:0] octet = cell_octet(cl, 0);
  logic [2:0] syndrome = crc_syndrome(octet);
  bit parity_error = ^octet;
  bit mark;
  int count;
  int distance;
  if (cell_atm_header(cl) >> 4 != rx_header[circuit] >> 4) begin
    model_count[circuit][HEADER_MISMATCH]++;
    return;
  end
  if (syndrome != 0 || parity_error) begin
    if (model_detection[circuit] || !parity_error) begin
      model_detection[circuit] = 1;
      model_count[circuit][SN_DISCARDED]++;
      return;
    end
    for (int b = 1; b < 8; b++)
      if (syndrome != 0 && crc_syndrome(8'(1 << b)) == syndrome) octet[b] = ~octet[b];
    if (syndrome == 0) octet[0] = ~octet[0];
    model_detection[circuit] = 1;
    model_count[circuit][SN_CORRECTED]++;
  end else begin
    model_detection[circuit] = 0;
  end

  count = int'(octet[6:4]);
  mark = octet[7] && count == 0;
  if (!model_sync[circuit]) begin
    if (!mark) begin
      model_count[circuit][HUNT_DISCARDED]++;
      return;
    end
    model_sync[circuit] = 1;
    model_misinserted[circuit] = 0;
    model_expected[circuit] = 0;
    model_step(circuit, 1);
    return;
  end
  if (mark) begin
    model_misinserted[circuit] = 0;
    model_erase_to_end(circuit);
    model_step(circuit, 1);
    return;
  end
  distance = (count - model_expected[circuit] % 8 + 8) % 8;
  if ((distance == 0 && model_expected[circuit] > 0) || (distance >= 1 && distance <= 3)) begin
    model_misinserted[circuit] = 0;
    for (int i = 0; i < distance; i++) model_step(circuit, 0);
    model_step(circuit, 1);
    return;
  end
  model_count[circuit][CELLS_MISINSERTED]++;
  if (model_misinserted[circuit]) begin
    model_erase_to_end(circuit);
    model_sync[circuit] = 0;
    model_expected[circuit] = 0;
    model_misinserted[circuit] = 0;
  end else begin
    model_misinserted[circuit] = 1;
  end
endtask

// LOOPBACK
// Cells outside the loopback queues: sent to a given address, whatever Clav says when forced
typedef struct {
  cell_t cl;
  int address;
  int length;                          // words sent; below 27 a runt, above it extra words
  int bad_parity_word;                 // -1 for none
  bit forced;
  bit deliver;                         // counts for the receive model
} special_t;
special_t special_queue [$];

// Cells taken from circuit n go back into circuit n, with the impairments
// listed below by circuit, matrix and column.
bit loopback_on [4];
cell_t tx_queue [4][$];
realtime tx_release [4][$];
int tx_column [4][$];                  // column of the queued cell, -1 if not known
longint tx_matrix [4][$];
realtime last_release [4];
real cdv_max_ns [4];
real loop_delay_ns [4];                // fixed delay of every cell of the circuit
realtime hold_until [4];               // cells of the circuit wait until then
bit hold_last_column [4];              // column 127 waits for four cells of the next matrix
bit hold_column_gate [4];              // column 127 waits until the test clears this

bit impair_lose [longint];
int impair_parity [longint];           // word sent with wrong parity
int impair_runt [longint];             // runt of this many words sent ahead of the cell
logic [7:0] impair_sar [longint];      // XOR on the SAR header
logic [31:0] impair_atm [longint];     // XOR on the ATM header
logic [7:0] impair_symbol [longint];   // XOR on one octet, keyed with the row
int impair_misinsert [longint];        // misinserted cells sent after the cell
longint lost_cells [4];

function automatic longint impair_key(input int circuit, input longint matrix, input int column, input int row = 63);
  return (((longint'(circuit) << 24) | (matrix << 14) | (longint'(column) << 6)) | longint'(row));
endfunction

task automatic queue_cell(input int circuit, input cell_t cl, input longint matrix, input int column,
                          input realtime at = 0);
  realtime due = (at > $realtime ? at : $realtime) + loop_delay_ns[circuit];
  if (cdv_max_ns[circuit] > 0) due += real'($urandom_range(1000)) / 1000.0 * cdv_max_ns[circuit];
  if (due < last_release[circuit]) due = last_release[circuit];
  last_release[circuit] = due;
  tx_queue[circuit].push_back(cl);
  tx_release[circuit].push_back(due);
  tx_column[circuit].push_back(column);
  tx_matrix[circuit].push_back(matrix);
endtask

task automatic loopback_cell(input int circuit, input longint matrix, input int column, input cell_t cl);
  longint key;
  cell_t extra;
  if (!loopback_on[circuit]) return;
  if (column >= 0) begin
    key = impair_key(circuit, matrix, column);
    if (impair_lose.exists(key)) begin
      lost_cells[circuit]++;
      return;
    end
    if (impair_parity.exists(key)) begin
      special_queue.push_back('{cl: cl, address: phy_base + circuit, length: CELL_WORDS,
                                bad_parity_word: impair_parity[key], forced: 1'b0, deliver: 1'b0});
      lost_cells[circuit]++;
      return;
    end
    if (impair_runt.exists(key)) begin
      // a runt, or with more than 27 words a cell with extra words after it
      if (impair_runt[key] < CELL_WORDS)
        special_queue.push_back('{cl: cl, address: phy_base + circuit, length: impair_runt[key],
                                  bad_parity_word: -1, forced: 1'b0, deliver: 1'b0});
      special_queue.push_back('{cl: cl, address: phy_base + circuit,
                                length: impair_runt[key] > CELL_WORDS ? impair_runt[key] : CELL_WORDS,
                                bad_parity_word: -1, forced: 1'b0, deliver: 1'b1});
      return;
    end
    if (impair_sar.exists(key)) cl = bench_model::with_octet(cl, 0, cell_octet(cl, 0) ^ impair_sar[key]);
    if (impair_atm.exists(key)) begin
      cl[15:0] ^= impair_atm[key][31:16];
      cl[31:16] ^= impair_atm[key][15:0];
    end
    for (int r = 0; r < ROWS; r++) begin
      key = impair_key(circuit, matrix, column, r);
      if (impair_symbol.exists(key)) cl = bench_model::with_octet(cl, r + 1, cell_octet(cl, r + 1) ^ impair_symbol[key]);
    end
  end
  queue_cell(circuit, cl, matrix, column);
  if (column >= 0) begin
    key = impair_key(circuit, matrix, column);
    if (impair_misinsert.exists(key))
      for (int i = 0; i < impair_misinsert[key]; i++) begin
        // CSI 0 and a count four to seven ahead of the next column
        extra = cl;
        extra = bench_model::with_octet(extra, 0, sar_header(1'b0, (column + 5 + i) % 8));
        queue_cell(circuit, extra, -1, -1);
      end
  end
endtask

// Cells of a circuit's stream made by the bench, as the far end would send them
task automatic make_stream_cell(input int circuit, input longint base, input longint matrix, input int column,
                                output cell_t cl);
  logic [7:0] payload [48];
  payload[0] = column_header(column);
  for (int r = 0; r < ROWS; r++)
    payload[r + 1] = bench_model::matrix_octet(4 + circuit, circuit, base + matrix * MATRIX_OCTETS, r, column);
  cl = bench_model::make_cell(rx_header[circuit], payload);
endtask

task automatic queue_stream_cells(input int circuit, input longint base, input longint matrix,
                                  input int first, input int last, input realtime start, input real pace_ns,
                                  input logic [127:0] lost = '0);
  cell_t cl;
  for (int c = first; c <= last; c++) begin
    if (lost[c]) continue;
    make_stream_cell(circuit, base, matrix, c, cl);
    queue_cell(circuit, cl, matrix, c, start + real'(c - first) * pace_ns);
  end
endtask

task automatic flush_loopback(input int circuit);
  tx_queue[circuit].delete();
  tx_release[circuit].delete();
  tx_column[circuit].delete();
  tx_matrix[circuit].delete();
  last_release[circuit] = 0;
endtask
