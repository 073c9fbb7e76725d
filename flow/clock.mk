# Clock tree reports on the routed block, one timer session a corner

CLOCK_DEF ?= $(FINAL_DEF)
# Sign-off's extraction of each corner beside the DEF (TOP_slow.spef and so on,
# as the final stage writes them); CLOCK_SPEF_DIR= takes one SPEF for all
CLOCK_SPEF ?= $(basename $(CLOCK_DEF)).spef
CLOCK_SPEF_DIR ?= $(basename $(CLOCK_DEF))_signoff
CLOCK_REPORTS_DIR := $(BUILD)/clock_reports

clock_spef = $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(TOP)_$(1).spef,$(CLOCK_SPEF))

# $(call clock_script,SCRIPT,CORNER,LOG,SETTINGS) with SDC_FUNC timed at func_144
clock_script = $(FLOW_CLOCK_VARS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CLOCK_CORNER=$(2) \
	FINAL_DEF=$(CLOCK_DEF) FINAL_SPEF=$(call clock_spef,$(2)) CLOCK_SDC=$(SDC_FUNC) $(4) \
	$(PNR_TOOL) -no_splash -exit -threads $(PNR_THREADS) scripts/$(1).tcl > $(3) 2>&1

# $(call clock_show,LOG): the report from its header on, failing with the session
clock_show = status=$$?; sed -n '/^corner/,$$p' $(1); test $$status -eq 0

# per-macro lead at each corner, held to macro_clock_lead_min at slow
clock-lead: $(CLOCK_DEF)
	mkdir -p $(CLOCK_REPORTS_DIR)
	for corner in slow typ fast; do \
	  $(call clock_script,macro_clock_lead,$$corner,$(CLOCK_REPORTS_DIR)/lead_$$corner.log); \
	  $(call clock_show,$(CLOCK_REPORTS_DIR)/lead_$$corner.log) || exit 1; \
	done

# arrival and skew by group at each corner, port registers among them
# scan_en against the shift clock, at slow (setup) and fast (hold)
scan-enable-timing: $(CLOCK_DEF)
	mkdir -p $(CLOCK_REPORTS_DIR)
	for corner in slow fast; do \
	  $(call clock_script,scan_enable_timing,$$corner,$(CLOCK_REPORTS_DIR)/scan_enable_$$corner.log,CLOCK_SDC=$(SDC_SHIFT)); \
	  $(call clock_show,$(CLOCK_REPORTS_DIR)/scan_enable_$$corner.log) || exit 1; \
	done

clock-skew: $(CLOCK_DEF)
	mkdir -p $(CLOCK_REPORTS_DIR)
	for corner in slow typ fast; do \
	  $(call clock_script,clock_report,$$corner,$(CLOCK_REPORTS_DIR)/skew_$$corner.log); \
	  $(call clock_show,$(CLOCK_REPORTS_DIR)/skew_$$corner.log) || exit 1; \
	done

# skew lost by the 100 worst setup paths at slow, and any over 0.10 ns that
# no SRAM lead explains
clock-setup-skew: $(CLOCK_DEF)
	mkdir -p $(CLOCK_REPORTS_DIR)
	$(call clock_script,clock_paths,slow,$(CLOCK_REPORTS_DIR)/setup_skew.log,CLOCK_CHECK=setup CLOCK_PATHS=100 CLOCK_SKEW_LIMIT=0.10); \
	$(call clock_show,$(CLOCK_REPORTS_DIR)/setup_skew.log)

# hold buffers by launch and capture branch, at fast
hold-branches: $(CLOCK_DEF)
	mkdir -p $(CLOCK_REPORTS_DIR)
	$(call clock_script,hold_buffer_branches,fast,$(CLOCK_REPORTS_DIR)/hold_branches.log); \
	$(call clock_show,$(CLOCK_REPORTS_DIR)/hold_branches.log)

clock-reports: clock-lead clock-skew clock-setup-skew hold-branches scan-enable-timing

# Each report fails on a missing parasitics file and on its bad input.
# $(call clock_expect_failure,SCRIPT,CORNER,NAME,SETTINGS,MESSAGE)
clock_expect_failure = $(call clock_script,$(1),$(2),$(CLOCK_REPORTS_DIR)/selftest_$(3).log,$(4)); status=$$?; \
	tail -1 $(CLOCK_REPORTS_DIR)/selftest_$(3).log; \
	test $$status -ne 0 && grep -q '$(5)' $(CLOCK_REPORTS_DIR)/selftest_$(3).log \
	  || { echo "clock-reports-selftest: $(3) did not fail as expected"; exit 1; }

clock-reports-selftest: $(CLOCK_DEF)
	mkdir -p $(CLOCK_REPORTS_DIR)
	$(call clock_expect_failure,macro_clock_lead,slow,no_spef,CLOCK_SPEF_DIR= FINAL_SPEF=$(CLOCK_REPORTS_DIR)/no_such.spef,FAIL no file $(CLOCK_REPORTS_DIR)/no_such.spef)
	$(call clock_expect_failure,macro_clock_lead,slow,short_lead,MACRO_LEAD_MIN=2.0,FAIL 11 of 11 macros lead by less than 2.0 ns)
	$(call clock_expect_failure,clock_report,slow,no_clock,CLOCK_SDC=$(FLOW_CASES)/no_clock.sdc,FAIL the constraints define no clock clk)
	$(call clock_expect_failure,clock_paths,slow,skew_limit,CLOCK_CHECK=setup CLOCK_PATHS=100 CLOCK_SKEW_LIMIT=-1,worst setup paths lose more than -1 ns to skew)
	$(call clock_expect_failure,hold_buffer_branches,fast,no_clock,CLOCK_SDC=$(FLOW_CASES)/no_clock.sdc,hold buffers lie on no timed path)
	$(call clock_expect_failure,scan_enable_timing,slow,scan_enable_held,CLOCK_SDC=$(SDC_FUNC),FAIL no timed path from scan_en)

.PHONY: scan-enable-timing clock-lead clock-skew clock-setup-skew hold-branches clock-reports clock-reports-selftest
