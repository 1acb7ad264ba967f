Surviving mutants
=================

Sign-off's mutants check on release-11 (``signoff run signoff/ces_chip.toml --out build/signoff/full -j 8 --record``,
its ``mutants/mutants.csv``) caught 28 of 30 mutants of the main draw and 19 of 20 of the control draw, against the
bars of 26 and 14. It named three survivors. The bench that the check runs is the top-level bench (``tb/``); the unit
tests below are the project's own (``make unit``, part of ``make test``), and the check does not run them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change (sign-off's words)
     - Answer
   * - 101 (control draw)
     - ``rtl/spi_counter.sv`` line 23: bit 0 of the constant inverted in ``count_next = 16'hFFFF;``, in
       ``u_core.u_regs.g_utp_count[0]`` (UTP_PARITY)
     - A unit test. The top-level bench cannot reach it: the parity counter counts whole cells, and 65,536 of them
       take about 53 ms of UTOPIA bus time, against a bench of under 40 s in all at about 1 ms of simulated time a
       second. The spi_regs unit test now drives the parity event for 65,540 cycles and expects UTP_PARITY at 0xFFFF,
       then a cleared pair.
   * - 26 (main draw)
     - ``rtl/ces_reset_sync.sv`` line 12: ``u_core.u_core_utp_reset.stage1_q`` is never reset
     - A unit test. With the first stage never reset, a reset after the first one is released on the first clock edge
       instead of the second; the chip's ports show no difference that the bench can time. The new reset_sync unit
       test checks the release on the second edge after the power-up reset, after a later reset held for three
       cycles, and after a pulse shorter than a clock period, and the scan bypass.
   * - 17 (main draw)
     - ``rtl/reasm_engine.sv`` line 297: the condition of ``if (cell_valid)`` in state IDLE stuck at 1, in the logic
       of ``u_core.u_reasm.current``
     - A proof of equivalence (``make formal``, part of ``make test``): no test can catch it. With the mutant,
       ``current`` follows ``cell_circuit`` in every IDLE cycle instead of only the one with ``cell_valid``. Every
       read of ``current`` (``current_active``, ``current_header``, ``current_a_ready``, ``current_b_ready``, the
       per-circuit state reads in HEADER_HIGH, ``base_row`` and ``open_ok``) is in a state other than IDLE or gated by
       one, and the only way out of IDLE loads ``current`` with ``cell_circuit`` in both designs. An earlier attempt
       with Yosys's ``sat -tempinduct`` proved the base case to 12 cycles and did not close the induction.
       ``tests/formal/reasm_current/run.sh`` writes the mutant from ``rtl/reasm_engine.sv`` with ``sed`` (a load of
       ``current`` ahead of ``if (cell_valid)`` in IDLE), builds a miter of the engine and the mutant in Yosys with
       every engine input free, reset included, and gives it to ABC's ``dprove``, which answers ``Networks are
       equivalent`` (``Status = 1``) in about 2 s. Undefined constants are set to 0 in both designs alike, and the
       proof starts from the all-zero register state, from which the reset state is one cycle away. Two controls run
       with it: an unchanged copy must prove equivalent, and a copy that loads ``current`` at the start of
       HEADER_HIGH must be told apart (ABC finds the difference in frame 3). The proof covers the mutant as written
       here from sign-off's description of it; sign-off's own mutated source was not read.

Each new check was seen to fail on a bad input (RTL copies edited with ``sed``, run through the unit test's
``RTL_DIR``, and for the proof a mutant that is not equivalent):

- spi_regs with ``count_next = 16'hFFFE;``: ``ERROR UTP_PARITY saturated: address 0x07 read 0x0000fffe, expected
  0x0000ffff`` (and the existing CELLS_LOST(3) saturation check, since the edit changes every counter); ``FAIL spi_regs:
  2 errors``.
- reset_sync with the first stage's reset removed (mutant 26): ``ERROR later release: after the first edge: rst_out_n
  is 1, expected 0``, the same for the short pulse; ``FAIL reset_sync: 2 errors``.
- reset_sync with the second stage's reset removed: four errors, the first ``ERROR later reset asserted between edges:
  rst_out_n is 1, expected 0``.
- reset_sync with the second stage loading 1 instead of the first stage: three errors, the first ``ERROR first release:
  after the first edge: rst_out_n is 1, expected 0``.
- reasm_current with the mutant's edit replaced by the HEADER_HIGH load (``MUTANT_EDIT``, a mutant that is not
  equivalent): ``ERROR mutant: different, expected equivalent``; ``FAIL reasm_current: 1 errors``. With an edit that
  does not apply: ``FAIL reasm_current: the edit for mutant did not apply``.

Sign-off's mutants check still counts 101, 26 and 17 as survivors, since it runs only the top-level bench; the unit tests
and the proof are the project's answer to them.
