# The flow's timing against sign-off's, included by the Makefile

# The final block in func, the mode that the flow does not close against.
# The rule needs the final stage's database and parasitics.
FINAL_FUNC_METRICS := $(PNR_DIR)/7_final_func.metrics

$(FINAL_FUNC_METRICS): $(PNR_DIR)/7_final.odb flow/mode_timing.tcl
	$(pnr_env) $(MODE_VARS_func) FLOW_MODE=func $(call pnr_run,flow/mode_timing.tcl,$(PNR_DIR)/7_final_func.log) > /dev/null \
	  || (tail -20 $(PNR_DIR)/7_final_func.log; exit 1)

# Sign-off's ten worst setup endpoints at slow and hold endpoints at fast in
# one mode, and the flow's slack on each of them, which must lie within
# CORRELATION_LIMIT_PS. The sign-off run (CORRELATION_SIGNOFF) must have
# timed the final DEF as it stands, and the target never rebuilds the layout.
CORRELATION_MODE ?= $(FLOW_MODE)
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
CORRELATION_DIR ?= $(BUILD)/correlation/$(CORRELATION_MODE)
CORRELATION_LIMIT_PS := 20
CORRELATION_CASES := tests/cases/correlation

correlation: | sram
	@test -f $(PNR_DIR)/7_final.odb || { echo "correlation: FAIL, no $(PNR_DIR)/7_final.odb"; exit 1; }
	@test -f $(CORRELATION_SIGNOFF)/layout/final.def || { echo "correlation: FAIL, no sign-off run in $(CORRELATION_SIGNOFF)"; exit 1; }
	@cmp -s $(FINAL_DEF) $(CORRELATION_SIGNOFF)/layout/final.def \
	  || { echo "correlation: FAIL, sign-off in $(CORRELATION_SIGNOFF) timed another layout than $(FINAL_DEF)"; exit 1; }
	mkdir -p $(CORRELATION_DIR)
	python3 scripts/correlation.py endpoints $(CORRELATION_SIGNOFF) --mode $(CORRELATION_MODE) -o $(CORRELATION_DIR)/signoff.txt
	$(pnr_env) $(MODE_VARS_$(CORRELATION_MODE)) FLOW_MODE=$(CORRELATION_MODE) CORRELATION_ENDPOINTS=$(CORRELATION_DIR)/signoff.txt \
	  CORRELATION_FLOW=$(CORRELATION_DIR)/flow.txt $(call pnr_run,flow/correlation.tcl,$(CORRELATION_DIR)/flow.log) > /dev/null \
	  || { tail -5 $(CORRELATION_DIR)/flow.log; exit 1; }
	python3 scripts/correlation.py compare $(CORRELATION_DIR)/signoff.txt $(CORRELATION_DIR)/flow.txt \
	  --limit-ps $(CORRELATION_LIMIT_PS) > $(CORRELATION_DIR)/report.txt; status=$$?; cat $(CORRELATION_DIR)/report.txt; exit $$status

# The comparison must fail on a pair 25 ps apart, on an endpoint that the
# flow did not time, and on a sign-off table that was cut short
correlation-selftest:
	mkdir -p $(BUILD)/correlation/selftest
	python3 scripts/correlation.py compare $(CORRELATION_CASES)/signoff.txt $(CORRELATION_CASES)/flow_close.txt \
	  --limit-ps $(CORRELATION_LIMIT_PS) > $(BUILD)/correlation/selftest/close.out && tail -1 $(BUILD)/correlation/selftest/close.out
	$(call expect_failure,python3 scripts/correlation.py compare $(CORRELATION_CASES)/signoff.txt $(CORRELATION_CASES)/flow_far.txt --limit-ps $(CORRELATION_LIMIT_PS),$(BUILD)/correlation/selftest/far.out,FAIL correlation: 1 of 4 endpoints over 20 ps)
	$(call expect_failure,python3 scripts/correlation.py compare $(CORRELATION_CASES)/signoff.txt $(CORRELATION_CASES)/flow_missing.txt --limit-ps $(CORRELATION_LIMIT_PS),$(BUILD)/correlation/selftest/missing.out,the flow did not time u_memories.g_bank)
	$(call expect_failure,python3 scripts/correlation.py endpoints $(CORRELATION_CASES)/signoff_cut --mode func_144 -o $(BUILD)/correlation/selftest/cut.txt,$(BUILD)/correlation/selftest/cut.out,has no worst max slack$(abstract_comma) so its table is cut short)

.PHONY: correlation correlation-selftest
