# Command lines of the team's tools, included by the Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# the layout tool's own options to the layout stages
PNR_HOOKS := tools/pnr_hooks.tcl

CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
SYNTH_SETTINGS := top=$(TOP) lanes=$(LANES) sdc=$(SDC_FUNC) platform=$(PLATFORM_DIR) sram=$(SRAM_DIR)
SYNTH_STAMP_SETTINGS := $(SYNTH_SETTINGS) $(FLOW_CLOCK_VARS)

$(STAMP_DIR)/synth.hash: FORCE | sram
	@$(STAMP) $@ --settings "$(SYNTH_STAMP_SETTINGS) $(SYNTH_TOOL) $$($(SYNTH_TOOL) --version)" design.json $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(CELL_LIB_SLOW) $(SRAM_DIR)/lib $(SRAM_DIR)/lef

$(SYN_NETLIST): $(STAMP_DIR)/synth.hash
	mkdir -p $(SYN_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYN_DIR)/files.txt
	$(FLOW_CLOCK_VARS) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_SETTINGS) files=$(SYN_DIR)/files.txt out=$(SYN_DIR) threads=$(SYNTH_THREADS) > $(SYN_DIR)/synth.log 2>&1 || (tail -20 $(SYN_DIR)/synth.log; exit 1)
	grep -E '^(Warning|Note): \[(FLOW-04|SEQ-011|OUT-012)' $(SYN_DIR)/synth.log || true

# The same synthesis with every module kept, for cell counts by unit.
$(SYN_UNITS_DIR)/$(TOP).flat.v: $(STAMP_DIR)/synth.hash
	mkdir -p $(SYN_UNITS_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYN_UNITS_DIR)/files.txt
	$(FLOW_CLOCK_VARS) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_SETTINGS) files=$(SYN_UNITS_DIR)/files.txt out=$(SYN_UNITS_DIR) threads=$(SYNTH_THREADS) keep_units=1 > $(SYN_UNITS_DIR)/synth.log 2>&1 || (tail -20 $(SYN_UNITS_DIR)/synth.log; exit 1)

# reference of the RTL for the equivalence check, without the scan outputs
# that only the layout drives
$(STAMP_DIR)/reference.hash: FORCE | sram
	@$(STAMP) $@ --settings "$(TOP) $(LANES) $(SYNTH_TOOL) $$($(SYNTH_TOOL) --version)" design.json $(RTL_FILES) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

$(REF_NETLIST): $(STAMP_DIR)/reference.hash
	mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(TOP) $(if $(LANES),-G LANES=$(LANES)) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --remove-port scan_out --findings $(REF_NETLIST).found -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)

# equivalence of a netlist with the RTL
# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level down.
EQ_REAL = $(realpath $(BUILD))/$(notdir $(EQ_DIR))

equivalence: $(REF_NETLIST) $(EQ_NETLIST)
	rm -rf $(EQ_REAL)
	mkdir -p $(EQ_REAL)/in
	cp $(REF_NETLIST) $(EQ_REAL)/in/reference.v
	cp $(REF_NETLIST).boxes $(EQ_REAL)/in/reference.v.boxes
	python3 scripts/strip_ports.py scan_out $(EQ_NETLIST) $(EQ_REAL)/in/netlist.v
	cp -r $(SYN_DIR)/hints $(EQ_REAL)/in/hints
	sed -e 's|@CELL_LIB@|$(realpath $(CELL_LIB_SLOW))|' -e 's|@SRAM_LIB@|$(realpath $(SRAM_LIB_SLOW))|' -e 's|@THREADS@|$(EQ_THREADS)|' tools/eqcheck/$(TOP).yaml.in > $(EQ_REAL)/job.yaml
	cd $(EQ_REAL) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# equivalence of a layout netlist with the synthesized one, register by
# register; with the check above it ties the layout to the RTL
EQ_LAYOUT_REAL = $(realpath $(BUILD))/$(notdir $(EQ_DIR))_layout

equivalence-layout: $(SYN_NETLIST) $(EQ_LAYOUT_NETLIST)
	rm -rf $(EQ_LAYOUT_REAL)
	mkdir -p $(EQ_LAYOUT_REAL)/in
	python3 scripts/strip_ports.py scan_out $(SYN_NETLIST) $(EQ_LAYOUT_REAL)/in/synthesis.v
	python3 scripts/strip_ports.py scan_out $(EQ_LAYOUT_NETLIST) $(EQ_LAYOUT_REAL)/in/layout.v
	sed -e 's|@CELL_LIB@|$(realpath $(CELL_LIB_SLOW))|' -e 's|@SRAM_LIB@|$(realpath $(SRAM_LIB_SLOW))|' -e 's|@THREADS@|$(EQ_THREADS)|' tools/eqcheck/$(TOP)_layout.yaml.in > $(EQ_LAYOUT_REAL)/job.yaml
	cd $(EQ_LAYOUT_REAL) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# $(call layout_equivalence,SYNTHESIS,LAYOUT,FOLDER,JOB): the check above on
# other netlists, in a folder of its own. The ECO's job takes a clock gate
# of the synthesis for the enable of its flops, since the layout keeps the
# release's enables where a new synthesis gated them.
layout_equivalence = rm -rf $(3) && mkdir -p $(3)/in \
  && python3 scripts/strip_ports.py scan_out $(1) $(3)/in/synthesis.v \
  && python3 scripts/strip_ports.py scan_out $(2) $(3)/in/layout.v \
  && sed -e 's|@CELL_LIB@|$(realpath $(CELL_LIB_SLOW))|' -e 's|@SRAM_LIB@|$(realpath $(SRAM_LIB_SLOW))|' -e 's|@THREADS@|$(EQ_THREADS)|' tools/eqcheck/$(4).yaml.in > $(3)/job.yaml \
  || exit 1; (cd $(3) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1); status=$$?; tail -5 $(3)/run.log; exit $$status

# place and route: $(call pnr_run,SCRIPT,LOG) runs one layout script
pnr_run = $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1)

# simulation of the design's bench
# The RTL's hierarchy is there to be named, so the bench's checks on it are built.
SIM_PLUSARGS ?= +test=workload
SIM_DEFINES := -DCVO_RTL_HIERARCHY
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

# $(call sim_bench,RTL,PLUSARGS): the design's bench on the RTL files given
sim_bench = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps $(1) $(BENCH_FILES) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addprefix -v ,$(CELL_MODELS)) --top $(BENCH_TOP) --threads $(SIM_THREADS) --seed 1 $(SIM_DEFINES) $(2)

simulate: sram
	mkdir -p $(BUILD)/sim
	$(call sim_bench,$(RTL_FILES),$(SIM_PLUSARGS)) > $(BUILD)/sim/run.log 2>&1; status=$$?; tail -5 $(BUILD)/sim/run.log; exit $$status

# The top's smoke bench (tb/units/cvo_top_smoke_tb.sv) on each case of
# tests/cases whose focal length or baseline needs the carry digit of its
# split, and on copies of the RTL with the bad cases of tests/cases/checks, on
# each of which the two cases named with it must fail at word 0.
# These cases are not in the design's bench, whose runs the limits fix.
CARRY_CASES := focal_long focal_edge focal_wrap baseline_long baseline_edge baseline_wrap
CARRY_BAD_CASES := focal_carry_and:focal_long:focal_edge baseline_carry_and:baseline_long:baseline_edge
CARRY_DIR := $(BUILD)/carry

# $(call smoke_bench,RTL,PLUSARGS): the top's smoke bench on the RTL files given
smoke_bench = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps $(1) tb/units/cvo_top_smoke_tb.sv $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addprefix -v ,$(CELL_MODELS)) --top cvo_top_smoke_tb -GLANES=$(LANES) --threads $(SIM_THREADS) --seed 1 $(2)

# passes when the log holds BENCH PASS and no BENCH FAIL
smoke_passed = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

carry-cases: sram
	mkdir -p $(CARRY_DIR)
	@status=0; for name in $(CARRY_CASES); do \
	  $(call smoke_bench,$(RTL_FILES),+case=tests/cases/$$name) > $(CARRY_DIR)/$$name.log 2>&1; \
	  if $(call smoke_passed,$(CARRY_DIR)/$$name.log); then echo "$$name: PASS"; \
	  else echo "$$name: FAIL ($(CARRY_DIR)/$$name.log)"; grep 'BENCH FAIL' $(CARRY_DIR)/$$name.log || tail -5 $(CARRY_DIR)/$$name.log; status=1; fi; \
	done; exit $$status

# Passes when every named case fails at word 0 on its patched copy.
carry-cases-selftest: sram
	rm -rf $(CARRY_DIR)/selftest
	@status=0; for item in $(CARRY_BAD_CASES); do \
	  bad=$${item%%:*}; dir=$(CARRY_DIR)/selftest/$$bad; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -p1 -s -d $$dir < tests/cases/checks/$$bad.patch || { echo "$$bad: patch does not apply"; status=1; continue; }; \
	  for name in $$(echo $${item#*:} | tr ':' ' '); do \
	    $(call smoke_bench,$(addprefix $$dir/,$(RTL_FILES)),+case=tests/cases/$$name) > $$dir/$$name.log 2>&1; \
	    if $(call smoke_passed,$$dir/$$name.log); then echo "$$bad on $$name: passes, must fail"; status=1; \
	    elif grep -q 'BENCH FAIL word 0 is' $$dir/$$name.log; then echo "$$bad on $$name: fails as it must"; grep -m1 'BENCH FAIL word 0 is' $$dir/$$name.log; \
	    else echo "$$bad on $$name: fails, but not at word 0 ($$dir/$$name.log)"; tail -5 $$dir/$$name.log; status=1; fi; \
	  done; \
	done; exit $$status

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: equivalence equivalence-layout simulate carry-cases carry-cases-selftest tool-versions
