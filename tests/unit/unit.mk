# ============================================================================
# unit.mk                    Unit testbench builds and runs
# ============================================================================

UNIT_OUT      = $(abspath $(BUILD)/unit)
UNIT_LOGS     = $(UNIT_OUT)/logs
UNIT_PYTHON   = $(or $(PYTHON),python3)
UNIT_CASES    = spread cluster empty random
UNIT_TIMEOUT  = 60
UNIT_RUN      = UNIT_TIMEOUT=$(UNIT_TIMEOUT) bash tests/unit/run_bench.sh
UNIT_SIM      = +verilator+seed+1 +verilator+quiet

# LANES of the partition, then the widest that the plan allows
UNIT_LANES    = 1 4

# LANES of the immigrant runs, where the count pass takes several entries
UNIT_IMMIGRANT_LANES = 2 4
UNIT_IMMIGRANT_CASES = three three_east many crowded leavers

UNIT_RTL      = rtl/common/dog_pkg.sv \
                $(filter-out rtl/common/dog_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(wildcard rtl/stripe/*.sv)) $(sort $(wildcard rtl/top/*.sv))
UNIT_MODELS   = $(sort $(wildcard tests/models/*.v))
UNIT_DEPENDS  = $(UNIT_RTL) $(UNIT_MODELS) tests/unit/unit.mk

.PHONY: unit-benches unit-benches-selftest unit-channel unit-ring unit-stripe unit-stripe-immigrants \
        unit-sort-counter unit-update unit-resample unit-normalize unit-scan-enable \
        unit-fault-counter-forwarding unit-fault-scan-enable unit-fault-normalize-held-sum \
        unit-fault-count-pass-step

# The longest builds are listed first, so that make -j 2 ends them together
unit-benches: unit-stripe unit-stripe-immigrants unit-resample unit-sort-counter unit-ring unit-update \
              unit-channel unit-normalize unit-scan-enable
	@echo "unit-benches: every run passed"

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# Simulator and flags of the top-level bench. The C++ is compiled at -O0,
# since the runs take well under a second and the compile is the cost.
# Verilator's own make is kept from this make's flags and job server.
UNIT_VERILATOR = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
                 verilator --binary --timing -j 1 --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                 -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

UNIT_BUILD_NAME = $(patsubst $(UNIT_OUT)/%,%,$(@D))

# $(1) bench module, $(2) parameters, $(3) RTL files
define unit_build
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	if ! $(UNIT_VERILATOR) --Mdir $(@D) -o bench --top-module $(1) $(2) \
	     $(3) $(UNIT_MODELS) tests/unit/$(1).sv > $(@D)/build.log 2>&1; then \
	  tail -n 30 $(@D)/build.log; \
	  echo "unit: build of $(UNIT_BUILD_NAME) FAIL, log in $(@D)/build.log"; \
	  exit 1; \
	fi; \
	echo "unit: $(UNIT_BUILD_NAME) built in $$(( $$(date +%s) - start )) s"
endef

$(UNIT_OUT)/build/channel/bench: tests/unit/dog_channel_tb.sv $(UNIT_DEPENDS)
	$(call unit_build,dog_channel_tb,,$(UNIT_RTL))

$(UNIT_OUT)/build/ring/bench: tests/unit/dog_ring_tb.sv $(UNIT_DEPENDS)
	$(call unit_build,dog_ring_tb,,$(UNIT_RTL))

# The normalization unit has no LANES parameter
$(UNIT_OUT)/build/normalize/bench: tests/unit/dog_normalize_tb.sv $(UNIT_DEPENDS)
	$(call unit_build,dog_normalize_tb,,$(UNIT_RTL))

# The partition bench fixes LANES = 2 as a local parameter
$(UNIT_OUT)/build/stripe/bench: tests/unit/dog_stripe_tb.sv $(UNIT_DEPENDS)
	$(call unit_build,dog_stripe_tb,,$(UNIT_RTL))

$(UNIT_OUT)/build/stripe_immigrants_lanes%/bench: tests/unit/dog_stripe_immigrants_tb.sv $(UNIT_DEPENDS)
	$(call unit_build,dog_stripe_immigrants_tb,-GLANES=$*,$(UNIT_RTL))

$(UNIT_OUT)/build/sort_counter_lanes%/bench: tests/unit/dog_sort_counter_tb.sv $(UNIT_DEPENDS)
	$(call unit_build,dog_sort_counter_tb,-GLANES=$*,$(UNIT_RTL))

$(UNIT_OUT)/build/update_lanes%/bench: tests/unit/dog_update_tb.sv $(UNIT_DEPENDS)
	$(call unit_build,dog_update_tb,-GLANES=$*,$(UNIT_RTL))

$(UNIT_OUT)/build/resample_lanes%/bench: tests/unit/dog_resample_tb.sv $(UNIT_DEPENDS)
	$(call unit_build,dog_resample_tb,-GLANES=$*,$(UNIT_RTL))

# Vectors of the update and resample benches
$(UNIT_OUT)/cases/generated: tests/unit/dog_update_ref.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(UNIT_PYTHON) tests/unit/dog_update_ref.py --out $(@D) > $(@D)/generate.log
	touch $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Channel with no gaps, with gaps at the sender and at the receiver
unit-channel: $(UNIT_OUT)/build/channel/bench
	@for mode in 0 1 2; do \
	  $(UNIT_RUN) pass channel_mode$$mode $(UNIT_LOGS)/channel_mode$$mode.log $< $(UNIT_SIM) +mode=$$mode || exit 1; \
	done

unit-ring: $(UNIT_OUT)/build/ring/bench
	@$(UNIT_RUN) pass ring $(UNIT_LOGS)/ring.log $< $(UNIT_SIM)

unit-normalize: $(UNIT_OUT)/build/normalize/bench
	@$(UNIT_RUN) pass normalize $(UNIT_LOGS)/normalize.log $< $(UNIT_SIM)

unit-stripe: $(UNIT_OUT)/build/stripe/bench
	@$(UNIT_RUN) pass stripe $(UNIT_LOGS)/stripe.log $< $(UNIT_SIM)
	@$(UNIT_RUN) pass stripe_stall $(UNIT_LOGS)/stripe_stall.log $< $(UNIT_SIM) +stall

# Each case, then the large one with gaps on both links
unit-stripe-immigrants: $(foreach lanes,$(UNIT_IMMIGRANT_LANES),$(UNIT_OUT)/build/stripe_immigrants_lanes$(lanes)/bench)
	@for lanes in $(UNIT_IMMIGRANT_LANES); do \
	  bench=$(UNIT_OUT)/build/stripe_immigrants_lanes$$lanes/bench; \
	  run=stripe_immigrants_lanes$$lanes; \
	  for case in $(UNIT_IMMIGRANT_CASES); do \
	    $(UNIT_RUN) pass $${run}_$$case $(UNIT_LOGS)/$${run}_$$case.log $$bench $(UNIT_SIM) +case=$$case || exit 1; \
	  done; \
	  $(UNIT_RUN) pass $${run}_many_gaps $(UNIT_LOGS)/$${run}_many_gaps.log $$bench $(UNIT_SIM) +case=many +gaps \
	    || exit 1; \
	done

unit-sort-counter: $(foreach lanes,$(UNIT_LANES),$(UNIT_OUT)/build/sort_counter_lanes$(lanes)/bench)
	@for lanes in $(UNIT_LANES); do \
	  $(UNIT_RUN) pass sort_counter_lanes$$lanes $(UNIT_LOGS)/sort_counter_lanes$$lanes.log \
	    $(UNIT_OUT)/build/sort_counter_lanes$$lanes/bench $(UNIT_SIM) || exit 1; \
	done

# Each case, then the random case with 30% gaps on the measurement and up
# streams
unit-update unit-resample: unit-%: $(UNIT_OUT)/cases/generated \
                                    $(foreach lanes,$(UNIT_LANES),$(UNIT_OUT)/build/%_lanes$(lanes)/bench)
	@for lanes in $(UNIT_LANES); do \
	  bench=$(UNIT_OUT)/build/$*_lanes$$lanes/bench; \
	  for case in $(UNIT_CASES); do \
	    $(UNIT_RUN) pass $*_lanes$${lanes}_$$case $(UNIT_LOGS)/$*_lanes$${lanes}_$$case.log \
	      $$bench $(UNIT_SIM) +case=$(UNIT_OUT)/cases/$$case || exit 1; \
	  done; \
	  $(UNIT_RUN) pass $*_lanes$${lanes}_random_stall $(UNIT_LOGS)/$*_lanes$${lanes}_random_stall.log \
	    $$bench $(UNIT_SIM) +case=$(UNIT_OUT)/cases/random +stall=30 || exit 1; \
	done

# Proof that every partition's w_scan_en is low while scan_en is. The
# verdict is read from the log file, since yosys prints its error on
# stderr in the middle of the counterexample.
UNIT_PROOF_PASS = SCAN ENABLE PROOF PASS
UNIT_PROOF_FAIL = ERROR: Called with -verify and proof did fail!

unit-scan-enable:
	@mkdir -p $(UNIT_LOGS)
	@start=$$(date +%s); \
	timeout 300 yosys -q -l $(UNIT_LOGS)/scan_enable.log -s tests/unit/dog_scan_enable.ys \
	  > $(UNIT_LOGS)/scan_enable.console 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qxF "$(UNIT_PROOF_PASS)" $(UNIT_LOGS)/scan_enable.log; then \
	  tail -n 20 $(UNIT_LOGS)/scan_enable.log; \
	  echo "unit: scan_enable FAIL (exit $$status), log in $(UNIT_LOGS)/scan_enable.log"; \
	  exit 1; \
	fi; \
	echo "unit: scan_enable PASS in $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each fault is a patch applied to a copy of the RTL and the macro models.
# The bench or proof must pass on the checkout and fail on the copy with
# its own failure line.
unit-benches-selftest: unit-fault-counter-forwarding unit-fault-scan-enable unit-fault-normalize-held-sum \
                       unit-fault-count-pass-step
	@echo "unit-benches-selftest: every fault was found"

$(UNIT_OUT)/faults/%/applied: tests/unit/faults/%.patch $(UNIT_DEPENDS)
	rm -rf $(@D)
	mkdir -p $(@D)/tests
	cp -r rtl $(@D)/
	cp -r tests/models $(@D)/tests/
	patch -s -p1 -N -d $(@D) -i $(abspath $<)
	touch $@

UNIT_FORWARDING = $(UNIT_OUT)/faults/counter_forwarding_oldest_lost

$(UNIT_FORWARDING)/sort_counter_lanes1/bench: $(UNIT_FORWARDING)/applied tests/unit/dog_sort_counter_tb.sv
	$(call unit_build,dog_sort_counter_tb,-GLANES=1,$(addprefix $(UNIT_FORWARDING)/,$(UNIT_RTL)))

unit-fault-counter-forwarding: unit-sort-counter $(UNIT_FORWARDING)/sort_counter_lanes1/bench
	@$(UNIT_RUN) fail counter_forwarding_oldest_lost $(UNIT_FORWARDING)/run.log \
	  $(UNIT_FORWARDING)/sort_counter_lanes1/bench $(UNIT_SIM)

UNIT_HELD_SUM = $(UNIT_OUT)/faults/normalize_held_sum_replaced

$(UNIT_HELD_SUM)/normalize/bench: $(UNIT_HELD_SUM)/applied tests/unit/dog_normalize_tb.sv
	$(call unit_build,dog_normalize_tb,,$(addprefix $(UNIT_HELD_SUM)/,$(UNIT_RTL)))

unit-fault-normalize-held-sum: unit-normalize $(UNIT_HELD_SUM)/normalize/bench
	@$(UNIT_RUN) fail normalize_held_sum_replaced $(UNIT_HELD_SUM)/run.log \
	  $(UNIT_HELD_SUM)/normalize/bench $(UNIT_SIM)

UNIT_COUNT_PASS = $(UNIT_OUT)/faults/count_pass_steps_by_lanes

$(UNIT_COUNT_PASS)/stripe_immigrants_lanes%/bench: $(UNIT_COUNT_PASS)/applied tests/unit/dog_stripe_immigrants_tb.sv
	$(call unit_build,dog_stripe_immigrants_tb,-GLANES=$*,$(addprefix $(UNIT_COUNT_PASS)/,$(UNIT_RTL)))

UNIT_COUNT_PASS_BENCHES = $(foreach lanes,$(UNIT_IMMIGRANT_LANES), \
                            $(UNIT_COUNT_PASS)/stripe_immigrants_lanes$(lanes)/bench)

unit-fault-count-pass-step: unit-stripe-immigrants $(UNIT_COUNT_PASS_BENCHES)
	@for lanes in $(UNIT_IMMIGRANT_LANES); do \
	  $(UNIT_RUN) fail count_pass_steps_by_lanes_lanes$$lanes $(UNIT_COUNT_PASS)/run_lanes$$lanes.log \
	    $(UNIT_COUNT_PASS)/stripe_immigrants_lanes$$lanes/bench $(UNIT_SIM) +case=three || exit 1; \
	done

UNIT_SCAN_FAULT = $(UNIT_OUT)/faults/scan_enable_with_test_mode

unit-fault-scan-enable: unit-scan-enable $(UNIT_SCAN_FAULT)/applied
	@cd $(UNIT_SCAN_FAULT) && timeout 300 yosys -q -l proof.log -s $(CURDIR)/tests/unit/dog_scan_enable.ys \
	  > proof.console 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || grep -qxF "$(UNIT_PROOF_PASS)" $(UNIT_SCAN_FAULT)/proof.log \
	   || ! grep -qxF "$(UNIT_PROOF_FAIL)" $(UNIT_SCAN_FAULT)/proof.log; then \
	  tail -n 20 $(UNIT_SCAN_FAULT)/proof.log; \
	  echo "unit: scan_enable_with_test_mode FAIL (exit $$status, no failed proof), log in $(UNIT_SCAN_FAULT)/proof.log"; \
	  exit 1; \
	fi; \
	echo "unit: scan_enable_with_test_mode fails as expected: $(UNIT_PROOF_FAIL)"
