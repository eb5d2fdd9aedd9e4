# ============================================================================
# flat.mk                    Flat timing across both levels
# ============================================================================

FLAT_OUT      ?= $(BUILD)/flat
FLAT_JOBS     ?= 1
FLAT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLAT_SIGNOFF  ?= $(BUILD)/signoff
FLAT_PLACED   := $(FLAT_OUT)/placed
FLAT_CASES    := $(FLAT_OUT)/cases

# flow (routed ORFS results), signoff (each level's sign-off output) or
# placed (a dry run on stand-ins written from the placed databases)
FLAT_SOURCE ?= flow
FLAT_TOP_SDC ?= $(CURDIR)/flow/sdc/dog_top.sdc

FLAT_MACROS     := fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_256x256
FLAT_MACRO_LIBS := $(FLAT_MACROS:%=$(FLAT_PLATFORM)/lib/NLDM/%.lib)
FLAT_SESSIONS   := func_SS shift_SS func_FF shift_FF

.PHONY: flat-timing flat-bad-input $(FLAT_SESSIONS:%=flat-%)

# ============================================================================
# Inputs
# ============================================================================

# CORNER in a SPEF path stands for SS or FF. ORFS extracts once, and that
# serves both corners, since ASAP7 has one set of extraction rules.
ifeq ($(FLAT_SOURCE),signoff)
  FLAT_STRIPE_NETLIST ?= $(FLAT_SIGNOFF)/dog_stripe/layout/final.v
  FLAT_STRIPE_SPEF    ?= $(FLAT_SIGNOFF)/dog_stripe/parasitics/CORNER.spef
  FLAT_TOP_NETLIST    ?= $(FLAT_SIGNOFF)/dog_top/layout/final.v
  FLAT_TOP_SPEF       ?= $(FLAT_SIGNOFF)/dog_top/parasitics/CORNER.spef
else ifeq ($(FLAT_SOURCE),placed)
  FLAT_STRIPE_NETLIST := $(FLAT_PLACED)/dog_stripe.v
  FLAT_STRIPE_SPEF    := $(FLAT_PLACED)/dog_stripe.spef
  FLAT_TOP_NETLIST    := $(FLAT_PLACED)/dog_top.v
  FLAT_TOP_SPEF       := $(FLAT_PLACED)/dog_top.spef
  FLAT_STAND_INS      := $(FLAT_STRIPE_NETLIST) $(FLAT_TOP_NETLIST)
  FLAT_DRY_RUN        := 1
else
  FLAT_STRIPE_NETLIST ?= $(STRIPE_RESULTS)/6_final.v
  FLAT_STRIPE_SPEF    ?= $(STRIPE_RESULTS)/6_final.spef
  FLAT_TOP_NETLIST    ?= $(TOP_RESULTS)/6_final.v
  FLAT_TOP_SPEF       ?= $(TOP_RESULTS)/6_final.spef
endif

FLAT_DRY_RUN ?= 0

# ============================================================================
# Sessions
# ============================================================================

# One sta session for each mode and corner, since a propagated or
# generated clock mixes corners when several are loaded. The session of
# flat-MODE_CORNER reads these settings.
flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

flat_session = FLAT_PLATFORM=$(FLAT_PLATFORM) \
               FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
               FLAT_OUT=$(FLAT_OUT) \
               FLAT_DRY_RUN=$(FLAT_DRY_RUN) \
               SIGNOFF_MODE=$(call flat_mode,$(1)) \
               FLAT_CORNER=$(call flat_corner,$(1)) \
               FLAT_STRIPE_NETLIST=$(FLAT_STRIPE_NETLIST) \
               FLAT_STRIPE_SPEF=$(subst CORNER,$(call flat_corner,$(1)),$(FLAT_STRIPE_SPEF)) \
               FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
               FLAT_TOP_SPEF=$(subst CORNER,$(call flat_corner,$(1)),$(FLAT_TOP_SPEF)) \
               FLAT_TOP_SDC=$(FLAT_TOP_SDC) \
               sta -no_init -threads 1 -exit scripts/flat_timing.tcl

FLAT_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# A pin that the top SDC names as an endpoint is a module pin flat
# (warning 1551), and its exception is lost. Only the partitions' scan
# inputs may stand so, since flat_timing.tcl names their paths again with
# -through; any other fails the session.

# Every session runs even when one fails, and the summary takes the line
# of each that got that far.
flat-timing: $(FLAT_STAND_INS)
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_SESSIONS:%=$(FLAT_OUT)/%.sum)
	@status=0; \
	$(FLAT_SUBMAKE) -k -j$(FLAT_JOBS) $(FLAT_SESSIONS:%=flat-%) || status=1; \
	{ printf '%-6s %-6s %9s %10s %9s %10s %14s %14s %7s  %s\n' corner mode setup_wns setup_tns \
	    hold_wns hold_tns crossing_setup crossing_hold seconds verdict; \
	  for session in $(FLAT_SESSIONS); do \
	    cat $(FLAT_OUT)/$$session.sum 2>/dev/null || echo "$$session stopped early"; \
	  done; } > $(FLAT_OUT)/summary.txt; \
	cat $(FLAT_OUT)/summary.txt; \
	exit $$status

$(FLAT_SESSIONS:%=flat-%): flat-%:
	@mkdir -p $(FLAT_OUT)
	@echo "flat timing $*: $(FLAT_OUT)/$*.log"
	@$(call flat_session,$*) > $(FLAT_OUT)/$*.log 2>&1; \
	status=$$?; grep '^FLAT' $(FLAT_OUT)/$*.log; \
	if grep 'Warning 1551' $(FLAT_OUT)/$*.log | grep -v "'u_stripe[0-3]/[we]_scan_in\[[0-9]*\]'"; then \
	  echo "FLAT FAIL: $*: the top SDC names endpoints that the flat netlist lacks (above)"; status=1; \
	fi; exit $$status

# ============================================================================
# Placed stand-ins
# ============================================================================

# Netlist and estimated SPEF of the placed database $(1), written to $(2).v
# and $(2).spef
flat_stand_in = mkdir -p $(FLAT_PLACED); \
                FLAT_STAND_IN_ODB=$(1) FLAT_STAND_IN=$(2) FLAT_CORNER=SS \
                FLAT_PLATFORM=$(FLAT_PLATFORM) FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
                FLAT_WIRE_RC=$(CURDIR)/flow/scripts/wire_rc.tcl PLATFORM_DIR=$(FLAT_PLATFORM) \
                openroad -no_init -exit -threads 1 scripts/flat_timing.tcl > $(2).log 2>&1 \
                || (tail -20 $(2).log; exit 1)

$(FLAT_PLACED)/dog_stripe.v: $(STRIPE_RESULTS)/3_place.odb
	$(call flat_stand_in,$<,$(basename $@))

$(FLAT_PLACED)/dog_top.v: $(TOP_RESULTS)/3_place.odb
	$(call flat_stand_in,$<,$(basename $@))

# ============================================================================
# Bad inputs
# ============================================================================

# The script must stop on a partition SPEF cut after 2,000 nets and on one
# that is absent, and a session must fail on a top SDC with an exception
# to a partition pin other than a scan input. The target passes when each
# session fails for that reason.
flat-bad-input: $(FLAT_STAND_INS)
	mkdir -p $(FLAT_CASES)
	awk '/^\*D_NET/ && ++nets > 2000 { exit } { print }' \
	  $(subst CORNER,SS,$(FLAT_STRIPE_SPEF)) > $(FLAT_CASES)/dog_stripe_cut.spef
	! $(FLAT_SUBMAKE) flat-func_SS FLAT_PLACED=$(FLAT_PLACED) FLAT_OUT=$(FLAT_CASES)/cut \
	  FLAT_STRIPE_SPEF=$(FLAT_CASES)/dog_stripe_cut.spef
	grep -q '^FLAT FAIL: .*unannotated' $(FLAT_CASES)/cut/func_SS.log
	! $(FLAT_SUBMAKE) flat-func_SS FLAT_PLACED=$(FLAT_PLACED) FLAT_OUT=$(FLAT_CASES)/absent \
	  FLAT_STRIPE_SPEF=$(FLAT_CASES)/absent.spef
	grep -q '^FLAT FAIL: .*missing' $(FLAT_CASES)/absent/func_SS.log
	{ cat flow/sdc/dog_top.sdc; echo 'set_false_path -setup -to [get_pins {u_stripe0/w_up_credit[0]}]'; } \
	  > $(FLAT_CASES)/dog_top_module_pin.sdc
	! $(FLAT_SUBMAKE) flat-func_SS FLAT_PLACED=$(FLAT_PLACED) FLAT_OUT=$(FLAT_CASES)/module_pin \
	  FLAT_TOP_SDC=$(abspath $(FLAT_CASES)/dog_top_module_pin.sdc) > $(FLAT_CASES)/module_pin.out
	grep -q '^FLAT FAIL: .*endpoints that the flat netlist lacks' $(FLAT_CASES)/module_pin.out
