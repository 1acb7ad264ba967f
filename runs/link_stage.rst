Register stages and read registers (trials base and c1)
=======================================================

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
registers in two rows beside the BIST buffers and antenna diodes. The overflow iterations and the slower tree were read
at first as the cost of that crowding, and the move was switched off for release-4 (5aec030). Release-4 then refuted
that reading (below).

Release-4, without the move
---------------------------

Release-4 is ``make gds FLOW_CORES=8`` in a fresh clone beside the main checkout: synthesis and floorplan of 4c3e247, global
placement on of 5aec030 (the same RTL as c1, the move off, rebuffer chains removed). It was meant as release 1.0 and
was stopped in the hold repair of global route, because the rest of the flow and sign-off could no longer end within
the session. Figures at the slow corner for setup, the fast corner for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - c1 (move on)
     - release-4 (move off)
   * - Placed repair, worst / TNS (ns)
     - -0.92 / -10.31
     - -1.24 / -13.79 (``u_reasm.slot_word[14]``, then the circuit 3 counter at -0.43)
   * - Tree and repair, setup / hold (ns)
     - -1.41 / +0.04 (no chain removal yet)
     - -0.91 / -0.51 (hold repair stopped with RSZ-0064 on ``u_utp_tx.g_slot[0].data_q[3]`` before the 66 chain
       cells were removed)
   * - Global route: extra iterations to clear overflow
     - 15
     - 29 (``Total 5805825 1108245 19.09% 0 / 0 / 0`` at the end)
   * - Global route: setup at the start of repair
     - -3.06 ns, 407 endpoints (circuit 0's playout)
     - -4.27 ns, 1,042 endpoints (circuit 0's receive memory read data)
   * - Global route: setup after repair
     - -1.265 ns, 24 endpoints, end-point TNS -13.9 ns
     - -1.318 ns, 479 endpoints, end-point TNS -246.6 ns
   * - Global route: hold before its repair
     - -2.076 ns, 952 endpoints
     - -2.035 ns, 2,133 endpoints, TNS -1,116.7 ns (``gen_circuit[1].u_rx_mem_b`` ``A_DIN[45]``)
   * - Hold repair at global route
     - about 40 endpoints in 20 minutes, stopped
     - -1.047 ns, TNS -596.3 ns after 14 minutes (iteration 540), stopped

So the move did not cause the overflow iterations or the hold at global route: without it both were worse, and setup
was worse on twenty times the endpoints.

Cause of the hold at global route
---------------------------------

A timing session of our own on release-4's tree database (``4_cts.odb``) read hold with placement estimates, ran the
global router with the flow's 0.3 adjustment, and read it again with global-route parasitics. Worst hold at the fast
corner went from -0.51 to -1.47 ns. On the worst core-clock paths, single leaf buffers of the register tree took
``2.056 3.668 ^ clkbuf_leaf_1640_core_clk_trunk_regs/X`` and ``1.909 3.652 ^ clkbuf_leaf_840_core_clk_trunk_regs/X``
(delay, then arrival, in ns), where the other stages of the same trees took 0.05 to 0.6 ns. A scan path between two
neighbouring link registers of circuit 3 (``skid_data[48]`` to ``skid_data[46]``) missed by 1.282 ns for that reason
alone. A stage's delay in these reports includes the wire to its input. The two leaf nets themselves are small (5 and 6 pins
within boxes of 13 x 26 um and 18 x 35 um, at (1840, 809) and (1930, 2918) um, beside the pin edges of circuit 3's and
circuit 0's macro rows); the wires that feed them are not. A third session ran the global router with the flow's
route-time adjustments (``flow/route_layers.tcl``) on the same database and summed each clock net's route guides:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Pins
     - Half-perimeter (um)
     - Guides, summed (um)
   * - ``clknet_8_42_0_core_clk_trunk_regs`` (feeds ``clkbuf_leaf_1640``)
     - 9
     - 995
     - 2,729
   * - ``clknet_8_193_0_core_clk_trunk_regs`` (feeds ``clkbuf_leaf_1545``)
     - 9
     - 984
     - 4,277
   * - ``clknet_8_247_0_core_clk_trunk_regs`` (feeds ``clkbuf_leaf_840``)
     - 8
     - 1,029
     - 4,262
   * - ``clknet_leaf_5_core_clk_trunk`` (the memory clock tree)
     - 5
     - 1,561
     - 5,249

The guide sum is an upper bound of a route's length, since each via guide counts one cell of the routing grid; only
one clock net of 3,088 had guides over five times its half-perimeter plus 200 um. The long stage delays therefore come
from the tree's last branch level: nets of about 1 mm from the level-8 buffers to the leaf buffers, whose guides run two
to four times their half-perimeter. Where those routes run was not drawn. runs/clock_slew.rst found branches of the
same kind (up to 2.1 mm) behind the clock slew misses.

A second session on the same tree database routed the clock nets on Metal4 and Metal5 only (``set_routing_layers
-clock Metal4-Metal5``), the signal nets as before. ``clkbuf_leaf_1640`` then took 1.106 ns, and the scan path above
-0.206 ns against -1.282 ns; but worst hold stayed at -1.52 ns (``tns min -266.25``), now on neighbouring link
registers of circuit 3 behind other leaves of about 1 ns. So the layers shorten the delays but do not remove them.

Release-3, whose RTL had links only on circuits 0 and 3, ended the repair
of global route with hold at -0.033 ns after 20 hold buffers; its hold before that repair was not recorded. The links of
circuits 1 and 2 add about 920 registers and their wiring to the middle channel, where most of the logic lies; where the
overflow lay was not read from the congestion report.

Next steps, none of them run: a tree with short branches (a buffer distance under 200 um, or a smaller clustering
diameter), which runs/clock_slew.rst had already named; the clock nets routed ahead of the signal nets; lighter links
for circuits 1 and 2 (their memory ports lie beside the decoder, so only the ready needs a register,
not the 64-bit write data); keep the read-register move on, as HEAD now does.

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
- Flow: the read-register move was switched off for release-4 on the crowding reading above, which release-4 refuted;
  it is on again from the commit after release-4 (``READ_REGISTER_PLACE = 1``). A move that spreads the registers over
  more rows, away from the pin edge, was not tried.
