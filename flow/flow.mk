# ============================================================================
# flow.mk                    Stripe partition flow targets
# ============================================================================

STRIPE_CONFIG  := $(CURDIR)/flow/dog_stripe/config.mk
STRIPE_WORK    := $(CURDIR)/$(BUILD)/flow/dog_stripe
STRIPE_RESULTS := $(STRIPE_WORK)/results/asap7/dog_stripe/base
STRIPE_REPORTS := $(STRIPE_WORK)/reports/asap7/dog_stripe/base
STRIPE_CI_ODB  := $(STRIPE_RESULTS)/3_3_place_gp.odb

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin.
STRIPE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Thread count of every stage; results repeat at a fixed count
STRIPE_CORES ?= 8

STRIPE_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(STRIPE_CONFIG) \
              WORK_HOME=$(STRIPE_WORK) \
              NUM_CORES=$(STRIPE_CORES) \
              DONT_USE_CELLS="$(STRIPE_DONT_USE)"

.PHONY: stripe-synth stripe-floorplan stripe-place stripe-report stripe-hold stripe-grt \
        stripe-check-floorplan stripe-post-route stripe-route-eco stripe-ci stripe-gui stripe-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Synthesis follows the RTL. Each later stage reruns from the database
# that the stage before it saved.
stripe-synth:
	$(STRIPE_MAKE) synth

# The synthesis copy of the SDC is refreshed, so that a stage restarted
# from its saved database reads the constraints as they are now.
stripe-floorplan:
	cp flow/sdc/dog_stripe.sdc $(STRIPE_RESULTS)/1_synth.sdc
	$(STRIPE_MAKE) do-floorplan

stripe-place:
	cp flow/sdc/dog_stripe.sdc $(STRIPE_RESULTS)/2_floorplan.sdc
	$(STRIPE_MAKE) do-place
	$(MAKE) --no-print-directory stripe-report stripe-check-floorplan

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

stripe-report:
	$(STRIPE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc

STRIPE_CHECK_INPUT ?= $(STRIPE_RESULTS)/3_place.odb

stripe-check-floorplan:
	$(STRIPE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_INPUT=$(STRIPE_CHECK_INPUT)

# Flow through global placement with its constraint, macro and supply checks
stripe-ci:
	$(STRIPE_MAKE) $(STRIPE_CI_ODB)
	$(STRIPE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl \
	  RUN_LOG_NAME_STEM=check_flow STAGE_ODB=3_3_place_gp.odb

stripe-gui:
	$(STRIPE_MAKE) gui_place

stripe-clean:
	rm -rf $(STRIPE_WORK)

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

# Each stage restarts from the database that the one before saved
stripe-cts:
	cp flow/sdc/dog_stripe.sdc $(STRIPE_RESULTS)/3_place.sdc
	$(STRIPE_MAKE) do-cts

# Hold is repaired with both corners loaded after the tree and after
# global routing, where the west inputs' minimum takes the fast corner's
# d_ft. The slow corner's own d_ft is then checked in sessions of one
# corner each: the slow session mends what is left at SS and lists the
# nets near setup, the fast ones repair only off those nets, and the last
# checks that no setup miss at SS passes a hold buffer (hold_repair.tcl).
STRIPE_HOLD = $(STRIPE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_repair.tcl

stripe-hold:
	$(STRIPE_HOLD) CORNERS=slow SIGNOFF_MODE=func  RUN_LOG_NAME_STEM=4_3_hold_slow_func
	$(STRIPE_HOLD) CORNERS=fast SIGNOFF_MODE=func  RUN_LOG_NAME_STEM=4_3_hold_fast_func
	$(STRIPE_HOLD) CORNERS=fast SIGNOFF_MODE=shift RUN_LOG_NAME_STEM=4_3_hold_fast_shift
	$(STRIPE_HOLD) CORNERS=slow SIGNOFF_MODE=func  RUN_LOG_NAME_STEM=4_3_hold_check_func
	$(STRIPE_HOLD) CORNERS=slow SIGNOFF_MODE=shift RUN_LOG_NAME_STEM=4_3_hold_check_shift

stripe-grt:
	$(STRIPE_MAKE) do-5_1_grt

stripe-route:
	$(STRIPE_MAKE) do-route

# Detailed routing alone, from the saved global route
stripe-detail-route:
	$(STRIPE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing on the routed layout, with extracted parasitics, one corner and
# mode a session (post_route_repair.tcl). Every fix is a swap of Vt
# flavour, which keeps the placement and every wire: the slow sessions
# speed up cells on setup misses and list each cell's setup slack at SS,
# and the hold sessions slow down cells on short paths that have room for
# it there, at FF and then at SS, where the spine's own d_ft sets the west
# inputs' hold. Several slowed cells can share one setup path, so the
# slow session runs once more, and then also gives a delay cell on a setup
# miss its next faster flavour where the fast sessions left it room. Drivers of nets with too slow a transition
# then take their fastest flavour, and four sessions check. The stage
# starts again from the filled layout.
STRIPE_POST = $(STRIPE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/post_route_repair.tcl

POST_ROUTE_START ?= 5_3_fillcell.odb

stripe-post-route:
	cp $(STRIPE_RESULTS)/$(POST_ROUTE_START) $(STRIPE_RESULTS)/5_4_post_route.odb
	rm -f $(STRIPE_REPORTS)/5_4_hold_slack_func.txt $(STRIPE_REPORTS)/5_4_hold_slack_shift.txt
	$(STRIPE_POST) CORNERS=slow SIGNOFF_MODE=func  POST_ROUTE_ACTION=repair RUN_LOG_NAME_STEM=5_4_post_slow_func
	$(STRIPE_POST) CORNERS=slow SIGNOFF_MODE=shift POST_ROUTE_ACTION=repair RUN_LOG_NAME_STEM=5_4_post_slow_shift
	$(STRIPE_POST) CORNERS=fast SIGNOFF_MODE=func  POST_ROUTE_ACTION=hold   RUN_LOG_NAME_STEM=5_4_post_fast_func
	$(STRIPE_POST) CORNERS=fast SIGNOFF_MODE=shift POST_ROUTE_ACTION=hold   RUN_LOG_NAME_STEM=5_4_post_fast_shift
	$(STRIPE_POST) CORNERS=slow SIGNOFF_MODE=func  POST_ROUTE_ACTION=hold   RUN_LOG_NAME_STEM=5_4_post_hold_slow
	$(STRIPE_POST) CORNERS=slow SIGNOFF_MODE=func  POST_ROUTE_ACTION=repair RUN_LOG_NAME_STEM=5_4_post_slow_again
	$(STRIPE_POST) CORNERS=slow SIGNOFF_MODE=func  POST_ROUTE_ACTION=slew   RUN_LOG_NAME_STEM=5_4_post_slew
	$(STRIPE_POST) CORNERS=slow SIGNOFF_MODE=func  POST_ROUTE_ACTION=check  RUN_LOG_NAME_STEM=5_4_post_check_slow_func
	$(STRIPE_POST) CORNERS=slow SIGNOFF_MODE=shift POST_ROUTE_ACTION=check  RUN_LOG_NAME_STEM=5_4_post_check_slow_shift
	$(STRIPE_POST) CORNERS=fast SIGNOFF_MODE=func  POST_ROUTE_ACTION=check  RUN_LOG_NAME_STEM=5_4_post_check_fast_func
	$(STRIPE_POST) CORNERS=fast SIGNOFF_MODE=shift POST_ROUTE_ACTION=check  RUN_LOG_NAME_STEM=5_4_post_check_fast_shift
	cp $(STRIPE_RESULTS)/5_4_post_route.odb $(STRIPE_RESULTS)/5_route.odb

# Cell ECO on the routed layout (route_eco.tcl): what the swaps leave,
# delay cells on short paths, splits of slow nets, larger clock leaf
# drivers and late clock branches without their delay buffer, each with
# the rest of the layout locked, then a route (ROUTE_ECO_REROUTE). The
# post-route sessions then run again on the new route.
STRIPE_ROUTE_ECO = $(STRIPE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl

# Held nets that a held ECO route frees as well. On run s18 the router
# left an M2 short between the held net11595 and a split net of the ECO.
STRIPE_ROUTE_ECO_NETS ?= net11595

stripe-route-eco:
	$(STRIPE_ROUTE_ECO) CORNERS=slow SIGNOFF_MODE=func ROUTE_ECO_START=5_route.odb \
	  ROUTE_ECO_EXTRA_NETS="$(STRIPE_ROUTE_ECO_NETS)" RUN_LOG_NAME_STEM=5_5_route_eco
	$(MAKE) --no-print-directory stripe-post-route POST_ROUTE_START=5_5_route_eco.odb

stripe-final:
	$(STRIPE_MAKE) do-finish do-gds
