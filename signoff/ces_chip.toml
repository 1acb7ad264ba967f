include = "signoff/ces_chip.limits.toml"
design = "design.json"
patience = 3                   # flat chip of 125,000 cells on a 3.6 mm die

# BUILD
# The checks read the flow's results. Another build, or the placed database,
# is named on the command line (-D results=... or -D stage=3_place).
[vars]
results = "build/flow/results/ihp-sg13g2/ces_chip/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# CORNERS
# Pad cells' Liberty at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MEMORIES
# The kit's SRAM views give max_capacitance in farads under a pF unit. Timing
# reads the copies that make writes into build/flow_views, limited to 0.064 pF.
# The kit has no -40 C view of the macro, so the fast corner takes the -55 C one.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "build/flow_views/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/flow_views/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/flow_views/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_en and test_mode are 0 in functional operation"

# CLOCK DOMAIN CROSSINGS
# In shift the scan enable cuts every functional path, and rst_n is held high
# by case analysis. The test_mode bypass of the reset synchronizers then
# carries a constant, so shift has no crossing to list.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.utp_reset_held_q", "u_core.u_regs.trib_reset"]
reason = "chip reset pad, the UTOPIA software reset (held back in core_clk until reassembly is between cells) and the tributary software reset, each released by a reset synchronizer in its domain"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
to = ["u_core.u_spi_sync.stage1_q"]
reason = "SPI pins oversampled by core_clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_utp_rx.full_toggle_q", "u_core.u_utp_rx.return_toggle_q", "u_core.u_utp_tx.full_toggle_q",
        "u_core.u_utp_tx.return_toggle_q", "u_core.u_utp_tx.parity_toggle_q", "u_core.u_utp_tx.runt_toggle_q",
        "u_core.u_utp_tx.refused_toggle_q"]
reason = "cell slot full and return flags and UTOPIA error events, each a toggle into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.phy_base", "u_core.g_circuit_reset[*].u_reset.stage2_q", "u_core.rx_hold_q"]
reason = "PHY base and circuit active flags into utp_clk and trib_clk, with the base taken once two synchronized samples agree"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_trib.g_add[*].u_fifo.wr_gray_q", "u_core.u_trib.g_add[*].u_fifo.rd_gray_q",
        "u_core.u_trib.g_drop[*].u_fifo.wr_gray_q", "u_core.u_trib.g_drop[*].u_fifo.rd_gray_q",
        "u_core.u_trib.overflow_toggle_q"]
reason = "tributary FIFO Gray pointers and add overflow toggles into two-stage synchronizers"

# Synthesis merges rate_select_q[1] into frame_q[3], which holds the same bit.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_trib.rate_busy_q", "u_core.u_trib.rate_select_q*", "u_core.u_trib.frame_q[3]"]
to = ["u_core.u_trib.u_rate_sync.stage1_q"]
reason = "rate word busy flag and Gray-coded circuit select into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_utp_rx.g_slot[*].data_q", "u_core.u_utp_rx.return_aborted_q"]
reason = "receive cell slots held while full and read once the synchronized full or return flag shows"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_utp_tx.g_slot[*].data_q", "u_core.u_utp_tx.slot_circuit_q"]
reason = "transmit cell slots and their circuit held while full and read once the synchronized full flag shows"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_trib.g_add[*].u_fifo.storage_q", "u_core.u_trib.g_drop[*].u_fifo.storage_q"]
reason = "tributary FIFO words read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_trib.rate_hold_q"]
reason = "rate word held in core_clk and refreshed only while the synchronized busy flag is low, so the drop lane reads a stable word"

# PADS
[[timing.macro_pin]]
name = ["g_utp_rx_data[*].u_pad/pad", "u_pad_utp_rx_soc/pad", "u_pad_utp_rx_prty/pad", "u_pad_utp_rx_clav/pad",
        "u_pad_utp_tx_clav/pad", "g_trib_drop_data[*].u_pad/pad", "u_pad_trib_drop_valid/pad", "u_pad_spi_miso/pad",
        "u_pad_irq_n/pad"]
reason = "board loads of 3 to 10 pF lie above the output pads' Liberty limits and inside their delay tables"

# The west branch clocks these registers well ahead of the main tree's mean in
# both modes, which is why the key holds no mode list.
[[timing.offset]]
name = ["u_core.u_regs.spi_miso*", "u_core.u_regs.irq_n*"]
reason = "spi_miso and irq_n port registers on the short west branch of core_clk, for their output budget at the pin"

# METAL-ONLY STAGE
# The pad entries are drawn on the gated ECO database, which make keeps as
# 6_1_base.odb. Against it, nothing below TopMetal1 may change.
[frozen]
start = "$results/6_1_base.odb"
keep = ["netlist", "placement", "base_layers", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]
reason = "the core supply pad entries are a metal-only revision on TopVia2, TopMetal1 and TopMetal2"

# POWER
# The window is the decode burst of the four circuits' second matrices. Each
# net is fed at its five supply pads, where the pad's entry lands on the pad's
# own pin. scripts/supply_sources.py reads the points from the final database.
[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
# The simulated power counts each memory at well under 1 mW. Every memory is
# budgeted at its power writing every cycle at the typical corner instead, the
# load that the current budget of the plan takes.
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 12.0
sources.VDD = [["TopMetal2", 1912.0, 3438.5], ["TopMetal2", 3438.5, 1350.8], ["TopMetal2", 1666.0, 285.5],
               ["TopMetal2", 285.5, 954.1], ["TopMetal2", 285.5, 2554.1]]
sources.VSS = [["TopMetal1", 2029.5, 3420.0], ["TopMetal2", 3420.0, 1429.1], ["TopMetal1", 1929.5, 304.0],
               ["TopMetal2", 304.0, 1179.1], ["TopMetal2", 304.0, 2779.1]]

# DRC
# The kit's extra (maximum) rule set is left out, as a release of over 10,000
# cells leaves it out. Its front-end part, which reads the memories flat, ran
# for over 100 minutes on one thread without an end on this chip, so a run that
# holds it has no DRC figure. The README lists this under what is not run.
#
# Sign-off's run of the kit's deck does not report its recommended TopMetal2
# rule TM2.bR (space beside a line wider than 5 um), so the project's
# own deck checks it on the same GDS (items own/topmetal2/TM2.bR). make
# deck-cases runs that deck on small layouts, the failing ones among them.
[decks]
extra_rules = false
own = ["signoff/decks/topmetal2.drc"]

# GENERATED PAGES
# make pin-list writes doc/pins.rst from the routed database, and make signoff
# builds the page afresh in build/pin_list for the comparison.
[[rebuilt]]
committed = "doc/pins.rst"
built = "build/pin_list/pins.rst"
