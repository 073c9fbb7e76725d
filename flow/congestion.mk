# Global-route congestion of a stage: usage and overflow by layer, and a
# picture of the gcell grid

CONGESTION_STAGE ?= 6_1_global_route
CONGESTION_DIR := $(BUILD)/congestion
CONGESTION_LAYERS := Metal2 Metal3 Metal4 Metal5
CONGESTION_CASES := tests/cases/congestion

congestion:
	@test -f $(PNR_DIR)/$(CONGESTION_STAGE).odb || { echo "congestion: FAIL, no $(PNR_DIR)/$(CONGESTION_STAGE).odb"; exit 1; }
	mkdir -p $(CONGESTION_DIR)
	CONGESTION_DB=$(PNR_DIR)/$(CONGESTION_STAGE).odb CONGESTION_LAYERS="$(CONGESTION_LAYERS)" \
	  CONGESTION_GRID=$(CONGESTION_DIR)/$(CONGESTION_STAGE).grid CONGESTION_TABLE=$(CONGESTION_DIR)/$(CONGESTION_STAGE).txt \
	  $(call pnr_run,scripts/congestion_map.tcl,$(CONGESTION_DIR)/$(CONGESTION_STAGE).log) > /dev/null \
	  || { tail -5 $(CONGESTION_DIR)/$(CONGESTION_STAGE).log; exit 1; }
	cat $(CONGESTION_DIR)/$(CONGESTION_STAGE).txt
	python3 scripts/congestion_picture.py $(CONGESTION_DIR)/$(CONGESTION_STAGE).grid -o $(CONGESTION_DIR)/$(CONGESTION_STAGE).png

congestion-selftest:
	mkdir -p $(CONGESTION_DIR)
	python3 scripts/congestion_picture.py $(CONGESTION_CASES)/small.grid -o $(CONGESTION_DIR)/small.png
	python3 scripts/congestion_picture.py $(CONGESTION_CASES)/small_missing_gcell.grid -o $(CONGESTION_DIR)/missing.png \
	  > $(CONGESTION_DIR)/missing.log 2>&1; status=$$?; cat $(CONGESTION_DIR)/missing.log; \
	  test $$status -eq 1 && grep -q 'holds 5 gcells, not 3 x 2' $(CONGESTION_DIR)/missing.log

.PHONY: congestion congestion-selftest

# Wires and straps across the macro channels and the strips along the
# macros' edges without pins, on a routed DEF
CHANNEL_DEF ?= $(FINAL_DEF)

channel-wires: | sram
	python3 scripts/channel_wires.py $(CHANNEL_DEF) --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

channel-wires-selftest: | sram
	mkdir -p $(CONGESTION_DIR)
	python3 scripts/channel_wires.py $(CONGESTION_CASES)/no_macro.def --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	  > $(CONGESTION_DIR)/no_macro.log 2>&1; status=$$?; cat $(CONGESTION_DIR)/no_macro.log; \
	  test $$status -eq 1 && grep -q 'FAIL channel wires: .* has no UNITS or no macro' $(CONGESTION_DIR)/no_macro.log

.PHONY: channel-wires channel-wires-selftest
