Integration notes
=================

``ces_chip`` is a flat chip with its own pad ring in IHP SG13G2. The die is 3,724.32 um square and carries 96 pads on
70 um bond pads (TopMetal2), with a seal ring and metal, Activ and GatPoly fill in the GDS. Inside, a 3,005 um square core
holds the twelve memories and the logic of four DS3/E3 circuits. The behaviour at the ports and registers is given in the
interface specification, and the bond pad of every port is listed, with its coordinates, in the Pin list.

The chip is signed off on run release-15 (release 1.3): a clean build of ffd9d3f to the GDS, whose release bars
(sign-off with ``--release``) ended SIGNOFF PASS and whose own checks passed, and from whose final database the
hand-off views were built (see `Sign-off and open items`_). Release 1.3 differs from release 1.2 (release-14, d284e46)
in the core ring alone: its TopMetal2 rails stand 5 um apart in place of 2 um. Figures that depend on the routed chip
(slack, insertion delay, power, IR drop and current density) are given from release-14 unless a figure names another
run; release-15's sign-off and own checks gave the same figures to the digits shown, except where release-15 is
named. Release 1.2 was the signed-off build before release 1.3, and release 1.1 (release-12, 87226f0) before that.
Ports, clocks, registers, pads and scan chains follow the RTL and the floorplan script, and do not change with the
layout.

Pad ring
--------

The pads are placed by ``flow/floorplan.tcl`` in a fixed order. Pads are numbered from west to east on the north and south
sides and from south to north on the east and west sides, as in the Pin list.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Signal
     - ``VDD``, ``VSS``
     - ``IOVDD``, ``IOVSS``
     - Pitch (um)
     - Ports
   * - north
     - 30
     - 26
     - 1, 1
     - 1, 1
     - 102
     - UTOPIA receive interface, ``utp_clk``
   * - east
     - 29
     - 25
     - 1, 1
     - 1, 1
     - 105
     - UTOPIA transmit interface
   * - south
     - 24
     - 20
     - 1, 1
     - 1, 1
     - 126
     - tributary bus, ``trib_clk``
   * - west
     - 13
     - 9
     - 2, 2
     - 0, 0
     - 226
     - ``core_clk``, ``rst_n``, SPI, ``irq_n``, ``test_mode``, ``scan_en``
   * - all
     - 96
     - 80
     - 5, 5
     - 3, 3
     -
     -

Every input, the three clocks included, is a ``sg13g2_IOPadIn``. The UTOPIA outputs (``utp_rx_data[15:0]``,
``utp_rx_soc``, ``utp_rx_prty``, ``utp_rx_clav`` and ``utp_tx_clav``) are tri-state ``sg13g2_IOPadTriOut16mA`` pads,
which the chip leaves undriven whenever the UTOPIA protocol lets it. The tributary, SPI and interrupt outputs are
``sg13g2_IOPadOut16mA``. The UTOPIA, SPI and interrupt output pads are driven from a ``sg13g2_buf_8`` beside the pad.

Supply pads
-----------

The core rails have five pads each and the I/O rails three each. Every side but the west carries one pad of each rail,
and the west side two core supply pairs.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad cell
     - Pads (side and order)
     - Slow / typical / fast
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - north 16, east 10, south 11, west 3, west 10
     - 1.08 / 1.20 / 1.32 V
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - north 17, east 11, south 13, west 4, west 11
     - 0 V
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - north 15, east 9, south 10
     - 3.0 / 3.3 / 3.6 V
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - north 18, east 12, south 14
     - 0 V

The corners are those of the timing: 1.08 V at 125 C, 1.20 V at 25 C and 1.32 V at -40 C for the core, with the pad
Liberty at the I/O voltage shown. The part runs at 125 C junction. The core supply pads were placed by the IR analysis and
are fixed with the RTL. Releases 1.2 and 1.3 land one entry on each core pad's own pin and run it to the core ring, 30 um wide
(23.4 um for ``u_pad_vdd_1``). In release 1.1 the core ring was joined to the pad ring's rails by TopMetal2 straps beside
the pads, and on the north and south sides those straps stopped short of the ring, so the four pads there reached the
core through the pad ring's rails. Every core supply pad
must be bonded, because the IR figures below assume all five pads of each rail.

Clocks
------

The three clocks are asynchronous to each other and each comes from its own pad. In scan shift the tester drives all three
in phase at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad (side, order)
     - Period, functional
     - Period, shift
     - Setup / hold uncertainty
     - Scan flops
   * - ``core_clk``
     - west 7
     - 9.615 ns (104 MHz)
     - 40 ns
     - 0.3 / 0.05 ns
     - 11,575
   * - ``utp_clk``
     - north 30
     - 30.303 ns (33 MHz at most)
     - 40 ns
     - 1.0 / 0.05 ns
     - 972
   * - ``trib_clk``
     - south 12
     - 25.720 ns (38.88 MHz)
     - 40 ns
     - 1.0 / 0.05 ns
     - 403

Each clock pad drives a ``sg13g2_buf_16`` beside it, which drives the trunk to the tree. The core and UTOPIA trunks, from
the pad to the first branch, carry a rule of twice the minimum width and spacing (0.40 um wide, 0.42 um apart). In
releases 1.2 and 1.3 they are drawn at the rule through the ECO, except for the router's 17 tapers within 2.4 um of each cell
pin (26.0 um in all). In release 1.1 they were drawn at 0.20 um over their whole length, because that release's ECO
routed them again without the rule. The ``spi_miso`` and ``irq_n`` registers sit beside
the ``core_clk`` pad on a branch of their own, so that their outputs meet the 4.8 ns budget at the pin.

Insertion delay is measured from the clock port, through its pad, to the clock pins of the registers. It counts against
every port budget, because the ports are timed against the clock at the pin.

.. list-table:: Insertion delay on release-14 (the project's clock report on the extracted routed chip)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
     - Limit
   * - ``core_clk``
     - 0.465 to 4.100 ns
     - 0.192 to 2.107 ns
     -
   * - ``core_clk``, west branch
     - 0.580 ns, no spread
     - 0.237 ns
     - spread of 0.3 ns at most
   * - ``utp_clk``
     - 1.444 to 2.300 ns
     - 0.673 to 1.101 ns
     - 3.5 ns
   * - ``trib_clk``
     - 1.536 to 2.359 ns
     - 0.728 to 1.161 ns
     -

Resets
------

``rst_n`` is asynchronous and active low. It must be held low for at least four cycles of the slowest running clock. Its
release passes a reset synchronizer in each clock domain, so the first SPI transfer may start four core cycles after
``rst_n`` rises. After ``rst_n`` the CONTROL register reads 0x000000F0, which holds all four circuits in reset while the
UTOPIA and tributary ports run. The transmit PHY of a circuit in reset answers its polls with Clav = 0 and accepts no
cell, and the circuit drops its add octets (counted in ADD_DROPPED).

The software resets in CONTROL each reset one part of the chip. The interface specification (Resets of one domain or
circuit) gives what each one does to the rest.

.. list-table::
   :header-rows: 1

   * - Reset
     - Bit
     - Resets
     - Released through
   * - ``rst_n``
     - pad
     - everything, the SPI port and the registers included
     - a synchronizer in each domain
   * - UTP_RESET
     - CONTROL 0
     - both UTOPIA interfaces and their six cell slots, once reassembly has finished the cell it is reading; the PHY
       addresses are kept
     - the ``utp_clk`` synchronizer
   * - TRIB_RESET
     - CONTROL 1
     - the tributary port and its add and drop buffers
     - the ``trib_clk`` synchronizer
   * - CIRCUIT_RESET[n]
     - CONTROL 4 + n
     - circuit n's matrices, ring, playout, clock recovery and decoder job
     - the ``core_clk`` synchronizer

When a reset ends, the logic behind it accepts a transfer in the first cycle after the release has passed its
synchronizer (three cycles of that clock). The SPI port is reset only by ``rst_n``, so no register write is lost to a
software reset.

A bring-up order that follows from these rules:

1. Hold ``rst_n`` low for at least four cycles of the slowest running clock, then release it.
2. Four core cycles later, set UTP_RESET (CONTROL = 0x000000F1) and write PHY_BASE. The base must be changed only while
   UTP_RESET is 1. Until this step the chip answers polls and selections at addresses 0 to 3, because PHY_BASE and
   UTP_RESET both reset to 0. A board whose bus has other devices at those addresses must allow for that.
3. Write CONFIG, TX_HEADER, RX_HEADER and FILL_TARGET of each circuit in use.
4. Clear UTP_RESET, then clear CIRCUIT_RESET[n] of each circuit in use. A circuit left in reset answers polls with
   Clav = 0.

In ``test_mode`` the reset synchronizers pass ``rst_n`` straight through and the software resets are masked.

Test mode and scan
------------------

In functional operation ``test_mode`` and ``scan_en`` must be held at 0 on the board. The constraints have two modes,
``func`` and ``shift``. In ``shift``:

- ``test_mode`` and ``scan_en`` are 1.
- ``rst_n`` is held high, because with the synchronizers bypassed a low ``rst_n`` clears every chain.
- ``core_clk``, ``utp_clk`` and ``trib_clk`` are driven in phase at 25 MHz (40 ns).
- The tester changes its inputs and strobes the outputs at half the period, 20 ns after the clock edge.

``test_mode`` forces on the output enables of ``utp_rx_data[7:0]``, so these pads drive the UTOPIA bus for as long as
``test_mode`` is 1. Test mode must therefore not be entered while other PHYs share the bus.

Every flip-flop is a scan flop (``sg13g2_sdfrbpq``). The stitch step (``flow/scan_stitch.tcl``) gives each clock domain
one chain and the remaining five chains to the domain with the longest chains, which puts six chains on ``core_clk``. Each
chain stays within one clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Scan in
     - Scan out
   * - 0
     - ``core_clk``
     - 1,918
     - ``utp_tx_data[0]``
     - ``utp_rx_data[0]``
   * - 1 to 5
     - ``core_clk``
     - 1,919 and 1,918 in turn
     - ``utp_tx_data[1]`` to ``utp_tx_data[5]``
     - ``utp_rx_data[1]`` to ``utp_rx_data[5]``
   * - 6
     - ``utp_clk``
     - 970
     - ``utp_tx_data[6]``
     - ``utp_rx_data[6]``
   * - 7
     - ``trib_clk``
     - 403
     - ``utp_tx_data[7]``
     - ``utp_rx_data[7]``

The chains hold 12,884 flops in all. A full load of the longest chain takes 1,919 shift cycles, 76.8 us at 25 MHz. The
scan-in pads are east pads 1 to 8 and the scan-out pads north pads 7 to 14. Each chain head takes its scan input through
a buffer of its own, so the hold delay that the flow adds for shift stays off the ``utp_tx_data`` pad nets.

The order of the flops along each chain follows the placement. The stitch step writes it to ``scan_chains.tsv`` among
the flow's reports, and a pattern set must be built from the order of the same database.

``scripts/scan_shift.py`` traces the chains in the routed database, compares them with that record and shifts five
patterns through all eight chains at 40 ns in Icarus (``make checks-scan``). Two of the patterns set and clear every
flop that reaches an asynchronous reset, the six software reset bits included (UTP_RESET by ``utp_reset_held_q``, which
carries it to the reset). On release-14 it shifted 79,690 bits with no error.

Memory BIST
-----------

The twelve memories are tested one at a time through their BIST ports. Memory 3n is circuit n's transmit memory, 3n + 1
and 3n + 2 its receive memories A and B. A test runs only while the memory's circuit is held in reset, since BIST and
functional access must never meet on a memory, and only one memory draws test current at a time.

.. list-table::
   :header-rows: 1

   * - Addr
     - Register
     - Bits used for BIST
   * - 0x01
     - CONTROL
     - 7:4 CIRCUIT_RESET[3:0]
   * - 0x03
     - IRQ_STATUS
     - 4 BIST done
   * - 0x04
     - IRQ_ENABLE
     - 4 enables ``irq_n`` on BIST done
   * - 0x05
     - BIST_CONTROL
     - 0 START, 7:4 MACRO (0 to 11)
   * - 0x06
     - BIST_STATUS
     - 0 BUSY, 1 DONE, 2 FAIL, 3 REFUSED, 7:4 last MACRO

To test memory m:

1. Set CIRCUIT_RESET[m div 3].
2. Write BIST_CONTROL with START = 1 and MACRO = m.
3. Wait for DONE, by polling BIST_STATUS or on ``irq_n`` with IRQ_ENABLE bit 4 set, then read FAIL.

A start while the circuit is not in reset or another test runs sets REFUSED and does nothing else. Each test is a March C-
over all 1,024 words, with an all-zeros background and then a checkerboard, and takes about 21,000 core cycles (0.2 ms at
104 MHz), so all twelve take about 2.4 ms. The circuit stays in reset while its memory is under test, whatever
CIRCUIT_RESET says, and starts again from its first matrix once the test has ended and CIRCUIT_RESET[n] is 0.

The bench's BIST run passes on the RTL and in sign-off's gate-level simulation on release-14 and release-15 (its gatesim check). That
simulation has no cell delays. ``make bist-netlist`` runs BIST alone on the routed netlist, over the chip's pins, one
memory at a time with its circuit in reset. It was not run on the netlists of release-14 or release-15. On release-11's netlist, which is
release-12's (release 1.1), all twelve pass, each in
20,479 core cycles, with 0.1 ns on every flip-flop and no other delay (2,612 s). ``make bist-netlist-bad`` holds
read-data bit 13 of memory 7 and sees that memory fail with BIST_STATUS FAIL while the other two memories of its circuit
pass (22 min).

Board loads and port timing
---------------------------

Every port is timed against its clock at the pin, with the board's share of the cycle as input and output delay. Inputs
are driven by a ``sg13g2_buf_4``. Each output drives the board load below in addition to the pad's own 0.24 pF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Load
   * - func
     - ``utp_*``
     - ``utp_clk``
     - 19.7 / 2.0 ns
     - 19.7 / 0 ns
     - 9.5 pF
   * - func
     - ``trib_*``
     - ``trib_clk``
     - 11.6 / 0 ns
     - 11.6 / 0 ns
     - 5 pF
   * - func
     - ``spi_*``, ``irq_n`` and the static pins
     - ``core_clk``
     - 4.8 / 0 ns
     - 4.8 / 0 ns
     - 3 pF
   * - shift
     - every port
     - clock of the chain or logic behind it
     - 20 / 0 ns
     - 20 / 0 ns
     - 9.5 pF

The UTOPIA budget is 65% of the cycle for a shared multi-PHY backplane, and the tributary budget 45%, since the mapper
sits beside the chip. ``rst_n``, ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` reach the logic only through synchronizers.
Their paths are bounded to one core period, and hold is not checked on them. SPI runs in mode 0 at up to 10 MHz.

On release-14 every UTOPIA, tributary and SPI budget is met at every corner, with 9.5 pF on the UTOPIA outputs.

.. list-table:: Worst port slack on release-14, ``func`` mode
   :header-rows: 1

   * - Ports
     - Setup, slow corner
     - Hold, fast corner
   * - UTOPIA outputs
     - +1.197 ns (``utp_tx_clav``)
     - +1.661 ns (``utp_rx_data``)
   * - UTOPIA inputs
     - +0.755 ns (``utp_tx_data``)
     - +2.095 ns
   * - Tributary outputs
     - +4.395 ns (``trib_drop_data``)
     - +2.173 ns
   * - Tributary inputs
     - +8.665 ns
     - +0.192 ns (``trib_add_data``)
   * - ``irq_n``, ``spi_miso``
     - +0.181 ns, +0.201 ns
     - +1.280 ns

The UTOPIA port registers lie within 0.497 ns of their clock's mean arrival at the slow corner, against 0.909 ns.

Power, IR drop and supply current
---------------------------------

Power is taken over the workload's decode burst, with four DS3 circuits both ways and cell loss forcing erasure decoding on
every matrix, at the typical corner (1.2 V). Each memory is counted at its simulated power plus 12 mW, its power when
written every cycle, because the simulated figure is far below that. Figures that rest on this budget are estimates.

The IR drop is solved statically, with each core rail fed at five ideal points, one on each of the rail's pad pins,
where the pad entries land. The drop in the package, the bond wires and the pad cells adds to the figures
below. The pads' own current is left out, and ``IOVDD`` and ``IOVSS`` are not analysed. The specification's limit is 2%
of the supply per rail at 1.25 times the peak, which sign-off holds as 1.6% at the workload's peak.

.. list-table:: Power and static drop
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power, sign-off's power check
     - 261.2 mW
     - release-14
   * - Logic cells, memories (estimate), pad ring
     - 79.5, 145.0 and 23.1 mW
     - release-3
   * - Core rail power at 1.25 x peak
     - 280.6 mW
     - release-3
   * - Drop at the workload's peak, sign-off (limit 1.6%)
     - ``VDD`` 0.635% (7.62 mV) and ``VSS`` 0.610% (7.32 mV), both at the core clock buffer
       ``clkbuf_1_0_0_core_clk_trunk_middle`` ((1505.0, 1670.3) and (1505.0, 1667.4) um); release-14: 0.636% (7.63 mV)
       and 0.610%; release 1.1: 1.072% and 0.812%
     - release-15
   * - Drop at 1.25 x peak, sign-off's solve scaled (limit 2%)
     - ``VDD`` 0.79% (9.5 mV), ``VSS`` 0.76% (9.2 mV)
     - release-15 and release-14

Every core supply wire and via must stay within 60% of the technology LEF's DC limit at 1.25 times the peak. The
per-segment currents come from sign-off's solve, which takes its layer resistance from the technology LEF. The project's
earlier solve on release-2 took it from the database, with a tenth of the via resistance, and put the current in other
places, so its figures are given beside sign-off's.

.. list-table:: Worst supply segment as a share of the derated limit, at 1.25 x peak
   :header-rows: 1

   * - Layer
     - Derated limit
     - release-2, project's solve
     - release-3, sign-off's solve
     - release-12 (release 1.1), sign-off's solve
     - release-14 (release 1.2), sign-off's solve
     - release-15 (release 1.3), sign-off's solve
   * - Metal1
     - 0.6 mA/um
     - 55.2%
     - 50.8%
     - 51.0%
     - 36.2%
     - 36.2%
   * - Via1 to Via4
     - 0.24 mA a cut
     - 30.4%
     - 27.9%
     - 28.1%
     - 12.0%
     - 12.0%
   * - Metal5
     - 1.2 mA/um
     - 61.3% (E)
     - 36.0% (E)
     - 37.5% (E)
     - 27.8% (E)
     - 27.8% (E)
   * - TopVia1
     - 0.84 mA a cut
     - 54.6% (E)
     - 18.2% (E)
     - 19.1% (E)
     - 12.1% (E)
     - 12.1% (E)
   * - TopMetal1
     - 9 mA/um
     - not reported
     - 20.9%
     - 22.1%
     - 20.1%
     - 20.1%
   * - TopVia2
     - 6 mA a cut
     - not reported
     - 21.8%
     - 22.9%
     - 8.7%
     - 8.7%
   * - TopMetal2
     - 9.6 mA/um
     - not reported
     - 56.1%
     - 59.1%
     - 31.6%
     - 31.5%

(E) marks figures over the memories, which rest directly on the 12 mW budget. On release-15 each pad entry, charged
with its pad's whole current, stands at most at 32.7% of the derated limit (the 30 TopVia2 cuts of ``u_pad_vdd_0``, 58.8
mA at 1.25 times the peak; on wire 22.7%, ``u_pad_vdd_1``; release-14: 32.4% and 58.4 mA). The pads carry 34.2 to
58.8 mA (``VDD``) and 44.9 to 54.9 mA (``VSS``) at 1.25 times the peak. On release 1.1 the most loaded entry was the 8.33 um TopMetal2 strap of
``u_pad_vdd_4`` (west 10): 47.25 mA by segment, 59.1% of the derated limit, and 98.0% when charged with its pad's whole
current.

Hand-off views
--------------

``make handoff`` writes the views from the final database into one folder, with a manifest.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ces_chip.gds``
     - layout with seal ring and fill
   * - ``ces_chip.lef``
     - abstract, with the 16 supply pins on their bond pads
   * - ``ces_chip.v``, ``ces_chip.pg.v``
     - netlist, without and with supply connections
   * - ``ces_chip.nom.spef`` and one SPEF for each of the slow and fast corners
     - parasitics from the flow's extraction, with the capacitance scaled by 1.12 (slow) and 0.88 (fast)
   * - ``ces_chip_<corner>.lib``
     - timing model for each of the three corners
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of both modes
   * - ``pins.rst``
     - the Pin list

Sign-off and open items
-----------------------

Release-15's release bars ended ``SIGNOFF PASS ces_chip: 32 passed; not applicable: levels, faults``, with the
record check passing against release-14's figures, and the project's own checks (scan shift, reset, feed points,
current density, clocks and clock trunks) passed on its build. Release-14, release 1.2, had ended ``SIGNOFF PASS
ces_chip: 31 passed; not applicable: levels, faults, record``, with the own checks passing from 05cb2fb. Setup is met at every corner in both modes, by +0.181 ns at the slow corner (the ``irq_n`` output budget), and
hold by +0.038 ns in ``func`` mode and +0.010 ns in ``shift`` mode (a scan input) at the fast corner. No pin is over
its slew, capacitance or fanout limit at any corner, and no register clock pin is slower than 150 ps at the typical
corner (worst 87.7 ps). These items are outside that verdict or stay open:

- DRC in sign-off runs the kit's main and density rules. The extra rule set is left out, as sign-off leaves it out of a
  release of over 10,000 cells. A separate run of the same check with the extra rules on release-11's GDS (release
  1.1's layout, not that of release 1.2 or 1.3) found no marker in its 863 rules, and 1,061 Pad.fR markers inside the kit's I/O
  cells are noted and not counted.
- Release 1.2 breaks the kit's recommended rule TM2.bR (5 um of space beside a TopMetal2 line wider than 5 um over a
  parallel run of more than 50 um) at two places, ``ces_chip:drc:rule/TM2.bR`` at (1862.16, 342.10) and (1862.16,
  3381.20): the core ring's north and south sides, whose 12 um TopMetal2 rails stand 2 um apart. Sign-off's DRC check
  does not report it: the kit's deck writes the rule in a form that finds no wide line beside another wide line. A
  part built from release 1.2 keeps the miss. Release 1.3 draws those rails 5 um apart (the core and the pads do not
  move), and its sign-off runs the project's own deck for TM2.bR on the final GDS, which gives no marker there.
- The IR and current figures carry the 12 mW memory budget. ``IOVDD``, ``IOVSS`` and the pads' own current are not
  analysed.
- Charged with its pad's whole current, release 1.1's west strap from ``u_pad_vdd_4`` stood at 98.0% of the derated
  current-density limit (78.4 mA in 8.33 um at 1.25 times the peak). Release 1.3's entries stand at 32.7% at most (release 1.2's at 32.4%).
- The kit gives no current rating for its supply pad cells. Inside the ``VSS`` pad cell the path from the bond pad to
  the core-side pin passes rows of 92 Via3 cuts (read from the kit's layout, not extracted), about 22 mA at the derated
  limit per cut, while each ``VSS`` pad carries 45 to 55 mA at 1.25 times the peak on releases 1.2 and 1.3 (up to 76 mA on
  release 1.1). The rating of the pad cell should be
  confirmed with the kit's owner.
- Memory BIST alone over the chip's pins (``make bist-netlist``) has been simulated on release 1.1's final netlist
  (release-11's, which is release-12's) with 0.1 ns on every flip-flop and no other delays, not on that of release 1.2 or 1.3. On
  their final netlists only sign-off's gatesim check has run the bench's BIST run, with no cell delays.
- The Reed-Solomon field and generator polynomials are those that the specification gives for ITU-T I.363.1. They have not
  been checked against the recommendation itself, and a far end built to the recommendation decodes correctly only if they
  agree.
