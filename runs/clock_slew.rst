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
