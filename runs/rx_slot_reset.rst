Circuit reset and the UTOPIA receive slots
==========================================

The interface specification (Resets of one domain or circuit, CIRCUIT_RESET[n]) says that a circuit reset abandons the
cell being written into the circuit's receive slot, which frees the slot, and that a cell already complete in the slot is
still sent. The top-level bench cannot see the copy into the slot, so its ``circuit_reset`` run places the resets from the
add octet and never checks the complete-cell case. We added these checks to the utp_rx_port unit test (``make unit``), in
which a circuit in reset shows as ``circuit_active[n]`` low:

- Clav answers 1 only for a PHY whose source has finished a cell that has not been taken (every UTOPIA cycle of the test).
- Reset in the header, after octet 1, at octet 30 and with one octet left: Clav 0 and an undriven bus while the reset
  lasts, a grant within 100 core cycles of its end, then the next cell whole (27 words, start of cell and parity), one
  more CELLS_SENT and no UTP_ABORTED.
- Reset with a complete cell in the slot, in five placements (before the poll and held through the transfer, set and
  cleared before the poll, from a pause before word 9 to the end, from word 4 to word 20, between selection and word 0):
  the cell comes whole, with one more CELLS_SENT and no UTP_ABORTED, and no grant while the old cell is in the slot.
- Circuit 1 reset after octet 16 for 1,500 core cycles while circuits 0, 2 and 3 are served: each of them must send at
  least three whole cells meanwhile (they sent 6, 5 and 5), and circuit 1's next cell comes whole.

On the RTL at bac5176 the test ends ``PASS`` (``utp_rx_port: taken 26 15 23 23, sent 87, aborted 1, 0 errors``); the
Verilator build takes about 15 s and the simulation 0.09 s. It also passed with seven other ``+verilator+seed+`` values.

Bad inputs
----------

Each edited copy of ``rtl/utp_rx_port.sv`` was run through the test's ``RTL_DIR`` and ended ``FAIL``. The earlier test
passed four of them.

.. list-table::
   :header-rows: 1

   * - Edit
     - First error
     - Earlier test
   * - fill kept active through the reset
     - ``circuit 1: slot not free after the reset``
     - fails (time-out)
   * - slot of a circuit reset in mid-fill never freed
     - ``circuit 1: slot not free after the reset``
     - fails (time-out)
   * - partial cell marked complete on reset
     - ``circuit 1: clav with no complete cell``
     - fails
   * - cell one octet short marked complete on reset
     - ``circuit 3: clav with no complete cell``
     - passes
   * - fill count not restarted for the next cell
     - ``circuit 1 cell 13 word 3: 4c4d expected 4d9c``
     - fails
   * - fill engine held for the whole reset, dropped at release
     - ``circuit 0: 1 cells sent during the reset of circuit 1``
     - passes
   * - Clav hidden while the circuit is in reset
     - ``poll 8: clav 0``
     - fails
   * - complete cell dropped on reset
     - ``poll 8: clav 0``
     - fails
   * - complete cell dropped when the reset ends
     - ``circuit 0: grant while its slot holds a cell``
     - passes
   * - transfer aborted while the circuit is in reset
     - ``circuit 3 cell 10 word 1: a0b0 expected c0d3``
     - fails
   * - transfer cut off when a reset starts during it
     - ``circuit 2: paused transfer not driven``
     - passes

Left open
---------

- The specification gives no order between a reset and the last octet of a fill in the same cycle. The test's source
  withdraws its octets while its circuit is in reset, so that case is not tried.
- It gives no time from the end of a reset to the next grant (the test allows 100 core cycles), and no shortest reset.
- That a reset during the read-out leaves the cell whole, and that CELLS_SENT counts a cell taken while its circuit is in
  reset, are read from the rules that only another address aborts a cell and that counters keep their values. The
  specification does not name either case.
