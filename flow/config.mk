export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = ces_chip
export DESIGN_NICKNAME  = ces_chip

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR   := $(abspath $(FLOW_DIR)/..)
KIT_DIR     = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM        = RM_IHPSG13_1P_1024x64_c2_bm_bist

# SYNTHESIS
# The source list is design.json, which sign-off reads as well.
export VERILOG_FILES      ?= $(addprefix $(REPO_DIR)/,$(shell jq -r '.files[]' $(REPO_DIR)/design.json))
# The flow times both modes at once: func.sdc with scan_en and test_mode left
# free, so that hold is repaired on the shift paths too.
export CES_CONSTRAINTS     = $(REPO_DIR)/constraints
export SDC_FILE            = $(CES_CONSTRAINTS)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 9615
export SYNTH_HDL_FRONTEND  = slang
export DEC_WIDTH          ?= 4
export VERILOG_TOP_PARAMS ?= DEC_WIDTH $(DEC_WIDTH)

# Flat: macro and register names keep their instance paths, which is all the
# floorplan and scan scripts need.
export SYNTH_HIERARCHICAL  = 0

# On this kit the stock speed script maps into slower logic than the area
# script, which maps for delay as well, for about 5% more area. ABC leaves
# about one buffer per logic cell; the resizer buffers by placement instead.
export ABC_AREA            = 1
export REMOVE_ABC_BUFFERS  = 1

# Pads are never logic. The platform bars sg13g2_slgcp_1, but ces_clock_gate
# instantiates it for its test enable, so the list is replaced here (override
# stops the platform from appending to it).
override export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# MACROS AND PADS
export ADDITIONAL_LEFS     = $(KIT_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS      = $(KIT_DIR)/gds/$(SRAM).gds

# The kit's SRAM views give max_capacitance in farads (6.4e-14) under a pF
# unit, which stops the resizer (RSZ-0169). The flow reads copies limited to
# 0.064 pF, the top of their load tables. The Makefile writes them.
export SRAM_VIEWS         ?= $(REPO_DIR)/build/flow_views
export ADDITIONAL_LIBS     = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS             = slow fast

# FLOORPLAN
# Route-1 ended at 4.68 mm2 of cells and macros, 56.1% of a 2,895 um core,
# after the trees and repair had added 2.8 points to placement. 52% after
# routing needs 9.0 mm2, so the core is 6261 sites by 795 rows (3005.28 x
# 3005.10 um) on the site and row grid. The die leaves 39 um between core and
# pads for the ring.
export DIE_AREA            = 0 0 3724.32 3724.32
export CORE_AREA           = 359.52 359.10 3364.80 3364.20
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export IO_SEALRING_OFFSET  = 70
export IO_BONDPAD_SIZE     = 70
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# PLACEMENT
# Cells fill about a fifth of the channels on average. Global placement
# spreads them until no bin is fuller than the target density of 0.6. That
# does not keep the circuits beside their macro rows. On release-10's
# placement (release-12 repeats it) circuits 0 and 3 keep 57.7% and 54.9% of
# their cell area in the middle channel, 529 and 513 um from their pin edges,
# and the channels are at 13.8% (north), 53.4% (middle) and 5.5% (south)
# (make placement-report).
export DONT_BUFFER_PORTS   = 1
export PLACE_DENSITY       = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement stops in its own buffering on this design
# (RSZ-2008, "wire step options empty", on a long-wire buffer), so timing is
# repaired after placement instead.
export GPL_TIMING_DRIVEN   = 0
# UNIT_FENCES = 1 fences circuits 0 and 3, with the UTOPIA receive port and
# the tributary port, into the north and south channels for global placement
# (flow/unit_fences.tcl); the stitch hook takes the fences off again. It is
# off: on trial fences-1 the placed repair ended at -5.02 ns against -0.87 ns
# without them (runs/place_fences.rst).
export UNIT_FENCES ?= 0
export UNIT_FENCE_SHARE ?= 0.6
ifeq ($(UNIT_FENCES),1)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/unit_fences.tcl
endif
# With READ_REGISTER_PLACE = 1 the global placement hook first moves each
# SRAM read register beside its macro's A_DOUT pin
# (flow/read_register_place.tcl); it then stitches the scan chains by
# location. The move is on. Trial c1 (with it) and run release-4 (without it,
# the same RTL) compare at global route: 15 against 29 extra iterations to
# clear overflow, setup after repair -1.27 ns on 24 endpoints against
# -1.32 ns on 479, and hold before repair -2.08 ns on 952 endpoints against
# -2.04 ns on 2,133 (runs/link_stage.rst). Release-4 was built without it.
export READ_REGISTER_PLACE ?= 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Setup is repaired on the placed netlist so that placed timing can be judged
# before the clock tree. CI places without it (PLACE_REPAIR_TIMING=0).
export PLACE_REPAIR_TIMING ?= 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree too. Buffers every 200 um
# rather than 100 took the core tree from 20 to 15 levels and UTOPIA
# insertion from 2.9 to 2.4 ns. port_timing.tcl puts the SPI and interrupt
# output registers on a branch of their own and a strong buffer beside each
# clock pad. Timing is repaired in the post-tree hook, with the constraints
# read again after the tree exists.
# flow/wire_rc.tcl scales the wire capacitance of the estimates from the
# placed repair on; the hooks of detailed placement, the tree and global
# route read it. From release-2's placement, a scale of 1.25 took extracted
# setup on the routed chip from -1.50 to -0.82 ns, and slew, capacitance and
# fanout misses from 303, 172 and 56 to 102, 96 and 42 (runs/wire_rc.rst).
export WIRE_CAP_SCALE     ?= 1.25
# Sign-off's corner parasitics are its extraction with the capacitance scaled
# by 1.12 at the slow corner and 0.88 at the fast (the C_UNIT of its SPEF
# files). The estimates and the ECO's extraction take the same factors.
export WIRE_CAP_CORNER_SCALE ?= slow 1.12 fast 0.88
# One clock tree for each channel of the core (flow/clock_channels.tcl), and
# the tree's gated and channel groups balanced after it is built
# (flow/clock_balance.tcl). The reasons and figures are in those files.
export CLOCK_CHANNELS     ?= 1
export CLOCK_BALANCE      ?= 1
# Flip-flops more than this many um from the buffer that drives their clock
# net go behind a buffer beside them after the tree (flow/cts_repair.tcl).
export CLOCK_FAR_SINK     ?= 300
export CTS_CLUSTER_SIZE    = 8
export CTS_BUF_DISTANCE    = 200
export PRE_CTS_TCL         = $(FLOW_DIR)/port_timing.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN   = 0.05

# GLOBAL ROUTE
# The repair at global route stays, although it takes 20 minutes and fixes
# hold that the tree's repair had closed. Without it, long nets keep their
# placed buffering and extracted setup was -5.71 ns, against -1.83 ns.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Global route ends with what overflow is left after the stock 30 rounds,
# for the detailed router to resolve, instead of stopping (GRT-0116).
# Release-5 needed 28 rounds; trials c1a and r5b, and release-6's run with
# 50 rounds, ended with one overflow left on one net beside the first macro
# column's east edge (runs/clock_groups.rst).
export GLOBAL_ROUTE_ARGS   = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# DETAILED ROUTE AND FILL
# Plain fill cells only, since decap cells break Metal1 spacing on this kit.
export FILL_CELLS          = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# The last repair runs on the routed database in the fill step, which reads
# 5_route.odb and writes 6_1_fill.odb. Metal fill is added to the GDS. The
# flow clears other stages' variables by then, so the ECO has its own.
export USE_FILL            = 0
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_FILL_CELLS      = $(FILL_CELLS)
export ECO_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
# Only hold is repaired. On trial eco-4 the slew, setup and hold repairs
# together took the flow's extracted setup from -1.045 to -2.180 ns, on the
# decoder's write data to the link registers of all four circuits, and the
# guard kept the routed database (runs/eco.rst).
export ECO_REPAIRS        ?= hold
# Cell swaps before the repairs (flow/eco_moves.tcl): delay cells on paths
# that miss setup made lighter, drivers over their slew or capacitance limit
# and cells on paths that still miss made stronger (runs/eco.rst, release-8),
# then a repeater on each net still over its limit (eco3-a).
export ECO_MOVES          ?= delay_cells drivers paths repeaters
export ECO_LIGHTER_CELLS  ?= sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
# The path sizing leaves each endpoint this much setup, since the route after
# the swaps moves long paths: release-8's first pass took two link skid
# endpoints from +0.054 to -0.147 ns, and its second pass (eco2-a) one link
# endpoint from +0.05 or more to -0.083 ns (runs/eco.rst). 0.05 ns was too
# little twice.
export ECO_SETUP_MARGIN   ?= 0.25
# Buffers that may stand in for a delay cell that drives a net over its
# slew or capacitance limit, where hold keeps its margin (flow/eco_moves.tcl).
export ECO_DELAY_DRIVERS  ?= sg13g2_buf_2 sg13g2_buf_4
# Repeaters for nets that no swap mended (flow/eco_moves.tcl): the first
# cell for up to four loads, the second for more.
export ECO_REPEATER_CELLS ?= sg13g2_buf_8 sg13g2_buf_16
# A second pass, in a session of its own, swaps cells again on the first
# pass's routed result and routes what it touched: on release-8 the first
# pass's route took two link skid endpoints from +0.054 to -0.147 ns, and
# path sizing on that result read +0.067 ns (runs/eco.rst, swap-5). It adds
# no cell, so it repairs nothing but by swaps.
export ECO_PASSES         ?= 2
export ECO_LATER_MOVES    ?= delay_cells drivers paths repeaters
export ECO_LATER_REPAIRS  ?=

# GDS
# The seal ring is streamed with the database. The Makefile writes it.
export SEAL_GDS           ?= $(REPO_DIR)/build/flow_views/sealring.gds
