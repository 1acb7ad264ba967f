# METAL-ONLY REVISION
# The final GDS (NEW_GDS) is compared layer by layer with a signed-off one
# (REF_GDS) by a flat XOR from the top cell. Only the top vias and metals,
# with their fill, pins and labels, may differ.
METAL_ONLY_DIR     ?= build/metal_only
METAL_ONLY_THREADS ?= 4
METAL_ONLY_LIMIT   ?= 3600
METAL_ONLY_ALLOW    = TopVia1.drawing,TopMetal1.drawing,TopMetal1.pin,TopMetal1.text,TopMetal1.label,TopMetal1.filler,TopVia2.drawing,TopMetal2.drawing,TopMetal2.pin,TopMetal2.text,TopMetal2.label,TopMetal2.filler
NEW_GDS            ?= $(FLOW_GDS)

GDS_COMPARE = timeout -k 60 $(METAL_ONLY_LIMIT) klayout -b -r scripts/gds_compare.py \
  -rd allow=$(METAL_ONLY_ALLOW) -rd threads=$(METAL_ONLY_THREADS) -rd ref=$(REF_GDS)

.PHONY: metal-only metal-only-bad metal-only-ref

metal-only-ref:
	@test -n "$(REF_GDS)" || { echo "metal-only: REF_GDS is not set (the signed-off GDS to compare with)"; exit 1; }
	@test -f "$(REF_GDS)" || { echo "metal-only: $(REF_GDS) does not exist"; exit 1; }

metal-only: metal-only-ref
	mkdir -p $(METAL_ONLY_DIR)
	rm -f $(METAL_ONLY_DIR)/report.txt
	$(GDS_COMPARE) -rd new=$(NEW_GDS) -rd report=$(METAL_ONLY_DIR)/report.txt
	tail -1 $(METAL_ONLY_DIR)/report.txt | grep -q "^METAL ONLY PASS"

# BAD INPUTS
# The comparison must fail on a copy of REF_GDS with one Metal3 shape moved,
# and on one with a square added on Metal5, naming that layer alone.
METAL_ONLY_BAD = $(METAL_ONLY_DIR)/bad

metal-only-bad: metal-only-ref
	mkdir -p $(METAL_ONLY_BAD)
	rm -f $(METAL_ONLY_BAD)/*.txt
	klayout -b -r tests/cases/gds_move_metal3.py -rd input=$(REF_GDS) -rd output=$(METAL_ONLY_BAD)/moved_metal3.gds
	if $(GDS_COMPARE) -rd new=$(METAL_ONLY_BAD)/moved_metal3.gds -rd report=$(METAL_ONLY_BAD)/moved_metal3.txt \
	    > $(METAL_ONLY_BAD)/moved_metal3.log 2>&1; then \
	  echo "metal-only passed a moved Metal3 shape"; exit 1; \
	fi
	grep "^30/0 .*DIFFERS" $(METAL_ONLY_BAD)/moved_metal3.txt
	grep "^METAL ONLY FAIL: 1 of [0-9]* layers differ outside the allow list: Metal3.drawing (30/0)" \
	  $(METAL_ONLY_BAD)/moved_metal3.txt
	klayout -b -r tests/cases/gds_move_metal3.py -rd input=$(REF_GDS) -rd output=$(METAL_ONLY_BAD)/added_metal5.gds \
	  -rd add=67/0
	if $(GDS_COMPARE) -rd new=$(METAL_ONLY_BAD)/added_metal5.gds -rd report=$(METAL_ONLY_BAD)/added_metal5.txt \
	    > $(METAL_ONLY_BAD)/added_metal5.log 2>&1; then \
	  echo "metal-only passed a square added on Metal5"; exit 1; \
	fi
	grep "^67/0 .*DIFFERS" $(METAL_ONLY_BAD)/added_metal5.txt
	grep "^METAL ONLY FAIL: 1 of [0-9]* layers differ outside the allow list: Metal5.drawing (67/0)" \
	  $(METAL_ONLY_BAD)/added_metal5.txt
	@echo "METAL-ONLY-BAD PASS: the comparison failed on Metal3 and on Metal5"
