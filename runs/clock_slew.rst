Clock pin slew (trial at the clock tree)
=======================================

Sign-off holds the clock pins of the registers to 150 ps of slew at the typical corner. On route-1 (run full-1) 120
register clock pins were over it, the worst at 956 ps (``u_core.gen_circuit[3].u_playout.entry_data[118]``). A typical-corner
timing session of our own on full-1's database and parasitics listed the drivers of those pins. They are buffers of the tree
builder (``sg13g2_buf_16``) that drive four to seven loads over long wires: branch nets of the core tree
(``clkbuf_8_*_core_clk_trunk_regs``), the leaf nets of the trunk tree (``clkbuf_leaf_*_core_clk_trunk``), the UTOPIA
register leaves (``clkbuf_5_*__f_utp_clk_trunk_regs``) and the read clock of circuit 0's receive memory B. On the clock-tree
database of release-1 the longest of these nets spans 2,129 um (half perimeter), and 15 span more than 1,000 um, although
the tree builder is run with ``-repair_clock_nets`` and a buffer distance of 200 um.

The trial adds ``repair_clock_nets -max_wire_length`` after the tree and before the repair in ``flow/cts_repair.tcl``, on
release-1's placement (build folders ``build/flow_dev8`` and ``build/flow_dev8c``). Figures are at the slow corner with
wires estimated from placement, after the repair that follows the tree. They are estimates: on route-1 the routed clock
pins were much slower than the estimate at the tree had said.

.. list-table::
   :header-rows: 1

   * - Longest clock wire
     - Clock pins over 150 ps (worst)
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Register clock arrival, core / UTOPIA (ns)
     - Buffers added
   * - not limited (release-1)
     - 31 (751 ps)
     - -0.48 / -0.95
     - +0.01
     - 0.59 to 4.13 / 1.74 to 3.36
     - 0
   * - 600 um
     - 12 (384 ps)
     - -0.34 / -0.81
     - -0.16
     - 0.59 to 4.20 / 1.71 to 3.12
     - 56
   * - 400 um
     - 3 (285 ps)
     - -0.75 / -4.44
     - -0.14
     - 0.59 to 4.32 / 1.83 to 3.24
     - 121
   * - 300 um
     - 0 (128 ps)
     - -0.92 / -2.00
     - -0.10
     - 0.59 to 4.99 / 2.15 to 3.53
     - 186

The buffers go onto some branches of a balanced tree and not others, so the spread of arrivals grows with them, and at
300 um the UTOPIA estimate reaches the 3.5 ns insertion limit. None of these trees was routed, so the change is not in the
flow yet. A tree built with shorter branches from the start (a smaller clustering diameter, or a buffer distance between
100 and 200 um) keeps its balance and is the next thing to try.

Clock pins at global route (trials grt-clock, release-10's tree)
================================================================

Sign-off read 3 register clock pins over 150 ps at the typical corner on release-8b (worst 460 ps, circuit 3's bank 0
link skid register ``skid_data[38]``). Its database was lost, so the cause was looked for on release-10's tree database
(a055947, release-5's placement): a session of its own (``make run`` of ORFS, 3 threads) routes that database globally
with the flow's layer settings and ``GLOBAL_ROUTE_ARGS``, estimates parasitics from the global routes, and lists the
register clock pins by slew at the slow corner. It does not repair. The tree step itself (placement parasitics, typical
corner) saw 6 pins over 150 ps, worst 493 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Register clock pins over 150 / 200 / 300 ps (slow, global route)
     - Worst
   * - grt-clock base
     - release-10's (a055947)
     - 22 / 9 / 4
     - 1,586 ps, circuit 0's bank 0 link ``skid_data[33]``: leaf net of 521 um half-perimeter, 3,053 um of guides
   * - grt-clock m45
     - the same, clock nets on Metal4 and Metal5 only (``set_routing_layers -clock``)
     - 24 / 10 / 4
     - 1,402 ps, circuit 3's bank 0 link ``skid_data[38]``: 432 um, 2,642 um of guides
   * - grt-clock gap
     - registers moved out of the macro gaps (``flow/port_timing.tcl``)
     - 17 / 5 / 3
     - 385 ps, ``u_trib.add_data_q[6]``: a trib leaf of 1,072 um
   * - grt-clock far
     - the gap move, and flip-flops over 300 um from their tree buffer behind a buffer beside them
       (``flow/cts_repair.tcl``, ``CLOCK_FAR_SINK``)
     - 10 / 0 / 0
     - under 200 ps

The four worst leaves of the base tree each end at link skid registers that the placer had left in the 60 um gaps
between the macro columns (seven registers in all, at x 1,306, 2,128 to 2,150 um, beside the SRAM rows). The gaps carry
the traffic between the channels, and those leaves' guides ran 2.5 to 6 times their half-perimeter. Keeping clock nets on
Metal4 and Metal5 did not help (the worst moved to another gap leaf). Moving the seven registers to the nearer mouth of
their gap before the tree cleared the gap leaves; the long leaves left (trib 1,072 and 866 um, circuit 0's
``mem_octet_q[2]`` 731 um) then needed the far-register buffers: 11 registers behind 10 buffers. At the tree, with
placement parasitics: no register clock pin over 150 ps at the typical corner (6 before), setup ``worst slack max
-0.19`` and hold ``worst slack min 0.02`` (release-10: -0.21 and 0.02), and the UTOPIA port registers at most 0.611 ns
from the clock's mean (0.609 ns before; limit 0.909 ns). The global-route figures are estimates before any repair; the
routed clock pins read worse than the estimates on every earlier run, so only a routed run and sign-off can close the
item. The last trial's listing of single pins stopped on a net lookup after the counts were written.
