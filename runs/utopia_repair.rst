Trial utopia-1: the mended UTOPIA port RTL through the flow
===========================================================

The RTL that mends the three UTOPIA port faults (the header taken whole at the grant, UTP_RESET held until reassembly
is between cells, the PHY addresses kept through UTP_RESET) adds 66 flip-flops and 75 cells without buffers and ties
at first synthesis (132,179 cells, 6,169,608 um2 against 131,848 and 6,159,597 um2). We ran it through the flow as a
trial, to judge it at placement and global route before a release. The clone held 3204fa6 (the RTL) and, from the
ECO on, the trunk route of 1c6e8c6. Every stage ran at four threads, and the ECO at three, beside release-13 at twelve
threads, so neither the times nor the databases repeat a release.

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial utopia-1
     - Release-13 (release 1.1's RTL)
   * - Placed repair, ideal clocks
     - -0.97 ns, TNS -6.46 ns
     - -1.05 ns, TNS -3.35 ns
   * - Tree and repair
     - setup -0.32 ns, hold +0.04 ns, TNS -1.44 ns
     - -0.19 ns, +0.02 ns, TNS -0.33 ns
   * - Global route and repair
     - 34 min; 384 setup and 139 hold endpoints found, 90 hold buffers; setup +0.003 ns, hold +0.050 ns; no overflow
       (19.08% of the resources)
     - 73 min; 223 setup and 1,376 hold endpoints, 1 hold buffer (``RSZ-0064``); setup +0.004 ns, hold +0.007 ns
   * - Detailed route
     - 93 min at four threads; 31,795 violations in the first pass, 0 at the end
     - 73 min at twelve; 31,692, then 0
   * - ECO, before its repairs (its own extraction)
     - setup +0.091 ns, hold -0.228 ns; 262 slew, 132 capacitance and 62 fanout misses
     - setup -1.215 ns, hold -0.640 ns; 232, 117 and 54

The mended RTL places, routes and meets setup and hold at global route as release 1.1's RTL did, and it enters the ECO
with setup met. At the ECO seven nets carried the ``clock_trunk`` rule, against eight on release 1.1's placement. Read
later from both routed databases: on release 1.1's, the global route's repair had put a repeater between the UTOPIA
pad's buffer and ``clkbuf_0_utp_clk_trunk``, and on this one it put none, so the UTOPIA trunk is one net shorter.
Release-14 repeated this trial's routed database (the same file) and took it through the ECO, the GDS and sign-off
(runs/release.rst).

The ECO's first pass (new ECO, three threads) ran its repairs and its route::

    eco: after the cell swaps: worst setup 0.176 ns, setup TNS 0.000 ns, worst hold -0.125 ns, 76 slew, 32 capacitance and 62 fanout misses
    eco: 113 cells added by the repairs (hold)
    eco: 1048 nets touched by the repair, 907 routed nets to route again
    eco: 7 trunk nets routed again under their rule

Its detailed route ended with 0 violations. The first antenna round found 39 antenna violations and routed again to 0
violations, and the second found 3. The run was stopped at 18:27, during the second round's route, because the time for
this build had run out. The ECO therefore wrote no database, and its trunk check, its extraction after the route, its
guard, the second pass, the GDS and sign-off did not run on this trial.
