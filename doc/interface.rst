Interface specification
=======================

pika-ces carries four unstructured DS3 or E3 circuits over ATM with AAL1. Each circuit is added and dropped on a byte-wide
tributary bus, protected by a Reed-Solomon (128,124) long interleaver, and carried in cells on a UTOPIA Level 2 PHY port.
This document gives what is seen at the chip's ports and registers. Every figure that verification needs is stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
   * - ``core_clk``
     - 104 MHz
     - segmentation, reassembly, decoder, playout, SPI registers, memory BIST
   * - ``utp_clk``
     - 33 MHz at most
     - UTOPIA receive and transmit interfaces
   * - ``trib_clk``
     - 38.88 MHz
     - tributary bus

The three clocks are asynchronous to each other. Every input is sampled and every output changes on the rising edge of
its clock.

``rst_n`` is asynchronous and active low. It must be held low for at least four cycles of the slowest running clock. Its
release is synchronized in each clock domain, so the first register write over SPI may start 4 core cycles after ``rst_n``
rises. After ``rst_n`` every register holds its reset value (see `Registers`_), which holds all four circuits in reset.

Besides ``rst_n`` there are three kinds of software reset in the CONTROL register. They are described in `Resets of one
domain or circuit`_.

Ports
-----

UTOPIA names follow the ATM Forum UTOPIA Level 2 specification, which names directions from the ATM layer. The receive
interface carries cells from this chip to the ATM layer, and the transmit interface carries cells from the ATM layer into
this chip.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - async
     - SPI slave, mode 0, oversampled by ``core_clk``
   * - ``spi_miso``
     - out
     - core
     - SPI read data, low from at most four core cycles after ``spi_cs_n`` rises
   * - ``irq_n``
     - out
     - core
     - interrupt, active low
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - 0 in functional operation
   * - ``utp_clk``
     - in
     -
     - UTOPIA clock
   * - ``utp_rx_addr[4:0]``, ``utp_rx_enb_n``
     - in
     - utp
     - receive interface: poll and select address, enable
   * - ``utp_rx_data[15:0]``, ``utp_rx_soc``, ``utp_rx_prty``
     - out, tri-state
     - utp
     - receive interface: cell words, start of cell, odd parity
   * - ``utp_rx_clav``
     - out, tri-state
     - utp
     - receive interface: cell available
   * - ``utp_tx_addr[4:0]``, ``utp_tx_enb_n``
     - in
     - utp
     - transmit interface: poll and select address, enable
   * - ``utp_tx_data[15:0]``, ``utp_tx_soc``, ``utp_tx_prty``
     - in
     - utp
     - transmit interface: cell words, start of cell, odd parity
   * - ``utp_tx_clav``
     - out, tri-state
     - utp
     - transmit interface: cell space available
   * - ``trib_clk``
     - in
     -
     - tributary clock
   * - ``trib_sync``
     - in
     - trib
     - high in slot 0 of each five-slot frame
   * - ``trib_add_data[7:0]``, ``trib_add_valid``
     - in
     - trib
     - add lane, from the mapper
   * - ``trib_drop_data[7:0]``, ``trib_drop_valid``
     - out
     - trib
     - drop lane and rate words, to the mapper

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) eight scan chains enter on ``utp_tx_data[7:0]`` and leave on
``utp_rx_data[7:0]``, whose output enables ``test_mode`` forces on.

Tributary bus
-------------

The bus runs a frame of five ``trib_clk`` cycles. The mapper drives ``trib_sync`` high in slot 0 of every frame. Slots 0 to
3 belong to circuits 0 to 3, and slot 4 carries rate words on the drop lane.

Add lane
  In slot n (0 to 3), ``trib_add_valid`` = 1 marks ``trib_add_data`` as the next octet of circuit n. The add lane in slot 4
  is ignored. The capacity of 7.776 MB/s a circuit covers DS3 (5.592 MB/s) and E3 (4.296 MB/s). The octet stream of an
  unstructured circuit is taken as it comes, most significant bit first on the line.

Drop lane
  The chip counts slots from the last ``trib_sync`` and drives the drop lane for slot s in the same cycle as the add lane's
  slot s. In slot n (0 to 3), ``trib_drop_valid`` = 1 marks ``trib_drop_data`` as the next octet of circuit n. Octets are
  paced by the circuit's clock recovery, so a circuit gets an octet in about 72% of its slots at DS3 rate.

Rate words
  Slot 4 of the drop lane carries the rate words in a cycle of 16 frames. In frame f of the cycle, the octet is byte
  f mod 4 of circuit f div 4's rate word, most significant byte first. ``trib_drop_valid`` is 1 in slot 4 only in frame 0 of
  the cycle, which carries byte 3 (bits 31:24) of circuit 0's word, so a mapper finds the cycle again after any reset. Each
  rate word is sampled once, when its first byte is sent, so its four bytes belong together.

The rate word is the circuit's NCO increment (see `Clock recovery`_). The drop octet rate is
``rate_word / 2^32 * 104 MHz``, so the nominal words are 0x0DC3D200 for DS3 and 0x0A932414 for E3.

UTOPIA port
-----------

Each circuit is one PHY of the chip, at address PHY_BASE + n. PHY_BASE takes 0 to 27, so no circuit sits on the null
address 31. Other addresses belong to other devices on the shared bus; for them the chip drives nothing.

Cell format
  A cell is 27 words of 16 bits, with ``soc`` high on word 0. The high octet of a word is sent first.

  .. list-table::
     :header-rows: 1

     * - Word
       - High octet
       - Low octet
     * - 0
       - H1
       - H2
     * - 1
       - H3
       - H4
     * - 2
       - HEC (UDF1)
       - UDF2
     * - 3
       - AAL1 SAR header
       - payload octet 0
     * - 4 to 26
       - payload octet 2w-7
       - payload octet 2w-6

  The ATM header H1 to H4 reads as a 32-bit value {H1, H2, H3, H4}. The chip sends word 2 as 0x0000 and ignores it on
  receipt. Parity (``prty``) is odd over the 16 data bits of each word.

Polling
  In every cycle the ATM layer may drive an address. If, at a rising edge, ``utp_rx_addr`` (or ``utp_tx_addr``) holds one of
  the chip's four addresses, the chip drives ``utp_rx_clav`` (``utp_tx_clav``) in the next cycle with the status of that
  PHY, and otherwise leaves it undriven. This holds whether or not a transfer is in progress.

  - ``utp_rx_clav`` = 1: a complete cell of the circuit waits in a receive slot. The PHY whose cell is being transferred
    answers 0, since its slot holds no further cell.
  - ``utp_tx_clav`` = 1: a whole cell for the circuit can be taken now, because a transmit slot is free and the circuit
    is not in reset.

Selection
  A PHY is selected at a rising edge where ``enb_n`` is high and the address bus holds its address. It stays selected
  until another address is presented with ``enb_n`` high. Address 31 selects no PHY.

Receive interface (cells to the ATM layer)
  At each rising edge where the selected PHY has a cell and samples ``utp_rx_enb_n`` low, it drives the next word of the
  cell, word 0 with ``utp_rx_soc`` high, in the following cycle. While ``utp_rx_enb_n`` is sampled high the transfer
  pauses. The chip drives ``utp_rx_data``, ``utp_rx_soc`` and ``utp_rx_prty`` from the edge that starts a cell until the edge
  after its last word, and leaves them undriven otherwise. If the ATM layer selects another address before word 26 has
  been taken, the rest of the cell is discarded and counted in UTP_ABORTED.

Transmit interface (cells from the ATM layer)
  At each rising edge where the selected PHY samples ``utp_tx_enb_n`` low, it takes one word. A word with ``utp_tx_soc``
  high starts a cell. A cell of fewer than 27 words is discarded, and counted in UTP_RUNTS when the next start word reaches
  any of the chip's four PHYs. Words after word 26 without ``soc`` are ignored. A cell that starts while no slot is free, or
  while the circuit is in reset, is discarded and counted in UTP_REFUSED. A cell with a parity error in any word is
  discarded and counted in UTP_PARITY.

Slots
  The receive direction has four cell slots, one for each circuit, so a PHY address that the ATM layer does not serve holds
  only its own slot. Circuits whose slot is free and whose cell is due fill their slots one at a time, granted round-robin.
  The transmit direction has two cell slots shared by the four circuits. A transmit slot is freed once the core has taken its
  cell, within 40 core cycles.

AAL1 SAR header
---------------

The first payload octet is the SAR header.

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Sent value
   * - 7
     - CSI
     - 1 in the first cell of each interleave matrix (column 0), else 0
   * - 6:4
     - SC
     - column number mod 8
   * - 3:1
     - CRC-3
     - remainder of {CSI, SC} x^3 divided by x^3 + x + 1, CSI as the highest term
   * - 0
     - P
     - even parity: the octet has an even number of ones

The receiver checks each header as ITU-T I.363.1 describes, with two states per circuit.

- Correction mode (after reset): a header without error is valid. A single-bit error is corrected, the header is valid, SN_CORRECTED
  counts it, and the receiver moves to detection mode. A header with a CRC syndrome and correct parity has several errors: the
  cell is discarded, SN_DISCARDED counts it, and the receiver moves to detection mode.
- Detection mode: a header without error is valid and returns the receiver to correction mode. Any error discards the cell
  and counts it in SN_DISCARDED.

A single-bit error is a CRC syndrome with wrong parity (the syndrome names the bit), or a correct CRC with wrong parity (the
error is in P).

Transmit processing
-------------------

Each circuit writes its add octets by rows into a 47-by-128 octet matrix. Octets 0 to 123 of a row are the next 124 add
octets, and octets 124 to 127 are the Reed-Solomon parity of the row (see `Reed-Solomon code`_). The columns leave in order,
column c as one cell whose 47 payload octets are rows 0 to 46 of that column. A matrix carries 5,828 add octets.

Matrix k lives in the circuit's transmit memory in place: octet index i = 128 row + column is stored at octet address
i m_k mod 6015, where m_k = 128^k mod 6015, and octet 6015 stays at address 6015. Reading matrix k by columns and writing
matrix k+1 by rows then walk the same addresses, j m_(k+1) mod 6015 for j = 0 to 6015, each read of a cell's 47 octets
before the 47 writes that reuse them. Matrix 0 after a circuit reset has no reads.

Pacing
  Cell c (0 to 127) of matrix k may be read into a receive slot once 47(c-1) octets of matrix k+1 are written. Each cell
  so has a window of 47 writes, about 840 core cycles at DS3 rate. For cell 0 the window opens 47 writes before the end of
  matrix k (its write 5,969), when column 0 is already complete. The cells therefore leave at the circuit's rate. Once the
  writes reach the octets of cell c (write 47c) and the cell has not been read, because its slot was not free, it is dropped
  and counted in CELLS_OVERTAKEN, and the writes go on. The far end corrects a dropped cell as an erasure.

Cell
  The chip sends each cell with the header from the circuit's TX_HEADER register, the SAR header above and the 47 octets.
  CELLS_SENT counts cells taken by the ATM layer.

Reed-Solomon code
-----------------

Rows are RS(128,124) codewords over GF(2^8) with field polynomial x^8 + x^7 + x^2 + x + 1 and primitive element alpha = x
(0x02), and generator polynomial g(x) = (x - alpha^120)(x - alpha^121)(x - alpha^122)(x - alpha^123). Row octet 0 is the
coefficient of x^127 and row octet 127 that of x^0. The code is systematic, with the parity in octets 124 to 127.

The receiver corrects e errors and f erasures in a row when 2e + f <= 4. Erasures are the columns of lost cells, which are
the same in every row of a matrix. With more than four erased columns a matrix passes through uncorrected. A row that cannot
be decoded is passed through unchanged. ROWS_CORRECTED counts rows in which at least one octet was changed (an erased octet
that already held its value is not a correction), ROWS_FAILED rows that could not be decoded or were passed through with
more than four erasures, and MATRICES_DECODED every matrix that has been through the decoder.

Receive processing
------------------

A received cell is handled in this order.

1. The PHY address gives the circuit. A circuit held in reset accepts no cell (see `Slots`_).
2. Bits 31:4 of the ATM header (GFC, VPI, VCI) must equal bits 31:4 of RX_HEADER. PT and CLP are ignored. A cell that
   differs is discarded and counted in HEADER_MISMATCH.
3. The SAR header is checked as in `AAL1 SAR header`_. A cell with an invalid header is discarded.
4. The sequence count places the cell in a column, as below. CELLS_RECEIVED counts cells written into a column.

Sequence count
  Each circuit is in hunt or in sync. It starts in hunt. In sync it expects column e of the open matrix. A cell with CSI = 1
  and SC = 0 is a mark.

  .. list-table::
     :header-rows: 1

     * - State
       - Cell
       - Action
     * - hunt
       - mark
       - open a matrix, write the cell as column 0, go to sync with e = 1
     * - hunt
       - other
       - discard, count in HUNT_DISCARDED
     * - sync
       - mark, e = 0
       - open a matrix, write as column 0
     * - sync
       - mark, e > 0
       - erase columns e to 127 (counted in CELLS_LOST), close the matrix, open the next, write as column 0
     * - sync
       - not a mark, d = (SC - e) mod 8 = 0, e > 0
       - write as column e
     * - sync
       - not a mark, d = 1 to 3
       - erase d columns from e (counted in CELLS_LOST), write as column e + d
     * - sync
       - not a mark, d = 0 and e = 0, or d = 4 to 7
       - misinserted: discard, count in CELLS_MISINSERTED; a second one in a row erases columns e to 127 of the
         open matrix (counted in CELLS_LOST), closes it and goes to hunt

  Column numbers step past 127 to 0 of the next matrix: writing or erasing column 127 closes the matrix, and writing or erasing
  column 0 opens a new one. A matrix opens only when 47 ring rows are free. If they are not, OVERFLOWS counts the matrix once,
  the cell at hand is discarded, an erased column 0 is not counted in CELLS_LOST, and the circuit goes to hunt. Erasing a column
  writes nothing; the column is listed as an erasure.

  "A second one in a row" means two valid cells in a row, both misinserted; a cell discarded for its ATM or SAR header in
  between does not break the run. With no matrix open (e = 0 after column 127), the second one only sends the circuit to hunt.

  What these rules tolerate, as the sequence-count model found:

  - A misinserted mark in sync is taken for a mark, and costs the open matrix and the next.
  - One misinserted cell at a time is tolerated.
  - Runs of 1 to 3 genuine cells not placed are erased; runs of 4 to 6 end in hunt; runs of 7 or more shift the
    columns until the next mark.
  - From any fault the receiver is back in step within 129 cells of a clean stream while the ring has room for the next
    matrix. Misinserted marks open extra matrices. Once they fill the ring, the clean stream's first mark overflows and
    the circuit hunts for the next one, so with the ring counted (the model leaves it out) the bound is 257 cells, for a
    FILL_TARGET within its range (see Playout below).

  The 3-bit sequence count cannot tell four or more lost cells in a row from a misinserted cell. Such a loss is taken for
  misinsertion, the next cell sends the circuit to hunt, and the rest of the matrix is erased and counted in CELLS_LOST,
  although the code could have corrected four erasures.

Ring
  The two receive memories of a circuit form a ring of 128 rows of 128 octets. A matrix takes 47 consecutive ring rows, and
  row i of the matrix is ring row (base + i) mod 128. When a matrix closes, it is queued for the decoder. The decoder serves
  the circuits round-robin, one matrix at a time, and corrects the rows in place. The rows of a matrix become available to
  playout together, when the decoder has finished the whole matrix. Playout reads the rows in order and frees each row once
  its 124 data octets have been sent.

Playout
  Each circuit's playout starts when a decoded row is available and the fill (below) has reached FILL_TARGET. From then
  on, every tick of the circuit's NCO sends one data octet on the drop lane. If a tick finds no decoded octet, UNDERRUNS counts
  it, no octet is sent, and playout waits again for a decoded row and a fill of FILL_TARGET.

  FILL_TARGET must lie between 6,656 + 5.8 t and 10,240 - 5.8 t octets at DS3 (4.4 t at E3), where t is the cell delay
  variation in microseconds. Near one matrix (6,016 octets) playout reaches matrices that the decoder has not finished,
  and UNDERRUNS counts at matrix boundaries. Above the range a matrix can find fewer than 47 free rows and overflow. Above
  12,032 octets (two matrices) the fill is never reached, so the circuit never plays and every later matrix overflows.

Clock recovery
--------------

The fill of a circuit is the ring occupancy in octets: 47 for each column written or erased, less 128 for each row freed by
playout. Each circuit has a 32-bit NCO that adds the rate word at every core clock, and each carry is one tick. Every 1,024
core cycles the loop takes err = fill - FILL_TARGET and updates

    integral = integral + err (saturating at +-2^31)

    rate_word = nominal + (err << KP_SHIFT) + (integral >>> KI_SHIFT)

clamped to nominal +- nominal / 32, where nominal is the DS3 or E3 word of `Rate words`_. A full ring therefore plays
faster. While the circuit is not playing, integral is 0 and the rate word is nominal.

SPI port
--------

The SPI port works in mode 0 (data sampled on the rising edge of ``spi_sclk``, changed on the falling edge) at up to 10 MHz,
with ``spi_sclk`` high and low for at least 50 ns each. ``spi_cs_n`` must fall at least 50 ns before the first rising edge,
rise no sooner than 50 ns after the 40th, and stay high for at least 100 ns between transfers. A transfer is 40 bits, most
significant first: a command octet {W, A[6:0]}, where W = 1 writes and W = 0 reads register A, then 32 data bits. On a read,
``spi_miso`` carries bit 31 of the register from the falling edge after the eighth rising edge. The register holds a written
value within five core cycles of the 40th rising edge, whether or not ``spi_cs_n`` has risen. A transfer ended early by
``spi_cs_n`` writes nothing. Reads of counters clear them (see below); a read cut short after its eighth bit still clears
them.

Registers
---------

Addresses are word addresses. Reserved bits read 0 and ignore writes. Addresses not listed and WO registers read 0, and
writes to RO and RC registers are ignored.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CHIP_ID
     - RO
     - 0x0CE50001
     -
   * - 0x01
     - CONTROL
     - RW
     - 0x000000F0
     - 0 UTP_RESET, 1 TRIB_RESET, 7:4 CIRCUIT_RESET[3:0]
   * - 0x02
     - PHY_BASE
     - RW
     - 0
     - 4:0 base address. A write whose bits 4:0 exceed 27 is ignored, and bits 31:5 are ignored.
   * - 0x03
     - IRQ_STATUS
     - RW1C
     - 0
     - 3:0 circuit event, 4 BIST done, 5 UTOPIA error
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0
     - as IRQ_STATUS; ``irq_n`` is low while any enabled status bit is 1
   * - 0x05
     - BIST_CONTROL
     - WO
     -
     - 0 START, 7:4 MACRO (0 to 11)
   * - 0x06
     - BIST_STATUS
     - RO
     - 0
     - 0 BUSY, 1 DONE, 2 FAIL, 3 REFUSED, 7:4 last MACRO
   * - 0x07
     - UTP_COUNT_A
     - RC
     - 0
     - 15:0 UTP_PARITY, 31:16 UTP_RUNTS
   * - 0x08
     - UTP_COUNT_B
     - RC
     - 0
     - 15:0 UTP_REFUSED, 31:16 UTP_ABORTED
   * - 0x09
     - DECODER_WIDTH
     - RO
     - DEC_WIDTH
     - 4:0 symbols a cycle
   * - 0x10 + 16n
     - CONFIG(n)
     - RW
     - 0x000F0200
     - 0 E3 (0 = DS3), 11:8 KP_SHIFT, 19:16 KI_SHIFT
   * - 0x11 + 16n
     - TX_HEADER(n)
     - RW
     - 0
     - ATM header of sent cells
   * - 0x12 + 16n
     - RX_HEADER(n)
     - RW
     - 0
     - expected header, bits 31:4 compared
   * - 0x13 + 16n
     - FILL_TARGET(n)
     - RW
     - 0x2000
     - 14:0 octets
   * - 0x14 + 16n
     - RATE_WORD(n)
     - RO
     - nominal
     - NCO increment
   * - 0x15 + 16n
     - STATUS(n)
     - RO
     - 0
     - 0 SYNC, 1 PLAYING, 30:16 fill
   * - 0x16 + 16n
     - COUNT_A(n)
     - RC
     - 0
     - 15:0 CELLS_SENT, 31:16 CELLS_OVERTAKEN
   * - 0x17 + 16n
     - COUNT_B(n)
     - RC
     - 0
     - 15:0 CELLS_RECEIVED, 31:16 CELLS_LOST
   * - 0x18 + 16n
     - COUNT_C(n)
     - RC
     - 0
     - 15:0 CELLS_MISINSERTED, 31:16 HUNT_DISCARDED
   * - 0x19 + 16n
     - COUNT_D(n)
     - RC
     - 0
     - 15:0 SN_CORRECTED, 31:16 SN_DISCARDED
   * - 0x1A + 16n
     - COUNT_E(n)
     - RC
     - 0
     - 15:0 HEADER_MISMATCH, 31:16 MATRICES_DECODED
   * - 0x1B + 16n
     - COUNT_F(n)
     - RC
     - 0
     - 15:0 ROWS_CORRECTED, 31:16 ROWS_FAILED
   * - 0x1C + 16n
     - COUNT_G(n)
     - RC
     - 0
     - 15:0 OVERFLOWS, 31:16 UNDERRUNS
   * - 0x1D + 16n
     - COUNT_H(n)
     - RC
     - 0
     - 15:0 ADD_DROPPED

Counters are 16 bits wide and stop at 0xFFFF. A read returns both halves of the register and clears them (RC).

IRQ_STATUS bit n is set when any of circuit n's CELLS_OVERTAKEN, CELLS_LOST, CELLS_MISINSERTED, SN_DISCARDED,
HEADER_MISMATCH, ROWS_FAILED, OVERFLOWS, UNDERRUNS or ADD_DROPPED counts. Bit 4 is set when a BIST run ends, and bit 5
when any UTP counter counts. An event sets its bit also when its counter has stopped at 0xFFFF.

Memory BIST
-----------

Writing BIST_CONTROL with START = 1 tests the memory MACRO with a March C- test over all 1,024 words, once with an all-zeros
background and once with a checkerboard. Macro 3n is circuit n's transmit memory, 3n + 1 and 3n + 2 its receive memories.
The test runs only if circuit n is held in reset (CIRCUIT_RESET[n] = 1) and no test is running. Otherwise the START is
refused, which sets REFUSED and leaves DONE, FAIL and the last MACRO as they were. A test takes about 21,000 core cycles.
BUSY is 1 while it runs, then DONE = 1 and FAIL tells the result. DONE, FAIL and REFUSED clear at the next accepted START.
Only one memory is tested at a time. While its memory is under test, circuit n stays in reset whatever CIRCUIT_RESET says,
and it starts again from its first matrix when the test ends and CIRCUIT_RESET[n] is 0.

Resets of one domain or circuit
-------------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - Seen elsewhere
   * - CIRCUIT_RESET[n]
     - circuit n's matrices, sequence count, ring, playout and clock recovery. A decoder job of the circuit, queued or running,
       is cancelled with no further write-back. The circuit's cell in progress on the receive side is dropped, and its cell being
       written into its receive slot is abandoned, which frees the slot. A cell already complete in the slot is still sent.
     - its transmit PHY answers polls with Clav = 0 and accepts no cell, until the decoder has dropped the circuit's old job a few
       cycles after the reset ends; add octets are dropped and counted in ADD_DROPPED; no drop
       octets; rate word nominal. Registers and counters keep their values. Other circuits are not disturbed.
   * - UTP_RESET
     - both UTOPIA interfaces and their six slots, but not the PHY addresses. The reset takes effect once reassembly has
       finished any cell it is taking from a transmit slot, within 40 core cycles. Cells in the slots are lost, and so is
       a cell being written into a receive slot. A cell that the ATM layer is sending is lost and counted nowhere, and
       reassembly handles it as any lost cell.
     - UTOPIA outputs undriven; cells due meanwhile are overtaken and counted; the far end sees lost cells
   * - TRIB_RESET
     - the tributary port and its add and drop buffers; octets in them are lost
     - drop lane low; each circuit's octet stream has a gap; the rate word cycle restarts at frame 0 with the next
       ``trib_sync`` after the reset ends
   * - ``rst_n``
     - everything
     - all registers to their reset values

When a reset ends, the logic behind it accepts a transfer in the first cycle of its clock after the release has passed the
synchronizer (three cycles of that clock). No register write is lost because of a software reset, since the SPI port is
reset only by ``rst_n``.

In ``test_mode`` the reset synchronizers pass ``rst_n`` through and the software resets have no effect, so scan shift never
clears a chain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - receive memory port
     - playout read, cell write, decoder read or write-back in one cycle
     - fixed priority: playout, then cell writes, then the decoder. The others wait.
   * - transmit memory port
     - cell read and row write
     - one engine issues both; each read comes before the write that reuses its address
   * - memory under BIST
     - BIST and any functional access
     - cannot meet: BIST runs only on a circuit held in reset, with one idle cycle before and after the switch
   * - decoder
     - several circuits with closed matrices
     - round-robin, one matrix at a time; a circuit's second matrix waits behind its first
   * - filling receive slots
     - several circuits with a cell due and their slot free
     - round-robin, one cell at a time
   * - IRQ_STATUS
     - write of 1 to clear and a new event in the same cycle
     - the event wins: the bit stays 1
   * - counter
     - clearing read and an increment in the same cycle
     - the read returns the old value; the counter then holds the increment
   * - CONTROL and BIST
     - CIRCUIT_RESET[n] written to 0 while its memory is under test
     - the register holds 0; the circuit leaves reset when the test ends
   * - PHY_BASE
     - write while the UTOPIA port is running
     - the order is free: polls and transfers see the new base some UTOPIA cycles later. Change it while UTP_RESET is 1.
       After UTP_RESET ends, the chip answers and selects only PHY_BASE to PHY_BASE + 3 from the first cycle.
   * - TX_HEADER(n)
     - write while circuit n's cells are sent
     - each cell carries the whole old value or the whole new one, the value held when the cell starts into its receive
       slot
   * - UTOPIA address bus
     - poll of one PHY while another transfers
     - both happen: Clav answers the poll, the transfer continues on the selected PHY
   * - ring rows
     - cell writes, decoder and playout
     - cannot meet on one row: a row belongs to one matrix and one stage at a time
