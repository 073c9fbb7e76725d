# Layout stages, included by the Makefile after tools/tools.mk
# Each stage reads the database of the stage before it and writes its own. A
# stage runs again only when the hash of its inputs changes, so a run restarts
# from the stage whose script, settings or input changed.

PNR_NETLIST ?= $(SYN_NETLIST)
PYTHON_EXE ?= python3

FLOORPLAN_RESULT = $(PNR_DIR)/1_floorplan.odb
PLACE_RESULT = $(PNR_DIR)/4_3_place_detail.odb
PLACED_DEF = $(PNR_DIR)/4_3_place_detail.def
CTS_RESULT = $(PNR_DIR)/5_cts.odb
ROUTE_RESULT = $(PNR_DIR)/6_4_size.odb
ROUTED_NETLIST = $(PNR_DIR)/6_4_size.v
FINAL_DEF = $(PNR_DIR)/7_final.def
FINAL_NETLIST = $(PNR_DIR)/7_final.v
FINAL_GDS = $(PNR_DIR)/$(TOP).gds
LAYOUT_PICTURE = $(PNR_DIR)/$(TOP).png
PLACED_PICTURE = $(PNR_DIR)/$(TOP)_placed.png

PNR_COMMON := flow/common.tcl flow/settings.tcl $(PNR_HOOKS)
# sign-off's extraction, which the routed stages run on their DEF
SIGNOFF_EXTRACTION := scripts/views_parasitics.tcl
SRAM_VIEWS := $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

pnr_env = $(FLOW_CLOCK_VARS) FLOW_MODE=$(FLOW_MODE) FLOW_RUN_DIR=$(PNR_DIR) FLOW_NETLIST=$(PNR_NETLIST) FLOW_SDC=$(SDC_FUNC) \
  FLOW_SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(PNR_THREADS) FLOW_HOOKS=$(PNR_HOOKS)

# $(call pnr_stage,STAGE,PREVIOUS,SCRIPT,INPUTS)
define pnr_stage
$(PNR_DIR)/$(1).hash: FORCE | $(2)
	@$(STAMP) --settings "$(PNR_TOOL) $(TOP) $(FLOW_CLOCK_VARS)" $$@ $(4) flow/$(3).tcl $(PNR_COMMON)

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).hash | $(2)
	mkdir -p $(PNR_DIR)
	$(pnr_env) $$(call pnr_run,flow/$(3).tcl,$(PNR_DIR)/$(1).log) > /dev/null || (tail -20 $(PNR_DIR)/$(1).log; exit 1)
endef

$(eval $(call pnr_stage,1_floorplan,$(PNR_NETLIST),floorplan,$(PNR_NETLIST) $(SDC_FUNC) $(SRAM_VIEWS)))
$(eval $(call pnr_stage,2_scan_swap,$(PNR_DIR)/1_floorplan.odb,scan_swap,$(PNR_DIR)/1_floorplan.hash))
$(eval $(call pnr_stage,3_pdn,$(PNR_DIR)/2_scan_swap.odb,pdn,$(PNR_DIR)/2_scan_swap.hash))
$(eval $(call pnr_stage,4_1_place_global,$(PNR_DIR)/3_pdn.odb,place,$(PNR_DIR)/3_pdn.hash))
$(eval $(call pnr_stage,4_2_scan_stitch,$(PNR_DIR)/4_1_place_global.odb,scan_stitch,$(PNR_DIR)/4_1_place_global.hash))
$(eval $(call pnr_stage,4_3_place_detail,$(PNR_DIR)/4_2_scan_stitch.odb,detail_place,$(PNR_DIR)/4_2_scan_stitch.hash flow/ties.tcl))
$(eval $(call pnr_stage,5_cts,$(PNR_DIR)/4_3_place_detail.odb,cts,$(PNR_DIR)/4_3_place_detail.hash))
$(eval $(call pnr_stage,6_1_global_route,$(PNR_DIR)/5_cts.odb,global_route,$(PNR_DIR)/5_cts.hash))
$(eval $(call pnr_stage,6_2_route,$(PNR_DIR)/6_1_global_route.odb,route,$(PNR_DIR)/6_1_global_route.hash $(SIGNOFF_EXTRACTION)))
$(eval $(call pnr_stage,6_3_eco,$(PNR_DIR)/6_2_route.odb,eco,$(PNR_DIR)/6_2_route.hash $(SIGNOFF_EXTRACTION)))
$(eval $(call pnr_stage,6_4_size,$(PNR_DIR)/6_3_eco.odb,size,$(PNR_DIR)/6_3_eco.hash $(SIGNOFF_EXTRACTION)))
$(eval $(call pnr_stage,6_5_ties,$(PNR_DIR)/6_4_size.odb,ties_final,$(PNR_DIR)/6_4_size.hash flow/ties.tcl))
$(eval $(call pnr_stage,7_final,$(PNR_DIR)/6_5_ties.odb,finish,$(PNR_DIR)/6_5_ties.hash $(SIGNOFF_EXTRACTION)))

# Files written beside a stage's database
$(PLACED_DEF) $(PNR_DIR)/4_3_place_detail.metrics: $(PLACE_RESULT) ;
$(ROUTED_NETLIST): $(ROUTE_RESULT) ;
$(FINAL_DEF) $(FINAL_NETLIST): $(PNR_DIR)/7_final.odb ;

# GDS and picture
PNR_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

$(FINAL_GDS): $(FINAL_DEF) scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(FINAL_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
	  --map $(PLATFORM_DIR)/sg13g2.map \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  --gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
	  --top $(TOP) -o $@

$(LAYOUT_PICTURE): $(FINAL_GDS) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_GDS) --layers $(PLATFORM_DIR)/sg13g2.lyp -o $@

$(PLACED_PICTURE): $(PLACED_DEF) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PLACED_DEF) $(addprefix --lef ,$(PNR_LEFS)) --mark spare_ -o $@

picture: $(LAYOUT_PICTURE) $(PLACED_PICTURE)

.PHONY: picture
