Register stages and read registers (trials base and c1)
======================================================

Release-3's worst setup path (-1.41 ns at the slow corner) ran from the reassembly's bank valid flag through the
arbitration of circuit 1's or 2's memory port (``p2_ready``) into the decoder's bank request register
(``u_decoder.gen_bank[0].u_request.down_data``). Circuits 1 and 2 answered the decoder's ready within the cycle, while
circuits 0 and 3 passed a link register. The next group of endpoints was the read registers of the outer circuits'
receive memories. Two trials, each built from synthesis to the stage named with 8 threads, decided what release 1.0
carries.

- Trial base: the flow of 51b2159 (release-3's design), rebuilt to the placed repair, as a reference on this machine
  (``build/flow_base``).
- Trial c1: 0870db0, whose RTL passes every circuit's decoder requests and responses through a link
  (``mem_link``), with the read-register move of ``flow/read_register_place.tcl`` switched on, built to global route
  (``build/flow_c1``).

Placed timing
-------------

Ideal clocks, estimated wires, slow corner, after the placed repair (the tool's last lines of
``3_5_place_dp.log``, and a report of our own on ``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - c1
   * - Worst setup, all groups (ns)
     - -0.87
     - -0.92 (``utp_clk``: ``utp_tx_data[3]`` into the transmit Clav register, with ideal clocks)
   * - Setup TNS (ns)
     - -3.05
     - -10.31
   * - Worst core-clock endpoint (ns)
     - -0.87, ``u_reasm.slot_word[14]``
     - -0.64, the same register
   * - Read registers among the worst 60 core-clock endpoints
     - 14 (worst ``gen_circuit[0].u_rx_mem_b.rdata[62]`` at -0.28: 7.73 ns macro clock-to-output, then four
       buffers over 1.5 ns of wire)
     - none
   * - Decoder request register ``down_data[0]``
     - +0.01
     - not among the worst 60

In c1 the hook reported ``[INFO FLW-0942] 768 SRAM read registers and 12 read clock gates moved beside their macros``,
and the tree step needed no split buffers on the read clocks (8 on release-3).

The c1 core-clock endpoints at -0.36 to -0.40 ns were the 16 bits of circuit 3's ``add_dropped`` counter in the
register file (``u_regs.g_circuit[3].g_count[14]``). Its event starts at circuit 3's reset synchronizer, crosses the
tributary port's logic and the die (2.2 ns of buffers), and ends in the counter's 16-bit ripple increment (3.3 ns).

Clock tree
----------

After the tree and its repair (``4_1_cts.log``): ``worst slack max -1.41``, ``worst slack min 0.04``, ``tns max
-15.08``. The -1.41 ns endpoint was bit 1 of the same counter, behind a series of 36 ``rebuffer*`` cells
(``sg13g2_buf_1``, each driving only the next, 3.9 ns in all). The other bits stood at -0.52 to -0.61 ns.

``flow/rebuffer_chains.tcl`` removes any series of four or more such cells. Run on c1's tree database in a session of
its own, it reported ``[INFO FLW-0954] rebuffer chains: 4 chains of 4 or more, 53 cells removed.``, and the estimate
moved from -1.41 to -0.94 ns worst setup (TNS -15.08 to -13.61 ns), with hold unchanged at +0.04 ns. The worst
endpoints were then the UTOPIA outputs (``utp_rx_clav`` -0.94 ns, an estimate that release-3 also showed at the tree
and met after routing) and the counter at -0.56 ns.

Global route
------------

c1's global route needed ``[INFO GRT-0101] Running extra iterations to remove overflow.`` and 15 of them before it
ended with no overflow (19.15% of the resources). The repair then reached:

- setup -1.265 ns (``utp_tx_clav``, global-route wires), 24 violating endpoints, end-point TNS -13.9 ns, against
  release-3's -1.75 ns at the same stage;
- hold at the start of its repair ``-2.076 | -236.771 | u_core.u_trib.add_data_q[1]$_DFF_PN0_/D`` over 952
  endpoints, against +0.04 ns after the tree. At the tree the same tributary input register had +0.080 ns at the fast
  corner with 1.34 ns of clock insertion, so the tree's wires grew by about 2 ns in the global route. The hold repair
  mended about 40 endpoints in 20 minutes (worst -1.32 ns), and the run was stopped.

The tributary port lies in the south channel along circuit 3's macro pin edge, where the move had put 192 read
registers in two rows beside the BIST buffers and antenna diodes. The overflow iterations and the slower tree are read
as the cost of that crowding; no run separated the two causes.

Decisions
---------

- RTL (0870db0): the link on every circuit stays; it removes release-3's worst path, and the bench, coverage and
  mutants pass on it.
- RTL, not in release 1.0: a register on each counter event ahead of its counter in the register file (the c1 counter
  paths are the reason; a counter then moves one cycle after its event, as its interrupt does). It was written and
  passed the bench (16 of 16), coverage and mutants (the three survivors of earlier runs) in the working tree, but
  release 1.0 had already been synthesized without it, so it was not committed. It is the next step for the counter
  paths.
- Flow: rebuffer chains are removed after the placed and tree repairs.
- Flow: the read-register move stays in the flow, switched off (``READ_REGISTER_PLACE = 0``). A move that spreads the
  registers over more rows, away from the pin edge, was not tried.
