# Functional ECO on the signed-off layout, included by the Makefile after flow/flow.mk
# The patched copy of the sources is synthesized as the release was, the new
# logic of each changed endpoint is copied into the routed block of the
# release, and the block is placed, routed and filled again with every other
# cell held. Each stage restarts by the hash of its inputs, as in flow/flow.mk.
# The change is the patches in eco/, applied in name order; with none, the
# stage runs with no change, which must add and remove nothing.

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DIR := $(BUILD)/eco

# Run with ECO_RUN=unchanged, the stage takes no patch whatever eco/ holds,
# and works in folders of its own. The copy without a patch would be the
# head's sources synthesized by the same script, so the head's synthesized
# netlist stands in for the copy's.
ifeq ($(ECO_RUN),unchanged)
ECO_WORK_DIR := $(BUILD)/eco_unchanged
ECO_PNR_DIR := $(BUILD)/pnr/eco_unchanged
else
ECO_WORK_DIR := $(ECO_DIR)
ECO_PNR_DIR := $(BUILD)/pnr/eco
endif
ECO_PATCH_FILE := $(ECO_WORK_DIR)/patch.txt
ECO_START := $(PNR_DIR)/7_final.odb
ECO_PLACED_DEF := $(ECO_PNR_DIR)/2_place.def
ECO_ROUTE_RESULT := $(ECO_PNR_DIR)/3_route.odb
ECO_ROUTED_NETLIST := $(ECO_PNR_DIR)/3_route.v
ECO_FINAL_DEF := $(ECO_PNR_DIR)/4_final.def
ECO_FINAL_NETLIST := $(ECO_PNR_DIR)/4_final.v
ECO_GDS := $(ECO_PNR_DIR)/$(TOP).gds

# Patched copy of the sources
# The copy is a project of its own under build/eco/src, whose make
# synthesizes it with the release's script and constraints and runs its
# checks. Copying keeps its build folder, so a stage there is redone only
# when its inputs' content changes. Sign-off reads build/eco/design.json,
# whose paths lead into the copy.
ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := Makefile design.json rtl tb model scripts tools flow constraints tests signoff doc
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_NETLIST := $(ECO_SRC)/build/syn/$(TOP).v
ECO_MAKE = $(MAKE) -C $(ECO_SRC) THREADS=$(THREADS) SIM_THREADS=$(SIM_THREADS)
ifeq ($(ECO_RUN),unchanged)
ECO_NEW_NETLIST := $(SYN_NETLIST)
else
ECO_NEW_NETLIST := $(ECO_NETLIST)
endif

$(STAMP_DIR)/eco_src.hash: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco_src.hash
	mkdir -p $(ECO_SRC)/build
	rsync -a --delete --exclude /build $(ECO_COPIED) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$file || exit 1; done
	touch $@

$(ECO_DESIGN): $(ECO_SRC)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $< -o $@

$(ECO_NETLIST): $(ECO_SRC)/design.json FORCE
	$(ECO_MAKE) synth

# Changed endpoints and the patch that brings their logic into the layout
ECO_LIBERTY := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

$(ECO_WORK_DIR)/cones.hash: FORCE | $(ECO_NEW_NETLIST) $(FINAL_NETLIST)
	@$(STAMP) $@ $(SYN_NETLIST) $(ECO_NEW_NETLIST) $(FINAL_NETLIST) scripts/eco_cones.py $(ECO_LIBERTY)

$(ECO_PATCH_FILE): $(ECO_WORK_DIR)/cones.hash
	python3 scripts/eco_cones.py --old $(SYN_NETLIST) --new $(ECO_NEW_NETLIST) --layout $(FINAL_NETLIST) \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --work $(ECO_WORK_DIR)/proof --report $(ECO_WORK_DIR)/endpoints.txt --patch $@ \
	  > $(ECO_WORK_DIR)/cones.log 2>&1 || (tail -20 $(ECO_WORK_DIR)/cones.log; exit 1)
	sed -n '/^layout:/p; /endpoints changed/p; /^[a-z_]* [0-9]*$$/p' $(ECO_WORK_DIR)/endpoints.txt

# Layout stages
ECO_COMMON := $(PNR_COMMON) flow/eco_common.tcl
eco_env = $(FLOW_CLOCK_VARS) FLOW_MODE=$(FLOW_MODE) FLOW_RUN_DIR=$(ECO_PNR_DIR) FLOW_ECO_START=$(ECO_START) FLOW_ECO_PATCH=$(ECO_PATCH_FILE) \
  FLOW_SDC=$(SDC_FUNC) FLOW_SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(PNR_THREADS)

# $(call eco_stage,STAGE,PREVIOUS,SCRIPT,INPUTS)
define eco_stage
$(ECO_PNR_DIR)/$(1).hash: FORCE | $(2)
	@$(STAMP) --settings "$(PNR_TOOL) $(TOP) $(FLOW_CLOCK_VARS)" $$@ $(4) flow/$(3).tcl $(ECO_COMMON)

$(ECO_PNR_DIR)/$(1).odb: $(ECO_PNR_DIR)/$(1).hash | $(2)
	mkdir -p $(ECO_PNR_DIR)
	$(eco_env) $$(call pnr_run,flow/$(3).tcl,$(ECO_PNR_DIR)/$(1).log) > /dev/null || (tail -20 $(ECO_PNR_DIR)/$(1).log; exit 1)
	grep '^eco:' $(ECO_PNR_DIR)/$(1).log | grep -v 'on clock leaf' || true
endef

$(eval $(call eco_stage,1_patch,$(ECO_PATCH_FILE) $(ECO_START),eco_patch,$(ECO_PATCH_FILE) $(PNR_DIR)/7_final.hash))
$(eval $(call eco_stage,2_place,$(ECO_PNR_DIR)/1_patch.odb,eco_place,$(ECO_PNR_DIR)/1_patch.hash))
$(eval $(call eco_stage,3_route,$(ECO_PNR_DIR)/2_place.odb,eco_route,$(ECO_PNR_DIR)/2_place.hash))
$(eval $(call eco_stage,4_final,$(ECO_PNR_DIR)/3_route.odb,eco_finish,$(ECO_PNR_DIR)/3_route.hash))

$(ECO_PLACED_DEF): $(ECO_PNR_DIR)/2_place.odb ;
$(ECO_ROUTED_NETLIST): $(ECO_ROUTE_RESULT) ;
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_PNR_DIR)/4_final.odb ;

# GDS, merged as the release's
$(ECO_GDS): $(ECO_FINAL_DEF) scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(ECO_FINAL_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
	  --map $(PLATFORM_DIR)/sg13g2.map \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  --gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
	  --top $(TOP) -o $@

eco-sources: $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)
eco-cones: $(ECO_PATCH_FILE)
eco-place: $(ECO_PNR_DIR)/2_place.odb
eco-route: $(ECO_ROUTE_RESULT)
eco-final: $(ECO_FINAL_DEF)
eco: $(ECO_GDS)

# the added and removed cells over the block, and the layout picture
ECO_PICTURES := $(ECO_PNR_DIR)/$(TOP)_eco_cells.png $(ECO_PNR_DIR)/$(TOP).png

$(ECO_PNR_DIR)/$(TOP)_eco_cells.png: $(ECO_FINAL_DEF) scripts/eco_picture.py | sram
	$(PYTHON_EXE) scripts/eco_picture.py $(FINAL_DEF) $(ECO_FINAL_DEF) --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef -o $@

$(ECO_PNR_DIR)/$(TOP).png: $(ECO_GDS) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_GDS) --layers $(PLATFORM_DIR)/sg13g2.lyp -o $@

eco-picture: $(ECO_PICTURES)

# Checks of the ECO's layout: the flow's figures, the placed block early,
# the scan shift through every chain, and the layout netlist against the
# synthesized one. Scan and equivalence take the routed netlist unless
# ECO_CHECK_NETLIST names the final one.
ECO_CHECK_NETLIST ?= $(ECO_ROUTED_NETLIST)

# The unrouted count comes from the final stage, so the flow's check reads it.
eco-flow-check: $(ECO_FINAL_NETLIST)
	python3 scripts/check_flow_result.py $(ECO_PNR_DIR)/3_route.metrics $(ECO_PNR_DIR)/4_final.metrics --netlist $(ECO_FINAL_NETLIST)

eco-check-scan: $(ECO_CHECK_NETLIST)
	$(MAKE) check-scan CHECK_FINAL_NETLIST=$(ECO_CHECK_NETLIST) CHECK_STITCH_REPORT=$(ECO_PNR_DIR)/scan_chains.txt

eco-equivalence: $(ECO_NEW_NETLIST) $(ECO_CHECK_NETLIST)
	$(call layout_equivalence,$(ECO_NEW_NETLIST),$(ECO_CHECK_NETLIST),$(realpath $(BUILD))/eq_$(notdir $(patsubst %/,%,$(dir $(ECO_CHECK_NETLIST)))),$(TOP)_eco)

# The cone tool on small netlists: the changed endpoints of new.v as
# expected, against layout.v and against layout_spares.v, whose spare group
# shows up in neither the endpoints nor the patch. new_gated.v is refused,
# since its new flop needs a clock gate that the layout lacks, and
# new_spare.v, since a synthesized cell there is named like a spare. In
# sweep_spares.v, once r1/D is off its net, the sweep removes the three
# gates before it, and neither the spare cells that share their tie cell
# nor a tie cell that drove nothing from the start. The no-change check
# fails on a removed and on a moved cell.
ECO_CASES := tests/cases/eco
ECO_SELFTEST_DIR = $(ECO_DIR)/selftest
eco_cones_case = python3 scripts/eco_cones.py --old $(ECO_CASES)/old.v --new $(ECO_CASES)/$(1) --layout $(ECO_CASES)/$(or $(3),layout.v) \
  $(addprefix --liberty ,$(ECO_LIBERTY)) --work $(ECO_SELFTEST_DIR)/proof --report $(ECO_SELFTEST_DIR)/$(2).txt --patch $(ECO_SELFTEST_DIR)/$(2).patch
eco_endpoints = sed -n '/^The same/,/^endpoints_changed/p' $(1) | grep -v '^The same\|^proof\|^patch\|^endpoints_changed'
eco_sweep_env = FLOW_RUN_DIR=$(ECO_SELFTEST_DIR) FLOW_SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(PNR_THREADS) \
  ECO_SWEEP_NETLIST=$(ECO_CASES)/sweep_spares.v ECO_SWEEP_TOP=sweep ECO_SWEEP_DISCONNECT="r1 D"

eco-selftest: sram
	mkdir -p $(ECO_SELFTEST_DIR)
	$(call eco_cones_case,new.v,good) > $(ECO_SELFTEST_DIR)/good.out
	$(call eco_endpoints,$(ECO_SELFTEST_DIR)/good.txt) | diff - $(ECO_CASES)/expected_endpoints.txt
	$(call eco_cones_case,new.v,spares,layout_spares.v) > $(ECO_SELFTEST_DIR)/spares.out
	$(call eco_endpoints,$(ECO_SELFTEST_DIR)/spares.txt) | diff - $(ECO_CASES)/expected_endpoints.txt
	grep '^layout: 6 spare cells left alone, 1 of them flops' $(ECO_SELFTEST_DIR)/spares.txt
	test -s $(ECO_SELFTEST_DIR)/spares.patch && ! grep -n 'spare_' $(ECO_SELFTEST_DIR)/spares.txt $(ECO_SELFTEST_DIR)/spares.patch
	rm -f $(ECO_SELFTEST_DIR)/sweep_swept.txt
	$(eco_sweep_env) $(call pnr_run,scripts/eco_sweep_case.tcl,$(ECO_SELFTEST_DIR)/sweep.log) > /dev/null \
	  || (tail -20 $(ECO_SELFTEST_DIR)/sweep.log; exit 1)
	tail -1 $(ECO_SELFTEST_DIR)/sweep.log
	diff $(ECO_SELFTEST_DIR)/sweep_swept.txt $(ECO_CASES)/expected_swept.txt
	$(call expect_failure,$(call eco_cones_case,new_gated.v,gated),$(ECO_SELFTEST_DIR)/gated.out,a new clock gate)
	$(call expect_failure,$(call eco_cones_case,new_spare.v,named_spare),$(ECO_SELFTEST_DIR)/named_spare.out,prefix spare_ is kept for the layout)
	python3 scripts/check_eco_unchanged.py $(ECO_CASES)/unchanged.metrics $(ECO_CASES)/unchanged_start.def $(ECO_CASES)/unchanged_start.def
	$(call expect_failure,python3 scripts/check_eco_unchanged.py $(ECO_CASES)/unchanged_removed.metrics $(ECO_CASES)/unchanged_start.def $(ECO_CASES)/unchanged_start.def,$(ECO_SELFTEST_DIR)/removed.out,cells_removed 3)
	$(call expect_failure,python3 scripts/check_eco_unchanged.py $(ECO_CASES)/unchanged.metrics $(ECO_CASES)/unchanged_start.def $(ECO_CASES)/unchanged_moved.def,$(ECO_SELFTEST_DIR)/moved.out,moved or resized$(abstract_comma) such as spare_0_0_dff)

# The project's own checks on the ECO's final layout
ECO_FINAL_CHECKS := eco-check-scan eco-size eco-no-512x64 eco-floorplan-check eco-flow-check eco-unchanged

eco-size: $(ECO_NEW_NETLIST)
	python3 scripts/check_size.py --liberty $(CELL_LIB_SLOW) $(ECO_NEW_NETLIST)

eco-no-512x64: $(ECO_GDS) | sram
	python3 scripts/check_no_512x64.py $(SRAM_DIR) $(ECO_NEW_NETLIST) $(wildcard $(ECO_PNR_DIR)/*.def $(ECO_PNR_DIR)/*.v) $(ECO_GDS)

eco-floorplan-check: $(ECO_PLACED_DEF)
	python3 scripts/check_floorplan.py $(ECO_PLACED_DEF)

# The no-change run must add, remove and resize nothing, and leave every
# cell, spare cells included, where it stood. It runs the stage with
# ECO_RUN=unchanged, so eco/ may hold a patch meanwhile.
eco-unchanged:
	$(MAKE) ECO_RUN=unchanged eco-unchanged-result

eco-unchanged-result: $(ECO_FINAL_DEF)
	@if [ "$(ECO_RUN)" != unchanged ]; then echo "eco-unchanged-result: FAIL, $(ECO_PNR_DIR) is not the no-change run's folder"; exit 1; fi
	python3 scripts/check_eco_unchanged.py $(ECO_PNR_DIR)/eco.metrics $(FINAL_DEF) $(ECO_FINAL_DEF)

eco-checks: $(ECO_GDS)
	status=0; for check in $(ECO_FINAL_CHECKS); do \
	  $(MAKE) $$check ECO_CHECK_NETLIST=$(ECO_FINAL_NETLIST) || { echo "$$check: FAIL"; status=1; }; \
	done; exit $$status

.PHONY: eco-final eco-picture eco-size eco-no-512x64 eco-floorplan-check eco-checks eco-selftest eco eco-sources eco-synth eco-cones eco-place eco-route eco-flow-check eco-check-scan eco-equivalence eco-unchanged eco-unchanged-result
