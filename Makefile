# pika-ces build and check targets. Results go to build/, which may be a link.
SHELL := /bin/bash
export TMPDIR := /tmp
NUM_CORES ?= 4

.PHONY: test lint unit formal model-test vectors bench model deck-cases

# CHECKS RUN ON EVERY LANDING
test: lint unit formal model-test deck-cases bench

lint:
	scripts/lint.sh

unit:
	scripts/unit_tests.sh

# Sequential equivalence proofs (Yosys and ABC)
formal:
	tests/formal/reasm_current/run.sh

model-test:
	tests/model/run.sh

# The project's own DRC deck (run by sign-off on the GDS) on small layouts:
# those that break TM2.bR must give markers, the others none.
deck-cases:
	python3 scripts/deck_cases.py signoff/decks/topmetal2.drc tests/cases/topmetal2_wide_space.json build/deck_cases

vectors:
	python3 model/gen_vectors.py

# The bench, its coverage, and the mutants drawn against it
bench:
	signoff run signoff/ces_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(NUM_CORES)

# PROTOCOL MODELS (outside CI; needs the Debian package rumur)
MODEL_BUILD := build/model
MODELS := aal1_seq rx_ring

model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	set -e; for m in $(MODELS); do \
	  rumur --threads 4 --pack-state off -o $(MODEL_BUILD)/$$m.c model/murphi/$$m.m; \
	  gcc -O2 -mcx16 -o $(MODEL_BUILD)/$$m $(MODEL_BUILD)/$$m.c -lpthread; \
	  $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log || { tail -60 $(MODEL_BUILD)/$$m.log; exit 1; }; \
	  grep -q "No error found" $(MODEL_BUILD)/$$m.log; \
	  echo "$$m: $$(grep 'rules fired in' $(MODEL_BUILD)/$$m.log | tail -1)"; \
	done

# FLOW
FLOW_CORES  ?= 4
FLOW_MAKE    = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_CORES) TMPDIR=/tmp
FLOW_WORK    = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ces_chip/base
SRAM_NAME    = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_VIEWS   = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,build/flow_views/$(SRAM_NAME)_$(corner).lib)

# SRAM views with the max_capacitance unit corrected (see flow/config.mk)
build/flow_views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

.PHONY: synth floorplan place cts route global-place synth-count check-floorplan check-floorplan-bad early ci-place ci-flow
synth floorplan place cts route: $(SRAM_VIEWS)
	$(FLOW_MAKE) WORK_HOME=$(FLOW_WORK) $@

global-place: $(SRAM_VIEWS)
	$(FLOW_MAKE) WORK_HOME=$(FLOW_WORK) $(FLOW_RESULTS)/3_3_place_gp.odb

# First-synthesis size at each decoder width, side by side
SYNTH_WIDTHS = 4 8 16
synth-count: $(addprefix synth-w,$(SYNTH_WIDTHS))
	for width in $(SYNTH_WIDTHS); do \
	  printf 'DEC_WIDTH %2d: ' $$width; \
	  awk '/ cells$$/ { total = $$1 } /sg13g2_buf_|sg13g2_tie/ { buffers += $$1 } END { print total " cells, " total - buffers " without buffers and ties" }' \
	    build/flow_w$$width/reports/ihp-sg13g2/ces_chip/base/synth_stat.txt; \
	done

synth-w%: $(SRAM_VIEWS)
	$(FLOW_MAKE) WORK_HOME=$(CURDIR)/build/flow_w$* DEC_WIDTH=$* synth

# The placed database that the floorplan check and the early sign-off read
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	openroad -python -no_init -exit scripts/check_floorplan.py $(PLACED_ODB) flow/config.mk

early:
	signoff run signoff/ces_chip.toml --early $(PLACED_ODB) --out build/signoff/early -j $(NUM_CORES)

# CI places to global placement (with the scan chains stitched) and legalizes
# that alone, without the placed repair and the stages after it. The cells
# must stand in rows for the supply grid check to find their rails.
CI_PLACED_ODB = $(FLOW_WORK)/ci_legalized.odb
ci-place: global-place
	LEGALIZE_IN=$(FLOW_RESULTS)/3_3_place_gp.odb LEGALIZE_OUT=$(CI_PLACED_ODB) \
	  openroad -no_init -exit -threads $(FLOW_CORES) scripts/legalize.tcl

# The floorplan check must fail on a macro turned the wrong way
check-floorplan-bad:
	PLACED_ODB=$(PLACED_ODB) FLIPPED_ODB=$(FLOW_WORK)/flipped.odb \
	  openroad -no_init -exit tests/cases/floorplan_flipped_macro.tcl
	if openroad -python -no_init -exit scripts/check_floorplan.py $(FLOW_WORK)/flipped.odb flow/config.mk \
	    > $(FLOW_WORK)/flipped.log 2>&1; then \
	  echo "floorplan check passed a flipped macro"; exit 1; \
	fi
	grep "FAIL  macro orientation" $(FLOW_WORK)/flipped.log

ci-flow: ci-place
	$(MAKE) check-floorplan PLACED_ODB=$(CI_PLACED_ODB)
	$(MAKE) check-floorplan-bad PLACED_ODB=$(CI_PLACED_ODB)
	$(MAKE) early PLACED_ODB=$(CI_PLACED_ODB)

# GDS
# ORFS streams the final database with the seal ring (6_1_merged.gds). The
# kit's metal fill and our own Activ and GatPoly fill then give 6_final.gds.
# ORFS's make decides what to rebuild, so its part always runs.
KIT_KLAYOUT   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS   = $(KIT_KLAYOUT)/tech/scripts
KIT_ENV       = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
DIE_SIZE      = $(word 3,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk))
SEAL_RING     = build/flow_views/sealring.gds
FLOW_MERGED   = $(FLOW_RESULTS)/6_1_merged.gds
FLOW_GDS      = $(FLOW_RESULTS)/6_final.gds

$(SEAL_RING): flow/config.mk
	mkdir -p $(@D)
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$(abspath $@)

.PHONY: gds final
final gds: $(SRAM_VIEWS) $(SEAL_RING)
	$(FLOW_MAKE) WORK_HOME=$(FLOW_WORK) $(FLOW_RESULTS)/6_1_fill.odb
	$(MAKE) eco-gate
	$(MAKE) pad-entries
	$(FLOW_MAKE) WORK_HOME=$(FLOW_WORK) $(FLOW_MERGED)
	$(MAKE) $(FLOW_GDS)

# ECO GATE
# The router's own check has passed nets that the ECO's incremental route
# left open (release-2), so sign-off's routing and parasitics checks judge
# the ECO's database before the GDS is streamed. If it fails them, the
# routed database before the ECO is used instead, and judged the same way.
ECO_GATE = signoff run signoff/ces_chip.toml --only routing,parasitics -D results=$(FLOW_RESULTS) -D stage=6_1_fill -j 8

.PHONY: eco-gate
eco-gate:
	if ! $(ECO_GATE) --out build/signoff/eco_gate; then \
	  echo "eco-gate: the ECO's database fails routing or parasitics, the routed database is used"; \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_1_fill.odb; \
	  $(ECO_GATE) --out build/signoff/eco_gate_routed; \
	fi

# PAD ENTRIES
# A metal-only stage on the gated database: the core supply pads' entries are
# redrawn on TopMetal1 and TopMetal2 (flow/pad_entries.py). Its input is kept
# as 6_1_base.odb, which sign-off's frozen check compares with the result. A
# database that already holds the entries is recognised by its checksum, and
# the entries are then drawn again from 6_1_base.odb.
ENTRIES_BASE = $(FLOW_RESULTS)/6_1_base.odb
ENTRIES_SUM  = $(FLOW_RESULTS)/6_1_fill.entries.sha1
ENTRIES_LOG  = $(FLOW_WORK)/logs/ihp-sg13g2/ces_chip/base/6_1_entries.log

.PHONY: pad-entries
pad-entries:
	set -eo pipefail; \
	if [ -f $(ENTRIES_SUM) ] && sha1sum -c --status $(ENTRIES_SUM); then \
	  echo "pad-entries: 6_1_fill.odb holds the entries, they are drawn again from 6_1_base.odb"; \
	else \
	  cp $(FLOW_RESULTS)/6_1_fill.odb $(ENTRIES_BASE); \
	fi; \
	ENTRIES_IN=$(ENTRIES_BASE) ENTRIES_OUT=$(FLOW_RESULTS)/6_1_fill.odb \
	  openroad -python -no_init -exit flow/pad_entries.py 2>&1 | tee $(ENTRIES_LOG); \
	if grep -q "^FAIL\|Traceback" $(ENTRIES_LOG) || ! grep -q "^entries: written" $(ENTRIES_LOG); then exit 1; fi; \
	sha1sum $(FLOW_RESULTS)/6_1_fill.odb > $(ENTRIES_SUM)

$(FLOW_GDS): $(FLOW_MERGED) flow/chip_fill.py
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd no_activ \
	  -rd output_file=$(FLOW_RESULTS)/6_2_metal_fill.gds $(FLOW_MERGED)
	klayout -b -r flow/chip_fill.py -rd input=$(FLOW_RESULTS)/6_2_metal_fill.gds -rd threads=$(NUM_CORES) \
	  -rd output=$(FLOW_RESULTS)/6_3_chip_fill.gds
	mv $(FLOW_RESULTS)/6_3_chip_fill.gds $@

# SIGN-OFF (outside CI, hours)
# A clean checkout is built to GDS, then judged. Both parts run, and the
# target fails if either does. After a change that moves the recorded
# figures (size, area, wire length, power, slack), RECORD=1 makes the run
# write its figures to runs/signoff.csv in place of comparing them; the
# record check is then N/A, and the file is committed with the run's record.
# SIGNOFF_CORES sets the sign-off run's cores (memory allows one run at a
# time). make release-bars runs sign-off again with --release, into its own
# folder: nothing may then be open.
RECORD ?= 0
SIGNOFF_CORES ?= 8
.PHONY: signoff release-bars
signoff: gds
	status=0; \
	signoff run signoff/ces_chip.toml --out build/signoff/full -j $(SIGNOFF_CORES) $(if $(filter 1,$(RECORD)),--record) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

release-bars:
	signoff run signoff/ces_chip.toml --release --out build/signoff/release -j $(SIGNOFF_CORES)

# Own checks, kept in their own files
-include $(wildcard mk/*.mk)
