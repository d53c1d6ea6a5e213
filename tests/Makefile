SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/flow/settings.mk
export PLATFORM_DIR THREADS

DB ?= $(BUILD)/4_3_dplace.odb
DESIGN_JSON ?= design.json
RELEASE_JSON ?= eco/design.json
GRADE_JSON ?= g900/design.json
OUT := build/tests
CHECKS := scan-shift scan-shift-bad reset-x reset-x-bad reset-step reset-step-bad vt-mix vt-mix-bad

.PHONY: all $(CHECKS) grade-equal grade-equal-bad
.NOTPARALLEL:

# A bad case passes only when its check fails and reports the planted fault.
define expect_failure
if $(2) > $(OUT)/$(1).log 2>&1; then \
  cat $(OUT)/$(1).log; echo "FAIL $(1): the check passed a bad input"; exit 1; \
fi; \
grep -qF '$(3)' $(OUT)/$(1).log || { cat $(OUT)/$(1).log; echo "FAIL $(1): no report of '$(3)'"; exit 1; }; \
grep -ohE 'FAIL.*' $(OUT)/$(1).log | head -n 2; \
echo "ok   $(1): rejected as expected"
endef

all:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(ROOT)/tests/Makefile $$check; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

scan-shift:
	@cd $(ROOT) && tests/scan_shift/run.sh $(DB) $(OUT)/scan_shift

scan-shift-bad:
	@cd $(ROOT) && mkdir -p $(OUT)/cases && \
	SCAN_DB=$(DB) SCAN_BAD_DIR=$(OUT)/cases openroad -no_init -no_splash -threads $(THREADS) \
	  -exit tests/cases/scan_bad.tcl > $(OUT)/cases/scan_bad.log 2>&1 || \
	  { tail -n 20 $(OUT)/cases/scan_bad.log; echo "FAIL scan-shift-bad: bad databases not written"; exit 1; }; \
	$(call expect_failure,chain_cut,tests/scan_shift/run.sh $(OUT)/cases/chain_cut.odb $(OUT)/chain_cut,chain 3 cannot be traced); \
	$(call expect_failure,chain_empty,tests/scan_shift/run.sh $(OUT)/cases/chain_empty.odb $(OUT)/chain_empty,chain 9 has length 0); \
	$(call expect_failure,enable_low,tests/scan_shift/run.sh $(OUT)/cases/enable_low.odb $(OUT)/enable_low,FAIL scan shift: chain 7 bit)

reset-x:
	@cd $(ROOT) && tests/reset_x/run.sh $(OUT)/reset_x $(DESIGN_JSON)

reset-x-bad:
	@cd $(ROOT) && mkdir -p $(OUT) && \
	$(call expect_failure,reset_x_stuck,tests/reset_x/run.sh $(OUT)/reset_x_stuck rtl/hje_reset_sync.sv tests/cases/reset_x_stuck.sv,res_tlast is x)

reset-step:
	@cd $(ROOT) && tests/reset_step/run.sh $(OUT)/reset_step $(DESIGN_JSON)

reset-step-bad:
	@cd $(ROOT) && mkdir -p $(OUT) && \
	$(call expect_failure,reset_step_strobe,tests/reset_step/run.sh $(OUT)/reset_step_strobe $(DESIGN_JSON) tests/cases/reset_step_strobe.sv,core cycle 4 after the request toggle)

vt-mix:
	@cd $(ROOT) && tests/vt_mix/run.sh $(DB) $(OUT)/vt_mix

vt-mix-bad:
	@cd $(ROOT) && mkdir -p $(OUT)/cases && \
	VT_DB=$(DB) VT_BAD_DB=$(OUT)/cases/slvt_heavy.odb openroad -no_init -no_splash -threads $(THREADS) \
	  -exit tests/cases/vt_mix_bad.tcl > $(OUT)/cases/vt_mix_bad.log 2>&1 || \
	  { tail -n 20 $(OUT)/cases/vt_mix_bad.log; echo "FAIL vt-mix-bad: bad database not written"; exit 1; }; \
	$(call expect_failure,slvt_heavy,tests/vt_mix/run.sh $(OUT)/cases/slvt_heavy.odb $(OUT)/slvt_heavy,above the 32% limit); \
	$(call expect_failure,vt_limit,tests/vt_mix/run.sh $(DB) $(OUT)/vt_limit 0.001,above the 0.001% limit)

grade-equal:
	@cd $(ROOT) && tests/grade_equal/run.sh $(OUT)/grade_equal $(RELEASE_JSON) $(GRADE_JSON)

# The bad runs stop after 30,000 core cycles, since both faults show before cycle 7,000.
grade-equal-bad:
	@cd $(ROOT) && mkdir -p $(OUT) && \
	$(call expect_failure,grade_egress_load,tests/grade_equal/run.sh $(OUT)/grade_egress_load $(RELEASE_JSON) $(GRADE_JSON) hje_egress.sv tests/cases/grade_egress_load.sv +cycles=30000,res_tdata on a valid beat); \
	$(call expect_failure,grade_context_pred,tests/grade_equal/run.sh $(OUT)/grade_context_pred $(RELEASE_JSON) $(GRADE_JSON) hje_context.sv tests/cases/grade_context_pred.sv +cycles=30000,on a valid beat)
