# ============================================================================
# config.mk                  ORFS settings of the stripe partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
KIT_DIR      := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = dog_stripe
export DESIGN_NICKNAME = dog_stripe
export PLATFORM        = asap7

# ============================================================================
# Synthesis
# ============================================================================

LANES ?= 1

export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/common/dog_pkg.sv \
                            $(filter-out %/dog_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/stripe/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/flow/sdc/dog_stripe.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)

# Map at the slow corner with three Vt flavours; the first gives the flops.
# The stock adder map and ABC's area script were slower at this size.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
# ABC maps every cone to this period. The tree clocks a gate up to 108 ps
# ahead of its registers and setup has 28 ps of uncertainty, so cones
# mapped to the full 937.5 ps missed after the tree (run s9).
export ABC_CLOCK_PERIOD_IN_PS = 850

# ============================================================================
# Macros
# ============================================================================

MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Corners
# ============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Outline and margins in um. The top places the four copies at a pitch of
# DIE_WIDTH + PARTITION_CHANNEL.
export DIE_WIDTH         ?= 196
export DIE_HEIGHT        ?= 228
export CORE_MARGIN_UM     = 1.08
export PARTITION_CHANNEL  = 10
export TARGET_UTILIZATION = 52

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                   $(shell echo "$(DIE_WIDTH) - $(CORE_MARGIN_UM)" | bc) \
                   $(shell echo "$(DIE_HEIGHT) - $(CORE_MARGIN_UM)" | bc)

# Macro rows: channels in front of the SRAM pins, a keep-out strip along
# each pin edge, and the row halo that tapcell cuts around each macro. The
# halo must reach past the keep-out, or the end caps that tapcell puts at
# the ends of the channel rows lie in the blockage and fail the placement
# check (DPL-0033).
export MACRO_CHANNEL_UM   = 8.64
export MACRO_EDGE_UM      = 5.56
export PIN_KEEPOUT_UM     = 1.0
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/spine_keep.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pin_placement.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_placement.tcl
export POST_TAPCELL_TCL    = $(FLOW_SCRIPTS)/spine_placement.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/power_grid.tcl

# ============================================================================
# Placement
# ============================================================================

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/place_repair.tcl

export SETUP_SLACK_MARGIN     = 10
# Flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone, and the estimate at placement differs from the routed figure by a
# few ps more.
export HOLD_SLACK_MARGIN      = 10
# Repair takes the worst tenth of the endpoints. After the tree, the worst
# slack sits at clock gate enables, which the tree clocks early, and
# repair of all 899 endpoints made no progress there in 20 minutes.
export TNS_END_PERCENT        = 10

# ============================================================================
# Clock tree
# ============================================================================

# Scan segments are stitched by location ahead of the tree, so that the
# lockup latches become its sinks. Timing repair waits until the SDC has
# been read again against the built tree, since the port budgets follow
# the tree's mean arrival.
export SCAN_STITCH_TCL        = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SPINE_BUFFER           = u_spine1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Clock gates are split to about GATE_SINKS registers within 25 um and
# placed among them, so that every gated branch is two or three levels
# deep. Early branches then get delay buffers at their gate. The tree
# selected below raises GATE_SINKS to 128.
export CLOCK_GATES_TCL        = $(FLOW_SCRIPTS)/clock_gates.tcl
export GATE_SINKS             = 64
export GATE_SPAN_UM           = 25
# SLVT gate: its enable setup is 36 ps at SS against the LVT gate's 44, and
# the resampler's gate enables were run s9's worst paths.
export GATE_CELL              = ICGx4_ASAP7_75t_SL
export CLOCK_BALANCE_TCL      = $(FLOW_SCRIPTS)/clock_balance.tcl
export BALANCE_TOLERANCE_PS   = 12
export CTS_REPAIR_DESIGN      = 1
export HOLD_DELAY_CELLS       = */HB*xp67_ASAP7_75t_*
# The fast hold session keeps off nets this close to setup at SS. HB4xp67
# gives 38 to 62 ps at FF and 75 to 130 ps at SS, and with a 60 ps guard
# one such cell put a path of run s11 30.7 ps under setup at SS.
export HOLD_SETUP_GUARD_PS    = 150

# Scan segments are reordered by clock leaf once the tree exists; a change
# of leaf counts as 20 um a tree level between the two leaves. The scan
# enable gets a tree of its own from its port buffer.
export SCAN_REORDER_TCL       = $(FLOW_SCRIPTS)/scan_reorder.tcl
export SCAN_TREE_WEIGHT       = 20
export SCAN_ENABLE_TCL        = $(FLOW_SCRIPTS)/scan_enable_tree.tcl

# The tree is built without the builder's dummy loads, with leaves of up
# to 30 registers within 40 um and clock gates split to 128 registers, to
# keep the core within its utilization band (runs s16b and s18).
# STRIPE_TREE = leaves30 keeps gates of 64 registers (run s16), and an
# empty value gives the builder's own arguments (runs up to s17). CTS_ARGS
# replaces the stock arguments, so they are repeated.
STRIPE_TREE ?= leaves30_gates128
ifneq ($(filter leaves30 leaves30_gates128,$(STRIPE_TREE)),)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                  -dont_use_dummy_load -sink_clustering_size 30 -sink_clustering_max_diameter 40
endif
ifeq ($(STRIPE_TREE),leaves30_gates128)
export GATE_SINKS = 128
endif
ifneq ($(filter-out leaves30 leaves30_gates128,$(STRIPE_TREE)),)
$(error STRIPE_TREE is $(STRIPE_TREE), not leaves30 or leaves30_gates128)
endif

# ============================================================================
# Routing
# ============================================================================

export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_layers.tcl

# No repair after global routing. In run s10 it placed 627 hold buffers
# at SRAM pins and its incremental route ended in congestion (GRT-0116).
# What the routed layout misses is mended by a scripted stage on it.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS   = 1

# Hold margin of the post-route sessions, on extracted parasitics. Flat
# timing reads hold inside a block 4 to 6 ps worse than the block alone.
export POST_ROUTE_HOLD_MARGIN = 5

# Cell ECO on the routed layout (route_eco.tcl), at the slow corner with
# its own extraction. Sign-off read the west inputs' hold 9 ps worse than
# this session's timing on run s11r (-33.8 against -24.9 ps), so delay
# cells aim at 20 ps. Sign-off judges clock slew at TT (60 ps); on run
# s18b the slowest leaf read 76.0 ps at SS for 61.8 at TT, so 70 ps at SS
# stands for about 57 at TT. A slow net with more than 24 loads is split,
# slow meaning 288 ps at SS: a long net read 9% more slew at FF on run s18.
# A builder's delay buffer comes out where its branch lies more than 30
# ps after the mean register clock (port skew at SS is held to 46.9 ps).
export ROUTE_ECO_HOLD_MARGIN  = 20
export ROUTE_ECO_SETUP_MARGIN = 20
export ROUTE_ECO_CLOCK_SLEW   = 70
export ROUTE_ECO_LATE_CLOCK   = 30
export ROUTE_ECO_SPLIT_LOADS  = 24
export ROUTE_ECO_SPLIT_SLEW   = 288
export ROUTE_ECO_ITERATIONS   = 64
# The route after the ECO routes the whole partition again from its
# guides. A held route (ROUTE_ECO_REROUTE = held, held_route.tcl) routes
# the touched nets alone among the rest as special metal, which the
# router does not check for corner spacing: run s18b's 153 nets left 38
# such spacings to sign-off. The full route took 1 h 48 min at 14 threads
# on run s12.
export ROUTE_ECO_REROUTE      = all

