# Metal-only ECO on the spare cells of the released block, included by the Makefile after flow/eco.mk
# The change in eco/ is mapped onto unused spare cells of the routed block of
# the release below, and only signal wiring on the metal layers changes.
# Each stage restarts by the hash of its inputs, as in flow/eco.mk, and every
# run starts by checking that the block is the released one.

METAL_RELEASE := 4.0
METAL_RELEASE_SHA := flow/release_$(METAL_RELEASE)_final_def.sha256

# Run with METAL_RUN=unchanged, the stages take the head's synthesized netlist
# in place of the patched copy's, start from the current build whatever its
# SHA-256, and work in folders of their own.
ifeq ($(METAL_RUN),unchanged)
ECO_METAL_DIR := $(BUILD)/pnr/metal_unchanged
METAL_WORK_DIR := $(BUILD)/eco_metal_unchanged
METAL_NEW_NETLIST := $(SYN_NETLIST)
else
ECO_METAL_DIR ?= $(BUILD)/pnr/metal
METAL_WORK_DIR := $(ECO_DIR)
METAL_NEW_NETLIST := $(ECO_NETLIST)
endif
METAL_DIR := $(ECO_METAL_DIR)
METAL_START := $(PNR_DIR)/7_final.odb
METAL_START_DEF := $(FINAL_DEF)
METAL_START_STAMP := $(METAL_DIR)/start.sha256
METAL_PATCH := $(METAL_WORK_DIR)/metal_patch.txt
METAL_PATCHED := $(METAL_DIR)/2_patch.odb
METAL_GDS := $(METAL_DIR)/$(TOP).gds

# Start
# Masks drawn on any other database than the released one would not fit its
# wafers, so the check runs on every call and a mismatch, or a release whose
# SHA-256 is not yet written, stops the stages after it.
ifeq ($(METAL_RUN),unchanged)
$(METAL_START_STAMP): $(METAL_START_DEF) FORCE
	python3 scripts/eco_metal_start.py $(METAL_START_DEF) --current --stamp $@
else
$(METAL_START_STAMP): $(METAL_START_DEF) FORCE
	python3 scripts/eco_metal_start.py $(METAL_START_DEF) --release $(METAL_RELEASE_SHA) --name $(METAL_RELEASE) --stamp $@
endif

# Mapping
# METAL_STANDIN names a hand-written patch that stands in for the mapping,
# which then neither synthesizes the patched copy nor maps it.
METAL_MAP := scripts/eco_metal_map.py
METAL_STANDIN ?=

ifeq ($(METAL_STANDIN),)
$(METAL_WORK_DIR)/metal_map.hash: FORCE | sram $(METAL_NEW_NETLIST) $(FINAL_NETLIST)
	@$(STAMP) $@ $(METAL_NEW_NETLIST) $(FINAL_NETLIST) $(METAL_MAP) scripts/eco_cones.py scripts/spare_cells.py $(ECO_LIBERTY)

$(METAL_PATCH): $(METAL_WORK_DIR)/metal_map.hash $(METAL_START_STAMP)
	python3 $(METAL_MAP) $(addprefix --liberty ,$(ECO_LIBERTY)) --new $(METAL_NEW_NETLIST) --layout $(FINAL_NETLIST) \
	  --work $(METAL_WORK_DIR)/metal_proof --report $(METAL_WORK_DIR)/metal_map.txt --netlist $(METAL_WORK_DIR)/metal_patched.v --patch $@ \
	  > $(METAL_WORK_DIR)/metal_map.log 2>&1 || (tail -20 $(METAL_WORK_DIR)/metal_map.log; exit 1)
	sed -n '/^final proof:/p; /^[a-z_0-9]* [0-9]*$$/p; /^run time/p' $(METAL_WORK_DIR)/metal_map.txt
else
$(METAL_WORK_DIR)/metal_map.hash: FORCE
	@$(STAMP) --settings "stand-in $(METAL_STANDIN)" $@ $(METAL_STANDIN)

$(METAL_PATCH): $(METAL_WORK_DIR)/metal_map.hash $(METAL_START_STAMP)
	mkdir -p $(@D)
	(echo "# copied by make from $(METAL_STANDIN), a stand-in for the mapping"; cat $(METAL_STANDIN)) > $@
endif

# Layout stages
METAL_COMMON := $(ECO_COMMON) flow/eco_metal_settings.tcl
metal_env = $(FLOW_CLOCK_VARS) FLOW_MODE=$(FLOW_MODE) FLOW_RUN_DIR=$(METAL_DIR) FLOW_METAL_START=$(METAL_START) FLOW_METAL_PATCH=$(METAL_PATCH) \
  FLOW_METAL_CHAINS=$(PNR_DIR)/scan_chains.txt FLOW_METAL_SPEF=$(PNR_DIR)/7_final.spef \
  FLOW_SDC=$(SDC_FUNC) FLOW_SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(PNR_THREADS)

# $(call metal_stage,STAGE,PREVIOUS,SCRIPT,INPUTS)
define metal_stage
$(METAL_DIR)/$(1).hash: FORCE | $(2)
	@$(STAMP) --settings "$(PNR_TOOL) $(TOP) $(FLOW_CLOCK_VARS)" $$@ $(4) $(3) $(METAL_COMMON)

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

# The start check without the release's SHA-256 file, then against one
# written at test time from the current DEF, which passes, and a copy of the
# DEF with one byte changed, which stops. The patch stage then runs on the
# small case: its patch as expected, then a patch that needs a third NAND2
# where reach holds two, and one that needs a kind that no spare group holds.
METAL_CASES := tests/cases/eco_metal_place
METAL_SELFTEST_DIR = $(ECO_DIR)/metal_selftest
metal_case = FLOW_RUN_DIR=$(METAL_SELFTEST_DIR)/$(1) FLOW_METAL_START=$(METAL_CASES)/small.def \
  FLOW_METAL_PATCH=$(METAL_CASES)/$(1)_patch.txt FLOW_METAL_CHAINS= FLOW_METAL_SPEF= \
  FLOW_SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(PNR_THREADS) \
  $(call pnr_run,flow/eco_metal_patch.tcl,$(METAL_SELFTEST_DIR)/$(1).log)
metal_start_case = python3 scripts/eco_metal_start.py $(1) --release $(METAL_SELFTEST_DIR)/$(2) --name $(METAL_RELEASE)

eco-metal-selftest: $(METAL_START_DEF) | sram
	rm -rf $(METAL_SELFTEST_DIR)
	mkdir -p $(METAL_SELFTEST_DIR)
	$(call expect_failure,$(call metal_start_case,$(METAL_START_DEF),none.sha256),$(METAL_SELFTEST_DIR)/no_release.out,stops until release $(METAL_RELEASE) is signed off)
	sha256sum $(METAL_START_DEF) > $(METAL_SELFTEST_DIR)/release.sha256
	$(call metal_start_case,$(METAL_START_DEF),release.sha256)
	cp $(METAL_START_DEF) $(METAL_SELFTEST_DIR)/one_byte.def
	python3 -c "import sys; path = sys.argv[1]; data = bytearray(open(path, 'rb').read()); data[len(data) // 2] ^= 1; open(path, 'wb').write(data)" $(METAL_SELFTEST_DIR)/one_byte.def
	test "$$(cmp -l $(METAL_START_DEF) $(METAL_SELFTEST_DIR)/one_byte.def | wc -l)" -eq 1
	$(call expect_failure,$(call metal_start_case,$(METAL_SELFTEST_DIR)/one_byte.def,release.sha256),$(METAL_SELFTEST_DIR)/one_byte.out,the metal-only ECO stops)
	rm $(METAL_SELFTEST_DIR)/one_byte.def
	$(call metal_case,small) > /dev/null || (tail -20 $(METAL_SELFTEST_DIR)/small.log; exit 1)
	diff $(METAL_SELFTEST_DIR)/small/spares_used.txt $(METAL_CASES)/expected_spares_used.txt
	diff $(METAL_SELFTEST_DIR)/small/changed_nets.txt $(METAL_CASES)/expected_changed_nets.txt
	! grep -A1 '^    - n_c ' $(METAL_SELFTEST_DIR)/small/2_patch.def | grep -q ROUTED
	$(call expect_failure,$(call metal_case,few_spares),$(METAL_SELFTEST_DIR)/few_spares.out,FAIL gate g3 (sg13g2_nand2_1) finds no unused spare of its kind within 250 um)
	$(call expect_failure,$(call metal_case,missing_kind),$(METAL_SELFTEST_DIR)/missing_kind.out,FAIL gate g1 (sg13g2_and2_1) needs sg13g2_and2_1$(abstract_comma) which no spare cell provides)

# The no-change run must map nothing, use no spare and leave the start DEF's
# cells, places and wiring as they are. It runs the stages with
# METAL_RUN=unchanged, so eco/ may hold a patch meanwhile.
metal_unchanged = python3 scripts/check_metal_unchanged.py

eco-metal-unchanged:
	$(MAKE) METAL_RUN=unchanged eco-metal-unchanged-result

eco-metal-unchanged-result: $(ECO_METAL_DIR)/4_final.def
	@if [ "$(METAL_RUN)" != unchanged ]; then echo "eco-metal-unchanged-result: FAIL, $(METAL_DIR) is not the no-change run's folder"; exit 1; fi
	$(metal_unchanged) $(FINAL_DEF) $(METAL_DIR)/4_final.def --patch $(METAL_PATCH) --used $(METAL_DIR)/spares_used.txt \
	  --changed $(METAL_DIR)/changed_nets.txt

# The no-change check on the small DEFs of tests/cases/metal: the release
# against itself passes, and a patch with gates, a used spare, a changed
# net, changed wiring and a moved cell each fail.
METAL_UNCHANGED_CASES := tests/cases/metal_unchanged
metal_unchanged_case = $(metal_unchanged) $(ECO_METAL_CASES)/release.def $(ECO_METAL_CASES)/$(1) \
  --patch $(METAL_UNCHANGED_CASES)/$(or $(2),empty_patch.txt) --used $(METAL_UNCHANGED_CASES)/$(or $(3),no_spares_used.txt) \
  --changed $(METAL_UNCHANGED_CASES)/$(or $(4),no_changed_nets.txt)

eco-metal-unchanged-selftest:
	mkdir -p $(METAL_SELFTEST_DIR)
	$(call metal_unchanged_case,release.def)
	$(call expect_failure,$(call metal_unchanged_case,release.def,gate_patch.txt),$(METAL_SELFTEST_DIR)/unchanged_patch.out,the patch has 2 lines)
	$(call expect_failure,$(call metal_unchanged_case,release.def,,spares_used.txt),$(METAL_SELFTEST_DIR)/unchanged_used.out,1 spares used)
	$(call expect_failure,$(call metal_unchanged_case,release.def,,,changed_nets.txt),$(METAL_SELFTEST_DIR)/unchanged_changed.out,1 nets changed)
	$(call expect_failure,$(call metal_unchanged_case,eco.def),$(METAL_SELFTEST_DIR)/unchanged_wiring.out,nets differ in)
	$(call expect_failure,$(call metal_unchanged_case,eco_moved.def),$(METAL_SELFTEST_DIR)/unchanged_moved.out,section COMPONENTS differs from the start)

.PHONY: eco-metal-check eco-metal-map eco-metal-patch eco-metal eco-metal-selftest eco-metal-unchanged eco-metal-unchanged-result eco-metal-unchanged-selftest
