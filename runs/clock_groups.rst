Clock trees by channel, and the tree's groups balanced (trials t1, c1a; release-5)
==================================================================================

runs/link_stage.rst traced the hold misses at global route to the register tree's last branch nets, about 1 mm long,
whose global-route guides ran 2.7 to 4.3 times their half-perimeter. This record finds where those nets run, measures
the clock arrival of each group of registers, and gives the two flow steps that followed (``flow/clock_channels.tcl``,
``flow/clock_balance.tcl``).

Where the long branch nets run
------------------------------

A session of our own on trial c1's tree database listed every clock net's pins. The longest core-clock branch nets
all run from a level-8 buffer in the middle channel to leaf buffers in the north or south channel, across one double
row of macros (the rows lie at y 843 to 1527 um and 2189 to 2873 um). For example:

======================================  ==============  =============================  =========
Net                                     Driver at (um)  Leaves at y (um)                HPWL (um)
======================================  ==============  =============================  =========
``clknet_8_86_0_core_clk_trunk_regs``   (708, 2138)     2913 to 3014 (6 leaf buffers)  1264
``clknet_8_118_0_core_clk_trunk_regs``  (2022, 2175)    2890 to 2928                   1229
``clknet_8_5_0_core_clk_trunk_regs``    (715, 1540)     618 to 773                     1093
``clknet_8_34_0_core_clk_trunk_regs``   (1715, 1540)    761 to 814                     1008
======================================  ==============  =============================  =========

Over a macro only Metal5 is free, and it runs east-west, so a north-south wire crosses a macro row only in the 60 um
gaps between macro columns or in the margins. That is where the global router's detours come from.

Clock arrival by group
----------------------

Clock arrival at each register's clock pin, from the timer with placement parasitics at the slow corner, grouped by the
clock gate or channel feed above the register (sessions of our own; the trees as built, before timing repair):

=======================================  ===============  ============================  ===========================
Group                                    Registers        c1, one tree: mean (range)    t1, a tree per channel
=======================================  ===============  ============================  ===========================
ungated (c1), middle channel feed (t1)   8,989 / 8,124    3.913 (3.622 to 4.580)        4.093 (3.935 to 4.442)
north channel feed (t1)                  418              --                            3.410
south channel feed (t1)                  447              --                            3.604
UTOPIA receive slot gates, 4 groups      416 each         4.645 to 4.734                4.450 to 4.536
memory read gates, 12 groups             64 each          3.175 to 4.038                3.474 to 3.755
=======================================  ===============  ============================  ===========================

So besides the long branches, the tree builder leaves its groups unbalanced: it hangs a clock gate (and, in t1, a channel
feed) on its parent tree like a register, without allowing for the tree below it (``[INFO CTS-0036]  inserted 0 delay
buffers`` in its own latency balancing; ``-balance_levels`` is obsolete in this OpenROAD, ``[WARNING CTS-0132]``). The
1,664 slot registers are clocked 0.73 to 0.82 ns after the ungated ones on c1. The reassembly's slot word paths, the
worst at placement on release-4 (-1.24 ns), start at those registers.

Trial t1 is c1's placed database with ``flow/clock_channels.tcl`` run ahead of the tree builder in a session of our own:
the north channel got 428 clock loads, the middle 8,136 and the south 453, and the tree builder built one tree below
each feed (8 levels in the middle, 4 in the outer channels). No branch net crosses a macro row in it; only the feeds do.

Balancing
---------

``flow/clock_balance.tcl`` moves each feed's and each gate's clock input to the ungated tree net whose output arrival,
plus 0.25 ps/um for the wire, brings its group's mean arrival nearest to the largest group's, with no net past 8 loads.
It measures again after each round.

- First version (7 groups kept, the rest moved in the same rounds), on t1's tree: the north and south groups came within
  0.06 ns of the middle channel, but the slot groups moved with the north feed they hung on. In trial c1a (below) and in
  release-5's first tree step, three rounds left groups up to 0.45 ns off; release-5's south channel ended 0.52 ns early
  (``clock balance result: core_clk_trunk_south_buffer, 481 registers, arrival min 3.825 mean 3.917 max 4.023 ns``
  against 4.433 ns in the middle). That tree step was stopped and run again with the second version.
- Second version (feeds first, up to four rounds, then gates), on t1's tree: every group within -0.04 to +0.10 ns of the
  middle channel's mean (4.185 ns), except the four slot groups at +0.17, +0.21, +0.25 and +0.43 ns: the nearest nets on
  either side of their target were predicted at +0.26 and -0.30 ns, and a move must close half the error.

The middle channel's own spread (3.935 to 4.607 ns) is the tree builder's and was not worked on.
