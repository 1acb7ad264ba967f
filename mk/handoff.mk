# HAND-OFF VIEWS
HANDOFF_DIR     ?= build/handoff
HANDOFF_LOGS    ?= $(HANDOFF_DIR)_logs
HANDOFF_ODB     ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS     ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PIN_LIST_DIR    ?= build/pin_list

# The flow's extraction rules are nominal, and they are the only set that
# the flow and its estimates are correlated with. The kit's Magic-derived
# min, nom and max sets in libs.tech/librelane/openrcx read several times the
# wire capacitance of this set on the routed chip, so they are not handed off.
HANDOFF_RCX     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_SPEF     = ces_chip.nom.spef

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast one (the C_UNIT of its corner SPEF files). The corner
# files handed off are the nominal one scaled the same way.
HANDOFF_SPEF_CORNERS = slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88
HANDOFF_CORNER_SPEFS = ces_chip.slow_1p08V_125C.spef ces_chip.fast_1p32V_m40C.spef

HANDOFF_FILES = ces_chip.gds ces_chip.lef ces_chip.v ces_chip.pg.v $(HANDOFF_SPEF) $(HANDOFF_CORNER_SPEFS) \
  $(foreach corner,$(HANDOFF_CORNERS),ces_chip_$(corner).lib) func.sdc shift.sdc func_model.sdc pins.rst

HANDOFF_STEPS = handoff-gds handoff-views handoff-spef handoff-sdc handoff-models handoff-pins

.PHONY: handoff handoff-folder $(HANDOFF_STEPS) pin-list pin-list-build pin-list-bad

handoff: $(HANDOFF_STEPS)
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --database $(HANDOFF_ODB) --gds $(HANDOFF_GDS) \
	  --rcx $(HANDOFF_RCX) --corners $(HANDOFF_CORNERS) --files $(HANDOFF_FILES)

# A folder left by an earlier hand-off is emptied first, so that the manifest
# lists only this build. Any other folder of that name is left alone.
handoff-folder:
	@if [ -e $(HANDOFF_DIR) ] && [ ! -f $(HANDOFF_DIR)/manifest.json ] && [ -n "$$(ls -A $(HANDOFF_DIR))" ]; then \
	  echo "handoff: $(HANDOFF_DIR) holds files but no manifest.json, so it is not emptied"; exit 1; \
	fi
	test -f $(HANDOFF_ODB)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)

# GDS with seal ring and fill
handoff-gds: handoff-folder
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/ces_chip.gds

# Abstract and netlists
handoff-views: handoff-folder
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  openroad -no_init -exit -threads 4 scripts/handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views.log; exit 1; }
	grep "^abstract: 16 supply pins on bond pads" $(HANDOFF_LOGS)/views.log

# Parasitics
handoff-spef: handoff-folder
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RCX_RULES=$(HANDOFF_RCX) HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_SPEF) \
	  openroad -no_init -exit -threads 4 scripts/handoff_extract.tcl > $(HANDOFF_LOGS)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/extract.log; exit 1; }
	grep "RCX-0045" $(HANDOFF_LOGS)/extract.log
	set -- $(HANDOFF_SPEF_CORNERS); while [ $$# -gt 0 ]; do \
	  sed -e "0,/^\*C_UNIT 1 PF/s//*C_UNIT $$2 PF/" $(HANDOFF_DIR)/$(HANDOFF_SPEF) > $(HANDOFF_DIR)/ces_chip.$$1.spef; \
	  grep -q "^\*C_UNIT $$2 PF" $(HANDOFF_DIR)/ces_chip.$$1.spef || exit 1; \
	  shift 2; \
	done

# Constraints of both modes, as sign-off reads them. The models are written
# from func.sdc without its driving cell, because write_timing_model adds the
# clock port's driver to every arc of the model.
handoff-sdc: handoff-folder
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	grep -q "^set_driving_cell" constraints/func.sdc
	sed '/^set_driving_cell /d' constraints/func.sdc > $(HANDOFF_DIR)/func_model.sdc
	! grep -n "^[^#]*set_driving_cell" $(HANDOFF_DIR)/func_model.sdc

# Timing models, one session per corner, so that no corner takes another's delays
handoff-models: handoff-spef handoff-sdc $(SRAM_VIEWS)
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_SPEF); [ -f $(HANDOFF_DIR)/ces_chip.$$corner.spef ] && spef=ces_chip.$$corner.spef; \
	  HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/$$spef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/func_model.sdc HANDOFF_SRAM_VIEWS=build/flow_views \
	    HANDOFF_LIB=$(HANDOFF_DIR)/ces_chip_$$corner.lib \
	    openroad -no_init -exit -threads 4 scripts/handoff_timing_model.tcl > $(HANDOFF_LOGS)/model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/model_$$corner.log; exit 1; }; \
	  grep -q "^Found 0 partially unannotated drivers" $(HANDOFF_LOGS)/model_$$corner.log; \
	  echo "$$corner: $$(grep '^worst slack' $(HANDOFF_LOGS)/model_$$corner.log | tr '\n' ' ')"; \
	done

handoff-pins: handoff-folder pin-list-build
	cp $(PIN_LIST_DIR)/pins.rst $(HANDOFF_DIR)/pins.rst

# PIN LIST
# The page is built afresh from the database. Sign-off compares the committed
# doc/pins.rst with it, so make signoff builds it too.
pin-list-build:
	mkdir -p $(PIN_LIST_DIR)
	openroad -no_init -python -exit scripts/pin_list.py $(HANDOFF_ODB) $(PIN_LIST_DIR)/pins.rst \
	  > $(PIN_LIST_DIR)/pin_list.log 2>&1 || { tail -5 $(PIN_LIST_DIR)/pin_list.log; exit 1; }
	grep "^pin list:" $(PIN_LIST_DIR)/pin_list.log

pin-list: pin-list-build
	cp $(PIN_LIST_DIR)/pins.rst doc/pins.rst

signoff: pin-list-build

# The pin list must stop on a ring with a pad missing
pin-list-bad:
	mkdir -p $(PIN_LIST_DIR)/bad
	PIN_LIST_ODB=$(HANDOFF_ODB) PIN_LIST_BAD_ODB=$(PIN_LIST_DIR)/bad/pad_removed.odb \
	  openroad -no_init -exit tests/cases/pin_list_pad_removed.tcl > $(PIN_LIST_DIR)/bad/database.log 2>&1 \
	  || { tail -20 $(PIN_LIST_DIR)/bad/database.log; exit 1; }
	if openroad -no_init -python -exit scripts/pin_list.py $(PIN_LIST_DIR)/bad/pad_removed.odb \
	    $(PIN_LIST_DIR)/bad/pins.rst > $(PIN_LIST_DIR)/bad/pin_list.log 2>&1; then \
	  echo "pin list passed a ring of 95 pads"; exit 1; \
	fi
	grep "pin list: 95 pads in the ring, expected 96" $(PIN_LIST_DIR)/bad/pin_list.log
