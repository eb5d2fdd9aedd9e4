# ============================================================================
# Makefile                   Khamsin-DOG build, test and sign-off
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
BUILD      := build
SIGNOFF_J  ?= 8

RTL_COMMON := rtl/common/dog_pkg.sv $(filter-out rtl/common/dog_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_STRIPE := $(sort $(wildcard rtl/stripe/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))
RTL_ALL    := $(RTL_COMMON) $(RTL_STRIPE) $(RTL_TOP)
MODELS     := $(sort $(wildcard tests/models/*.v))
BENCH      := $(sort $(wildcard tests/bench/*.sv))

.PHONY: all test model-test vectors-check design-check function early model \
        vectors clean signoff stripe-build top-build signoff-stripe signoff-top \
        own-checks handoff

all: test

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: stripe-floorplan-ci stripe-place-ci stripe-check-ci top-synth-ci \
        top-abstract-ci early-stripe early-top

# make -j test runs three lanes side by side: the function checks, the
# partition flow with its checks and early run, and the top's synthesis,
# views and early run. Thread counts are pinned so that results repeat.
# At most CI_FUNCTION_J + CI_CHECK_CORES + 2 x CI_EARLY_J threads, 15,
# are asked for at one time, as CI_FLOW_CORES is no larger than
# CI_EARLY_J.
CI_FUNCTION_J  ?= 4
CI_FLOW_CORES  ?= 4
CI_CHECK_CORES ?= 1
CI_EARLY_J     ?= 5
CI_LOGS        := $(BUILD)/ci

CI_TOP_CHECKS    := lock,design,bench,coverage,mutants
CI_STRIPE_CHECKS := lock,design,bench,coverage

# Each step writes its own log, so that the lanes keep their output apart.
# The verdict lines and the step's time are printed, and the log's tail
# when the step fails.
define ci_step
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	{ $(2); } > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|N/A|SIGNOFF) |^(figures|check_[a-z]*): " $(CI_LOGS)/$(1).log; \
	if [ $$status -ne 0 ]; then tail -40 $(CI_LOGS)/$(1).log; fi; \
	echo "ci: $(1) exit $$status after $$(( $$(date +%s) - start )) s, log in $(CI_LOGS)/$(1).log"; \
	exit $$status
endef

test: model-test vectors-check design-check function stripe-check-ci early unit-benches unit-benches-selftest eco-guides-selftest
	@echo "make test: every step passed"

# Model and file checks

model-test:
	$(PYTHON) model/test_model.py

vectors-check:
	rm -rf $(BUILD)/vectors
	$(PYTHON) model/gen_vectors.py --output $(BUILD)/vectors
	@# tests/cases also holds the project checks' own inputs, so only the
	@# generated cases are compared
	@test -n "$$(ls $(BUILD)/vectors)"
	@for case in $(BUILD)/vectors/*; do \
	  diff -r tests/cases/$$(basename $$case) $$case || exit 1; \
	done
	@echo "vectors-check: $$(ls $(BUILD)/vectors | wc -l) generated cases match tests/cases"

design-check:
	$(PYTHON) scripts/design_files.py --check

# Function checks

function:
	$(call ci_step,function_top,signoff run signoff/dog_top.toml --only $(CI_TOP_CHECKS) \
	  -j $(CI_FUNCTION_J) --out $(BUILD)/signoff-ci/dog_top)
	$(call ci_step,function_stripe,signoff run signoff/dog_stripe.toml --only $(CI_STRIPE_CHECKS) \
	  -j $(CI_FUNCTION_J) --out $(BUILD)/signoff-ci/dog_stripe)

# Partition through global placement

# The floorplan's first database is built on its own, so that the top's
# synthesis can start from the partition's outline and ports.
stripe-floorplan-ci stripe-place-ci: STRIPE_CORES = $(CI_FLOW_CORES)
stripe-floorplan-ci:
	$(call ci_step,stripe_floorplan,$(STRIPE_MAKE) -j1 $(STRIPE_RESULTS)/2_1_floorplan.odb)

stripe-place-ci: stripe-floorplan-ci
	$(call ci_step,stripe_place,$(STRIPE_MAKE) -j1 $(STRIPE_CI_ODB))

# stripe-ci finds its database built and runs its checks alone, beside
# the early run.
stripe-check-ci: stripe-place-ci
	$(call ci_step,stripe_check_flow,$(MAKE) -j1 --no-print-directory stripe-ci STRIPE_CORES=$(CI_CHECK_CORES))
	$(call ci_step,stripe_check_floorplan,$(MAKE) -j1 --no-print-directory stripe-check-floorplan \
	  STRIPE_CORES=$(CI_CHECK_CORES) STRIPE_CHECK_INPUT=$(STRIPE_CI_ODB))

# Top synthesis and partition views

# Synthesis reads the partition as a black box of its ports, so views
# written from the partition's floorplan give the same netlist as views
# of the placed partition, and synthesis runs beside global placement.
# The early check then reads views of the placed partition. The view
# sessions of the three corners share one copy of the SDC, so they run
# one at a time.
CI_FLOORPLAN_VIEWS  = TOP_CORES=1 TOP_ABSTRACT=$(CURDIR)/$(CI_LOGS)/floorplan_views \
                      STRIPE_PLACED_ODB=$(STRIPE_RESULTS)/2_1_floorplan.odb

top-synth-ci: stripe-floorplan-ci
	$(call ci_step,top_synth,$(MAKE) -j1 --no-print-directory top-synth $(CI_FLOORPLAN_VIEWS))

top-abstract-ci: top-synth-ci stripe-place-ci
	$(call ci_step,top_abstract,$(MAKE) -j1 --no-print-directory top-abstract \
	  TOP_CORES=1 STRIPE_PLACED_ODB=$(STRIPE_CI_ODB))

# Early checks

early: early-stripe early-top

early-stripe: stripe-place-ci
	$(call ci_step,early_stripe,signoff run signoff/dog_stripe.toml --early $(STRIPE_CI_ODB) \
	  -j $(CI_EARLY_J) --out $(BUILD)/signoff-ci/dog_stripe.early)

early-top: top-abstract-ci
	$(call ci_step,early_top,signoff run signoff/dog_top.toml --early $(TOP_SYNTH_V) \
	  -j $(CI_EARLY_J) --out $(BUILD)/signoff-ci/dog_top.early)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

model:
	bash murphi/run_models.sh

vectors:
	$(PYTHON) model/gen_vectors.py --output tests/cases

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/flow_top.mk
include flow/checks.mk
include flow/flat.mk
include flow/scan.mk
include flow/eco.mk
include tests/unit/unit.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from the RTL to GDS, then the command and the project's own
# checks. The first failure stops the run.
signoff: stripe-build top-build signoff-stripe signoff-top eco-build signoff-eco-stripe signoff-eco-top own-checks handoff

stripe-build:
	$(MAKE) --no-print-directory stripe-synth
	$(MAKE) --no-print-directory stripe-floorplan
	$(MAKE) --no-print-directory stripe-place
	$(MAKE) --no-print-directory stripe-cts
	$(MAKE) --no-print-directory stripe-hold
	$(MAKE) --no-print-directory stripe-route
	$(MAKE) --no-print-directory stripe-post-route
	$(MAKE) --no-print-directory stripe-route-eco
	$(MAKE) --no-print-directory stripe-final

# The top reads the routed partition's views, one session a corner
top-build: stripe-build
	rm -f $(TOP_ABSTRACT_VIEWS)
	$(MAKE) --no-print-directory top-abstract
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-hold
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-post-route
	$(MAKE) --no-print-directory top-final

signoff-stripe:
	signoff run signoff/dog_stripe.toml -j $(SIGNOFF_J) --out $(BUILD)/signoff/dog_stripe

signoff-top:
	signoff run signoff/dog_top.toml -j $(SIGNOFF_J) --out $(BUILD)/signoff/dog_top

own-checks: reset-sim latency-check layout-check ir-check flat-timing scan-sim-stripe scan-sim-top

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*
