# ============================================================================
# flow_top.mk                Top-level flow targets through placement
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
TOP_CONFIG   := $(CURDIR)/flow/dog_top/config.mk
TOP_WORK     := $(CURDIR)/$(BUILD)/flow_top
TOP_RESULTS  := $(TOP_WORK)/results/asap7/dog_top/base
TOP_LOGS     := $(TOP_WORK)/logs/asap7/dog_top/base
TOP_ABSTRACT := $(TOP_WORK)/abstract
TOP_CORES    ?= 4
TOP_SYNTH_V  := $(TOP_RESULTS)/1_2_yosys.v

# The partition's latest database: routed, clocked, placed, or the
# globally placed one that CI builds. An earlier stage can be named on the
# command line while the partition is being routed.
STRIPE_PLACED ?= $(CURDIR)/$(BUILD)/flow/dog_stripe/results/asap7/dog_stripe/base
STRIPE_PLACED_ODB ?= $(firstword $(wildcard $(STRIPE_PLACED)/6_final.odb $(STRIPE_PLACED)/4_cts.odb \
                       $(STRIPE_PLACED)/3_place.odb) $(STRIPE_PLACED)/3_3_place_gp.odb)
STRIPE_SPEF ?= $(if $(findstring 6_final,$(STRIPE_PLACED_ODB)),$(STRIPE_PLACED)/6_final.spef)

# The platform resets DONT_USE_CELLS unless it comes from the command
# line. DFFHQx4 has no scan twin, so it is kept out of synthesis.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           ABSTRACT_DIR=$(TOP_ABSTRACT) NUM_CORES=$(TOP_CORES) \
           DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-abstract top-synth top-floorplan top-place top-hold top-hold-check top-grt

# ============================================================================
# Partition abstract
# ============================================================================

# One openroad session for each corner; the LEF comes with the slow view
TOP_ABSTRACT_VIEWS := $(foreach corner,SS TT FF,$(TOP_ABSTRACT)/dog_stripe_$(corner).lib)

top-abstract: $(TOP_ABSTRACT_VIEWS)

$(TOP_ABSTRACT)/dog_stripe_%.lib: $(STRIPE_PLACED_ODB) flow/sdc/dog_stripe.sdc flow/scripts/write_abstract.tcl
	mkdir -p $(TOP_ABSTRACT)
	ABSTRACT_CORNER=$* ABSTRACT_ODB=$(STRIPE_PLACED_ODB) ABSTRACT_SPEF=$(STRIPE_SPEF) \
	ABSTRACT_SDC=$(CURDIR)/flow/sdc/dog_stripe.sdc ABSTRACT_DIR=$(TOP_ABSTRACT) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(CURDIR) \
	openroad -exit -no_init -threads $(TOP_CORES) flow/scripts/write_abstract.tcl \
	  > $(TOP_ABSTRACT)/$*.log 2>&1 || (tail -20 $(TOP_ABSTRACT)/$*.log; exit 1)

$(TOP_ABSTRACT)/dog_stripe.lef: $(TOP_ABSTRACT)/dog_stripe_SS.lib

# ============================================================================
# Synthesis, floorplan and placement
# ============================================================================

# Each stage starts from the database that the one before saved. The
# stage's copy of the SDC is refreshed, so that a restarted stage reads the
# constraints as they are now.
top-synth: $(TOP_ABSTRACT_VIEWS) $(TOP_ABSTRACT)/dog_stripe.lef
	$(TOP_ORFS) synth
	@grep -m1 " cells$$" $(TOP_WORK)/reports/asap7/dog_top/base/synth_stat.txt

top-floorplan: top-synth
	cp flow/sdc/dog_top.sdc $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) do-floorplan

top-place:
	$(TOP_ORFS) floorplan
	cp flow/sdc/dog_top.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_ORFS) do-place

# ============================================================================
# Clock tree, routing and GDS
# ============================================================================

# Small clock gates then drive their registers directly and the tree is
# balanced again (top_gate_leaves.tcl), in a session of its own.
top-cts:
	cp flow/sdc/dog_top.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_gate_leaves.tcl RUN_LOG_NAME_STEM=4_2_gate_leaves

# Hold at one corner a session, since forwarded clocks mix corners when
# both are loaded: the slow corner first, then the fast one with margin in
# both modes, then a check at the slow corner that no setup miss passes a
# hold buffer.
TOP_HOLD = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_repair.tcl

top-hold:
	$(TOP_HOLD) CORNERS=slow SIGNOFF_MODE=func  RUN_LOG_NAME_STEM=4_3_hold_slow_func
	$(TOP_HOLD) CORNERS=fast SIGNOFF_MODE=func  RUN_LOG_NAME_STEM=4_3_hold_fast_func
	$(TOP_HOLD) CORNERS=fast SIGNOFF_MODE=shift RUN_LOG_NAME_STEM=4_3_hold_fast_shift
	$(MAKE) --no-print-directory top-hold-check

# Each check round takes out the hold buffers that setup misses at SS
# pass and guards their paths, and the fast session runs again; on run
# t12 the second fast session put another delay cell on a side path (27
# misses). Rounds end when a check removes nothing; the last check stops
# on any such buffer.
TOP_HOLD_ROUNDS ?= 4

top-hold-check:
	for round in $$(seq 1 $(TOP_HOLD_ROUNDS)); do \
	  $(TOP_HOLD) CORNERS=slow SIGNOFF_MODE=func RUN_LOG_NAME_STEM=4_3_hold_check_func_$$round HOLD_REMOVE_PASSED=1 || exit 1; \
	  test "$$(cat $(TOP_RESULTS)/4_3_hold_removed.txt)" = 0 && break; \
	  $(TOP_HOLD) CORNERS=fast SIGNOFF_MODE=func RUN_LOG_NAME_STEM=4_3_hold_fast_func_$$round || exit 1; \
	done
	$(TOP_HOLD) CORNERS=slow SIGNOFF_MODE=func  RUN_LOG_NAME_STEM=4_3_hold_check_func
	$(TOP_HOLD) CORNERS=slow SIGNOFF_MODE=shift RUN_LOG_NAME_STEM=4_3_hold_check_shift

# Repair after global routing runs with both corners loaded, so it takes
# setup and slew only: a hold margin below any slack leaves hold to the
# sessions of top-hold.
TOP_NO_HOLD = HOLD_SLACK_MARGIN=-10000

top-grt:
	$(TOP_ORFS) $(TOP_NO_HOLD) do-5_1_grt

top-route:
	$(TOP_ORFS) $(TOP_NO_HOLD) do-route

# Detailed routing alone, from the saved global route
top-detail-route:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing on the routed top with extracted parasitics, one corner and mode
# a session, fixes by Vt swaps alone (post_route_repair.tcl, as at the
# partition): a session with one corner loaded sees each forwarded clock
# at its own corner.
TOP_POST = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/post_route_repair.tcl

top-post-route:
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_4_post_route.odb
	rm -f $(TOP_WORK)/reports/asap7/dog_top/base/5_4_hold_slack_func.txt $(TOP_WORK)/reports/asap7/dog_top/base/5_4_hold_slack_shift.txt
	$(TOP_POST) CORNERS=slow SIGNOFF_MODE=func  POST_ROUTE_ACTION=repair RUN_LOG_NAME_STEM=5_4_post_slow_func
	$(TOP_POST) CORNERS=slow SIGNOFF_MODE=shift POST_ROUTE_ACTION=repair RUN_LOG_NAME_STEM=5_4_post_slow_shift
	$(TOP_POST) CORNERS=fast SIGNOFF_MODE=func  POST_ROUTE_ACTION=hold   RUN_LOG_NAME_STEM=5_4_post_fast_func
	$(TOP_POST) CORNERS=fast SIGNOFF_MODE=shift POST_ROUTE_ACTION=hold   RUN_LOG_NAME_STEM=5_4_post_fast_shift
	$(TOP_POST) CORNERS=slow SIGNOFF_MODE=func  POST_ROUTE_ACTION=hold   RUN_LOG_NAME_STEM=5_4_post_hold_slow
	$(TOP_POST) CORNERS=slow SIGNOFF_MODE=func  POST_ROUTE_ACTION=repair RUN_LOG_NAME_STEM=5_4_post_slow_again
	$(TOP_POST) CORNERS=slow SIGNOFF_MODE=func  POST_ROUTE_ACTION=slew   RUN_LOG_NAME_STEM=5_4_post_slew
	$(TOP_POST) CORNERS=slow SIGNOFF_MODE=func  POST_ROUTE_ACTION=check  RUN_LOG_NAME_STEM=5_4_post_check_slow_func
	$(TOP_POST) CORNERS=slow SIGNOFF_MODE=shift POST_ROUTE_ACTION=check  RUN_LOG_NAME_STEM=5_4_post_check_slow_shift
	$(TOP_POST) CORNERS=fast SIGNOFF_MODE=func  POST_ROUTE_ACTION=check  RUN_LOG_NAME_STEM=5_4_post_check_fast_func
	$(TOP_POST) CORNERS=fast SIGNOFF_MODE=shift POST_ROUTE_ACTION=check  RUN_LOG_NAME_STEM=5_4_post_check_fast_shift
	cp $(TOP_RESULTS)/5_4_post_route.odb $(TOP_RESULTS)/5_route.odb

top-final:
	$(TOP_ORFS) do-finish do-gds

# ============================================================================
# Layout pictures
# ============================================================================

# make picture PICTURE_ODB=<database> PICTURE_PNG=runs/pictures/<name>.png
# draws the cells of a database without its wires, fitted to the die;
# PICTURE_LAYERS="M2 M3" draws those layers' wires too.
PICTURE_RESOLUTION ?= 0.1
PICTURE_LAYERS ?=

picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(abspath $(PICTURE_PNG)) \
	PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PROJECT_ROOT=$(CURDIR) QT_QPA_PLATFORM=offscreen \
	$(if $(PICTURE_LAYERS),PICTURE_LAYERS="$(PICTURE_LAYERS)") \
	timeout 900 openroad -no_splash -no_init -exit flow/scripts/save_picture.tcl
	@test -s $(PICTURE_PNG)

# make stripe-path-picture (or top-path-picture) PICTURE_ODB=<database>
# PICTURE_SPEF=<its SPEF> PICTURE_PNG=<png> draws the cells with the worst
# setup path at SS in func highlighted, and prints that path
PATH_PICTURE_ARGS = run RUN_SCRIPT=$(CURDIR)/flow/scripts/path_picture.tcl CORNERS=slow \
  PICTURE_ODB=$(PICTURE_ODB) PICTURE_SPEF=$(PICTURE_SPEF) PICTURE_PNG=$(abspath $(PICTURE_PNG)) \
  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen RUN_LOG_NAME_STEM=path_picture

stripe-path-picture:
	$(STRIPE_MAKE) $(PATH_PICTURE_ARGS)
	@test -s $(PICTURE_PNG)

top-path-picture:
	$(TOP_ORFS) $(PATH_PICTURE_ARGS)
	@test -s $(PICTURE_PNG)
