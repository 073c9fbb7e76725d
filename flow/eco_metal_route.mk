# Metal-only ECO: routing of the changed nets, final views and the mask comparison
# The patch stage leaves 2_patch.def and changed_nets.txt in the stage folder,
# and each stage here restarts by the hash of its inputs, as in flow/eco.mk.

ECO_METAL_DIR ?= $(BUILD)/pnr/metal
ECO_METAL_HOOKS ?= tools/eco_metal_hooks.tcl
ECO_METAL_ROUTE_RESULT := $(ECO_METAL_DIR)/3_route.odb
ECO_METAL_FINAL_DEF := $(ECO_METAL_DIR)/4_final.def
ECO_METAL_FINAL_NETLIST := $(ECO_METAL_DIR)/4_final.v
ECO_METAL_GDS := $(ECO_METAL_DIR)/$(TOP).gds
# func_144 reads the func constraints with the flow's clock variables.
ECO_METAL_MODES := func func_144 shift
ifeq ($(METAL_RUN),unchanged)
ECO_METAL_MODES :=
endif
# the ECO's sign-off goal on nets routed again
ECO_METAL_NET_LIMIT := 500

eco_metal_env = $(FLOW_CLOCK_VARS) FLOW_MODE=$(FLOW_MODE) FLOW_RUN_DIR=$(ECO_METAL_DIR) FLOW_SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_THREADS=$(PNR_THREADS) FLOW_HOOKS=$(PNR_HOOKS) FLOW_ECO_METAL_HOOKS=$(ECO_METAL_HOOKS) FLOW_SDC=$(SDC_FUNC)
eco_metal_fail = (tail -20 $(1); exit 1)

# $(call eco_metal_route_check,LIMIT): the routed database from the spliced
# DEF with its checks, and the nets that differ from the release, at most LIMIT
define eco_metal_route_check
$(eco_metal_env) FLOW_METAL_RUN=$(METAL_RUN) $(call pnr_run,flow/eco_metal_route_check.tcl,$(ECO_METAL_DIR)/3_route.log) > /dev/null \
	  || $(call eco_metal_fail,$(ECO_METAL_DIR)/3_route.log)
	grep '^eco:' $(ECO_METAL_DIR)/3_route.log
	cat $(ECO_METAL_DIR)/changed_nets.txt $(ECO_METAL_DIR)/3_route_moved_nets.txt > $(ECO_METAL_DIR)/3_route_allowed.txt
	python3 scripts/check_rerouted.py $(FINAL_DEF) $(ECO_METAL_DIR)/3_route.def --nets $(ECO_METAL_DIR)/3_route_allowed.txt \
	  --list $(ECO_METAL_DIR)/rerouted_nets.txt --limit $(1) > $(ECO_METAL_DIR)/rerouted.txt \
	  || { cat $(ECO_METAL_DIR)/rerouted.txt; rm -f $@; exit 1; }
	cat $(ECO_METAL_DIR)/rerouted.txt
	grep '^nets_rerouted ' $(ECO_METAL_DIR)/rerouted.txt >> $(ECO_METAL_DIR)/3_route.metrics
endef

# Routing of the changed nets
# The scratch session routes them against the held wiring of every other
# net, their wiring goes into the patched DEF, and the database read from
# that DEF is checked: router rules, opens, antennas, and the nets that
# differ from the release, which must be the changed nets and the
# neighbours moved to reach their pins.
ECO_METAL_ROUTE_INPUTS := $(ECO_METAL_DIR)/2_patch.def $(ECO_METAL_DIR)/changed_nets.txt $(FINAL_DEF) \
  flow/eco_metal_route.tcl flow/eco_metal_route_check.tcl $(ECO_COMMON) $(ECO_METAL_HOOKS) \
  scripts/eco_metal_splice.py scripts/check_rerouted.py scripts/def_nets.py

$(ECO_METAL_DIR)/3_route.hash: FORCE | $(ECO_METAL_DIR)/2_patch.def $(ECO_METAL_DIR)/changed_nets.txt
	@$(STAMP) --settings "$(PNR_TOOL) $(TOP) $(ECO_METAL_NET_LIMIT)" $@ $(ECO_METAL_ROUTE_INPUTS)

ifneq ($(METAL_RUN),unchanged)
$(ECO_METAL_ROUTE_RESULT): $(ECO_METAL_DIR)/3_route.hash
	rm -f $@
	$(eco_metal_env) $(call pnr_run,flow/eco_metal_route.tcl,$(ECO_METAL_DIR)/3_route_scratch.log) > /dev/null \
	  || $(call eco_metal_fail,$(ECO_METAL_DIR)/3_route_scratch.log)
	grep '^eco:' $(ECO_METAL_DIR)/3_route_scratch.log
	python3 scripts/eco_metal_splice.py $(ECO_METAL_DIR)/2_patch.def $(ECO_METAL_DIR)/3_route_scratch.def \
	  --nets $(ECO_METAL_DIR)/changed_nets.txt --free $(ECO_METAL_DIR)/3_route_free_nets.txt \
	  --moved $(ECO_METAL_DIR)/3_route_moved_nets.txt -o $(ECO_METAL_DIR)/3_route_spliced.def
	$(call eco_metal_route_check,$(ECO_METAL_NET_LIMIT))
else
# With no change there is nothing to route, so the patched DEF goes to the
# checks as it is and no net may differ from the release.
$(ECO_METAL_ROUTE_RESULT): $(ECO_METAL_DIR)/3_route.hash
	rm -f $@
	test -f $(ECO_METAL_DIR)/changed_nets.txt && test ! -s $(ECO_METAL_DIR)/changed_nets.txt \
	  || { echo "eco: FAIL, the no-change run changed nets ($(ECO_METAL_DIR)/changed_nets.txt)"; exit 1; }
	cp $(ECO_METAL_DIR)/2_patch.def $(ECO_METAL_DIR)/3_route_spliced.def
	: > $(ECO_METAL_DIR)/3_route_moved_nets.txt
	$(call eco_metal_route_check,0)
endif

# Final views and the timing of the rerouted nets in each mode
# No cell moves, so the final DEF must equal the routed one.
$(ECO_METAL_DIR)/4_final.hash: FORCE | $(ECO_METAL_ROUTE_RESULT)
	@$(STAMP) --settings "$(PNR_TOOL) $(TOP) $(ECO_METAL_MODES) $(FLOW_CLOCK_VARS)" $@ $(ECO_METAL_DIR)/3_route.hash \
	  flow/eco_metal_finish.tcl flow/eco_metal_timing.tcl $(ECO_COMMON) $(sort $(foreach mode,$(ECO_METAL_MODES),$(MODE_SDC_$(mode))))

$(ECO_METAL_DIR)/4_final.odb: $(ECO_METAL_DIR)/4_final.hash | $(ECO_METAL_ROUTE_RESULT)
	rm -f $@
	$(eco_metal_env) $(call pnr_run,flow/eco_metal_finish.tcl,$(ECO_METAL_DIR)/4_final.log) > /dev/null \
	  || $(call eco_metal_fail,$(ECO_METAL_DIR)/4_final.log)
	cmp -s $(ECO_METAL_DIR)/3_route.def $(ECO_METAL_FINAL_DEF) \
	  || { echo "eco: FAIL, $(ECO_METAL_FINAL_DEF) differs from $(ECO_METAL_DIR)/3_route.def"; rm -f $@; exit 1; }
	$(foreach mode,$(ECO_METAL_MODES),$(eco_metal_env) $(MODE_VARS_$(mode)) FLOW_ECO_MODE=$(mode) FLOW_SDC=$(MODE_SDC_$(mode)) \
	  $(call pnr_run,flow/eco_metal_timing.tcl,$(ECO_METAL_DIR)/4_final_$(mode).log) > /dev/null \
	  || { tail -20 $(ECO_METAL_DIR)/4_final_$(mode).log; rm -f $@; exit 1; }; \
	  grep '^eco:' $(ECO_METAL_DIR)/4_final_$(mode).log;) true

$(ECO_METAL_FINAL_DEF) $(ECO_METAL_FINAL_NETLIST): $(ECO_METAL_DIR)/4_final.odb ;

# GDS, merged as the release's
$(ECO_METAL_GDS): $(ECO_METAL_FINAL_DEF) scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(ECO_METAL_FINAL_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
	  --map $(PLATFORM_DIR)/sg13g2.map \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  --gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
	  --top $(TOP) -o $@

# Masks that the ECO changes, from an XOR of the release's GDS and its own
ECO_METAL_MASKS = $(PYTHON_EXE) scripts/check_masks.py --layers $(PLATFORM_DIR)/sg13g2.lyp --jobs $(PNR_THREADS)

eco-metal-masks: $(FINAL_GDS) $(ECO_METAL_GDS)
	$(ECO_METAL_MASKS) $(FINAL_GDS) $(ECO_METAL_GDS) --report $(ECO_METAL_DIR)/masks.txt

eco-metal-route: $(ECO_METAL_ROUTE_RESULT)
eco-metal-final: $(ECO_METAL_FINAL_DEF)
eco-metal-gds: $(ECO_METAL_GDS)

# The splice and the rerouted-net check on small DEFs: a neighbour moved by
# the router is spliced and accepted, a cell added by the router stops the
# splice, and a neighbour moved outside the list, a moved cell and a changed
# supply wire each fail the check.
ECO_METAL_CASES := tests/cases/metal
ECO_METAL_SELFTEST_DIR = $(ECO_METAL_DIR)/selftest
eco_metal_splice_case = python3 scripts/eco_metal_splice.py $(ECO_METAL_CASES)/patch.def $(ECO_METAL_CASES)/$(1) \
  --nets $(ECO_METAL_CASES)/changed_nets.txt --free $(ECO_METAL_CASES)/free_nets.txt \
  --moved $(ECO_METAL_SELFTEST_DIR)/moved.txt -o $(ECO_METAL_SELFTEST_DIR)/spliced.def
eco_metal_rerouted_case = python3 scripts/check_rerouted.py $(ECO_METAL_CASES)/release.def $(ECO_METAL_CASES)/$(1) \
  --nets $(or $(2),$(ECO_METAL_CASES)/changed_nets.txt)

eco-metal-route-selftest:
	mkdir -p $(ECO_METAL_SELFTEST_DIR)
	$(call eco_metal_splice_case,scratch.def)
	cmp $(ECO_METAL_SELFTEST_DIR)/spliced.def $(ECO_METAL_CASES)/eco_neighbour.def
	echo y | cmp - $(ECO_METAL_SELFTEST_DIR)/moved.txt
	$(call expect_failure,$(call eco_metal_splice_case,scratch_added.def),$(ECO_METAL_SELFTEST_DIR)/added.out,the cells of .* differ)
	$(call eco_metal_rerouted_case,eco.def)
	cat $(ECO_METAL_CASES)/changed_nets.txt $(ECO_METAL_SELFTEST_DIR)/moved.txt > $(ECO_METAL_SELFTEST_DIR)/allowed.txt
	$(call eco_metal_rerouted_case,eco_neighbour.def,$(ECO_METAL_SELFTEST_DIR)/allowed.txt)
	$(call expect_failure,$(call eco_metal_rerouted_case,eco_neighbour.def),$(ECO_METAL_SELFTEST_DIR)/neighbour.out,1 nets differ that the ECO did not change$(abstract_comma) such as y)
	$(call expect_failure,$(call eco_metal_rerouted_case,eco_moved.def),$(ECO_METAL_SELFTEST_DIR)/moved.out,section COMPONENTS differs)
	$(call expect_failure,$(call eco_metal_rerouted_case,eco_grid.def),$(ECO_METAL_SELFTEST_DIR)/grid.out,section SPECIALNETS differs)

# The mask check on GDS files made at test time: Metal2 and Via1 alone
# pass, a base layer (GatPoly) and TopMetal1 each fail.
masks-selftest:
	$(PYTHON_EXE) tests/cases/masks/make_masks.py $(ECO_METAL_SELFTEST_DIR)/masks
	$(ECO_METAL_MASKS) $(ECO_METAL_SELFTEST_DIR)/masks/release.gds $(ECO_METAL_SELFTEST_DIR)/masks/metal.gds
	$(call expect_failure,$(ECO_METAL_MASKS) $(ECO_METAL_SELFTEST_DIR)/masks/release.gds $(ECO_METAL_SELFTEST_DIR)/masks/base.gds,$(ECO_METAL_SELFTEST_DIR)/masks_base.out,FAIL masks: base layer GatPoly.drawing)
	$(call expect_failure,$(ECO_METAL_MASKS) $(ECO_METAL_SELFTEST_DIR)/masks/release.gds $(ECO_METAL_SELFTEST_DIR)/masks/grid.gds,$(ECO_METAL_SELFTEST_DIR)/masks_grid.out,FAIL masks: grid layer TopMetal1.drawing)

.PHONY: eco-metal-masks eco-metal-route eco-metal-final eco-metal-gds eco-metal-route-selftest masks-selftest
