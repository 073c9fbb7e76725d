# Cherbourg-VO build: synthesis, layout, views, sign-off and checks

TOP := cherbourg_vo
# the top's default lane count, unless given
LANES ?= $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/$(TOP).sv)
THREADS ?= 8
SYNTH_THREADS ?= $(THREADS)
PNR_THREADS ?= $(THREADS)
EQ_THREADS ?= $(THREADS)
SIM_THREADS ?= 2

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD := build
STAMP_DIR := $(BUILD)/stamps
STAMP := python3 scripts/stamp.py
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(BUILD)/kit/sram

SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc

# Each mode's SDC and the variables that it reads, as in
# signoff/cherbourg_vo.common.toml. Both functional modes read SDC_FUNC.
MODE_SDC_func := $(SDC_FUNC)
MODE_VARS_func := CVO_CLK_PERIOD=7.8125 CVO_CLK_SETUP_UNCERTAINTY=0.234375
MODE_SDC_func_144 := $(SDC_FUNC)
MODE_VARS_func_144 := CVO_CLK_PERIOD=6.944444 CVO_CLK_SETUP_UNCERTAINTY=0.208333
MODE_SDC_shift := $(SDC_SHIFT)
MODE_VARS_shift :=

# Synthesis and layout time against func_144, the faster functional mode.
FLOW_MODE := func_144
FLOW_CLOCK_VARS := $(MODE_VARS_$(FLOW_MODE))
SIGNOFF_CONFIG := signoff/$(TOP).toml

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call design_list,["files"])
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(call design_list,["bench"]["files"])

# results of each stage
SYN_DIR := $(BUILD)/syn
SYN_UNITS_DIR := $(SYN_DIR)/units
SYN_NETLIST := $(SYN_DIR)/$(TOP).v
REF_NETLIST := $(SYN_DIR)/reference/$(TOP).v
PNR_DIR := $(BUILD)/pnr/main
VIEWS_DIR := $(BUILD)/views
EQ_DIR := $(BUILD)/eq
EQ_NETLIST ?= $(SYN_NETLIST)
EQ_LAYOUT_NETLIST ?= $(ROUTED_NETLIST)
EARLY_INPUT ?= $(SYN_NETLIST)

all: gds

include tools/tools.mk
include flow/flow.mk
include flow/clock.mk
include flow/eco.mk
include flow/eco_metal_map.mk
include flow/eco_metal.mk
include flow/eco_metal_route.mk
include tools/checks.mk
include flow/correlation.mk
include flow/congestion.mk

# kit set-up
sram:
	python3 scripts/sram_setup.py --out $(SRAM_DIR)

synth: $(SYN_NETLIST)
	python3 scripts/check_size.py --liberty $(CELL_LIB_SLOW) $(SYN_NETLIST)

synth-units: $(SYN_UNITS_DIR)/$(TOP).flat.v
	python3 scripts/unit_cells.py $<

reference: $(REF_NETLIST)

# layout, by the stages of flow/flow.mk, which names their results
floorplan: $(FLOORPLAN_RESULT)
place: $(PLACE_RESULT)
cts: $(CTS_RESULT)
route: $(ROUTE_RESULT)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

# hand-off views, each corner in a session of its own
# VIEWS_DEF and VIEWS_GDS name the layout that sign-off judged. Setting them
# to a copy of it times that copy without waking the layout stages, which
# FINAL_DEF on the command line would do.
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func func_144 shift
VIEWS_DEF ?= $(FINAL_DEF)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_clocks.txt sram_setup.py sram_setup.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc)
views_env = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DEF=$(VIEWS_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)
CLOCKS_HEADER := corner clock   group  sinks earliest     mean   latest  (ns from the clock pin)

views: $(VIEWS_DEF) $(VIEWS_GDS) | sram
	rm -rf $(VIEWS_DIR)/logs
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	mkdir -p $(VIEWS_DIR)/logs
	$(views_env) openroad -no_splash -no_init -threads $(PNR_THREADS) -exit scripts/views_parasitics.tcl \
	  > $(VIEWS_DIR)/logs/parasitics.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/parasitics.log; exit 1)
	commit=$$(git describe --always --dirty --abbrev=7); sha=$$(sha256sum $(VIEWS_DEF) | cut -d' ' -f1); \
	$(foreach mode,$(VIEWS_MODES),$(views_env) $(MODE_VARS_$(mode)) VIEWS_MODE=$(mode) VIEWS_CONSTRAINTS=$(MODE_SDC_$(mode)) \
	  VIEWS_COMMIT=$$commit VIEWS_DEF_NAME=$(VIEWS_DEF) VIEWS_DEF_SHA=$$sha \
	  $(call pnr_run,scripts/write_views_sdc.tcl,$(VIEWS_DIR)/logs/sdc_$(mode).log) > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/logs/sdc_$(mode).log; exit 1; };) true
	for corner in $(VIEWS_CORNERS); do \
	  $(views_env) VIEWS_CORNER=$$corner \
	  $(call pnr_run,scripts/write_views.tcl,$(VIEWS_DIR)/logs/views_$$corner.log) > /dev/null \
	  || (tail -20 $(VIEWS_DIR)/logs/views_$$corner.log; exit 1) || exit 1; \
	done
	(echo "$(CLOCKS_HEADER)"; cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/logs/clocks_$(corner).txt)) \
	  > $(VIEWS_DIR)/$(TOP)_clocks.txt
	python3 scripts/abstract_lef.py $(VIEWS_DIR)/logs/$(TOP).written.lef \
	  --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef -o $(VIEWS_DIR)/$(TOP).lef
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds
	cp scripts/sram_setup.py $(VIEWS_DIR)/
	printf '%s\n' "Run-time copy of the kit's SRAM views for this block, less every view of" \
	  "RM_IHPSG13_1P_512x64, in a folder of its own (files there that the kit lacks are removed):" "" \
	  "    python3 sram_setup.py --kit \$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram --out FOLDER" \
	  > $(VIEWS_DIR)/sram_setup.txt
	ls $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) > /dev/null

# Clock arrivals of release 1.1, which the top is balanced to, measured by
# the views' own code on that release's routed DEF and hand-off views, as
# `make eco-views` in a checkout of its commit leaves them. The result is
# committed, so this runs only when the release is measured again.
RELEASE_11_COMMIT := 36225e2
ARRIVAL_REFERENCE := flow/clock_arrival_release_1.1.txt
ARRIVAL_WORK := $(BUILD)/arrival_1.1

arrival-reference: | sram
	@test -f "$(RELEASE_11_DEF)" && test -d "$(RELEASE_11_VIEWS)" || \
	  { echo "arrival-reference: FAIL, give RELEASE_11_DEF (the routed DEF of $(RELEASE_11_COMMIT)) and RELEASE_11_VIEWS (its views)"; exit 1; }
	rm -rf $(ARRIVAL_WORK)
	mkdir -p $(ARRIVAL_WORK)/logs
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DIR=$(ARRIVAL_WORK) VIEWS_DEF=$(RELEASE_11_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  VIEWS_CLOCKS_ONLY=1 VIEWS_SPEF=$(RELEASE_11_VIEWS)/$(TOP)_$$corner.spef VIEWS_SDC=$(RELEASE_11_VIEWS)/$(TOP)_func.sdc \
	  VIEWS_CORNER=$$corner $(call pnr_run,scripts/write_views.tcl,$(ARRIVAL_WORK)/logs/views_$$corner.log) > /dev/null \
	  || (tail -20 $(ARRIVAL_WORK)/logs/views_$$corner.log; exit 1) || exit 1; \
	done
	sha=$$(sha256sum $(RELEASE_11_DEF) | cut -c1-8); \
	(echo "# generated by make arrival-reference (scripts/write_views.tcl) from the routed DEF of release 1.1, commit $(RELEASE_11_COMMIT), SHA-256 $$sha..."; \
	  echo "$(CLOCKS_HEADER)"; cat $(foreach corner,$(VIEWS_CORNERS),$(ARRIVAL_WORK)/logs/clocks_$(corner).txt)) > $(ARRIVAL_REFERENCE)
	cat $(ARRIVAL_REFERENCE)

# The views against the routed block: abstract LEF against the layout and
# its size and pins against the release's pin summary, every bound of the
# hand-off constraints against sign-off's reading of the project's at each
# corner, timing views against flat timing at each corner (a view may be
# pessimistic by more than it may be optimistic), and, for information, each
# view against the flat timing of the session that wrote it. abstract-selftest
# shows each part failing.
ABSTRACT_CHECK := python3 scripts/check_abstract.py
ABSTRACT_WORK := $(VIEWS_DIR)/check
ABSTRACT_VIEWS = --views $(VIEWS_DIR) --platform $(PLATFORM_DIR) --sram-dir $(SRAM_DIR)
ABSTRACT_SESSIONS = $(ABSTRACT_VIEWS) --timer '$(call pnr_run,{script},{log})'
# The constraints are read in sign-off's own timer, one session a corner and
# file, $(PNR_THREADS) sessions at once.
ABSTRACT_READER = $(ABSTRACT_VIEWS) --timer 'openroad -no_splash -no_init -exit -threads 1 -log {log} {script}' \
  --jobs $(PNR_THREADS) --constraints constraints
VIEWS_CASES := tests/cases/views

abstract-check: | sram
	$(ABSTRACT_CHECK) lef $(VIEWS_DIR)/$(TOP).lef --def $(VIEWS_DEF) --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	$(ABSTRACT_CHECK) pins $(VIEWS_DIR)/$(TOP).lef --summary $(PIN_SUMMARY)
	$(ABSTRACT_CHECK) sdc $(ABSTRACT_READER) --work $(ABSTRACT_WORK)/sdc
	$(ABSTRACT_CHECK) writer --views $(VIEWS_DIR)
	$(ABSTRACT_CHECK) timing $(ABSTRACT_SESSIONS) --work $(ABSTRACT_WORK)/timing

# Mean clock arrival at the port registers beside release 3.0's and 1.1's at
# each corner, for the integration notes. Releases 2.0 and 2.1 held it within
# 20 ps of 1.1's; 3.0 and 4.0 are new chip revisions whose tops are timed
# anew with their views, so the comparison is a report and no longer a check.
ARRIVAL_REFERENCE_30 := flow/clock_arrival_release_3.0.txt
ARRIVAL_TABLE := $(VIEWS_DIR)/arrival_against_1.1.txt
ARRIVAL_TABLE_30 := $(VIEWS_DIR)/arrival_against_3.0.txt
arrival-table:
	mkdir -p $(VIEWS_DIR)
	$(ABSTRACT_CHECK) arrival $(VIEWS_DIR)/$(TOP)_clocks.txt --reference $(ARRIVAL_REFERENCE_30) > $(ARRIVAL_TABLE_30) \
	  || { cat $(ARRIVAL_TABLE_30); exit 1; }
	cat $(ARRIVAL_TABLE_30)
	$(ABSTRACT_CHECK) arrival $(VIEWS_DIR)/$(TOP)_clocks.txt --reference $(ARRIVAL_REFERENCE) > $(ARRIVAL_TABLE) \
	  || { cat $(ARRIVAL_TABLE); exit 1; }
	cat $(ARRIVAL_TABLE)

# $(call abstract_fails,ARGUMENTS,NAME,TEXT): the check must end with 1 and say TEXT
abstract_comma := ,
abstract_fails = $(ABSTRACT_CHECK) $(1) > $(ABSTRACT_WORK)/$(2).out 2>&1; status=$$?; tail -2 $(ABSTRACT_WORK)/$(2).out; \
  test $$status -eq 1 && grep -q "$(3)" $(ABSTRACT_WORK)/$(2).out

abstract-selftest: | sram
	mkdir -p $(ABSTRACT_WORK)
	$(ABSTRACT_CHECK) compare $(VIEWS_CASES)/block.txt $(VIEWS_CASES)/abstract_good.txt > $(ABSTRACT_WORK)/good.out && tail -1 $(ABSTRACT_WORK)/good.out
	$(ABSTRACT_CHECK) compare $(VIEWS_CASES)/block.txt $(VIEWS_CASES)/abstract_pessimistic.txt > $(ABSTRACT_WORK)/pessimistic.out && tail -1 $(ABSTRACT_WORK)/pessimistic.out
	$(call abstract_fails,compare $(VIEWS_CASES)/block.txt $(VIEWS_CASES)/abstract_drift.txt,drift,FAIL compare$(abstract_comma) 2 findings.*clock to output$(abstract_comma) latest$(abstract_comma) pessimistic)
	$(call abstract_fails,compare $(VIEWS_CASES)/block.txt $(VIEWS_CASES)/abstract_optimistic.txt,optimistic,FAIL compare$(abstract_comma) 2 findings.*clock to output$(abstract_comma) latest$(abstract_comma) optimistic)
	$(ABSTRACT_CHECK) writer --views $(VIEWS_CASES) --corners slow --liberty $(VIEWS_CASES)/writer_good.lib --flat $(VIEWS_CASES)/writer_flat.txt > $(ABSTRACT_WORK)/writer_good.out && tail -1 $(ABSTRACT_WORK)/writer_good.out
	$(call abstract_fails,writer --views $(VIEWS_CASES) --corners slow --liberty $(VIEWS_CASES)/writer_slew.lib --flat $(VIEWS_CASES)/writer_flat.txt,writer_slew,start at a clock slew of 0.01 ns)
	$(call abstract_fails,writer --views $(VIEWS_CASES) --corners slow --liberty $(VIEWS_CASES)/writer_good.lib --flat $(VIEWS_CASES)/writer_flat_cut.txt,writer_cut,does not end with 'done')
	$(call abstract_fails,compare $(VIEWS_CASES)/block.txt $(VIEWS_CASES)/abstract_cut.txt,cut,does not end with 'done')
	$(ABSTRACT_CHECK) lef $(VIEWS_CASES)/small_good.lef --def $(VIEWS_CASES)/small.def --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $(ABSTRACT_WORK)/lef_good.out && tail -1 $(ABSTRACT_WORK)/lef_good.out
	$(call abstract_fails,lef $(VIEWS_CASES)/small_open.lef --def $(VIEWS_CASES)/small.def --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef,lef_open,no obstruction on Metal4)
	$(ABSTRACT_CHECK) pins $(VIEWS_CASES)/small_good.lef --summary $(VIEWS_CASES)/small_edge.txt > $(ABSTRACT_WORK)/pins_good.out && tail -1 $(ABSTRACT_WORK)/pins_good.out
	$(call abstract_fails,pins $(VIEWS_CASES)/small_pin_moved.lef --summary $(VIEWS_CASES)/small_edge.txt,pins_moved,rect b_out Metal2 20.380 0.000 20.580 0.720: only in the abstract)
	$(call abstract_fails,timing $(ABSTRACT_SESSIONS) --work $(ABSTRACT_WORK)/selftest --corners fast --liberty $(VIEWS_DIR)/$(TOP)_slow.lib,swapped,corner fast: trk_ outputs clock to output$(abstract_comma) latest)
	$(ABSTRACT_CHECK) arrival $(VIEWS_CASES)/clocks_padded.txt --reference $(ARRIVAL_REFERENCE) --tolerance-ps 20 > $(ABSTRACT_WORK)/arrival_good.out && tail -1 $(ABSTRACT_WORK)/arrival_good.out
	$(ABSTRACT_CHECK) arrival $(VIEWS_CASES)/clocks_fewer_levels.txt --reference $(ARRIVAL_REFERENCE) > $(ABSTRACT_WORK)/arrival_report.out && grep -q 'a report, no tolerance' $(ABSTRACT_WORK)/arrival_report.out
	$(call abstract_fails,arrival $(VIEWS_CASES)/clocks_fewer_levels.txt --reference $(ARRIVAL_REFERENCE) --tolerance-ps 20,arrival_early,corner slow: clk port registers -160 ps)
	$(call abstract_fails,arrival $(VIEWS_CASES)/clocks_all_only.txt --reference $(ARRIVAL_REFERENCE),arrival_all_only,has no port registers of clk at corner slow)
	$(call abstract_fails,sdc $(ABSTRACT_READER) --work $(ABSTRACT_WORK)/selftest_sdc --modes shift --corners slow --handoff $(VIEWS_CASES)/shift_before_tree.sdc,before_tree,corner slow: scan_out.7. output hold requirement 0.0500 ns in the hand-off)

# Static drop of the routed block at each corner, the way sign-off reads it:
# the layout's DEF with the kit's resistances, fed at the TopMetal1 pins,
# with the activity of sign-off's workload run in func (DROP_ACTIVITY=default
# takes the timer's default activity instead)
DROP_DIR := $(BUILD)/drop
DROP_CORNERS := slow typ fast
DROP_ACTIVITY ?= $(BUILD)/signoff/$(TOP)/activity/activity.tcl

supply-drop: $(VIEWS_DEF) | sram
	@if [ "$(DROP_ACTIVITY)" != default ] && [ ! -f "$(DROP_ACTIVITY)" ]; then \
	  echo "supply-drop: FAIL, no activity file $(DROP_ACTIVITY): run sign-off's power check first"; exit 1; fi
	rm -rf $(DROP_DIR)
	mkdir -p $(DROP_DIR)
	pids=; for corner in $(DROP_CORNERS); do \
	  DROP_CORNER=$$corner DROP_ACTIVITY=$(DROP_ACTIVITY) DROP_DIR=$(DROP_DIR) DROP_DEF=$(VIEWS_DEF) \
	  DROP_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef DROP_SDC=$(SDC_FUNC) $(MODE_VARS_func) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  openroad -no_splash -no_init -exit -threads 1 scripts/supply_drop.tcl > $(DROP_DIR)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(addprefix $(DROP_DIR)/drop_,$(addsuffix .txt,$(DROP_CORNERS))) || status=1; exit $$status

# The flow's own drop figure, from the final database at the typical corner
# with the kit's resistances and the busy window's activity that
# check-idle-power leaves. supply-drop stays the reconciled figure. The rule
# has no prerequisite so that it never wakes the layout stages, and it fails
# when an input is missing.
FLOW_DROP_DB ?= $(PNR_DIR)/7_final.odb
FLOW_DROP_ACTIVITY ?= $(BUILD)/checks/power/layout/busy.saif
FLOW_DROP_DIR ?= $(PNR_DIR)/drop
FLOW_DROP_SPEF ?=
flow_drop_env = FLOW_RUN_DIR=$(PNR_DIR) FLOW_SDC=$(SDC_FUNC) $(MODE_VARS_func) FLOW_SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_THREADS=$(PNR_THREADS) FLOW_DROP_DB=$(FLOW_DROP_DB) FLOW_DROP_ACTIVITY=$(FLOW_DROP_ACTIVITY) FLOW_DROP_SPEF=$(FLOW_DROP_SPEF)

flow-drop: | sram
	mkdir -p $(FLOW_DROP_DIR)
	$(flow_drop_env) FLOW_DROP_DIR=$(FLOW_DROP_DIR) $(call pnr_run,flow/final_drop.tcl,$(FLOW_DROP_DIR)/drop.log) > /dev/null; \
	status=$$?; grep -h '^final_drop:' $(FLOW_DROP_DIR)/drop.log; test $$status -eq 0 && grep -q '^final_drop: typ VSS' $(FLOW_DROP_DIR)/drop.log \
	  || { tail -5 $(FLOW_DROP_DIR)/drop.log; exit 1; }

# The same on the tree stage's database with the placement estimate, to
# check the strap pitch before routing
flow-drop-placed:
	FLOW_DROP_MIN_ANNOTATED=0.9 $(MAKE) flow-drop FLOW_DROP_DB=$(PNR_DIR)/5_cts.odb FLOW_DROP_SPEF=placement FLOW_DROP_DIR=$(PNR_DIR)/drop_placed

# flow-drop must refuse a missing activity file and one that annotates few pins
flow-drop-selftest: | sram
	mkdir -p $(FLOW_DROP_DIR)/selftest
	$(flow_drop_env) FLOW_DROP_ACTIVITY=$(FLOW_DROP_DIR)/selftest/none.saif FLOW_DROP_DIR=$(FLOW_DROP_DIR)/selftest \
	  $(call pnr_run,flow/final_drop.tcl,$(FLOW_DROP_DIR)/selftest/missing.log) > /dev/null; status=$$?; \
	  grep '^final_drop:' $(FLOW_DROP_DIR)/selftest/missing.log; test $$status -ne 0 && grep -q 'FAIL, no activity file' $(FLOW_DROP_DIR)/selftest/missing.log
	$(flow_drop_env) FLOW_DROP_ACTIVITY=$(FLOW_CASES)/activity_few_pins.saif FLOW_DROP_DIR=$(FLOW_DROP_DIR)/selftest \
	  $(call pnr_run,flow/final_drop.tcl,$(FLOW_DROP_DIR)/selftest/few_pins.log) > /dev/null; status=$$?; \
	  grep '^final_drop:' $(FLOW_DROP_DIR)/selftest/few_pins.log; test $$status -ne 0 && grep -q 'FAIL, .* annotates [0-9]* of [0-9]* pins' $(FLOW_DROP_DIR)/selftest/few_pins.log

# sign-off
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

# the release, then each of the project's own checks on its layout, every
# one run even when one before it fails
RELEASE_CHECKS := size-check checks clock-report clock-reports no-512x64 floorplan-check flow-check correlation edge-check spare-check \
  spare-check-final views abstract-check arrival-table supply-drop flow-drop

signoff: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	for check in $(RELEASE_CHECKS); do \
	  $(MAKE) $$check || { echo "$$check: FAIL"; status=1; }; \
	done; exit $$status

# Checks of the metal-only ECO's layout, each run even when one before it
# fails. The layout stages of flow/eco_metal.mk leave their results in
# ECO_METAL_DIR. The four-state and idle power checks run in the patched
# copy, with its RTL, synthesis and bench, on the ECO's netlist. The views
# are written from the ECO's layout into a folder of their own.
ECO_METAL_DIR ?= $(BUILD)/pnr/metal
ECO_METAL_DEF := $(ECO_METAL_DIR)/4_final.def
ECO_METAL_NETLIST := $(ECO_METAL_DIR)/4_final.v
ECO_METAL_SPEF ?= $(ECO_METAL_DIR)/4_final.spef
ECO_METAL_GDS := $(ECO_METAL_DIR)/$(TOP).gds
ECO_METAL_USED := $(ECO_METAL_DIR)/spares_used.txt
ECO_METAL_CHAINS := $(ECO_METAL_DIR)/scan_chains.txt
ECO_VIEWS_DIR := $(BUILD)/views_eco
ECO_METAL_CHECKS := eco-metal-scan eco-metal-xprop eco-metal-idle-power eco-metal-no-512x64 eco-metal-flow-check \
  eco-metal-edge eco-metal-spares eco-metal-floorplan eco-metal-views eco-metal-abstract

eco-metal-checks:
	status=0; for check in $(ECO_METAL_CHECKS); do \
	  $(MAKE) $$check || { echo "$$check: FAIL"; status=1; }; \
	done; exit $$status

eco-metal-scan: $(ECO_METAL_NETLIST) $(ECO_METAL_CHAINS) $(ECO_METAL_USED)
	$(MAKE) check-scan CHECK_FINAL_NETLIST=$(ECO_METAL_NETLIST) CHECK_STITCH_REPORT=$(ECO_METAL_CHAINS) \
	  SPARES_USED=$(ECO_METAL_USED) CHECK_START_REPORT=$(PNR_DIR)/scan_chains.txt

eco-metal-xprop: $(ECO_METAL_NETLIST) $(ECO_NETLIST)
	$(ECO_MAKE) check-xprop CHECK_FINAL_NETLIST=$(abspath $(ECO_METAL_NETLIST))

eco-metal-idle-power: $(ECO_METAL_NETLIST) $(ECO_METAL_SPEF) $(ECO_DESIGN)
	$(ECO_MAKE) check-idle-power CHECK_FINAL_NETLIST=$(abspath $(ECO_METAL_NETLIST)) CHECK_SPEF=$(abspath $(ECO_METAL_SPEF))

eco-metal-no-512x64: $(ECO_METAL_GDS) $(ECO_NETLIST) | sram
	python3 scripts/check_no_512x64.py $(SRAM_DIR) $(ECO_NETLIST) $(wildcard $(ECO_METAL_DIR)/*.def $(ECO_METAL_DIR)/*.v) $(ECO_METAL_GDS)

eco-metal-flow-check: $(ECO_METAL_NETLIST)
	python3 scripts/check_flow_result.py --level cherbourg_vo_eco $(ECO_METAL_DIR)/3_route.metrics $(ECO_METAL_DIR)/4_final.metrics --netlist $(ECO_METAL_NETLIST)

eco-metal-edge: $(ECO_METAL_DEF)
	$(MAKE) edge-check EDGE_DEF=$(ECO_METAL_DEF)

eco-metal-spares: $(ECO_METAL_DEF) $(ECO_METAL_USED)
	$(MAKE) spare-check SPARE_DEF=$(ECO_METAL_DEF) SPARES_USED=$(ECO_METAL_USED) SPARE_START=$(FINAL_DEF)

eco-metal-floorplan: $(ECO_METAL_DEF) $(ECO_METAL_USED)
	$(MAKE) floorplan-check FLOORPLAN_DEF=$(ECO_METAL_DEF) SPARES_USED=$(ECO_METAL_USED)

eco-metal-views: $(ECO_METAL_DEF) $(ECO_METAL_GDS)
	$(MAKE) views VIEWS_DEF=$(ECO_METAL_DEF) VIEWS_GDS=$(ECO_METAL_GDS) VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-metal-abstract: $(ECO_METAL_DEF)
	$(MAKE) abstract-check VIEWS_DEF=$(ECO_METAL_DEF) VIEWS_DIR=$(ECO_VIEWS_DIR)

# Sign-off's ten worst setup endpoints at slow in one mode on its own
# parasitics, with launch and capture clock arrivals, then the same paths on
# the flow's parasitics, for a layout (WORST_DEF) whose sign-off has run
WORST_DEF ?= $(FINAL_DEF)
WORST_MODE ?= $(FLOW_MODE)
WORST_SIGNOFF_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef
WORST_FLOW_SPEF ?= $(basename $(WORST_DEF))_signoff/$(TOP)_slow.spef
WORST_DIR ?= $(BUILD)/worst_paths/main
worst_env = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CLOCK_CORNER=slow FINAL_DEF=$(WORST_DEF) \
  CLOCK_SDC=$(MODE_SDC_$(WORST_MODE)) $(MODE_VARS_$(WORST_MODE))

worst-paths: $(WORST_DEF)
	mkdir -p $(WORST_DIR)
	test -f $(WORST_SIGNOFF_SPEF) || { echo "worst-paths: FAIL, no $(WORST_SIGNOFF_SPEF) (run sign-off first)"; exit 1; }
	$(worst_env) FINAL_SPEF=$(WORST_SIGNOFF_SPEF) WORST_LABEL="$(WORST_MODE) signoff-extraction" \
	  $(PNR_TOOL) -no_splash -exit -threads $(PNR_THREADS) scripts/worst_paths.tcl > $(WORST_DIR)/signoff.log 2>&1 \
	  || { tail -5 $(WORST_DIR)/signoff.log; exit 1; }
	sed -n '/^worst_paths/,$$p' $(WORST_DIR)/signoff.log > $(WORST_DIR)/signoff.txt
	awk 'NR > 2 { print $$5 }' $(WORST_DIR)/signoff.txt > $(WORST_DIR)/endpoints.txt
	$(worst_env) FINAL_SPEF=$(WORST_FLOW_SPEF) WORST_LABEL="$(WORST_MODE) flow-extraction" WORST_ENDPOINTS=$(WORST_DIR)/endpoints.txt \
	  $(PNR_TOOL) -no_splash -exit -threads $(PNR_THREADS) scripts/worst_paths.tcl > $(WORST_DIR)/flow.log 2>&1 \
	  || { tail -5 $(WORST_DIR)/flow.log; exit 1; }
	sed -n '/^worst_paths/,$$p' $(WORST_DIR)/flow.log > $(WORST_DIR)/flow.txt
	cat $(WORST_DIR)/signoff.txt $(WORST_DIR)/flow.txt

eco-metal-worst-paths: $(ECO_METAL_DEF)
	$(MAKE) worst-paths WORST_DEF=$(ECO_METAL_DEF) WORST_SIGNOFF_SPEF=$(ECO_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
	  WORST_FLOW_SPEF=$(ECO_METAL_SPEF) WORST_MODE=func WORST_DIR=$(BUILD)/worst_paths/eco_metal

# The used spares and the rerouted nets' wiring over the cells: the whole
# block, and a zoom on the spare groups that the patch uses
ECO_METAL_PICTURE := $(ECO_METAL_DIR)/$(TOP)_eco_metal.png

eco-metal-picture: $(ECO_METAL_PICTURE)

$(ECO_METAL_PICTURE): $(ECO_METAL_DEF) $(ECO_METAL_USED) scripts/eco_metal_picture.py | sram
	$(PYTHON_EXE) scripts/eco_metal_picture.py $(ECO_METAL_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef --used $(ECO_METAL_USED) \
	  --rerouted $(ECO_METAL_DIR)/rerouted_nets.txt -o $@

# The new flop's leaf, arrival and slew against the port registers' clock
# pins at each corner, on sign-off's parasitics of the ECO's layout from the
# ECO's own configuration, which comes with its patch (that sign-off must
# have run; a missing file fails)
ECO_SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(TOP)_eco/parasitics
ECO_FLOP_CLOCK_DIR := $(BUILD)/eco_flop_clock

eco-metal-flop-clock: $(ECO_METAL_DEF)
	mkdir -p $(ECO_FLOP_CLOCK_DIR)
	for corner in slow typ fast; do \
	  spef=$(ECO_SIGNOFF_PARASITICS)/$$(case $$corner in slow) echo slow_1p08V_125C;; typ) echo typ_1p20V_25C;; *) echo fast_1p32V_m40C;; esac).spef; \
	  test -f $$spef || { echo "eco-metal-flop-clock: FAIL, no $$spef (run the ECO's sign-off first)"; exit 1; }; \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CLOCK_CORNER=$$corner FINAL_DEF=$(ECO_METAL_DEF) FINAL_SPEF=$$spef \
	  CLOCK_SDC=$(SDC_FUNC) $(MODE_VARS_func) ECO_CONNECTIONS=$(ECO_METAL_DIR)/connections.txt \
	  $(PNR_TOOL) -no_splash -exit -threads $(PNR_THREADS) scripts/eco_flop_clock.tcl > $(ECO_FLOP_CLOCK_DIR)/$$corner.log 2>&1 \
	  || { tail -5 $(ECO_FLOP_CLOCK_DIR)/$$corner.log; exit 1; }; \
	  grep '^corner' $(ECO_FLOP_CLOCK_DIR)/$$corner.log; \
	done

size-check: $(SYN_NETLIST)
	python3 scripts/check_size.py --liberty $(CELL_LIB_SLOW) $(SYN_NETLIST)

# skew on the worst setup paths at slow and hold paths at fast in the flow's
# mode, the hold buffers that clock spread costs, and insertion delay by branch
CLOCK_PATHS_DIR := $(BUILD)/clock_paths

# Setup endpoints of one layout stage at slow, by unit and register stage,
# with the stages before and after and the cut each needs after skew.
# TRIAL_SPEF times the stage on other parasitics, such as sign-off's.
TRIAL_STAGE ?= 5_cts
TRIAL_BOUND ?= 0.3
TRIAL_DIR := $(BUILD)/trial
trial-table:
	@test -f $(PNR_DIR)/$(TRIAL_STAGE).odb || { echo "trial-table: FAIL, no $(PNR_DIR)/$(TRIAL_STAGE).odb"; exit 1; }
	mkdir -p $(TRIAL_DIR)
	$(pnr_env) TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_BOUND=$(TRIAL_BOUND) $(if $(TRIAL_SPEF),TRIAL_SPEF=$(TRIAL_SPEF)) \
	  TRIAL_TABLE=$(TRIAL_DIR)/$(TRIAL_STAGE).txt \
	  $(call pnr_run,scripts/trial_table.tcl,$(TRIAL_DIR)/$(TRIAL_STAGE).log) > /dev/null \
	  || { tail -5 $(TRIAL_DIR)/$(TRIAL_STAGE).log; exit 1; }
	cat $(TRIAL_DIR)/$(TRIAL_STAGE).txt.summary

clock-paths: $(FINAL_DEF)
	mkdir -p $(CLOCK_PATHS_DIR)
	for run in slow:setup fast:hold; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CLOCK_CORNER=$${run%:*} CLOCK_CHECK=$${run#*:} \
	  FINAL_DEF=$(FINAL_DEF) FINAL_SPEF=$(basename $(FINAL_DEF)).spef CLOCK_SDC=$(SDC_FUNC) $(FLOW_CLOCK_VARS) \
	  $(PNR_TOOL) -no_splash -exit -threads $(PNR_THREADS) scripts/clock_paths.tcl > $(CLOCK_PATHS_DIR)/$${run#*:}.log 2>&1 \
	  || { tail -5 $(CLOCK_PATHS_DIR)/$${run#*:}.log; exit 1; }; \
	  sed -n '/^corner/,$$p' $(CLOCK_PATHS_DIR)/$${run#*:}.log; \
	done

# Tree figures of one layout stage at each corner, in the flow's own timer:
# levels, buffers, arrivals, skew, slew, slack and power with the timer's
# default activity, one session a corner on the stage's database as it
# stands, which this target never rebuilds.
CLOCK_STAGE ?= 5_cts
CLOCK_TREE_DIR := $(BUILD)/clock_tree

clock-tree:
	@test -f $(PNR_DIR)/$(CLOCK_STAGE).odb || { echo "clock-tree: FAIL, no $(PNR_DIR)/$(CLOCK_STAGE).odb"; exit 1; }
	mkdir -p $(CLOCK_TREE_DIR)
	for corner in slow typ fast; do \
	  $(pnr_env) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner CLOCK_FIGURES=$(CLOCK_TREE_DIR)/$(CLOCK_STAGE)_$$corner.txt \
	  $(call pnr_run,scripts/clock_tree_figures.tcl,$(CLOCK_TREE_DIR)/$(CLOCK_STAGE)_$$corner.log) > /dev/null \
	  || { tail -5 $(CLOCK_TREE_DIR)/$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	done
	paste $(foreach corner,slow typ fast,$(CLOCK_TREE_DIR)/$(CLOCK_STAGE)_$(corner).txt) \
	  | awk 'BEGIN { print "$(CLOCK_STAGE)               slow      typ     fast" } { printf "%-24s %8s %8s %8s\n", $$1, $$2, $$4, $$6 }'

# clock insertion delay and skew over every sink, SRAM clock pins included,
# in func; tests/cases/flow/no_clock.sdc makes it fail
clock_report = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CLOCK_CORNER=typ FINAL_DEF=$(FINAL_DEF) $(MODE_VARS_func) \
	FINAL_SPEF=$(basename $(FINAL_DEF)).spef CLOCK_SDC=$(1) \
	$(PNR_TOOL) -no_splash -exit -threads $(PNR_THREADS) scripts/clock_report.tcl > $(2) 2>&1

clock-report: $(FINAL_DEF)
	$(call clock_report,$(SDC_FUNC),$(PNR_DIR)/clock_report.log); status=$$?; \
	sed -n '/^corner/,$$p' $(PNR_DIR)/clock_report.log; exit $$status

clock-report-selftest: $(FINAL_DEF)
	$(call clock_report,$(FLOW_CASES)/no_clock.sdc,$(PNR_DIR)/clock_report_no_clock.log); status=$$?; \
	tail -2 $(PNR_DIR)/clock_report_no_clock.log; test $$status -ne 0 && grep -q 'no clock clk' $(PNR_DIR)/clock_report_no_clock.log

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# the project's own checks, each seen to fail on its bad input
FLOW_CASES := tests/cases/flow
SPARE_CASES := tests/cases/floorplan

# The functional constraints are read on the small scan netlist, which has
# the top's ports. They must stop when a mode variable is missing and give
# the mode's period when both are set. The variables are taken out of the
# environment first, so that the case never reads what the caller exported.
SDC_CASE_DIR := $(BUILD)/sdc_case
sdc_read = env -u CVO_CLK_PERIOD -u CVO_CLK_SETUP_UNCERTAINTY $(1) SDC_FILE=$(SDC_FUNC) \
  SDC_LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib SDC_NETLIST=tests/cases/checks/scan_small_good.v \
  sta -no_splash -no_init -threads 1 -exit scripts/read_constraints.tcl > $(2) 2>&1

sdc-selftest:
	mkdir -p $(SDC_CASE_DIR)
	$(call sdc_read,$(MODE_VARS_func),$(SDC_CASE_DIR)/func.log); status=$$?; grep '^read_constraints:' $(SDC_CASE_DIR)/func.log; \
	  test $$status -eq 0 && grep -q '^read_constraints: clk period 7.812500 ns' $(SDC_CASE_DIR)/func.log
	$(call sdc_read,$(MODE_VARS_func_144),$(SDC_CASE_DIR)/func_144.log); status=$$?; grep '^read_constraints: clk' $(SDC_CASE_DIR)/func_144.log; \
	  test $$status -eq 0 && grep -q '^read_constraints: clk period 6.944444 ns' $(SDC_CASE_DIR)/func_144.log
	$(call sdc_read,,$(SDC_CASE_DIR)/no_variables.log); status=$$?; tail -1 $(SDC_CASE_DIR)/no_variables.log; \
	  test $$status -ne 0 && grep -q 'CVO_CLK_PERIOD is not set' $(SDC_CASE_DIR)/no_variables.log \
	  && ! grep -q '^read_constraints:' $(SDC_CASE_DIR)/no_variables.log
	$(call sdc_read,CVO_CLK_PERIOD=7.8125,$(SDC_CASE_DIR)/no_uncertainty.log); status=$$?; tail -1 $(SDC_CASE_DIR)/no_uncertainty.log; \
	  test $$status -ne 0 && grep -q 'CVO_CLK_SETUP_UNCERTAINTY is not set' $(SDC_CASE_DIR)/no_uncertainty.log \
	  && ! grep -q '^read_constraints:' $(SDC_CASE_DIR)/no_uncertainty.log

check: sram sdc-selftest
	python3 scripts/check_no_512x64.py $(SRAM_DIR)
	python3 scripts/check_no_512x64.py $(FLOW_CASES)/sram_512x64_netlist.v; test $$? -eq 1
	python3 scripts/check_no_512x64.py $(FLOW_CASES)/sram_512x64_placed.def; test $$? -eq 1
	python3 scripts/check_size.py --liberty $(CELL_LIB_SLOW) $(FLOW_CASES)/size_within_limit.txt
	python3 scripts/check_size.py --liberty $(CELL_LIB_SLOW) $(FLOW_CASES)/size_over_limit.txt; test $$? -eq 1
	python3 scripts/check_floorplan.py tests/cases/floorplan/bad_floorplan.def; test $$? -eq 1
	$(call expect_failure,python3 scripts/check_floorplan.py $(SPARE_CASES)/die_over_goal.def,$(BUILD)/die_over_goal_case.log,FAIL outline: die 3850973 um2 is over the goal of 3850000 um2)
	$(call expect_failure,python3 scripts/check_floorplan.py $(SPARE_CASES)/die_over_goal.def --limits $(SPARE_CASES)/limits_other_goal.toml,$(BUILD)/die_goal_differs_case.log,FAIL settings: die area goal 3850000 um2$(abstract_comma) the locked goal 3900000 um2)
	$(call expect_failure,python3 scripts/check_floorplan.py $(SPARE_CASES)/die_over_goal.def --limits /dev/null,$(BUILD)/die_goal_missing_case.log,has 0 goals on die_area_um2)
	python3 scripts/check_edge.py tests/cases/floorplan/edge_small.def tests/cases/floorplan/edge_small.txt
	python3 scripts/check_edge.py tests/cases/floorplan/edge_pin_moved.def tests/cases/floorplan/edge_small.txt > $(BUILD)/edge_case.log; status=$$?; cat $(BUILD)/edge_case.log; test $$status -eq 1 && grep -q 'place odo_data\[0\] 1: 2523000 1210020 N in the summary, 2523000 1210440 N in the DEF' $(BUILD)/edge_case.log
	python3 scripts/check_edge.py $(SPARE_CASES)/edge_channel.def $(SPARE_CASES)/edge_channel.txt
	$(call expect_failure,python3 scripts/check_edge.py $(SPARE_CASES)/edge_pin_front.def $(SPARE_CASES)/edge_channel.txt,$(BUILD)/edge_front_case.log,pin odo_data\[1\] on the east side$(abstract_comma) 800.000 to 800.200 um$(abstract_comma) stands in front of macro u_memories.u_residual.u_macro) \
	  && grep -q 'pins hk_rst_n and hk_clk on the north side on Metal2 are 0.480 um apart' $(BUILD)/edge_front_case.log && ! grep -q 'pin clk ' $(BUILD)/edge_front_case.log
	rm -f $(BUILD)/edge_front_case.txt
	$(call expect_failure,python3 scripts/check_edge.py $(SPARE_CASES)/edge_pin_front.def --write $(BUILD)/edge_front_case.txt --commit none,$(BUILD)/edge_front_write_case.log,stands in front of macro u_memories.u_residual.u_macro) \
	  && test ! -e $(BUILD)/edge_front_case.txt
	python3 scripts/check_floorplan.py $(SPARE_CASES)/spare_loose_pin.def > $(BUILD)/spare_floorplan_case.log; status=$$?; grep spare $(BUILD)/spare_floorplan_case.log; test $$status -eq 1 && grep -q 'FAIL spare: spare_0_0_sdfrbpq_1_0: input SCE is on no net' $(BUILD)/spare_floorplan_case.log
	python3 scripts/check_spares.py $(SPARE_CASES)/spare_good.def
	python3 scripts/check_spares.py $(SPARE_CASES)/spare_loose_pin.def > $(BUILD)/spare_loose_case.log; status=$$?; cat $(BUILD)/spare_loose_case.log; test $$status -eq 1 && grep -q 'FAIL pins: spare_0_0_sdfrbpq_1_0: input SCE is on no net' $(BUILD)/spare_loose_case.log
	python3 scripts/check_spares.py $(SPARE_CASES)/spare_groups_bad.def > $(BUILD)/spare_groups_case.log; status=$$?; cat $(BUILD)/spare_groups_case.log; test $$status -eq 1 \
	  && grep -q 'FAIL group 0,1: incomplete' $(BUILD)/spare_groups_case.log && grep -q 'FAIL group 1,0: .* which is free' $(BUILD)/spare_groups_case.log \
	  && grep -q 'FAIL reach: logic_3' $(BUILD)/spare_groups_case.log && grep -q 'FAIL ties: tie_low_0_0_0_net has 9 loads' $(BUILD)/spare_groups_case.log
	$(call expect_failure,python3 scripts/check_spares.py $(SPARE_CASES)/spare_tie_far.def,$(BUILD)/spare_tie_far_case.log,FAIL ties: tie_high_0_0_3_net reaches a load 62.5 um from its tie cell)
	python3 scripts/check_spares.py $(SPARE_CASES)/spare_used.def --used $(SPARE_CASES)/spare_used.txt --start $(SPARE_CASES)/spare_good.def
	$(call expect_failure,python3 scripts/check_spares.py $(SPARE_CASES)/spare_used_far_tie.def --used $(SPARE_CASES)/spare_used.txt --start $(SPARE_CASES)/spare_good.def,$(BUILD)/spare_used_far_tie_case.log,FAIL ties: tie_low_0_0_0_net reaches a load 109.5 um)
	$(call expect_failure,python3 scripts/check_spares.py $(SPARE_CASES)/spare_good.def --used $(SPARE_CASES)/spare_used.txt,$(BUILD)/spare_used_tied_case.log,FAIL pins: spare_0_0_nand2_1_0: listed as used$(abstract_comma) but its output Y is open)
	$(call expect_failure,python3 scripts/check_spares.py $(SPARE_CASES)/spare_used_stray.def --used $(SPARE_CASES)/spare_used.txt,$(BUILD)/spare_used_stray_case.log,FAIL pins: spare_0_0_inv_1_0: input A is on odo_a)
	$(call expect_failure,python3 scripts/check_spares.py $(SPARE_CASES)/spare_used.def --used $(SPARE_CASES)/spare_used_unreadable.txt,$(BUILD)/spare_used_unreadable_case.log,line 3: expected a spare instance and its kind)
	python3 scripts/check_floorplan.py $(SPARE_CASES)/spare_used_stray.def --used $(SPARE_CASES)/spare_used.txt > $(BUILD)/spare_floorplan_used_case.log; status=$$?; grep spare $(BUILD)/spare_floorplan_used_case.log; test $$status -eq 1 \
	  && grep -q 'FAIL spare: spare_0_0_inv_1_0: input A is on odo_a' $(BUILD)/spare_floorplan_used_case.log && ! grep -q 'FAIL spare: spare_0_0_nand2_1_0' $(BUILD)/spare_floorplan_used_case.log
	python3 scripts/check_floorplan.py $(SPARE_CASES)/spare_good.def --used $(SPARE_CASES)/spare_used.txt > $(BUILD)/spare_floorplan_tied_case.log; status=$$?; grep spare $(BUILD)/spare_floorplan_tied_case.log; test $$status -eq 1 \
	  && grep -q 'FAIL spare: spare_0_0_sdfrbpq_1_0: listed as used, but its output Q is open' $(BUILD)/spare_floorplan_tied_case.log
	python3 model/test_model.py
	python3 scripts/check_flow_result.py $(FLOW_CASES)/bad_route.metrics $(FLOW_CASES)/bad_final.metrics; test $$? -eq 1
	python3 scripts/check_flow_result.py --netlist $(FLOW_CASES)/final_with_assign.v > $(BUILD)/assign_case.log; status=$$?; cat $(BUILD)/assign_case.log; test $$status -eq 1 && grep -q 'assign statements' $(BUILD)/assign_case.log
	python3 scripts/check_flow_result.py $(FLOW_CASES)/bad_slew.metrics > $(BUILD)/slew_case.log; status=$$?; cat $(BUILD)/slew_case.log; test $$status -eq 1 && grep -q 'FAIL max_slew_headroom' $(BUILD)/slew_case.log
	python3 scripts/check_flow_result.py --mode func --mode func_144 $(FLOW_CASES)/good_mode_func_144.metrics --pending /dev/null > $(BUILD)/mode_missing_case.log; status=$$?; cat $(BUILD)/mode_missing_case.log; test $$status -eq 1 && grep -q 'no figure setup_wns_slow in mode func of' $(BUILD)/mode_missing_case.log
	python3 scripts/check_flow_result.py --mode func --mode func_144 $(FLOW_CASES)/good_mode_func_144.metrics $(FLOW_CASES)/bad_mode_func.metrics --pending /dev/null > $(BUILD)/mode_func_case.log; status=$$?; cat $(BUILD)/mode_func_case.log; test $$status -eq 1 && grep -q 'FAIL func setup_wns_slow -0.015' $(BUILD)/mode_func_case.log && grep -q 'pass func_144 setup_wns_slow 0.012' $(BUILD)/mode_func_case.log
	python3 scripts/check_flow_result.py --hold-buffers $(FLOW_CASES)/hold_buffers_over_goal.metrics --pending /dev/null > $(BUILD)/hold_buffers_case.log; status=$$?; cat $(BUILD)/hold_buffers_case.log; test $$status -eq 1 && grep -q 'FAIL hold_buffers 2283' $(BUILD)/hold_buffers_case.log && grep -q 'pass hold_wns_fast' $(BUILD)/hold_buffers_case.log
	signoff validate $(SIGNOFF_CONFIG)

# the flow's last figures: router violations, unrouted nets, negative
# slack in either functional mode and hold buffers over the release's goal
# fail unless tb/pending lists them, and so does an assign in the final netlist
flow-check: $(FINAL_DEF) $(FINAL_FUNC_METRICS)
	python3 scripts/check_flow_result.py --mode func --mode func_144 --hold-buffers $(PNR_DIR)/6_2_route.metrics $(PNR_DIR)/6_3_eco.metrics \
	  $(PNR_DIR)/6_4_size.metrics $(PNR_DIR)/7_final.metrics $(FINAL_FUNC_METRICS) --netlist $(FINAL_NETLIST)

# FLOORPLAN_DEF names another layout, and SPARES_USED the list of used
# spares of a metal-only ECO's layout
FLOORPLAN_DEF ?= $(PLACED_DEF)
SPARES_USED ?=
spares_used_option = $(if $(SPARES_USED),--used $(SPARES_USED))

floorplan-check: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) $(spares_used_option)

# The block's edge against the release's pin summary: outline, row origin,
# ports with their shapes, places and order along each side, and macro
# places, with no signal pin in front of a macro or under two tracks from
# its neighbour. EDGE_DEF names another layout without waking the layout
# stages. The abstract check compares the hand-off LEF with the same summary.
EDGE_DEF ?= $(FINAL_DEF)
PIN_SUMMARY := flow/edge_release_4.0.txt

edge-check: $(EDGE_DEF) | sram
	python3 scripts/check_edge.py $(EDGE_DEF) $(PIN_SUMMARY)

# Writes the pin summary from EDGE_SUMMARY_DEF, which must be given, made at
# EDGE_SUMMARY_COMMIT. Nothing is written from a DEF that breaks the pin
# rules.
EDGE_SUMMARY_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)

edge-summary: | sram
	@test -n "$(EDGE_SUMMARY_DEF)" && test -f "$(EDGE_SUMMARY_DEF)" || \
	  { echo "edge-summary: FAIL, give EDGE_SUMMARY_DEF, the release layout's DEF"; exit 1; }
	python3 scripts/check_edge.py $(EDGE_SUMMARY_DEF) --write $(PIN_SUMMARY) --commit $(EDGE_SUMMARY_COMMIT)

# spare groups and shared tie cells; SPARE_DEF=$(FINAL_DEF) takes the routed
# block, and SPARE_START names the layout that a metal-only ECO started from
SPARE_DEF ?= $(PLACED_DEF)
SPARE_START ?=

spare-check: $(SPARE_DEF)
	python3 scripts/check_spares.py $(SPARE_DEF) --report $(basename $(SPARE_DEF))_spares.txt $(spares_used_option) \
	  $(if $(SPARE_START),--start $(SPARE_START))

# The same on the final routed DEF, where the tie rule must still hold after
# post-route repair and sizing have moved and resized cells
spare-check-final: $(FINAL_DEF)
	$(MAKE) spare-check SPARE_DEF=$(FINAL_DEF)

# own reset tests of the top: register read data, handshake outputs and the
# residual macro against edges of their clocks
unit-resets:
	BUILD_DIR=$(BUILD)/resets sh scripts/unit_resets.sh

no-512x64: sram
	python3 scripts/check_no_512x64.py $(SRAM_DIR) $(wildcard $(SYN_NETLIST) $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(FINAL_GDS))

# what .ci/run calls
ci:
	bash scripts/ci_steps.sh

print-%:
	@echo $($*)

FORCE:

.PHONY: unit-resets sdc-selftest flow-drop-placed spare-check-final arrival-table trial-table eco-metal-checks eco-metal-flop-clock eco-metal-picture worst-paths eco-metal-worst-paths $(ECO_METAL_CHECKS) clock-report-selftest size-check spare-check clock-tree arrival-reference supply-drop flow-drop flow-drop-selftest flow-check clock-report clock-paths all sram synth synth-units reference floorplan place cts route final gds views abstract-check abstract-selftest signoff early check floorplan-check edge-check edge-summary no-512x64 ci FORCE
