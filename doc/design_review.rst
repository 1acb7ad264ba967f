Design review
=============

The plan was reviewed against the customer's requirements before design work started, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each row below is a fault that could be shown with a failing case, and the plan was fixed before the
RTL was written. The last column names the run or check that covers the fix. Where that run does not exist yet or does not
pass, the README lists it as open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ring row r in memory r div 64, the row read for syndromes and the row written back share one single-port memory, so a
       row costs 16 + 4 port cycles. With four lost cells in four different words and the next matrix's cell writes ahead of the
       decoder, a matrix took 990 to 1,070 cycles, over the 1,000 allowed.
     - serious
     - Ring rows alternate between the two receive memories (row r in memory r mod 2), and the write-back row is an odd number of
       rows from the row being read.
     - bench run ``workload`` (four lost cells in four words while the next matrix arrives; ``FIGURE matrix_decode_cycles``)
   * - R2
     - With the decoder above playout in priority, a decode held a receive memory for 750 to 990 cycles while a DS3 octet falls
       due every 18.6 cycles, so the drop lane underran. Every ring alignment occurs, since 47 and 128 are coprime.
     - serious
     - Playout has first priority at the memory, with a two-word buffer. It costs the decoder under 1%.
     - bench runs ``workload`` and ``rates``: UNDERRUNS stays 0 over several matrices
   * - R3
     - The cell estimates add up to 36,000 at width 8, so "the width nearest 32,000 cells" picks width 4, where a matrix takes about
       1,600 cycles. A single 64-bit memory port cannot feed widths above 8.
     - serious
     - The goal holds service cycles times width / 8 to at most 1,000 at the built width. Width 16 reads one word from each
       receive memory in a cycle, which shortens only the syndromes, so it misses the goal. The service time excludes the
       wait in the queue.
     - sign-off goal ``decode_cycles_at_width_8`` on the workload run, with ``FIGURE decoder_width``
   * - R4
     - BIST could take a memory in mid-traffic, and the arbiter could grant an access in the cycle next to a change of ``A_BIST_EN``,
       which the memory's datasheet forbids. A March test on a receive memory in use also overwrote rows still to be played.
     - serious
     - BIST runs only on a circuit held in reset. ``sram_port`` idles the memory for one cycle on each side of the switch. The
       circuit restarts from its first matrix.
     - bench run ``bist`` (one circuit under test while three carry traffic error-free); unit test of ``sram_port``
   * - R5
     - Resetting circuit 2 while its matrix was queued or being decoded let the decoder write stale words over the new matrix and
       then report the new matrix as decoded.
     - serious
     - A circuit reset cancels its decoder job. ``rx_matrix_ctrl`` stays in reset until the decoder acknowledges, and
       ``reasm_engine`` drops the circuit's cell in progress.
     - bench run ``circuit_reset`` (matrix queued, and in mid-decode); ring hand-over model
   * - R6
     - Every SG13G2 flip-flop has an asynchronous reset and the software reset bits are scan flops, so a shifted pattern could reset a
       domain and clear its own chain.
     - serious
     - In ``test_mode`` the reset synchronizers pass ``rst_n`` through and the software resets are masked. The bypass is a
       crossing of scheme ``other`` in ``shift`` only.
     - scan shift simulation with patterns that set every software reset bit
   * - R7
     - The in-place transmit matrix had no rule for back-pressure or pacing. A stalled ATM layer let writes overtake unread cells,
       and a prompt one drained a matrix in 105 us bursts that held both shared slots.
     - serious
     - Cells are read one cell ahead of the writes. The two receive slots are granted round-robin, with at most one per circuit
       while another waits. An overtaken cell is dropped and counted.
     - bench run ``utopia`` (ATM layer stalled beyond a cell period: CELLS_OVERTAKEN counts, other circuits keep their spacing)
   * - R8
     - ``set_max_delay -datapath_only`` is not an option of OpenSTA, so the constraints would not load.
     - serious
     - Crossings are bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the same paths.
     - ``signoff run --early`` in CI (sdc, constrained, exceptions)
   * - R9
     - In ``shift`` the chain ends at the UTOPIA pads are core-clock port registers on the main tree, with about 2 ns of insertion,
       while the SPI port registers sit on a short west branch, so port-register skew fails at the slow corner.
     - serious
     - The west branch registers are listed as offset registers, with the pin-timing reason, in ``shift``.
     - full sign-off run, check ``clocks`` in ``shift``
   * - R10
     - With 2.5 ns of UTOPIA clock insertion at the slow corner, the 2.0 ns input hold leaves about -0.35 ns. Sign-off sees this
       because pad ports are timed at the pin, but the flow would repair it only with pin-referenced constraints too.
     - serious
     - Pad ports are never timed from the mean clock arrival, and UTOPIA insertion is held to about 2.0 ns.
     - sign-off hold at both corners; the insertion report
   * - R11
     - A PHY base of 28 puts circuit 3 on the null address 31, and higher bases wrap onto other PHYs.
     - minor
     - PHY_BASE takes 0 to 27; larger writes are ignored.
     - bench runs ``spi`` (write of 28) and ``utopia`` (poll of address 31 answers nothing)
   * - R12
     - ``trib_sync`` marks only the five-slot frame, so after a tributary reset the mapper could not tell whose rate word byte was in
       slot 4.
     - minor
     - ``trib_drop_valid`` in slot 4 marks the first byte of circuit 0's word.
     - bench run ``domain_resets`` (the bench's mapper realigns after TRIB_RESET)
   * - R13
     - Pads sit 140 um in from the die edge, so a 3.45 mm die left 2,810 um inside the pads against 2,830 um of core and ring.
     - minor
     - The die is about 3.55 mm a side.
     - floorplan check in CI
   * - R14
     - The memory's Metal2 comes within 0.025 um of its back edge, so rows placed back to back and abutting break Metal2 spacing.
     - minor
     - About 10 um between paired rows.
     - floorplan check in CI; sign-off drc and routing
   * - R15
     - A memory writing every cycle draws about 12 mW at the typical corner, not 9 mW, so Via4 currents were about 35% low.
     - minor
     - The current budget uses 12 mW a memory.
     - supply current-density script on the sign-off run's per-segment currents
   * - R16
     - The size check allows 1.5 times the planned cells, so 96,000 synthesized cells would pass against a plan of 32,000.
     - none
     - Not changed. The ceiling stays at twice the estimate because synthesis settings alone move the count by half. The 32,000 is
       held by the sizing rule and reported against the count.
     - sign-off size check; the README's cell figure
   * - R17
     - Counting cells from 1, a cell would become readable only as the next write reuses its first address, about 18 core cycles
       later. With four circuits in phase and two slots, the third circuit waits 85 core cycles for a UTOPIA transfer and its
       cell is overtaken at every cell.
     - serious
     - Already so in the plan's count from 0. Each cell has a window of 47 writes, and cell 0 is read from write 5,969 of its own
       matrix, once column 0 is complete.
     - bench run ``workload`` (four circuits in phase, no cell overtaken)
   * - R18
     - With two shared receive slots, an ATM layer that stops serving two PHY addresses leaves one cell of each in the slots for
       good. The other two circuits then get no slot and every cell they produce is overtaken.
     - serious
     - Four receive slots, one for each circuit, about 830 more flip-flops. Each PHY address then works alone.
     - bench run ``utopia`` (only PHYs 2 and 3 served)
   * - R19
     - A circuit reset in the middle of filling a receive slot could leave the slot half full and held for good.
     - serious
     - Already so in the design. The fill of a circuit in reset is abandoned and its slot is free again. A cell already complete
       in the slot is sent.
     - bench run ``circuit_reset`` (three resets in mid-fill, the other circuits keep sending). The bench cannot see the copy
       itself, so the resets are placed from the add octet that makes the cell due; a design with other copy timing would move
       them. The utp_rx_port unit test resets a circuit at four points of a fill and with a complete cell in the slot (before
       the poll and during the transfer), and checks that the slot is free again, that a complete cell is still sent whole
       and that the other circuits keep sending.

Pad entry revision
------------------

Before release 1.2, the metal-only revision of the core supply pad entries (``flow/pad_entries.py``, the floorplan notes'
Power grid) was read for ordinary load, the limits and the budgets, with a solve of release-12's ECO database with the
entries drawn. The rows follow the same form. Figures are at 1.25 times the workload's peak, as shares of the derated
limit.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The entry of ``u_pad_vdd_3`` lands on a stretch of the west ``VDD`` ring that has no TopVia2 to a ``VDD`` stripe
       between the south-west corner and y 2454 um, because the grid generator stopped those stripes short of the ring.
       The pad carried 8.8 mA, 3.6% of its rail, so one of five ``VDD`` pads was all but unused.
     - serious
     - East and west entries run on over the inner ring to the mesh stripes where that is the only way to meet one, and
       the stage fails on an entry that meets no stripe of its rail.
     - own check's entry table on trial entries-30 (``u_pad_vdd_3`` current); the stage's own stop
   * - R21
     - Sign-off's feed box is a square as wide as the wire at the feed point, so it covers 30 to 40 um of each 55 to 60 um
       entry and, on the east and west ``VSS`` entries, the whole cut array onto the pin. The sized parts of the entries
       were then judged by no run. On release-12 the entry of ``u_pad_vdd_4`` carries 78.4 mA in 8.33 um, 98.0% of the
       limit, where its per-segment figure was 59.1%.
     - serious
     - The own current-density check also judges every entry and its TopVia2 arrays with the pad's whole current.
     - ``checks-current`` entry table; ``bad-current`` case ``entry`` (an entry over its limit whose segments pass)
   * - R22
     - The kit's ``VSS`` pad cell has no TopMetal2 on its core side. Read from the kit's GDS (not extracted), the path from
       its bond pad to its TopMetal1 pin passes rows of 92 Via3 cuts near the pin edge, good for about 22 mA at the derated
       0.24 mA a cut, while the ``VSS`` pads carry 37 to 59 mA. The kit gives no current rating for its pad cells, and
       neither sign-off nor the own check judges the inside of a kit cell.
     - serious
     - Not changed. The cell is the kit's and the pad count is fixed, and no entry can reach past the pin. Listed as open
       until the kit's rating for the pad cell is known.
     - README Open
   * - R23
     - A draft of the frozen table left out the ports' shapes, so the 80 signal bond pads were no longer held.
     - minor
     - ``pins`` kept. The removed strap shapes of the supply ports are not among what the check compares.
     - sign-off frozen check, 15 of 15 on trial entries-30
   * - R24
     - Every ``VDD`` entry lies over the pad cell's TopMetal2 obstruction, which covers the pin. Release 1.1's straps never
       did, and a windowed router check could not tell a spacing error apart on that layer.
     - minor
     - None needed if the kit's deck finds nothing there.
     - sign-off DRC on trial entries-40 and trial entries-30, no marker
   * - R25
     - Entries 40 um wide exceed the kit's widest unslotted top metal, a rule of the kit's extra set that sign-off leaves
       out.
     - minor
     - Entries 30 um wide, which still meet the 45% aim at 100 mA.
     - ``flow/pad_entries.py`` report on trial entries-30
   * - R26
     - A new via array merged over an old one grew past the entry and the ring (to 49.1 um for ``u_pad_vdd_1``), where only
       a stripe happened to cover it.
     - minor
     - Old arrays under the crossing are removed and the new array stays inside the crossing.
     - sign-off DRC on trial entries-30
   * - R27
     - Ring segments beside the north and south pads, which fed almost nothing in release 1.1, now carry those pads'
       current, so they rise above their release 1.1 share.
     - none
     - Recorded in the floorplan notes and the supply record. The aim is per entry, and every layer's worst share is
       compared with release 1.1's.
     - supply record, trial entries-30
