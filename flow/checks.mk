# ============================================================================
# checks.mk                  Project checks beside the sign-off command
# ============================================================================

PYTHON       ?= python3
BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
CHECKS_OUT   ?= $(BUILD)/checks
CHECKS_TIME  ?= 1800
CHECKS_ORFS  := $(FLOW_HOME)/platforms/asap7

STRIPE_BASE  ?= $(BUILD)/flow/dog_stripe/results/asap7/dog_stripe/base
TOP_BASE     ?= $(BUILD)/flow_top/results/asap7/dog_top/base

LATENCY_TOP_V     ?= $(TOP_BASE)/1_2_yosys.v
LATENCY_STRIPE_V  ?= $(STRIPE_BASE)/1_2_yosys.v
LAYOUT_STRIPE_ODB ?= $(STRIPE_BASE)/6_final.odb
LAYOUT_TOP_ODB    ?= $(TOP_BASE)/6_final.odb
IR_STRIPE_REPORT  ?= $(BUILD)/signoff/dog_stripe/report.json
IR_TOP_REPORT     ?= $(BUILD)/signoff/dog_top/report.json

OPENROAD_CHECK = timeout $(CHECKS_TIME) openroad -no_init -no_splash -exit -threads 2 flow/scripts/layout_check.tcl

.PHONY: checks reset-sim latency-check layout-check ir-check checks-selftest

checks: reset-sim latency-check layout-check ir-check

# ============================================================================
# Checks
# ============================================================================

reset-sim:
	timeout $(CHECKS_TIME) $(PYTHON) scripts/reset_sim.py --out $(CHECKS_OUT)/reset

latency-check:
	timeout $(CHECKS_TIME) $(PYTHON) scripts/latency_check.py --top $(LATENCY_TOP_V) --stripe $(LATENCY_STRIPE_V) \
	  --platform $(CHECKS_ORFS)

# Both levels run even when the first fails. A level passes only with a
# clean exit and its closing line.
layout-check:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	for entry in dog_stripe:$(LAYOUT_STRIPE_ODB) dog_top:$(LAYOUT_TOP_ODB); do \
	  level=$${entry%%:*}; \
	  log=$(CHECKS_OUT)/layout_$$level.log; \
	  LAYOUT_LEVEL=$$level LAYOUT_ODB=$${entry#*:} $(OPENROAD_CHECK) > $$log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO)  |^layout_check:|Error|ERROR" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^layout_check: $$level, every check passed" $$log; then \
	    echo "layout-check: $$level failed (exit $$status), see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

ir-check:
	$(PYTHON) scripts/ir_check.py --stripe $(IR_STRIPE_REPORT) --top $(IR_TOP_REPORT)

# ============================================================================
# Each check on its bad input
# ============================================================================

SELFTEST := $(CHECKS_OUT)/selftest
LAYOUT_CASE := tests/cases/layout_wide_channel
LAYOUT_CASE_LEFS := $(CHECKS_ORFS)/lef/asap7_tech_1x_201209.lef \
                    $(CHECKS_ORFS)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(CHECKS_ORFS)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(LAYOUT_CASE)/dog_stripe.lef

# A bad input must fail the check, and with the stated line, so that a
# crash or a missing tool does not count as the expected failure.
define expect_failure
	@$(2) > $(SELFTEST)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "$(3)" $(SELFTEST)/$(1).log; then \
	  cat $(SELFTEST)/$(1).log; echo "checks-selftest: $(1) did not fail as expected"; exit 1; \
	fi; \
	echo "checks-selftest: $(1) fails as expected: $$(grep -m1 "$(3)" $(SELFTEST)/$(1).log)"
endef

checks-selftest: eco-count-selftest
	@mkdir -p $(SELFTEST)
	$(call expect_failure,reset_sim,timeout $(CHECKS_TIME) $(PYTHON) scripts/reset_sim.py \
	  --design tests/cases/reset_x_output/design.json --out $(SELFTEST)/reset,^FAIL  m_axis_tile_tvalid)
	$(call expect_failure,latency_check,timeout $(CHECKS_TIME) $(PYTHON) scripts/latency_check.py \
	  --top tests/cases/latency_extra_stage/dog_top.v --stripe tests/cases/latency_extra_stage/dog_stripe.v \
	  --platform $(CHECKS_ORFS),^FAIL  top to u_stripe3  *7 cycles)
	$(call expect_failure,latency_kept_register,timeout $(CHECKS_TIME) $(PYTHON) scripts/latency_check.py \
	  --top tests/cases/latency_extra_stage/dog_top.v --stripe tests/cases/latency_kept_register/dog_stripe.v \
	  --platform $(CHECKS_ORFS),^FAIL  dog_stripe kept module)
	$(call expect_failure,layout_stripe,LAYOUT_LEVEL=dog_stripe LAYOUT_ODB=$(LAYOUT_CASE)/dog_stripe.def \
	  LAYOUT_LEFS="$(LAYOUT_CASE_LEFS)" $(OPENROAD_CHECK),^FAIL  dog_stripe core utilization)
	$(call expect_failure,layout_top,LAYOUT_LEVEL=dog_top LAYOUT_ODB=$(LAYOUT_CASE)/dog_top.def \
	  LAYOUT_LEFS="$(LAYOUT_CASE_LEFS)" $(OPENROAD_CHECK),^FAIL  channel u_stripe0 to u_stripe1)
	$(call expect_failure,ir_over_budget,$(PYTHON) scripts/ir_check.py \
	  --stripe tests/cases/ir_over_budget/dog_stripe/report.json \
	  --top tests/cases/ir_over_budget/dog_top/report.json,^FAIL  rail VDD)
	$(call expect_failure,ir_not_run,$(PYTHON) scripts/ir_check.py \
	  --stripe tests/cases/ir_not_run/dog_stripe/report.json \
	  --top tests/cases/ir_not_run/dog_top/report.json,^FAIL  dog_top report)
	@$(PYTHON) scripts/ir_check.py --stripe tests/cases/ir_within_budget/dog_stripe/report.json \
	  --top tests/cases/ir_within_budget/dog_top/report.json > $(SELFTEST)/ir_within_budget.log 2>&1 \
	  || (cat $(SELFTEST)/ir_within_budget.log; echo "checks-selftest: ir_within_budget failed"; exit 1)
	@echo "checks-selftest: ir_within_budget passes as expected"
	@echo "checks-selftest: every check failed on its bad input"
