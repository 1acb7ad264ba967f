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
``DEC_WIDTH`` 4, 8 and 16, and the width nearest 32,000 cells is kept, as long as it meets the decode goal below.

As built, the first synthesis (run synth-count) found about 57,200 logic cells without buffers and ties at every width.
Width 4 is kept, with 57,178 cells, since it lands nearest the planned size and meets the decode goal (779 in the
decoder's unit test, 840 on the bench's workload). No function was cut, and the planned size is corrected to about
57,000 cells. The largest parts are the decoder (about 9,700), the four playout units (6,600) and the twelve memory ports
(5,100). With buffers and ties the synthesized netlist of release-2 has 125,017 cells.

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

  The bounds of FILL_TARGET follow from those 34 rows. When a matrix closes, the fill is 128 octets for each row in use,
  the closed matrix's 47 and R rows of older matrices that playout has not yet freed.

  - The next matrix opens only while at most 81 rows are used, so R <= 34, a fill of at most 10,368 octets.
  - The R rows must last until the decoder has finished the closed matrix. With the four circuits in phase it may wait
    for the other three, so it is finished about four service times after it closes, 4 x 1,700 = 6,800 cycles (65 us) at
    width 4, in which playout sends 366 DS3 octets. Three whole rows and the row being played cover that, so R >= 4, a
    fill of at least 6,528 octets.
  - The fill steps by 128 octets as rows are freed, so each bound moves in by one row, to 6,656 and 10,240 octets.
  - The fill falls by 47 octets in each cell period, 8.14 us at DS3 and 10.6 us at E3. A cell that arrives t us early or
    late therefore moves it by 5.8 t octets at DS3 (4.4 t at E3), and each bound moves in by that much.

  The reset value of 8,192 octets leaves room for 265 us of cell delay variation at DS3.

Memory port
  ``sram_port`` registers ``A_DOUT`` at the macro edge with no logic in front of the register, because the macro's
  clock-to-output is 7.3 ns at the slow corner. ``A_DLY`` is tied to 1. ``A_CLK`` and ``A_BIST_CLK`` come from one clock
  gate. Arbitration is fixed priority: playout, then cell writes, then the decoder. Playout reads one word in about 150 cycles
  and has a two-word buffer, so it delays the decoder by under 1%. ``A_MEN`` and ``A_BIST_MEN`` are held at 0 for one cycle
  before and after every change of ``A_BIST_EN``.

Decoder
-------

A circuit's matrix is queued for the decoder when it closes. Lost columns are the same in every row, so the erasure locator
is built once per matrix. The rows then pass through four stages, which overlap from row to row:

- syndromes over the row's 16 words, ``DEC_WIDTH`` symbols a cycle (32 cycles at width 4, 16 at width 8)
- the key equation (Forney syndromes and Berlekamp-Massey for 2e + f <= 4), 14 cycles less two for each erasure, at every
  width
- Chien search with Forney values, 128 / ``DEC_WIDTH`` cycles
- a read-modify-write of at most four words, which takes its macro only when no read of that macro is in flight

The write-back row and the row being read are an odd number of rows apart, so they are in different macros. At widths 4
and 8 the syndromes set the pace, and at width 8 a matrix takes about 50 x 16 = 800 cycles of service plus the cycles lost
to higher-priority accesses. Width 16 reads the same word position of two rows, one from each macro, in one cycle. That
halves only the syndrome stage, so the key equation and the write-backs then set the pace.

The goal is N x W / 8 <= 1,000, where N is the worst matrix's service time in cycles from the decoder starting it to its last
write-back, and W the width. It binds the built width, ``DEC_WIDTH`` 4. At width 16, measured at the ports with the four
circuits' matrices closing together, a clean matrix is served in about 700 cycles, one with two errors a row in about 820
and one with two to four erasures in 1,060 to 1,130. That is 1,400 to 2,260 by the goal's measure, so width 16 misses the
goal, although it still serves a matrix far inside the 108,000 cycles between matrices.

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
also reset the core-side halves of their crossings. UTP_RESET is asserted only while reassembly is between cells, and
reassembly starts no cell while the bit is set, so no word it writes comes from a slot that the reset has cleared. The
PHY base and address registers, and the circuit-active flags in ``utp_clk``, have a synchronizer of ``rst_n`` alone, so
that the new base is in place in the first cycle after UTP_RESET ends. A circuit reset cancels the circuit's decoder job, and ``rx_matrix_ctrl``
stays in reset until the decoder acknowledges. In ``test_mode`` every reset synchronizer passes ``rst_n`` straight through and
the software resets are masked, so that scan shift never clears a chain.

Clock trees
  ``core_clk`` enters at the west pad beside the middle channel, which holds most registers. ``utp_clk`` enters at the east
  end of the north side and ``trib_clk`` in the middle of the south side. The core and UTOPIA trunks, from pad to the first
  branch, run at twice minimum width and spacing. The core-clock port registers of SPI and the static pins sit beside the west
  pads on a short branch of their own, within 300 ps of each other. Macro clock pins must not be later than their read data
  registers.

  As built, ``flow/port_timing.tcl`` prepares the trees before the tree builder runs:

  - Each clock pad drives a ``sg13g2_buf_16`` beside it, which drives the trunk. The pad alone took 1.6 ns to reach the
    UTOPIA root over the trunk wire (run cts-1).
  - The ``spi_miso`` and ``irq_n`` registers are moved beside the ``core_clk`` pad onto a branch of one ``sg13g2_buf_8``
    (``core_clk_west``). ``flow/cts_repair.tcl`` joins the branch to the pad once the tree is built, since joined earlier its
    buffer would become a sink of the main tree.
  - Each memory's clock gate is placed beside its ``A_CLK`` pin, and its net gets no tree. Placed by its logic, the gate put
    the macro clock up to 0.35 ns after the read data registers (run cts-3).
  - The UTOPIA, SPI and interrupt output pads get a ``sg13g2_buf_8`` beside the pad on each input, and a ``sg13g2_buf_16`` at
    the source when that is over 300 um away.

  The builder clusters 8 sinks and buffers every 200 um, against the Liberty fanout limit of 8. Buffers every 100 um gave the
  core tree 20 to 21 levels, at 200 um it has 14 to 15. After the tree ``flow/cts_repair.tcl`` splits every clock net that the
  builder left with more than 8 loads into groups of 8 behind a ``sg13g2_buf_8`` each, repairs setup and hold at both
  corners, and puts the ``clock_trunk`` rule (twice the minimum width and spacing on Metal2 to Metal5) on the core and UTOPIA
  nets from the pad to the first net with two or more loads. ``trib_clk`` has no trunk rule, as the specification asks it
  for the core and UTOPIA trunks only.

  On release-2 the insertion delay at the slow corner is 0.47 to 3.99 ns on ``core_clk``, 1.41 to 2.51 ns on ``utp_clk`` and
  1.62 to 2.54 ns on ``trib_clk``, and the west branch is 0.58 ns from the port with no spread (the project's clock report).
  UTOPIA insertion misses the plan's 2.0 ns by up to 0.5 ns and meets the limit of 3.5 ns. The UTOPIA root lies at the centre
  of the UTOPIA registers along the north and east edges, so part of the trunk wire remains. Placing the transmit slot clock
  gates at the middle of their registers (run cts-7) kept the slot registers within the limit with placement wires, but was
  routed only in a failed trial, so it is not in the flow.

Modes
  ``func`` holds ``test_mode`` and ``scan_en`` at 0. ``shift`` holds both at 1, with all three clock pads at 25 MHz. There
  are eight chains, each inside one clock domain and balanced as far as the domains allow, entering on ``utp_tx_data[7:0]``
  and leaving on ``utp_rx_data[7:0]``. Clock gates are ``sg13g2_slgcp_1`` with the scan enable on the test pin.

  As built, ``flow/scan_stitch.tcl`` gives each domain one chain and each further chain to the domain whose chains are then
  the longest. Chains 0 to 5 are on ``core_clk`` (1,747 and 1,748 flops), chain 6 on ``utp_clk`` (970) and chain 7 on
  ``trib_clk`` (403). Flops are ordered in 40 um bands from south to north, and each chain head takes its scan input through
  a ``sg13g2_buf_2`` of its own, so that the hold delay added for shift stays off the ``utp_tx_data`` pad nets.

Timing budgets
--------------

SRAM read
  9.615 - 0.3 - 7.3 x 1.05 leaves 1.65 ns from ``A_DOUT`` to the wrapper register, so the register sits at the macro pins and
  the macro clock must not arrive later than the register's clock.

  With each clock gate beside its ``A_CLK`` pin, every macro was clocked 0.46 to 0.84 ns before the earliest of its read
  registers (run cts-5, slow corner, placement wires).

Clav
  30.303 - 19.7 - 1.0 leaves 9.6 ns for clock insertion, clock-to-output, the address compare and the tri-state pad at 10 pF
  (4.6 ns at the slow corner with derate). With UTOPIA insertion held to about 2.0 ns against the limit of 3.5 ns, about 1 ns
  remains. The poll answer comes in the cycle after the address, so the compare gets no extra stage: the address is registered
  at the pad, the four PHY addresses are precomputed, and each PHY's Clav is registered ahead, leaving a 4-way compare and mux.

  On release-3 ``utp_rx_clav`` is the worst UTOPIA output with +0.20 ns at the slow corner and 9.5 pF of board load (the
  ECO's corner-scaled extraction of the routed database, which reads as sign-off does). A
  ``sg13g2_buf_8`` beside each UTOPIA output pad gives the pad a sharp edge, since a slow input edge costs a 10 pF tri-state
  pad about 0.3 ns.

SPI output
  9.615 - 4.8 - 0.3 leaves 4.5 ns, of which the pad takes 3.2 ns at 3 pF with derate, so the port registers need a short
  clock branch of under 0.6 ns. In ``shift`` the chain ends at the UTOPIA pads are core-clock port registers on the main tree,
  so the west branch registers are listed as offset registers for that mode.

  The built branch is 0.58 ns from the port at the slow corner on release-2, and the SPI and interrupt outputs meet their
  budget at every corner.

UTOPIA input hold
  The 2.0 ns minimum input delay covers up to about 2.1 ns of insertion at the slow corner. Beyond that the inputs need hold
  delay, which the flow adds because the pad ports are timed against the clock at the pin.

  In ``shift`` the UTOPIA inputs and the scan-in pads have a 0 ns minimum, so the flow repairs hold against that minimum
  (``constraints/flow_scan.sdc``). On trial wire-rc-1 ``utp_tx_soc`` reached a slot's clock gate 0.23 ns early at the fast
  corner against the functional minimum alone.

Floorplan
---------

The core is square at 52% utilization. The macros take 12 x 784.48 x 336.46 um = 3.17 mm2. The plan expected about 1.0 mm2
of placed cells, for a core of (3.17 + 1.0) / 0.52 = 8.0 mm2, about 2,830 um a side. The first placement, with scan flops and
placed repair, has 1.19 mm2 of cells, so the core is (3.17 + 1.19) / 0.52 = 8.38 mm2, 2,895 um a side on the site and row
grid. The clock trees, hold buffers and repair then added 2.8 points, and the first routed chip ended at 56.1% (4.68 mm2 in
cells and macros). The core is therefore sized for 52% after routing: 4.68 / 0.52 = 9.0 mm2, 3,005 um a side (6,261 sites
by 795 rows), with the placed design at about 49%. The die adds the core ring and a routing gap of about 40 um a side, and
the pad ring of 180 um pads set 140 um in for the bond pad and seal ring, which gives 3,724 um a side.

As built (``flow/config.mk``), the die is 3,724.32 um square and the core 3,005.28 x 3,005.10 um, from (359.52, 359.10) to
(3,364.80, 3,364.20). From the die edge inward, 70 um of seal ring offset and 70 um of bond pad come first, then the 180 um
pads, and 39.5 um between the pads and the core hold the core ring. The core size and the die are frozen with the RTL, and
the die area is a goal of sign-off.

On release-3, as on release-2, cells and macros fill 51.9% of the core after routing (1.52 mm2 of cells). The floorplan check in CI holds the
placed design to 49.2 +- 1.5%.

The twelve macros form one block of three columns and four rows, one circuit a row (transmit, receive A, receive B), centred,
with 60 um between columns. The pins are on one long edge, so the rows are placed back to back in pairs 10 um apart, because the
macro's Metal2 comes within 0.025 um of its back edge, and every pin edge faces a logic channel.

``flow/floorplan.tcl`` finds the macros by their instance paths and places each row from the north, snapped down to the
3.78 um row grid and the 0.48 um site grid. The snapping widens each pair gap to 11.3 um and leaves 59.84 um between
columns. The columns start at x = 479.94, 1,324.26 and 2,168.58 um. Every macro has a 10 um halo, and soft blockages in the
column gaps beside each pair of rows keep global placement out while still letting repair buffers and link registers in.

.. list-table::
   :header-rows: 1

   * - Row
     - Circuit
     - Orientation
     - Pins face
     - Lower edge (um)
   * - 1 (top)
     - 0
     - MX
     - north channel
     - 2,536.38
   * - 2
     - 1
     - R0
     - middle channel
     - 2,188.62
   * - 3
     - 2
     - MX
     - middle channel
     - 1,190.70
   * - 4 (bottom)
     - 3
     - R0
     - south channel
     - 842.94

The block is 3 x 784.48 + 2 x 59.84 = 2,473 um wide and 4 x 336.46 + 2 x 11.3 = 1,368 um tall without its middle channel.
That leaves 3,005 - 1,368 = 1,637 um of height for the channels: 661 um in the middle (660 um asked, then snapped), 491 um
north and 484 um south, and 3,005 - 2,473 = 532 um of width for the margins, 120 um west and 412 um east.

- The north channel holds circuit 0's logic and ``utp_rx_port`` beside the north pads.
- The middle channel holds circuits 1 and 2, ``rs_decoder``, ``spi_regs`` and ``mbist``.
- The south channel holds circuit 3 and ``trib_port`` beside the south pads.
- ``utp_tx_port`` sits in the east margin, and the west margin carries routing and the core-clock port registers.

Every circuit reaches the decoder over a registered link (circuits 0 and 3 through the margins and column gaps). No macro
is rotated. Circuits 1 and 2 had no link up to release-3, whose figures this page quotes: their memory ports answered the
decoder's request register within the cycle, and that path, from the reassembly's write valid through the port's
arbitration, was release-3's worst setup path. The links of circuits 1 and 2 (RTL of 0870db0) are in release 1.0
(run release-5), where the worst core-clock setup path is circuit 3's bank 1 link request register (-0.657 ns at the
slow corner).

The placed design departs from this in one respect. Most of circuit 0's and circuit 3's logic, and part of ``trib_port``,
is placed in the middle channel beside the decoder and the register file, while the north and south channels are lightly
used. Placement runs at a target density of 0.6 without timing-driven placement, which stops in its own buffering on this
design (RSZ-2008).

On release-3, global placement puts 82.7% of circuit 0's cell area and 76.1% of circuit 3's in the middle channel, 714
and 709 um from the pin edges of their macro rows (``make placement-report``). On release-5 (release 1.0), with the read
registers moved beside their macros, that is 57.7% and 54.9%, a mean 529 and 513 um from the pin edges, and the channel
densities are 13.8% north, 53.4% middle and 5.5% south.

Two attempts to hold the circuits in their channels failed. Inclusive regions for their registers kept global placement
from converging (run regions). Fences for circuits 0 and 3 with the UTOPIA receive and tributary ports held them beside
their macros, but with 1.5 times the wire length, and the placed repair ended at -5.02 ns against -0.87 ns without them
(trial fences-1), with the worst paths moved into the decoder. The fences remain in the flow, switched off
(``UNIT_FENCES = 0``).

The long links that result carry the worst setup paths of release-3 (-1.41 ns at the slow corner on 52 endpoints, the
reassembly's bank flags into the decoder's request registers and the receive memories' read data).

``flow/place_repair.tcl`` places a ``sg13g2_buf_2`` beside every BIST input of every macro that is not tied off. The BIST
address, data and controls come from the register file in the middle channel, and the routed nets reach round the macro
rows, so the macros' 0.6 ns slew limit was missed (1.9 ns on trial wire-rc-1). With the buffer beside the pin, only its
input sees the long net, and on release-3 no BIST input is over its limit.

Pads
  The ring has 96 pads: 80 signal pads, five ``VDD``, five ``VSS``, three ``IOVDD`` and three ``IOVSS``. UTOPIA receive and its
  clock are on the north side (30 pads), transmit on the east (29), the tributary bus on the south (24) and the rest on the west
  (13). Core supply pairs are one on each of north, east and south and two on the west, and the I/O pairs one on each of north,
  east and south.

  As built, the pads sit at a pitch of 102 um on the north side, 105 um on the east, 126 um on the south and 226 um on the
  west, each on a 70 um bond pad. ``core_clk`` is west pad 7 at y = 1,862 um, inside the middle channel's span, ``utp_clk``
  the last north pad and ``trib_clk`` south pad 12. On the north, east and south sides the core supply pair sits between the
  I/O supply pads. The Pin list gives every position.

Signals are routed on Metal1 to Metal5, and only Metal5 crosses a macro. TopMetal1 and TopMetal2 carry the grid, the ring and
the pad connections. The router takes Metal2 to Metal5, and Metal1 is left to the cells. The bond pads are the chip's ports
on TopMetal2, so sign-off's routing bound is TopMetal2, and the floorplan check in CI traces every signal wire to hold it to
Metal5.

Power grid
----------

The grid is sized from the current budget, not taken from the platform. Until the
workload gives a peak power, we take every macro writing each cycle (12 x 12 mW at the
typical corner) plus 60 mW of logic, about 1.5 times an estimate for 32,000 cells at
104 MHz. That is 204 mW, or 170 mA at 1.2 V, and 215 mA per rail at 1.25 times peak.
These figures are estimates and are replaced once the workload's power is measured.

The workload's power is now measured. Sign-off's power check on release-3 reads
247.6 mW over the decode burst (248.6 mW on release-2). On trial wire-rc-1, sign-off's IR solve puts
224.6 mW on the core rails (79.6 mW of simulated logic and 145.0 mW of memories at
the 12 mW budget) and leaves out the 23.1 mW of the pad ring. At 1.25 times peak
that is 280.8 mW, or 234 mA a rail, 9% above the estimate. The derivations below
keep the estimate, and each bullet gives what was measured. The memory budget
stays an estimate, since the simulated memories draw far less.

Each rail is fed at its five pads, where the pad's entry lands on the pad's own pin
(``[power] sources`` of the sign-off configuration). ``flow/pdn.tcl`` builds the ring,
the mesh and the stacks as derived here. The entries are drawn after the ECO by
``flow/pad_entries.py``, a metal-only stage on TopMetal1, TopVia2 and TopMetal2.

Limits are 60% of the technology LEF's DC figures: Metal1 0.6 mA/um, Metal2 to Metal5
1.2 mA/um, Via1 to Via4 0.24 mA a cut, TopVia1 0.84 mA a cut, TopMetal1 9 mA/um,
TopVia2 6 mA a cut and TopMetal2 9.6 mA/um.

* **Ring.** Five pads a rail bring 43 mA each. A ring segment beside a pad carries at
  most that pad's current plus a neighbour's share, 86 mA, which needs 9.6 um of
  TopMetal1. The ring is 12 um wide on TopMetal1 (its east and west sides) and on
  TopMetal2 (north and south), 4 um from the core. Its two rails stand 2 um apart on
  TopMetal1 and 5 um apart on TopMetal2, where the kit's recommended rule TM2.bR asks
  5 um beside a line wider than 5 um over a parallel run of more than 50 um; TopMetal1
  has no such rule. The ring takes 30 um of the 39.2 to 39.5 um between core and pads
  on the east and west, and 33 um of the 39.1 to 39.8 um on the north and south, where
  it ends 6.1 um from the south pads and 6.8 um from the north ones. At the measured
  234 mA a rail, a segment carries 94 mA and needs 10.4 um, so 12 um still holds.

  On wire-rc-1 (sign-off's solve at 1.25 times peak) the ring carries at most
  22.6 mA, beside ``u_pad_vdd_1`` (20.9% of its limit). The most loaded part of the
  grid is the pad entry, which the plan did not size. The 8.33 um TopMetal2 strap
  from ``u_pad_vdd_4`` carries 44.9 mA (56.1%), and its 36 TopVia2 cuts 47.1 mA
  (21.8%).
* **Pad entries.** An entry carries one pad's current from the pad's own pin to the
  core ring. Release 1.1 had none sized. The grid generator joined the ring to the pad
  ring's rails at every pad cell, beside the supply pads rather than on them, and on
  the north and south sides its straps stop 2 um short of the ring. The north and
  south pads therefore reached the core only through the pad ring's rails, and the
  west entry of ``u_pad_vdd_4`` carried 47.3 mA in 8.33 um of TopMetal2 (59.1% of its
  limit at 1.25 times peak).

  The solve on release 1.1 carries 236.6 mW, or 246 mA a rail at 1.25 times peak and
  49 mA a pad on average. Its pads were far from even (``u_pad_vdd_1`` 104.7 mA, the
  north and south pads 11 to 16 mA), so we size every entry for 100 mA, two fifths
  of its rail. The aim is 45% of the derated limit (27% of the LEF's figure):
  4.32 mA/um on TopMetal2, 4.05 mA/um on TopMetal1 and 2.7 mA a TopVia2 cut. That
  needs 23 um of TopMetal2, 25 um of TopMetal1 and 37 cuts. Every entry is 30 um wide,
  the widest top metal that the kit's extra rules allow without slots, which puts
  100 mA at 35% on TopMetal2 and 37% on TopMetal1.

  - ``VDD`` enters on TopMetal2, which lands directly on the 65 by 15 um TopMetal2
    pin of the ``vdd`` pad cell. On the north and south it merges with the TopMetal2
    ring, whose TopMetal1 stripes drop into the core every 50 um. On the east and
    west it crosses the TopMetal1 ring with 90 TopVia2 cuts and runs on over the
    ``VSS`` ring to the ``VDD`` stripes of the mesh. Without that, the entry of
    ``u_pad_vdd_3`` would land on 2 mm of ring with no ``VDD`` stripe.
  - ``VSS`` has no TopMetal2 pin, so its entry lands on the pad's 18 um TopMetal1
    pin. On the east and west a TopMetal2 entry drops onto the pin with 135 cuts and
    onto the ``VSS`` ring with 90, crossing the ``VDD`` ring without a cut. On the
    north and south the ``VDD`` ring is TopMetal2, so the entry is TopMetal1 from the
    pin, under the ``VDD`` ring and over a ``VSS`` stripe, with 90 cuts onto the
    ``VSS`` ring.
  - The sides of every entry keep 5 um from the other rail, TopMetal2's spacing for
    wide metal. Its ends come within 2 um of the other rail's ring or stripe ends,
    over at most 30 um of parallel run, which the minimum spacing allows. Where a
    30 um entry does not fit between the other rail's stripes, it is narrowed to the
    room there (``u_pad_vdd_1``, 23.4 um).
  - The grid generator's straps toward the pad ring are removed with their cuts and
    port shapes, and ``flow/pad_entries.py`` fails on an entry that meets no stripe
    of its rail. The pad ring cells then draw their own supply from the supply pads
    through the pad ring's rails. Those cells draw 23.1 mW, at most 24 mA around the
    ring at 1.25 times, and the longest stretch between two pads of a rail is
    3.6 mm, so a rail segment carries about 3.5 mA, 2% of the 18 um TopMetal1 rail's
    derated limit. The kit states no rating for these rails.

  On trial entries-30 (release 1.1's database with the entries, sign-off's solve at 1.25
  times peak) the pads carry 34.0 to 58.0 mA on ``VDD`` and 44.7 to 54.5 mA on ``VSS``.
  Charged with its pad's whole current, no entry wire is above 22.6% (``u_pad_vdd_1``)
  and no TopVia2 array above 32.2% (the ring's 30-cut via under the entry of
  ``u_pad_vdd_0``). The stripes that meet the entries now carry more than on release
  1.1: 30.2 mA (31.5%) on the TopMetal2 stripe beside ``u_pad_vdd_1`` and 18.0 mA
  (20.0%) on the ``VSS`` TopMetal1 stripe under ``u_pad_vss_2``. The drop at the
  workload's peak falls to 0.594% on ``VDD`` and 0.567% on ``VSS``.

* **Mesh.** Static drop, not current density, sets the mesh. With stripes of width w
  at pitch p the mesh is a sheet of R x p / w: 0.105 ohm/sq on TopMetal1 and 0.073 on
  TopMetal2 for w = 10 um and p = 50 um (VDD and VSS 25 um apart). A uniformly loaded
  square fed at its edge drops 0.074 x I x R, or 1.4 mV for 215 mA. Spreading from
  five 80 um pads adds I_pad x R / pi x ln(1400 / 40), or 4.2 mV. The mesh therefore
  takes about 5.6 mV (0.47%) of the 1.6% budget. A stripe carries 1 mA in the core
  and about 21 mA beside a pad, 2.1 mA/um against 9.

  With rails and stacks included, the grid drops 1.22% on ``VDD`` and 1.02% on
  ``VSS`` at the workload's peak on release-3 (sign-off, limit 1.6%). On
  wire-rc-1 the drop at 1.25 times peak is 17.5 mV (1.46%) on ``VDD`` at worst and
  12.5 mV on average, worst in the column gap between the receive memories where the
  rows of circuits 2 and 3 meet. The TopMetal1 and TopMetal2 stripes away from the
  pad entries reach at most 13.1% of their limit.
* **Rails and stacks.** Metal1 followpin rails (0.44 um) are joined to TopMetal1 at
  every crossing. A rail draws about 2.5 uA between stacks 25 um apart, against a
  limit of 0.26 mA, so each stack is limited to two cuts a level. Full-width stacks
  under the 10 um stripes would block a fifth of the Metal2 and Metal4 tracks.

  The rails also end on the core ring, and a rail end carries far more than a rail
  between stacks. The worst Metal1 segment is such an end at the west core edge,
  0.138 mA on the 0.44 um rail (52.2%, wire-rc-1), and its two-cut stack to the ring
  reaches 28.7% of the via limit. The project's solve on release-2 read Metal1 at
  55.2% and the vias at 30.4%.
* **Macros.** A macro draws 12.5 mA a rail at 1.25 times 12 mW. Metal5 straps 2 um
  wide every 36 um (VDD and VSS 18 um apart) cross every Metal4 VDD!, VDDARRAY! and
  VSS! pin, and at least one pair of them lies in the 39 um VDD! band along the pin
  edge. The built grid has 14,688 Via4 cuts on VDD and 16,320 on VSS over each macro
  (52 needed) and 1,485 and 1,760 TopVia1 cuts (15 needed). A strap carries under
  0.7 mA (0.35 mA/um). The straps take 11% of Metal5 over the macros, which leaves
  the rest to the signals that cross a macro row.

  Both solves put more than 0.7 mA on the worst strap. Sign-off's solve on wire-rc-1
  gives 0.865 mA on a strap over circuit 2's receive memory B (36.1% of the limit),
  and the project's solve on release-2 gave 61.3% (1.47 mA). Over circuit 0's
  transmit memory, Via4 reaches 9.0% (0.52 mA in 24 cuts) and TopVia1 18.2%
  (1.685 mA in 11 cuts) on wire-rc-1, against 54.6% for TopVia1 in the project's
  solve on release-2. The project's solve took its via resistance from the
  database, a tenth of the technology LEF's value that sign-off uses, so more of the
  current flowed through the straps and vias over the memories. Every figure here
  rests on the 12 mW memory budget and is an estimate.
