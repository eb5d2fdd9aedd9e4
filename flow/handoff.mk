# ============================================================================
# handoff.mk                 Hand-off views of the frozen and changed design
# ============================================================================

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_CORES    ?= 4
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift

# Frozen design: the routed databases of the flow. Each level's GDS,
# netlist and SPEF are taken from the folder of its database.
HANDOFF_STRIPE_ODB  ?= $(STRIPE_RESULTS)/6_final.odb
HANDOFF_STRIPE_GDS  ?= $(dir $(HANDOFF_STRIPE_ODB))6_final.gds
HANDOFF_STRIPE_V    ?= $(dir $(HANDOFF_STRIPE_ODB))6_final.v
HANDOFF_STRIPE_SPEF ?= $(dir $(HANDOFF_STRIPE_ODB))6_final.spef
HANDOFF_TOP_ODB     ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS     ?= $(dir $(HANDOFF_TOP_ODB))6_final.gds
HANDOFF_TOP_V       ?= $(dir $(HANDOFF_TOP_ODB))6_final.v
HANDOFF_TOP_SPEF    ?= $(dir $(HANDOFF_TOP_ODB))6_final.spef

# Changed design: the databases that the ECO wrote, its list of changed
# cells and its run record
HANDOFF_ECO_STRIPE_ODB  ?= $(CURDIR)/$(BUILD)/eco/dog_stripe/6_final.odb
HANDOFF_ECO_STRIPE_GDS  ?= $(dir $(HANDOFF_ECO_STRIPE_ODB))6_final.gds
HANDOFF_ECO_STRIPE_V    ?= $(dir $(HANDOFF_ECO_STRIPE_ODB))6_final.v
HANDOFF_ECO_STRIPE_SPEF ?= $(dir $(HANDOFF_ECO_STRIPE_ODB))6_final.spef
HANDOFF_ECO_TOP_ODB     ?= $(CURDIR)/$(BUILD)/eco/dog_top/6_final.odb
HANDOFF_ECO_TOP_GDS     ?= $(dir $(HANDOFF_ECO_TOP_ODB))6_final.gds
HANDOFF_ECO_TOP_V       ?= $(dir $(HANDOFF_ECO_TOP_ODB))6_final.v
HANDOFF_ECO_TOP_SPEF    ?= $(dir $(HANDOFF_ECO_TOP_ODB))6_final.spef
HANDOFF_ECO_CELLS       ?= $(dir $(HANDOFF_ECO_STRIPE_ODB))eco_cells.txt
HANDOFF_ECO_RECORD      ?= runs/eco.rst

HANDOFF_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff handoff-frozen handoff-eco handoff-half handoff-inputs

# ============================================================================
# Halves
# ============================================================================

# Each half is emptied and built again whole, so that no view of an
# earlier database survives a change of input. The inputs are checked in
# a make of their own, ahead of any session.
HANDOFF_FROZEN_INPUTS = HANDOFF_HALF=frozen \
  HALF_STRIPE_ODB=$(abspath $(HANDOFF_STRIPE_ODB)) HALF_STRIPE_GDS=$(abspath $(HANDOFF_STRIPE_GDS)) \
  HALF_STRIPE_V=$(abspath $(HANDOFF_STRIPE_V)) HALF_STRIPE_SPEF=$(abspath $(HANDOFF_STRIPE_SPEF)) \
  HALF_TOP_ODB=$(abspath $(HANDOFF_TOP_ODB)) HALF_TOP_GDS=$(abspath $(HANDOFF_TOP_GDS)) \
  HALF_TOP_V=$(abspath $(HANDOFF_TOP_V)) HALF_TOP_SPEF=$(abspath $(HANDOFF_TOP_SPEF))

HANDOFF_ECO_INPUTS = HANDOFF_HALF=eco \
  HALF_STRIPE_ODB=$(abspath $(HANDOFF_ECO_STRIPE_ODB)) HALF_STRIPE_GDS=$(abspath $(HANDOFF_ECO_STRIPE_GDS)) \
  HALF_STRIPE_V=$(abspath $(HANDOFF_ECO_STRIPE_V)) HALF_STRIPE_SPEF=$(abspath $(HANDOFF_ECO_STRIPE_SPEF)) \
  HALF_TOP_ODB=$(abspath $(HANDOFF_ECO_TOP_ODB)) HALF_TOP_GDS=$(abspath $(HANDOFF_ECO_TOP_GDS)) \
  HALF_TOP_V=$(abspath $(HANDOFF_ECO_TOP_V)) HALF_TOP_SPEF=$(abspath $(HANDOFF_ECO_TOP_SPEF)) \
  HALF_CELLS=$(abspath $(HANDOFF_ECO_CELLS)) HALF_RECORD=$(abspath $(HANDOFF_ECO_RECORD))

handoff: handoff-frozen
	$(HANDOFF_SUBMAKE) handoff-eco

handoff-frozen:
	$(if $(strip $(HANDOFF)),,$(error HANDOFF is empty))
	$(HANDOFF_SUBMAKE) handoff-inputs $(HANDOFF_FROZEN_INPUTS)
	rm -rf $(HANDOFF)/frozen $(HANDOFF)/work/frozen
	$(HANDOFF_SUBMAKE) handoff-half $(HANDOFF_FROZEN_INPUTS)

handoff-eco:
	$(if $(strip $(HANDOFF)),,$(error HANDOFF is empty))
	$(HANDOFF_SUBMAKE) handoff-inputs $(HANDOFF_ECO_INPUTS)
	rm -rf $(HANDOFF)/eco $(HANDOFF)/work/eco
	$(HANDOFF_SUBMAKE) handoff-half $(HANDOFF_ECO_INPUTS)

# ============================================================================
# One half
# ============================================================================

ifdef HANDOFF_HALF

HANDOFF_OUT  := $(abspath $(HANDOFF))/$(HANDOFF_HALF)
HANDOFF_WORK := $(abspath $(HANDOFF))/work/$(HANDOFF_HALF)
STRIPE_OUT   := $(HANDOFF_OUT)/dog_stripe
TOP_OUT      := $(HANDOFF_OUT)/dog_top

HANDOFF_INPUT_NAMES := HALF_STRIPE_ODB HALF_STRIPE_GDS HALF_STRIPE_V HALF_STRIPE_SPEF \
                       HALF_TOP_ODB HALF_TOP_GDS HALF_TOP_V HALF_TOP_SPEF
ifeq ($(HANDOFF_HALF),eco)
  HANDOFF_INPUT_NAMES += HALF_CELLS HALF_RECORD
endif

$(foreach name,$(HANDOFF_INPUT_NAMES),$(if $(strip $($(name))),,$(error handoff $(HANDOFF_HALF): $(name) is not set)))

HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_STRIPE_SDCS := $(HANDOFF_SESSIONS:%=$(STRIPE_OUT)/dog_stripe_%.sdc)
HANDOFF_TOP_SDCS    := $(HANDOFF_SESSIONS:%=$(TOP_OUT)/dog_top_%.sdc)
HANDOFF_LIBS        := $(HANDOFF_CORNERS:%=$(STRIPE_OUT)/dog_stripe_%.lib)

HANDOFF_COPIES := $(STRIPE_OUT)/dog_stripe.gds $(STRIPE_OUT)/dog_stripe.v $(STRIPE_OUT)/dog_stripe.spef \
                  $(TOP_OUT)/dog_top.gds $(TOP_OUT)/dog_top.v $(TOP_OUT)/dog_top.spef
ifeq ($(HANDOFF_HALF),eco)
  HANDOFF_COPIES += $(STRIPE_OUT)/dog_stripe.odb $(STRIPE_OUT)/eco_cells.txt $(HANDOFF_OUT)/eco.rst
endif

HANDOFF_FILES := $(HANDOFF_COPIES) \
  $(STRIPE_OUT)/dog_stripe.lef $(HANDOFF_LIBS) $(HANDOFF_CORNERS:%=$(STRIPE_OUT)/dog_stripe_%.clock) \
  $(HANDOFF_STRIPE_SDCS) $(STRIPE_OUT)/dog_stripe_budgets.csv $(HANDOFF_TOP_SDCS) \
  $(FLAT_SESSIONS:%=$(HANDOFF_OUT)/flat/%.rpt) $(HANDOFF_OUT)/flat/summary.txt

handoff-half: $(HANDOFF_OUT)/MANIFEST
	@echo "handoff $(HANDOFF_HALF): $$(grep -vc '^#' $<) files in $(HANDOFF_OUT)"
	@sed 's/^/  /' $(HANDOFF_OUT)/flat/summary.txt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Every input must be there before any session starts. write_abstract.tcl
# tells a clocked database by its stage prefix, so the partition database
# keeps its flow name.
handoff-inputs:
	@missing=0; \
	for file in $(foreach name,$(HANDOFF_INPUT_NAMES),$($(name))); do \
	  test -s $$file || { echo "handoff $(HANDOFF_HALF): missing $$file"; missing=1; }; \
	done; \
	case $(notdir $(HALF_STRIPE_ODB)) in [4-6]_*.odb) ;; \
	  *) echo "handoff $(HANDOFF_HALF): $(HALF_STRIPE_ODB) is not named as a clocked flow stage"; missing=1 ;; \
	esac; \
	exit $$missing

# ----------------------------------------------------------------------------
# Layouts, netlists and parasitics
# ----------------------------------------------------------------------------

$(STRIPE_OUT)/dog_stripe.gds:  $(HALF_STRIPE_GDS)
$(STRIPE_OUT)/dog_stripe.v:    $(HALF_STRIPE_V)
$(STRIPE_OUT)/dog_stripe.spef: $(HALF_STRIPE_SPEF)
$(TOP_OUT)/dog_top.gds:        $(HALF_TOP_GDS)
$(TOP_OUT)/dog_top.v:          $(HALF_TOP_V)
$(TOP_OUT)/dog_top.spef:       $(HALF_TOP_SPEF)

# The changed design also hands off its database and the ECO's records
ifeq ($(HANDOFF_HALF),eco)
$(STRIPE_OUT)/dog_stripe.odb:  $(HALF_STRIPE_ODB)
$(STRIPE_OUT)/eco_cells.txt:   $(HALF_CELLS)
$(HANDOFF_OUT)/eco.rst:        $(HALF_RECORD)
endif

$(HANDOFF_COPIES):
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# One openroad session a corner, from the routed database and its SPEF.
# Each corner writes into a folder of its own, since every session also
# leaves its copy of the SDC there.
$(HANDOFF_LIBS): $(STRIPE_OUT)/dog_stripe_%.lib: $(HALF_STRIPE_ODB) $(HALF_STRIPE_SPEF) \
                 flow/sdc/dog_stripe.sdc flow/scripts/write_abstract.tcl
	mkdir -p $(HANDOFF_WORK)/views/$* $(@D)
	ABSTRACT_CORNER=$* ABSTRACT_ODB=$(HALF_STRIPE_ODB) ABSTRACT_SPEF=$(HALF_STRIPE_SPEF) \
	ABSTRACT_SDC=$(CURDIR)/flow/sdc/dog_stripe.sdc ABSTRACT_DIR=$(HANDOFF_WORK)/views/$* \
	PLATFORM_DIR=$(HANDOFF_PLATFORM) PROJECT_ROOT=$(CURDIR) \
	openroad -exit -no_init -threads $(HANDOFF_CORES) flow/scripts/write_abstract.tcl \
	  > $(HANDOFF_WORK)/views/$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/views/$*.log; exit 1)
	@grep 'FLW-094[67]' $(HANDOFF_WORK)/views/$*.log
	cp $(HANDOFF_WORK)/views/$*/dog_stripe_$*.clock $(@D)/
	$(if $(filter SS,$*),cp $(HANDOFF_WORK)/views/$*/dog_stripe.lef $(@D)/)
	cp $(HANDOFF_WORK)/views/$*/dog_stripe_$*.lib $@

$(HANDOFF_CORNERS:%=$(STRIPE_OUT)/dog_stripe_%.clock): $(STRIPE_OUT)/dog_stripe_%.clock: $(STRIPE_OUT)/dog_stripe_%.lib
	test -s $@

$(STRIPE_OUT)/dog_stripe.lef: $(STRIPE_OUT)/dog_stripe_SS.lib
	test -s $@

# ----------------------------------------------------------------------------
# Constraints by mode and corner
# ----------------------------------------------------------------------------

# One openroad session for each, on the routed database with its SPEF:
# the project SDC is sourced with SIGNOFF_MODE and SIGNOFF_CORNER set, as
# sign-off sources it, and written flat. The partition's budgets take the
# corner's d_ft, which must cover the spine of that corner's view, and
# every port counts from a reference pin chosen at that corner. The top
# reads the partition by this half's own views.
define handoff_sdc
mkdir -p $(HANDOFF_WORK)/sdc $(@D)
HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(2) HANDOFF_SPEF=$(3) \
HANDOFF_SDC=$(CURDIR)/flow/sdc/$(1).sdc HANDOFF_OUTPUT=$@.part \
HANDOFF_VIEW=$(STRIPE_OUT)/dog_stripe_$(word 2,$(subst _, ,$*)).lib \
HANDOFF_CLOCK=$(STRIPE_OUT)/dog_stripe_$(word 2,$(subst _, ,$*)).clock \
SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) SIGNOFF_CORNER=$(word 2,$(subst _, ,$*)) \
PLATFORM_DIR=$(HANDOFF_PLATFORM) PROJECT_ROOT=$(CURDIR) \
openroad -exit -no_init -threads $(HANDOFF_CORES) flow/scripts/handoff_sdc.tcl \
  > $(HANDOFF_WORK)/sdc/$(1)_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc/$(1)_$*.log; exit 1)
@grep 'FLW-104[12]' $(HANDOFF_WORK)/sdc/$(1)_$*.log
mv $@.part $@
endef

$(HANDOFF_STRIPE_SDCS): $(STRIPE_OUT)/dog_stripe_%.sdc: $(HALF_STRIPE_ODB) $(HALF_STRIPE_SPEF) \
                        $(HANDOFF_CORNERS:%=$(STRIPE_OUT)/dog_stripe_%.clock) \
                        flow/sdc/dog_stripe.sdc flow/scripts/handoff_sdc.tcl
	$(call handoff_sdc,dog_stripe,$(HALF_STRIPE_ODB),$(HALF_STRIPE_SPEF))

$(HANDOFF_TOP_SDCS): $(TOP_OUT)/dog_top_%.sdc: $(HALF_TOP_ODB) $(HALF_TOP_SPEF) $(HANDOFF_LIBS) \
                     flow/sdc/dog_top.sdc flow/scripts/handoff_sdc.tcl
	$(call handoff_sdc,dog_top,$(HALF_TOP_ODB),$(HALF_TOP_SPEF))

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# The table is read back from the written SDC, one column pair a session
$(STRIPE_OUT)/dog_stripe_budgets.csv: $(HANDOFF_STRIPE_SDCS) $(STRIPE_OUT)/dog_stripe.lef \
                                      flow/scripts/handoff_budgets.tcl
	tclsh flow/scripts/handoff_budgets.tcl $@.part $(STRIPE_OUT)/dog_stripe.lef $(HANDOFF_STRIPE_SDCS)
	mv $@.part $@

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Both netlists with their SPEF, one sta session a mode and corner
# (flat.mk). A session that ends with a verdict has run, and its report
# goes into the hand-off whether it passed or failed; a session that
# stopped before its verdict stops the hand-off.
$(HANDOFF_OUT)/flat/summary.txt: $(HALF_STRIPE_V) $(HALF_STRIPE_SPEF) $(HALF_TOP_V) $(HALF_TOP_SPEF) \
                                 flow/sdc/dog_top.sdc scripts/flat_timing.tcl
	mkdir -p $(@D)
	$(HANDOFF_SUBMAKE) flat-timing FLAT_OUT=$(HANDOFF_WORK)/flat FLAT_SOURCE=flow FLAT_DRY_RUN=0 FLAT_JOBS=1 \
	  FLAT_STRIPE_NETLIST=$(HALF_STRIPE_V) FLAT_STRIPE_SPEF=$(HALF_STRIPE_SPEF) \
	  FLAT_TOP_NETLIST=$(HALF_TOP_V) FLAT_TOP_SPEF=$(HALF_TOP_SPEF) || true
	@for session in $(FLAT_SESSIONS); do \
	  grep -qE ' (PASS|FAIL)$$' $(HANDOFF_WORK)/flat/$$session.sum 2>/dev/null \
	    && test -s $(HANDOFF_WORK)/flat/$$session.rpt \
	    || { echo "handoff $(HANDOFF_HALF): flat timing $$session ended without a verdict, see $(HANDOFF_WORK)/flat/$$session.log"; exit 1; }; \
	done
	cp $(FLAT_SESSIONS:%=$(HANDOFF_WORK)/flat/%.rpt) $(@D)/
	cp $(HANDOFF_WORK)/flat/summary.txt $@

$(FLAT_SESSIONS:%=$(HANDOFF_OUT)/flat/%.rpt): $(HANDOFF_OUT)/flat/summary.txt
	test -s $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# Size and sha256 of every file handed off, and of the inputs it was
# written from
handoff_sum = printf '%s  %12s  %s\n' "$$(sha256sum < $(1) | cut -c1-64)" "$$(stat -c %s $(1))" $(2)

HANDOFF_LISTED := $(sort $(HANDOFF_FILES:$(HANDOFF_OUT)/%=%))

$(HANDOFF_OUT)/MANIFEST: $(HANDOFF_FILES)
	@rm -f $@
	@{ echo "# Khamsin-DOG hand-off, $(if $(filter eco,$(HANDOFF_HALF)),changed design after the ECO,frozen design)"; \
	   echo "# sha256, size in bytes and path of each file"; \
	   for file in $(HANDOFF_LISTED); do \
	     $(call handoff_sum,$(HANDOFF_OUT)/$$file,$$file); \
	   done; \
	   echo "# written from"; \
	   for file in $(foreach name,$(HANDOFF_INPUT_NAMES),$($(name))); do \
	     $(call handoff_sum,$$file,$$file) | sed 's/^/# /'; \
	   done; } > $@.part
	@extra=$$(cd $(HANDOFF_OUT) && find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | LC_ALL=C sort \
	  | LC_ALL=C comm -23 - <(printf '%s\n' $(HANDOFF_LISTED) | LC_ALL=C sort)); \
	test -z "$$extra" || { echo "handoff $(HANDOFF_HALF): files outside the manifest: $$extra"; exit 1; }
	mv $@.part $@

endif
