# MEMORY BIST ON THE FINAL NETLIST
# Each run tests one circuit's three memories, one at a time, and four runs
# go side by side. On release-1's netlist the four runs took 30 minutes.
BIST_NETLIST     ?= $(FLOW_RESULTS)/6_final.v
BIST_DIR         ?= build/bist_netlist
BIST_JOBS        ?= 4
BIST_STUCK_MACRO ?= 7

.PHONY: bist-netlist bist-netlist-bad

bist-netlist:
	BIST_JOBS=$(BIST_JOBS) scripts/bist_netlist.sh $(BIST_NETLIST) $(BIST_DIR)/pass "0-2 3-5 6-8 9-11"

# Read bit 13 of one macro is held at 1. That macro's run must fail with
# BIST_STATUS FAIL and nothing else, and the other two memories of its
# circuit, each in a run of its own with the same bit held, must pass.
BIST_STUCK_FIRST = $(shell echo $$(( $(BIST_STUCK_MACRO) / 3 * 3 )))
BIST_STUCK_RUNS  = $(foreach macro,$(BIST_STUCK_FIRST) $(shell echo $$(( $(BIST_STUCK_FIRST) + 1 )) $$(( $(BIST_STUCK_FIRST) + 2 ))),$(macro)-$(macro))

bist-netlist-bad:
	mkdir -p $(BIST_DIR)/stuck
	if BIST_JOBS=$(BIST_JOBS) scripts/bist_netlist.sh $(BIST_NETLIST) $(BIST_DIR)/stuck "$(BIST_STUCK_RUNS)" \
	    +stuck_macro=$(BIST_STUCK_MACRO) > $(BIST_DIR)/stuck.log 2>&1; then \
	  cat $(BIST_DIR)/stuck.log; echo "BIST on the netlist passed a stuck read bit"; exit 1; \
	fi
	cat $(BIST_DIR)/stuck.log
	test "$$(grep -c '^FAIL  BIST macro' $(BIST_DIR)/stuck.log)" = 1
	grep "^FAIL  BIST macro $(BIST_STUCK_MACRO) .*BIST_STATUS 0x000000$(shell printf '%x' $(BIST_STUCK_MACRO))6," $(BIST_DIR)/stuck.log
	test "$$(grep -c '^PASS  BIST macro' $(BIST_DIR)/stuck.log)" = 2
	! grep -q "^ERROR" $(BIST_DIR)/stuck.log
	grep "^BIST NETLIST FAIL: 2 of 3 memories pass, macros $(BIST_STUCK_MACRO)-$(BIST_STUCK_MACRO) exit 1$$" $(BIST_DIR)/stuck.log
	@echo "BIST-NETLIST-BAD PASS: only macro $(BIST_STUCK_MACRO) fails, with BIST_STATUS FAIL"
