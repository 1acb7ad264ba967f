# PROJECT CHECKS
CHECKS_DIR     ?= build/checks
FINAL_ODB      ?= $(FLOW_RESULTS)/6_final.odb
SCAN_RECORD    ?= $(subst /results/,/reports/,$(dir $(FINAL_ODB)))scan_chains.tsv
SIGNOFF_CONFIG ?= signoff/ces_chip.toml
SIGNOFF_RUN    ?= build/signoff/full
CURRENT_SCALE  ?= 1.25
CORE_VOLTS     ?= 1.2

CHECKS = checks-scan checks-reset-x checks-sources checks-current checks-clock checks-trunks

.PHONY: checks checks-bad $(CHECKS) $(addprefix bad-,scan scan-order reset-x sources current clock trunks)

# Every check runs, and the target fails at the end if any failed
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# SCAN SHIFT
checks-scan:
	python3 scripts/scan_shift.py $(FINAL_ODB) --out $(CHECKS_DIR)/scan --record $(SCAN_RECORD)

# UNKNOWN OUTPUTS AFTER RESET
checks-reset-x:
	python3 scripts/reset_x_check.py --out $(CHECKS_DIR)/reset_x

# FEED POINTS
# The configuration's feed points must be the ones that the final database
# gives, since sign-off feeds a rail at any listed point that lies on a wire.
checks-sources:
	mkdir -p $(CHECKS_DIR)/sources
	openroad -python -no_init -exit scripts/supply_sources.py $(FINAL_ODB) > $(CHECKS_DIR)/sources/database.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/sources/database.log; exit 1; }
	python3 scripts/sources_check.py $(SIGNOFF_CONFIG) $(CHECKS_DIR)/sources/database.log

# SUPPLY CURRENT DENSITY
# Currents are those of sign-off's own IR solve in SIGNOFF_RUN, with every
# memory at its budget, scaled to the margin on the workload's peak. Widths
# and cut counts come from the database that the solve read.
checks-current:
	mkdir -p $(CHECKS_DIR)/current
	GRID_ODB=$(FINAL_ODB) GRID_OUT=$(CHECKS_DIR)/current/grid.tsv \
	  openroad -no_init -exit scripts/supply_grid.tcl > $(CHECKS_DIR)/current/grid.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/current/grid.log; exit 1; }
	python3 scripts/current_density.py $(SIGNOFF_RUN) --grid $(CHECKS_DIR)/current/grid.tsv --database $(FINAL_ODB) \
	  --scale $(CURRENT_SCALE) --volts $(CORE_VOLTS) 2>&1 | tee $(CHECKS_DIR)/current/density.log; \
	  exit $${PIPESTATUS[0]}

# CLOCK TREE, TRUNKS AND CORE
checks-clock:
	mkdir -p $(CHECKS_DIR)/clock
	@failed=""; \
	for corner in slow fast; do \
	  CLOCK_ODB=$(FINAL_ODB) CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$$corner CLOCK_OUT=$(CHECKS_DIR)/clock \
	    openroad -no_init -threads 4 -exit scripts/clock_report.tcl > $(CHECKS_DIR)/clock/$$corner.log 2>&1 \
	    || failed="$$failed $$corner"; \
	  grep -E "^(PASS|FAIL|clock report|Error| )" $(CHECKS_DIR)/clock/$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "CLOCK REPORT FAIL at the corners:$$failed"; exit 1; fi

# CLOCK TRUNKS AS DRAWN
# Width of every trunk segment and spacing of every trunk shape to other
# nets, on Metal2 to Metal5, and every trunk pin joined
checks-trunks:
	mkdir -p $(CHECKS_DIR)/trunks
	@status=0; \
	openroad -python -no_init -exit scripts/clock_trunks.py $(FINAL_ODB) > $(CHECKS_DIR)/trunks/check.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|Traceback|RuntimeError|Error| )" $(CHECKS_DIR)/trunks/check.log | grep -v "^        taper"; \
	if [ $$status -ne 0 ]; then tail -3 $(CHECKS_DIR)/trunks/check.log; fi; \
	exit $$status

# BAD INPUTS
# Each check must fail on its bad input in tests/cases, with the failure
# that the input was made for. The scan and clock cases start from the
# placed and the clock tree databases.
PLACED_ODB    ?= $(FLOW_RESULTS)/3_place.odb
PLACED_RECORD ?= $(subst /results/,/reports/,$(dir $(PLACED_ODB)))scan_chains.tsv
CTS_ODB       ?= $(FLOW_RESULTS)/4_cts.odb
BAD_DIR        = $(CHECKS_DIR)/bad

checks-bad: bad-scan bad-reset-x bad-sources bad-current bad-clock bad-trunks
	@echo "CHECKS-BAD PASS: every check failed on its bad input"

bad-scan:
	mkdir -p $(BAD_DIR)/scan
	SCAN_ODB=$(PLACED_ODB) SCAN_ORDER=$(PLACED_RECORD) SCAN_BAD_NETLIST=$(BAD_DIR)/scan/reset_not_bypassed.v \
	  openroad -no_init -exit tests/cases/scan_reset_not_bypassed.tcl > $(BAD_DIR)/scan/netlist.log 2>&1 \
	  || { tail -20 $(BAD_DIR)/scan/netlist.log; exit 1; }
	if python3 scripts/scan_shift.py $(PLACED_ODB) --out $(BAD_DIR)/scan --netlist $(BAD_DIR)/scan/reset_not_bypassed.v \
	    --patterns reset_clear > $(BAD_DIR)/scan.log 2>&1; then \
	  echo "scan shift passed a chain that its own reset synchronizer clears"; exit 1; \
	fi
	grep "FAIL  chain state" $(BAD_DIR)/scan.log

# Outside checks-bad: the alternating pattern toggles every flop each cycle,
# which takes Icarus about four minutes
bad-scan-order:
	mkdir -p $(BAD_DIR)/scan_order
	SCAN_ODB=$(PLACED_ODB) SCAN_ORDER=$(PLACED_RECORD) SCAN_BAD_NETLIST=$(BAD_DIR)/scan_order/reordered.v \
	  openroad -no_init -exit tests/cases/scan_chain_reordered.tcl > $(BAD_DIR)/scan_order/netlist.log 2>&1 \
	  || { tail -20 $(BAD_DIR)/scan_order/netlist.log; exit 1; }
	if python3 scripts/scan_shift.py $(PLACED_ODB) --out $(BAD_DIR)/scan_order --netlist $(BAD_DIR)/scan_order/reordered.v \
	    --patterns alternating > $(BAD_DIR)/scan_order.log 2>&1; then \
	  echo "scan shift passed two flops of chain 7 in each other's places"; exit 1; \
	fi
	grep "FAIL  chain state" $(BAD_DIR)/scan_order.log

bad-reset-x:
	mkdir -p $(BAD_DIR)
	if python3 scripts/reset_x_check.py --out $(BAD_DIR)/reset_x \
	    --substitute rtl/trib_fifo.sv=tests/cases/trib_fifo_no_reset.sv > $(BAD_DIR)/reset_x.log 2>&1; then \
	  echo "reset X check passed a FIFO read pointer with no reset"; exit 1; \
	fi
	grep "FAIL  trib_drop_data" $(BAD_DIR)/reset_x.log

# Each case is a sign-off IR folder of its own, built from the small grid's
# files. In the entry case the feed sends 125 mA into the 10 um wire, split
# over two 62.5 mA segments that pass alone. The case within the limit must pass, so that each failure is the
# input's.
CURRENT_CASES = $(BAD_DIR)/current
CURRENT_CHECK = python3 scripts/current_density.py --grid tests/cases/supply_grid_small.tsv --power VDD --ground \
  --scale $(CURRENT_SCALE)

bad-sources:
	mkdir -p $(BAD_DIR)/sources
	sed 's/\["TopMetal2", 1912.0, 3438.5\]/["TopMetal2", 1922.0, 3438.5]/' $(SIGNOFF_CONFIG) > $(BAD_DIR)/sources/moved.toml
	! cmp -s $(SIGNOFF_CONFIG) $(BAD_DIR)/sources/moved.toml
	$(MAKE) --no-print-directory checks-sources CHECKS_DIR=$(BAD_DIR)
	if python3 scripts/sources_check.py $(BAD_DIR)/sources/moved.toml $(BAD_DIR)/sources/database.log \
	    > $(BAD_DIR)/sources.log 2>&1; then \
	  echo "feed point check passed a point moved by 10 um"; exit 1; \
	fi
	grep "FAIL  VDD" $(BAD_DIR)/sources.log

bad-current:
	rm -rf $(CURRENT_CASES)
	for case in within over entry garbled empty missing nosource; do mkdir -p $(CURRENT_CASES)/$$case/ir; done
	for case in within over entry garbled empty nosource; do cp tests/cases/supply_voltage_small.csv $(CURRENT_CASES)/$$case/ir/VDD.voltage.csv; done
	for case in within over entry garbled empty missing; do cp tests/cases/supply_sources_small.tcl $(CURRENT_CASES)/$$case/ir/VDD.tcl; done
	grep -v "^set ::so::sources" tests/cases/supply_sources_small.tcl > $(CURRENT_CASES)/nosource/ir/VDD.tcl
	cp tests/cases/current_within_limit.csv $(CURRENT_CASES)/within/ir/VDD.current.csv
	cp tests/cases/current_via_over_limit.csv $(CURRENT_CASES)/over/ir/VDD.current.csv
	cp tests/cases/current_within_limit.csv $(CURRENT_CASES)/entry/ir/VDD.current.csv
	echo "TopMetal2,400.0000,105.0000,TopMetal2,300.0000,105.0000,5.000e-02" >> $(CURRENT_CASES)/entry/ir/VDD.current.csv
	sed '4s/,[^,]*$$//' tests/cases/current_within_limit.csv > $(CURRENT_CASES)/garbled/ir/VDD.current.csv
	head -1 tests/cases/current_within_limit.csv > $(CURRENT_CASES)/empty/ir/VDD.current.csv
	cp tests/cases/current_within_limit.csv $(CURRENT_CASES)/missing/ir/VDD.current.csv
	cp tests/cases/current_within_limit.csv $(CURRENT_CASES)/nosource/ir/VDD.current.csv
	$(CURRENT_CHECK) $(CURRENT_CASES)/within > $(CURRENT_CASES)/within.log 2>&1 || { cat $(CURRENT_CASES)/within.log; exit 1; }
	for case in over entry garbled empty missing nosource; do \
	  if $(CURRENT_CHECK) $(CURRENT_CASES)/$$case > $(CURRENT_CASES)/$$case.log 2>&1; then \
	    echo "current density passed the $$case case"; exit 1; \
	  fi; \
	done
	grep "FAIL  Via1 within 60% of the DC limit" $(CURRENT_CASES)/over.log
	grep "FAIL  pad entries" $(CURRENT_CASES)/entry.log
	! grep "^FAIL  TopMetal2" $(CURRENT_CASES)/entry.log
	grep "VDD.current.csv line 4 does not parse" $(CURRENT_CASES)/garbled.log
	grep "VDD.current.csv holds no segment" $(CURRENT_CASES)/empty.log
	grep "VDD.voltage.csv is missing" $(CURRENT_CASES)/missing.log
	grep "VDD.tcl has no sources line" $(CURRENT_CASES)/nosource.log

bad-clock:
	mkdir -p $(BAD_DIR)/clock
	CLOCK_ODB=$(CTS_ODB) CLOCK_BAD_ODB=$(BAD_DIR)/clock/trunk.odb \
	  openroad -no_init -exit tests/cases/clock_trunk_default_rule.tcl > $(BAD_DIR)/clock/database.log 2>&1 \
	  || { tail -20 $(BAD_DIR)/clock/database.log; exit 1; }
	if CLOCK_ODB=$(BAD_DIR)/clock/trunk.odb CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=slow CLOCK_OUT=$(BAD_DIR)/clock \
	    openroad -no_init -threads 4 -exit scripts/clock_report.tcl > $(BAD_DIR)/clock.log 2>&1; then \
	  echo "clock report passed a UTOPIA trunk at default width"; exit 1; \
	fi
	grep "FAIL  utp_clk trunk .*: default width and spacing" $(BAD_DIR)/clock.log

# The longest trunk stretch drawn under the rule, encoded again at the
# default width, must fail on its own net and layer
bad-trunks:
	mkdir -p $(BAD_DIR)/trunks
	openroad -python -no_init -exit tests/cases/clock_trunk_narrow_stretch.py $(FINAL_ODB) $(BAD_DIR)/trunks/narrow.odb \
	  > $(BAD_DIR)/trunks/database.log 2>&1 || { tail -20 $(BAD_DIR)/trunks/database.log; exit 1; }
	grep "^narrowed: " $(BAD_DIR)/trunks/database.log
	if openroad -python -no_init -exit scripts/clock_trunks.py $(BAD_DIR)/trunks/narrow.odb > $(BAD_DIR)/trunks.log 2>&1; then \
	  echo "trunk check passed a trunk stretch at the default width"; exit 1; \
	fi
	set -- $$(sed -n 's/^narrowed: \([^ ]*\) \([^ ]*\) .*/\1 \2/p' $(BAD_DIR)/trunks/database.log); \
	  grep "^        narrow $$1 $$2 at" $(BAD_DIR)/trunks.log

# PLACEMENT BY UNIT
# Each unit's share of cell area in the north, middle and south channels and
# each circuit's distance from its own macro row, on the placed database.
# A report, not a check.
.PHONY: placement-report
placement-report:
	mkdir -p $(CHECKS_DIR)/placement
	openroad -no_init -python -exit flow/unit_groups.py $(FLOW_RESULTS)/3_2_place_iop.odb \
	  $(CHECKS_DIR)/placement/unit_groups.txt > $(CHECKS_DIR)/placement/unit_groups.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/placement/unit_groups.log; exit 1; }
	openroad -no_init -python -exit scripts/placement_report.py $(FLOW_RESULTS)/3_place.odb \
	  $(CHECKS_DIR)/placement/unit_groups.txt > $(CHECKS_DIR)/placement/report.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/placement/report.log; exit 1; }
	grep "|" $(CHECKS_DIR)/placement/report.log
