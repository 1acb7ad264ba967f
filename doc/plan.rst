Design plan
===========

pika-ces carries four unstructured DS3 or E3 circuits over ATM with AAL1 and a Reed-Solomon (128,124) long interleaver.
Octets from the tributary bus are written by rows into a 47-by-128 matrix per circuit and leave by columns as 47-octet cell
payloads on a UTOPIA Level 2 PHY port. In the other direction, cells are written by columns into receive matrices, one
shared decoder corrects each row in place, and the octets are played out at a rate that an adaptive clock recovery loop
steers. The chip is one flat level, ``ces_chip``, with its pad ring, in IHP SG13G2 at 104 MHz.

The behaviour at the ports and registers is given in the interface specification. This document covers the inside:
units, memories, clocks, floorplan, power grid and the budgets they are sized from.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Cells (plan)
   * - ``rs_decoder``
     - core
     - shared errors-and-erasures decoder, ``DEC_WIDTH`` symbols a cycle
     - 7,000
   * - ``seg_engine`` x4
     - core
     - row encoder, in-place transmit interleaver, SAR header, cell pacing
     - 1,200 each
   * - ``reasm_engine``
     - core
     - ATM and SAR header check, sequence count, column writes, erasure list; state per circuit
     - 2,500
   * - ``rx_matrix_ctrl`` x4
     - core
     - ring bookkeeping, decode request, row release, fill
     - 600 each
   * - ``playout_acr`` x4
     - core
     - row playout, loop filter and NCO, rate word
     - 1,500 each
   * - ``sram_port`` x12
     - core
     - arbiter and wrapper of one memory, read data register at the macro pins
     - 300 each
   * - ``utp_rx_port``
     - utp
     - cells to the ATM layer: one cell slot per circuit, multi-PHY Clav, parity
     - 3,800
   * - ``utp_tx_port``
     - utp
     - cells from the ATM layer: two cell slots, Clav, parity check
     - 2,000
   * - ``trib_port``
     - trib
     - five-slot frame, add and drop lanes, rate word channel, FIFOs to the core
     - 1,500
   * - ``spi_regs``
     - core
     - SPI slave, registers, counters, interrupt
     - 3,000
   * - ``mbist``
     - core
     - March C- of one memory at a time through its BIST port
     - 1,200
   * - wrappers
     - any
     - ``ces_clock_gate``, ``ces_sync``, ``ces_reset_sync``, ``ces_sram_1024x64``, pads
     - 500

The estimates add up to about 36,000 cells before scan, against the planned 32,000. The first synthesis counts the chip at
``DEC_WIDTH`` 4, 8 and 16, and the width nearest 32,000 cells is kept, as long as it meets the decode goal below. The counts
and the choice are in the runs record.

Memories
--------

There are twelve ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros of 784.48 x 336.46 um, three per circuit. Macro 3n is circuit n's
transmit matrix, 3n + 1 and 3n + 2 its receive ring (A holds the even ring rows, B the odd ones). A matrix of 6,016 octets fits
one macro of 8,192 octets.

Transmit matrix
  The matrix is kept in place. Matrix k stores octet i = 128 row + column at octet address i m_k mod 6015, with
  m_k = 128^k mod 6015, and octet 6,015 at address 6,015. Since 128 x 47 = 6,016 = 1 mod 6015, reading matrix k by columns
  and writing matrix k+1 by rows walk the same address sequence j m_(k+1) mod 6015. The multiplier returns to 1 after 200
  matrices. Each read comes before the write that reuses its address.

  Column 0 of matrix k is complete once its row 46 octet is written (write 5,888), and the pacing rule makes cell 0 due 47
  writes before the end of the matrix. Cell 0 is therefore read while the last writes of matrix k still walk j m_k, so the
  reads keep their own accumulator (adding m_(k+1)) beside the writes' (adding m_k). Without that early read, cell 0 was
  overtaken whenever both receive slots were busy as the next matrix began, and the far end lost its matrix mark.

Receive ring
  Ring row r lies in macro A or B as r mod 2, at word 16 (r div 2) + column div 8, lane column mod 8. Consecutive rows are in
  different macros, so the decoder's reads and write-backs, the cell writes and playout spread over both ports. A matrix takes
  47 consecutive rows, so the ring of 128 rows holds two matrices and 34 rows of playout delay: 0.75 ms at DS3 and 0.98 ms at
  E3, which covers cell delay variation and the wait for the shared decoder.

Memory port
  ``sram_port`` registers ``A_DOUT`` at the macro edge with no logic in front of the register, because the macro's
  clock-to-output is 7.3 ns at the slow corner. ``A_DLY`` is tied to 1. ``A_CLK`` and ``A_BIST_CLK`` come from one clock
  gate. Arbitration is fixed priority: playout, then cell writes, then the decoder. Playout reads one word in about 150 cycles
  and has a two-word buffer, so it delays the decoder by under 1%. ``A_MEN`` and ``A_BIST_MEN`` are held at 0 for one cycle
  before and after every change of ``A_BIST_EN``.

Decoder
-------

A circuit's matrix is queued for the decoder when it closes. Lost columns are the same in every row, so the erasure locator
is built once per matrix. Each row then passes four stages of 128 / ``DEC_WIDTH`` cycles: syndromes, the key equation
(Forney syndromes and Berlekamp-Massey for 2e + f <= 4), Chien search with Forney values, and a write-back of at most four
words. The write-back row and the row being read are an odd number of rows apart, so they are in different macros. At width 8
a matrix takes about 50 x 16 = 800 cycles of service plus the cycles lost to higher-priority accesses. Width 16 reads the same
word position of two rows, one from each macro, in one cycle.

The goal is N x W / 8 <= 1,000, where N is the worst matrix's service time in cycles from the decoder starting it to its last
write-back, and W the width. With the four circuits in phase the last matrix waits about three service times, 2,400 cycles or
23 us, which the ring's 0.75 ms of playout delay covers many times over.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - DS3
     - E3
   * - octet rate
     - 5.592 MB/s
     - 4.296 MB/s
   * - core cycles per octet
     - 18.6
     - 24.2
   * - matrix period (5,828 octets)
     - 1.042 ms, 108,400 cycles
     - 1.357 ms, 141,100 cycles
   * - cells per second
     - 122,800
     - 94,300

The tributary slot of a circuit carries 7.776 MB/s, 39% above DS3. Four DS3 circuits need 491,000 cells/s on each UTOPIA
direction, 40% of the 1.22 million cells/s that 27 words at 33 MHz allow.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``core_clk``
     - west pad
     - 9.615 ns
     - everything but the port slots
   * - ``utp_clk``
     - north pad
     - 30.303 ns
     - ``utp_rx_port``, ``utp_tx_port``
   * - ``trib_clk``
     - south pad
     - 25.720 ns
     - ``trib_port``

The clocks are asynchronous to each other. The crossings are the cell slots (held data qualified by a synchronized full
flag), the tributary FIFOs (Gray pointers), the rate words (held and qualified), and the synchronized SPI and static inputs.
Each has a bound of one core period, written as ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the
same paths.

``rst_n`` is released through a reset synchronizer in each domain. The software resets of the UTOPIA and tributary domains
also reset the core-side halves of their crossings. A circuit reset cancels the circuit's decoder job, and ``rx_matrix_ctrl``
stays in reset until the decoder acknowledges. In ``test_mode`` every reset synchronizer passes ``rst_n`` straight through and
the software resets are masked, so that scan shift never clears a chain.

Clock trees
  ``core_clk`` enters at the west pad beside the middle channel, which holds most registers. ``utp_clk`` enters at the east
  end of the north side and ``trib_clk`` in the middle of the south side. The core and UTOPIA trunks, from pad to the first
  branch, run at twice minimum width and spacing. The core-clock port registers of SPI and the static pins sit beside the west
  pads on a short branch of their own, within 300 ps of each other. Macro clock pins must not be later than their read data
  registers.

Modes
  ``func`` holds ``test_mode`` and ``scan_en`` at 0. ``shift`` holds both at 1, with all three clock pads at 25 MHz. There
  are eight chains, each inside one clock domain and balanced as far as the domains allow, entering on ``utp_tx_data[7:0]``
  and leaving on ``utp_rx_data[7:0]``. Clock gates are ``sg13g2_slgcp_1`` with the scan enable on the test pin.

Timing budgets
--------------

SRAM read
  9.615 - 0.3 - 7.3 x 1.05 leaves 1.65 ns from ``A_DOUT`` to the wrapper register, so the register sits at the macro pins and
  the macro clock must not arrive later than the register's clock.

Clav
  30.303 - 19.7 - 1.0 leaves 9.6 ns for clock insertion, clock-to-output, the address compare and the tri-state pad at 10 pF
  (4.6 ns at the slow corner with derate). With UTOPIA insertion held to about 2.0 ns against the limit of 3.5 ns, about 1 ns
  remains. The poll answer comes in the cycle after the address, so the compare gets no extra stage: the address is registered
  at the pad, the four PHY addresses are precomputed, and each PHY's Clav is registered ahead, leaving a 4-way compare and mux.

SPI output
  9.615 - 4.8 - 0.3 leaves 4.5 ns, of which the pad takes 3.2 ns at 3 pF with derate, so the port registers need a short
  clock branch of under 0.6 ns. In ``shift`` the chain ends at the UTOPIA pads are core-clock port registers on the main tree,
  so the west branch registers are listed as offset registers for that mode.

UTOPIA input hold
  The 2.0 ns minimum input delay covers up to about 2.1 ns of insertion at the slow corner. Beyond that the inputs need hold
  delay, which the flow adds because the pad ports are timed against the clock at the pin.

Floorplan
---------

The core is square at 52% utilization. The macros take 12 x 784.48 x 336.46 um = 3.17 mm2. The plan expected about 1.0 mm2
of placed cells, for a core of (3.17 + 1.0) / 0.52 = 8.0 mm2, about 2,830 um a side. The first placement, with scan flops and
placed repair, has 1.19 mm2 of cells, so the core is (3.17 + 1.19) / 0.52 = 8.38 mm2, 2,895 um a side on the site and row
grid. The clock trees, hold buffers and repair then added 2.8 points, and the first routed chip ended at 56.1% (4.68 mm2 in
cells and macros). The core is therefore sized for 52% after routing: 4.68 / 0.52 = 9.0 mm2, 3,005 um a side (6,261 sites
by 795 rows), with the placed design at about 49%. The die adds the core ring and a routing gap of about 40 um a side, and
the pad ring of 180 um pads set 140 um in for the bond pad and seal ring, which gives 3,724 um a side.

The twelve macros form one block of three columns and four rows, one circuit a row (transmit, receive A, receive B), centred,
with 60 um between columns. The pins are on one long edge, so the rows are placed back to back in pairs 10 um apart, because the
macro's Metal2 comes within 0.025 um of its back edge, and every pin edge faces a logic channel.

.. list-table::
   :header-rows: 1

   * - Row
     - Circuit
     - Orientation
     - Pins face
   * - 1 (top)
     - 0
     - MX
     - north channel
   * - 2
     - 1
     - R0
     - middle channel
   * - 3
     - 2
     - MX
     - middle channel
   * - 4 (bottom)
     - 3
     - R0
     - south channel

The block is 3 x 784.48 + 2 x 60 = 2,473 um wide and 4 x 336.46 + 2 x 10 = 1,366 um tall without its middle channel. That
leaves 3,005 - 1,366 = 1,639 um of height for the channels: 661 um in the middle, 491 um north and 484 um south, and
3,005 - 2,473 = 532 um of width for the margins, 120 um west and 412 um east.

- The north channel holds circuit 0's logic and ``utp_rx_port`` beside the north pads.
- The middle channel holds circuits 1 and 2, ``rs_decoder``, ``spi_regs`` and ``mbist``.
- The south channel holds circuit 3 and ``trib_port`` beside the south pads.
- ``utp_tx_port`` sits in the east margin, and the west margin carries routing and the core-clock port registers.

Circuits 0 and 3 reach the decoder over registered links through the margins and column gaps. No macro is rotated.

Pads
  The ring has 96 pads: 80 signal pads, five ``VDD``, five ``VSS``, three ``IOVDD`` and three ``IOVSS``. UTOPIA receive and its
  clock are on the north side (30 pads), transmit on the east (29), the tributary bus on the south (24) and the rest on the west
  (13). Core supply pairs are one on each of north, east and south and two on the west, and the I/O pairs one on each of north,
  east and south.

Signals are routed on Metal1 to Metal5, and only Metal5 crosses a macro. TopMetal1 and TopMetal2 carry the grid, the ring and
the pad connections.

Power grid
----------

The grid is sized from the current budget, not taken from the platform. Until the
workload gives a peak power, we take every macro writing each cycle (12 x 12 mW at the
typical corner) plus 60 mW of logic, about 1.5 times an estimate for 32,000 cells at
104 MHz. That is 204 mW, or 170 mA at 1.2 V, and 215 mA per rail at 1.25 times peak.
These figures are estimates and are replaced once the workload's power is measured.

Limits are 60% of the technology LEF's DC figures: Metal1 0.6 mA/um, Metal2 to Metal5
1.2 mA/um, Via1 to Via4 0.24 mA a cut, TopVia1 0.84 mA a cut, TopMetal1 9 mA/um,
TopVia2 6 mA a cut and TopMetal2 9.6 mA/um.

* **Ring.** Five pads a rail bring 43 mA each. A ring segment beside a pad carries at
  most that pad's current plus a neighbour's share, 86 mA, which needs 9.6 um of
  TopMetal1. The ring is 12 um wide on TopMetal1 and TopMetal2, 2 um apart, 4 um from
  the core, and fits the 39 um between core and pads.
* **Mesh.** Static drop, not current density, sets the mesh. With stripes of width w
  at pitch p the mesh is a sheet of R x p / w: 0.105 ohm/sq on TopMetal1 and 0.073 on
  TopMetal2 for w = 10 um and p = 50 um (VDD and VSS 25 um apart). A uniformly loaded
  square fed at its edge drops 0.074 x I x R, or 1.4 mV for 215 mA. Spreading from
  five 80 um pads adds I_pad x R / pi x ln(1400 / 40), or 4.2 mV. The mesh therefore
  takes about 5.6 mV (0.47%) of the 1.6% budget. A stripe carries 1 mA in the core
  and about 21 mA beside a pad, 2.1 mA/um against 9.
* **Rails and stacks.** Metal1 followpin rails (0.44 um) are joined to TopMetal1 at
  every crossing. A rail draws about 2.5 uA between stacks 25 um apart, against a
  limit of 0.26 mA, so each stack is limited to two cuts a level. Full-width stacks
  under the 10 um stripes would block a fifth of the Metal2 and Metal4 tracks.
* **Macros.** A macro draws 12.5 mA a rail at 1.25 times 12 mW. Metal5 straps 2 um
  wide every 36 um (VDD and VSS 18 um apart) cross every Metal4 VDD!, VDDARRAY! and
  VSS! pin, and at least one pair of them lies in the 39 um VDD! band along the pin
  edge. The built grid has 14,688 Via4 cuts on VDD and 16,320 on VSS over each macro
  (52 needed) and 1,485 and 1,760 TopVia1 cuts (15 needed). A strap carries under
  0.7 mA (0.35 mA/um). The straps take 11% of Metal5 over the macros, which leaves
  the rest to the signals that cross a macro row.
