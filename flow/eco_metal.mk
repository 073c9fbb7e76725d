# Metal-only ECO on the spare cells of release 2.0, included by the Makefile after flow/eco.mk
# The change in eco/ is mapped onto unused spare cells of the routed 2.0
# block, and only signal wiring on the metal layers changes. Each stage
# restarts by the hash of its inputs, as in flow/eco.mk, and every run
# starts by checking that the block is the released one.

ECO_METAL_DIR ?= $(BUILD)/pnr/metal
METAL_DIR := $(ECO_METAL_DIR)
METAL_START := $(PNR_DIR)/7_final.odb
METAL_START_DEF := $(FINAL_DEF)
METAL_RELEASE_SHA := flow/release_2.0_final_def.sha256
METAL_START_STAMP := $(METAL_DIR)/start.sha256
METAL_PATCH := $(ECO_DIR)/metal_patch.txt
METAL_PATCHED := $(METAL_DIR)/2_patch.odb
METAL_GDS := $(METAL_DIR)/$(TOP).gds

# Start
# Masks drawn on any other database than the released one would not fit
# the 2.0 wafers, so the check runs on every call and a mismatch stops the
# stages after it.
$(METAL_START_STAMP): $(METAL_START_DEF) FORCE
	python3 scripts/eco_metal_start.py $(METAL_START_DEF) --release $(METAL_RELEASE_SHA) --stamp $@

# Mapping
# METAL_STANDIN names a hand-written patch that stands in for the mapping,
# which then neither synthesizes the patched copy nor maps it.
METAL_MAP := scripts/eco_metal_map.py
METAL_STANDIN ?=

ifeq ($(METAL_STANDIN),)
$(ECO_DIR)/metal_map.hash: FORCE | sram $(ECO_NETLIST) $(FINAL_NETLIST)
	@$(STAMP) $@ $(ECO_NETLIST) $(FINAL_NETLIST) $(METAL_MAP) scripts/eco_cones.py scripts/spare_cells.py $(ECO_LIBERTY)

$(METAL_PATCH): $(ECO_DIR)/metal_map.hash $(METAL_START_STAMP)
	python3 $(METAL_MAP) $(addprefix --liberty ,$(ECO_LIBERTY)) --new $(ECO_NETLIST) --layout $(FINAL_NETLIST) \
	  --work $(ECO_DIR)/metal_proof --report $(ECO_DIR)/metal_map.txt --netlist $(ECO_DIR)/metal_patched.v --patch $@ \
	  > $(ECO_DIR)/metal_map.log 2>&1 || (tail -20 $(ECO_DIR)/metal_map.log; exit 1)
	sed -n '/^final proof:/p; /^[a-z_0-9]* [0-9]*$$/p; /^run time/p' $(ECO_DIR)/metal_map.txt
else
$(ECO_DIR)/metal_map.hash: FORCE
	@$(STAMP) --settings "stand-in $(METAL_STANDIN)" $@ $(METAL_STANDIN)

$(METAL_PATCH): $(ECO_DIR)/metal_map.hash $(METAL_START_STAMP)
	mkdir -p $(@D)
	(echo "# copied by make from $(METAL_STANDIN), a stand-in for the mapping"; cat $(METAL_STANDIN)) > $@
endif

# Layout stages
METAL_COMMON := $(ECO_COMMON) flow/eco_metal_settings.tcl
metal_env = FLOW_RUN_DIR=$(METAL_DIR) FLOW_METAL_START=$(METAL_START) FLOW_METAL_PATCH=$(METAL_PATCH) \
  FLOW_METAL_CHAINS=$(PNR_DIR)/scan_chains.txt FLOW_METAL_SPEF=$(PNR_DIR)/7_final.spef \
  FLOW_SDC=$(SDC_FUNC) FLOW_SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(PNR_THREADS)

# $(call metal_stage,STAGE,PREVIOUS,SCRIPT,INPUTS)
define metal_stage
$(METAL_DIR)/$(1).hash: FORCE | $(2)
	@$(STAMP) --settings "$(PNR_TOOL) $(TOP)" $$@ $(4) $(3) $(METAL_COMMON)

$(METAL_DIR)/$(1).odb: $(METAL_DIR)/$(1).hash | $(2)
	mkdir -p $(METAL_DIR)
	$(metal_env) $$(call pnr_run,$(3),$(METAL_DIR)/$(1).log) > /dev/null || (tail -20 $(METAL_DIR)/$(1).log; exit 1)
	grep '^eco_metal:' $(METAL_DIR)/$(1).log || true
endef

$(eval $(call metal_stage,2_patch,$(METAL_PATCH) $(METAL_START),flow/eco_metal_patch.tcl,\
  $(METAL_PATCH) $(METAL_START_STAMP) $(PNR_DIR)/7_final.hash scripts/eco_metal_assign.py scripts/port_registers.tcl))
$(METAL_DIR)/2_patch.def $(METAL_DIR)/changed_nets.txt $(METAL_DIR)/spares_used.txt $(METAL_DIR)/scan_chains.txt: $(METAL_PATCHED) ;

eco-metal-check: $(METAL_START_STAMP)
eco-metal-map: $(METAL_PATCH)
eco-metal-patch: $(METAL_PATCHED)
eco-metal: $(METAL_GDS)

# The start check on a copy of the DEF with one byte changed, and the patch
# stage on the small case: its patch as expected, then a patch that needs a
# third NAND2 where reach holds two, and one that needs a kind that no
# spare group holds.
METAL_CASES := tests/cases/eco_metal_place
METAL_SELFTEST_DIR = $(ECO_DIR)/metal_selftest
metal_case = FLOW_RUN_DIR=$(METAL_SELFTEST_DIR)/$(1) FLOW_METAL_START=$(METAL_CASES)/small.def \
  FLOW_METAL_PATCH=$(METAL_CASES)/$(1)_patch.txt FLOW_METAL_CHAINS= FLOW_METAL_SPEF= \
  FLOW_SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(PNR_THREADS) \
  $(call pnr_run,flow/eco_metal_patch.tcl,$(METAL_SELFTEST_DIR)/$(1).log)

eco-metal-selftest: $(METAL_START_DEF) | sram
	rm -rf $(METAL_SELFTEST_DIR)
	mkdir -p $(METAL_SELFTEST_DIR)
	cp $(METAL_START_DEF) $(METAL_SELFTEST_DIR)/one_byte.def
	python3 -c "import sys; path = sys.argv[1]; data = bytearray(open(path, 'rb').read()); data[len(data) // 2] ^= 1; open(path, 'wb').write(data)" $(METAL_SELFTEST_DIR)/one_byte.def
	test "$$(cmp -l $(METAL_START_DEF) $(METAL_SELFTEST_DIR)/one_byte.def | wc -l)" -eq 1
	$(call expect_failure,python3 scripts/eco_metal_start.py $(METAL_SELFTEST_DIR)/one_byte.def --release $(METAL_RELEASE_SHA),$(METAL_SELFTEST_DIR)/one_byte.out,the metal-only ECO stops)
	rm $(METAL_SELFTEST_DIR)/one_byte.def
	$(call metal_case,small) > /dev/null || (tail -20 $(METAL_SELFTEST_DIR)/small.log; exit 1)
	diff $(METAL_SELFTEST_DIR)/small/spares_used.txt $(METAL_CASES)/expected_spares_used.txt
	diff $(METAL_SELFTEST_DIR)/small/changed_nets.txt $(METAL_CASES)/expected_changed_nets.txt
	! grep -A1 '^    - n_c ' $(METAL_SELFTEST_DIR)/small/2_patch.def | grep -q ROUTED
	$(call expect_failure,$(call metal_case,few_spares),$(METAL_SELFTEST_DIR)/few_spares.out,FAIL gate g3 (sg13g2_nand2_1) finds no unused spare of its kind within 250 um)
	$(call expect_failure,$(call metal_case,missing_kind),$(METAL_SELFTEST_DIR)/missing_kind.out,FAIL gate g1 (sg13g2_and2_1) needs sg13g2_and2_1$(abstract_comma) which no spare cell provides)

.PHONY: eco-metal-check eco-metal-map eco-metal-patch eco-metal eco-metal-selftest
