# ============================================================================
# Makefile                   Khamsin-DOG build, test and sign-off
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
BUILD      := build
CORES      ?= 8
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

test: model-test vectors-check design-check function stripe-ci stripe-check-ci early
	@echo "make test: every step passed"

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

function:
	signoff run signoff/dog_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(BUILD)/signoff-ci/dog_top
	signoff run signoff/dog_stripe.toml --only lock,design,bench,coverage -j $(SIGNOFF_J) --out $(BUILD)/signoff-ci/dog_stripe

stripe-check-ci: stripe-ci
	$(MAKE) --no-print-directory stripe-check-floorplan STRIPE_CHECK_INPUT=$(STRIPE_CI_ODB)

early: stripe-ci top-synth
	signoff run signoff/dog_stripe.toml --early $(STRIPE_CI_ODB) -j $(SIGNOFF_J) --out $(BUILD)/signoff-ci/dog_stripe.early
	signoff run signoff/dog_top.toml --early $(TOP_SYNTH_V) -j $(SIGNOFF_J) --out $(BUILD)/signoff-ci/dog_top.early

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

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from the RTL to GDS, then the command and the project's own
# checks. The first failure stops the run.
signoff: stripe-build top-build signoff-stripe signoff-top own-checks handoff

stripe-build:
	$(MAKE) --no-print-directory stripe-synth
	$(MAKE) --no-print-directory stripe-floorplan
	$(MAKE) --no-print-directory stripe-place
	$(MAKE) --no-print-directory stripe-cts
	$(MAKE) --no-print-directory stripe-hold
	$(MAKE) --no-print-directory stripe-route
	$(MAKE) --no-print-directory stripe-final

# The top reads the routed partition's views, one session a corner
top-build: stripe-build
	rm -f $(TOP_ABSTRACT_VIEWS)
	$(MAKE) --no-print-directory top-abstract
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-hold
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-final

signoff-stripe:
	signoff run signoff/dog_stripe.toml -j $(SIGNOFF_J) --out $(BUILD)/signoff/dog_stripe

signoff-top:
	signoff run signoff/dog_top.toml -j $(SIGNOFF_J) --out $(BUILD)/signoff/dog_top

own-checks: reset-sim latency-check layout-check ir-check flat-timing scan-sim-stripe scan-sim-top

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

handoff:
	mkdir -p $(HANDOFF)/dog_stripe $(HANDOFF)/dog_top
	cp $(STRIPE_RESULTS)/6_final.gds $(STRIPE_RESULTS)/6_final.v $(STRIPE_RESULTS)/6_final.spef $(HANDOFF)/dog_stripe/
	cp $(TOP_ABSTRACT)/dog_stripe.lef $(TOP_ABSTRACT_VIEWS) $(HANDOFF)/dog_stripe/
	cp flow/sdc/dog_stripe.sdc $(HANDOFF)/dog_stripe/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(HANDOFF)/dog_top/
	cp flow/sdc/dog_top.sdc $(HANDOFF)/dog_top/
	@ls -l $(HANDOFF)/dog_stripe $(HANDOFF)/dog_top

clean:
	rm -rf $(BUILD)/*
