# The project's own checks that sign-off does not make, included by the Makefile

CHECKS_DIR := $(BUILD)/checks
CHECK_CASES := tests/cases/checks

# four-state simulation: the kit's cell models without timing, and the SRAM's model
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v
CHECK_MODEL_ARGS := $(addprefix --model ,$(CHECK_MODELS))
CHECK_SIM := $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1 --top {top} {files} {args}
CHECK_SIM_ACTIVITY := --activity {saif} --activity-scope {scope} --activity-from {from_ps}

# the layout's results, when they exist
CHECK_FINAL_NETLIST ?= $(FINAL_NETLIST)
CHECK_STITCH_REPORT ?= $(dir $(CHECK_FINAL_NETLIST))scan_chains.txt
CHECK_SPEF ?= $(basename $(CHECK_FINAL_NETLIST)).spef

# X on the control outputs, in RTL, synthesis and layout
XPROP = python3 scripts/check_xprop.py --simulator "$(CHECK_SIM)" --bench tb/checks/cvo_xprop_tb.sv $(CHECK_MODEL_ARGS)

check-xprop: sram
	$(XPROP) --label rtl --sim-extra="-DCVO_LANES=$(LANES)" --log $(CHECKS_DIR)/xprop/rtl.log $(RTL_FILES)
	$(XPROP) --label synthesis --log $(CHECKS_DIR)/xprop/synthesis.log $(SYN_NETLIST)
	if [ -f "$(CHECK_FINAL_NETLIST)" ]; then \
	  $(XPROP) --label layout --log $(CHECKS_DIR)/xprop/layout.log $(CHECK_FINAL_NETLIST); \
	else \
	  echo "check-xprop: FAIL, no final netlist $(CHECK_FINAL_NETLIST), so the layout cannot be checked"; exit 1; \
	fi

# scan shift through all chains of the stitched netlist
# On a metal-only ECO's layout, SPARES_USED names its list of used spares
# and CHECK_START_REPORT the stitch report of the layout it started from.
SCAN = python3 scripts/check_scan.py --simulator "$(CHECK_SIM)" --bench tb/checks/cvo_scan_tb.sv $(CHECK_MODEL_ARGS)
CHECK_START_REPORT ?=
SCAN_ECO = $(if $(SPARES_USED),--used $(SPARES_USED)) $(if $(CHECK_START_REPORT),--start-report $(CHECK_START_REPORT))

check-scan: sram
	if [ -f "$(CHECK_STITCH_REPORT)" ]; then report="--stitch-report $(CHECK_STITCH_REPORT)"; else report=""; fi; \
	$(SCAN) $$report $(SCAN_ECO) --log $(CHECKS_DIR)/scan/shift.log $(CHECK_FINAL_NETLIST)

# idle against workload power of the standard cells, at the typical corner
# in func, the mode that sign-off takes power from
CHECK_TIMER ?= sta -no_splash -threads 1 -exit
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
CHECK_POWER_BENCH ?= $(BENCH_FILES)
POWER_MODES_FILE := signoff/$(TOP).common.toml
POWER = python3 scripts/check_idle_power.py --simulator "$(CHECK_SIM)" --activity "$(CHECK_SIM_ACTIVITY)" \
  --timer "$(CHECK_TIMER)" --bench $(CHECK_POWER_BENCH) --window-bench tb/checks/cvo_power_window.sv \
  $(CHECK_MODEL_ARGS) $(addprefix --liberty ,$(TYP_LIBS)) --sdc $(SDC_FUNC) --modes $(POWER_MODES_FILE)

# POWER_MODE picks the functional mode, whose variables in POWER_MODES_FILE
# set both the bench's clock and the SDC's. func keeps the folder that
# flow-drop reads its activity from.
POWER_MODE ?= func
POWER_MODES := func func_144
power_dir = $(CHECKS_DIR)/power/layout$(if $(filter-out func,$(1)),_$(1))
POWER_RESULTS = $(foreach mode,$(1),$(call power_dir,$(mode))/result.json)

# $(call power_run,MODE): one mode's idle power check on the final netlist
power_run = rm -f $(call POWER_RESULTS,$(1)); \
  if [ -f "$(CHECK_FINAL_NETLIST)" ]; then \
    $(POWER) --mode $(1) --spef $(CHECK_SPEF) --clock-tree --breakdown idle --out $(call power_dir,$(1)) $(CHECK_FINAL_NETLIST); \
  else \
    echo "check-idle-power: FAIL, no final netlist $(CHECK_FINAL_NETLIST) with its parasitics"; false; \
  fi

check-idle-power: sram
	$(call power_run,$(POWER_MODE))

# every functional mode in turn, then one table; a mode that fails or
# cannot run fails the target after the others have run
check-idle-power-modes: sram
	mkdir -p $(CHECKS_DIR)/power; status=0; \
	$(foreach mode,$(POWER_MODES),( $(call power_run,$(mode)) ) || status=1;) \
	python3 scripts/check_idle_power.py summary $(foreach mode,$(POWER_MODES),$(call power_dir,$(mode))) > $(CHECKS_DIR)/power/modes.txt; \
	summary=$$?; cat $(CHECKS_DIR)/power/modes.txt; \
	test $$summary -eq 0 && test $$status -eq 0

# both windows by class, unit and clock branch, with the gating candidates,
# on any routed netlist whose parasitics lie beside it
BREAKDOWN_NETLIST ?= $(CHECK_FINAL_NETLIST)
BREAKDOWN_SPEF ?= $(basename $(BREAKDOWN_NETLIST)).spef
BREAKDOWN_DIR ?= $(CHECKS_DIR)/power/breakdown

power-breakdown: sram
	if [ -f "$(BREAKDOWN_NETLIST)" ]; then \
	  $(POWER) --mode $(POWER_MODE) --spef $(BREAKDOWN_SPEF) --clock-tree --breakdown busy --breakdown idle --out $(BREAKDOWN_DIR) $(BREAKDOWN_NETLIST); \
	else \
	  echo "power-breakdown: FAIL, no routed netlist $(BREAKDOWN_NETLIST)"; exit 1; \
	fi

# open items of the project's own
check-pending:
	@python3 scripts/check_pending.py tb/pending

# each check on its bad input must fail for the expected reason, and the scan
# check pass on its small good netlist
# $(call expect_failure,COMMAND,LOG,TEXT): exit status 1 and TEXT in the output
expect_failure = $(1) > $(2) 2>&1; status=$$?; tail -4 $(2); test $$status -eq 1 && grep -q "$(3)" $(2)
SELFTEST_DIR = $(CHECKS_DIR)/selftest
SCAN_CASES = $(SCAN) --stitch-report $(CHECK_CASES)/scan_small_chains.txt
SCAN_USED = $(SCAN) --stitch-report $(CHECK_CASES)/scan_small_chains_used.txt --used $(CHECK_CASES)/scan_small_spares_used.txt
BREAKDOWN = python3 scripts/power_breakdown.py $(addprefix --liberty ,$(TYP_LIBS))
BREAKDOWN_SPLIT = $(BREAKDOWN) $(CHECK_CASES)/power_split.v $(CHECK_CASES)/power_split_instances.txt \
  --clock-only $(CHECK_CASES)/power_split_clock_pins.txt

checks-selftest: sram
	mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,$(XPROP) --label bad --log $(SELFTEST_DIR)/xprop.log $(CHECK_CASES)/xprop_unreset_valid.v,$(SELFTEST_DIR)/xprop.out,res_valid unknown)
	$(call expect_failure,$(XPROP) --label bad --log $(SELFTEST_DIR)/xprop_window.log $(CHECK_CASES)/xprop_window_unknown.v,$(SELFTEST_DIR)/xprop_window.out,reg_rdata unknown)
	$(SCAN_CASES) --log $(SELFTEST_DIR)/scan_good.log $(CHECK_CASES)/scan_small_good.v
	$(call expect_failure,$(SCAN_CASES) --log $(SELFTEST_DIR)/scan_mixed.log $(CHECK_CASES)/scan_small_mixed.v,$(SELFTEST_DIR)/scan_mixed.out,scan_out\[4\] repeats scan_in\[5\])
	$(call expect_failure,$(SCAN_CASES) --log $(SELFTEST_DIR)/scan_broken.log $(CHECK_CASES)/scan_small_broken.v,$(SELFTEST_DIR)/scan_broken.out,chain 12: broken at tie_low)
	$(call expect_failure,$(SCAN_CASES) --log $(SELFTEST_DIR)/scan_spare.log $(CHECK_CASES)/scan_small_spare_loose.v,$(SELFTEST_DIR)/scan_spare.out,spare_0_0_sdfrbpq_1_0: input SCE is on no net)
	$(SCAN_USED) --log $(SELFTEST_DIR)/scan_used.log $(CHECK_CASES)/scan_small_spare_used.v > $(SELFTEST_DIR)/scan_used.out && tail -1 $(SELFTEST_DIR)/scan_used.out
	$(call expect_failure,$(SCAN_USED) --log $(SELFTEST_DIR)/scan_stray.log $(CHECK_CASES)/scan_small_spare_stray.v,$(SELFTEST_DIR)/scan_stray.out,spare_0_0_inv_1_1: input A is on chain0_flop2_q)
	$(call expect_failure,$(SCAN_CASES) --used $(CHECK_CASES)/scan_small_spares_used.txt --log $(SELFTEST_DIR)/scan_used_tied.log $(CHECK_CASES)/scan_small_good.v,$(SELFTEST_DIR)/scan_used_tied.out,spare_0_0_sdfrbpq_1_0: listed as a used spare flop$(abstract_comma) but it is on no chain)
	$(call expect_failure,$(SCAN_USED) --start-report $(CHECK_CASES)/scan_small_chains_used.txt --log $(SELFTEST_DIR)/scan_not_longer.log $(CHECK_CASES)/scan_small_spare_used.v,$(SELFTEST_DIR)/scan_not_longer.out,chain 0: 4 flops$(abstract_comma) where the start layout's 4 and 1 used spare flops make 5)
	$(call expect_failure,$(POWER) --mode func --tables $(CHECK_CASES)/power_idle_high.txt --out $(SELFTEST_DIR)/power $(SYN_NETLIST),$(SELFTEST_DIR)/power.out,above 15%)
	$(call expect_failure,$(POWER) --mode func --tables $(CHECK_CASES)/power_unmatched_net.txt --out $(SELFTEST_DIR)/power_nets $(SYN_NETLIST),$(SELFTEST_DIR)/power_nets.out,not join to that net)
	$(call expect_failure,$(POWER) --mode func_150 --tables $(CHECK_CASES)/power_within_limit.txt --out $(SELFTEST_DIR)/power_mode $(SYN_NETLIST),$(SELFTEST_DIR)/power_mode.out,no mode func_150)
	$(call expect_failure,$(POWER) --mode shift --tables $(CHECK_CASES)/power_within_limit.txt --out $(SELFTEST_DIR)/power_shift $(SYN_NETLIST),$(SELFTEST_DIR)/power_shift.out,mode shift reads)
	$(call expect_failure,$(POWER) --mode func_144 --tables $(CHECK_CASES)/power_within_limit.txt --out $(SELFTEST_DIR)/power_period $(SYN_NETLIST),$(SELFTEST_DIR)/power_period.out,where mode func_144 sets 6.944444 ns)
	$(call expect_failure,$(POWER) --bench $(CHECK_CASES)/power_fixed_clock_tb.sv --mode func_144 --out $(SELFTEST_DIR)/power_bench_clock $(CHECK_CASES)/scan_small_good.v,$(SELFTEST_DIR)/power_bench_clock.out,clocked the core at 7.812 ns)
	$(POWER) --mode func --tables $(CHECK_CASES)/power_within_limit.txt --out $(SELFTEST_DIR)/power_good $(SYN_NETLIST) > $(SELFTEST_DIR)/power_good.out && tail -1 $(SELFTEST_DIR)/power_good.out
	$(call expect_failure,python3 scripts/check_idle_power.py summary $(SELFTEST_DIR)/power_good $(SELFTEST_DIR)/power_mode,$(SELFTEST_DIR)/power_summary.out,no result)
	$(call expect_failure,python3 scripts/check_idle_power.py summary $(SELFTEST_DIR)/power_good $(SELFTEST_DIR)/power,$(SELFTEST_DIR)/power_summary_high.out,FAIL$(abstract_comma) above 15%)
	$(call expect_failure,$(BREAKDOWN) $(CHECK_CASES)/scan_small_good.v $(CHECK_CASES)/power_instances_short.txt,$(SELFTEST_DIR)/power_breakdown.out,names 0.0%)
	$(BREAKDOWN_SPLIT) --data-only $(CHECK_CASES)/power_split_good.txt > $(SELFTEST_DIR)/power_split_good.out
	$(call expect_failure,$(BREAKDOWN_SPLIT) --data-only $(CHECK_CASES)/power_split_bad.txt,$(SELFTEST_DIR)/power_split_bad.out,16.3% apart)
	$(call expect_failure,python3 scripts/check_pending.py $(CHECK_CASES)/pending_no_text.txt,$(SELFTEST_DIR)/pending.out,row limit-cells gives no reason)

# The bench's drop-seen clock assertion on a copy of the RTL whose register
# unit is clocked only in accesses and frames. It needs the bench and RTL of
# release 2.1, so it runs in the ECO's patched copy of the sources.
DROP_CLOCK_DIR = $(SELFTEST_DIR)/drop_seen_clock

drop-clock-selftest: sram
	rm -rf $(DROP_CLOCK_DIR)
	mkdir -p $(DROP_CLOCK_DIR)
	cp -r rtl $(DROP_CLOCK_DIR)/rtl
	patch -p1 -s -d $(DROP_CLOCK_DIR) < $(CHECK_CASES)/drop_seen_gated_clock.patch
	$(call expect_failure,$(call sim_bench,$(addprefix $(DROP_CLOCK_DIR)/,$(RTL_FILES)),+test=drops),$(DROP_CLOCK_DIR)/run.log,clock did not run at an edge that counts a drop)

checks: check-xprop check-scan check-idle-power-modes check-pending

.PHONY: check-xprop check-scan check-idle-power check-idle-power-modes power-breakdown check-pending checks-selftest drop-clock-selftest checks
