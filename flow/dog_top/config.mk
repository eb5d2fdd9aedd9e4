# ============================================================================
# config.mk                  ORFS settings of the top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
KIT_DIR      := $(FLOW_HOME)/platforms/asap7

# Partition views, written by write_abstract.tcl one corner at a time
ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/flow_top/abstract

export DESIGN_NAME     = dog_top
export DESIGN_NICKNAME = dog_top
export PLATFORM        = asap7

# ============================================================================
# Synthesis
# ============================================================================

# The partitions are black boxes from their Liberty view, so the stripe
# RTL stays out of the file list.
export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/common/dog_pkg.sv \
                            $(filter-out %/dog_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/flow/sdc/dog_top.sdc
export SYNTH_HDL_FRONTEND = slang

# Mapped at the slow corner with the partition's Vt flavours and options
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# ============================================================================
# Macros
# ============================================================================

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_256x256.lef \
                         $(ABSTRACT_DIR)/dog_stripe.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(ABSTRACT_DIR)/dog_stripe_SS.lib
export GDS_ALLOW_EMPTY = fake.*

# The routed partition's layout is merged into the top's GDS
export ADDITIONAL_GDS  = $(PROJECT_ROOT)/build/flow/dog_stripe/results/asap7/dog_stripe/base/6_final.gds

# ============================================================================
# Corners
# ============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT_DIR)/lib/NLDM/fakeram7_256x256.lib $(ABSTRACT_DIR)/dog_stripe_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT_DIR)/lib/NLDM/fakeram7_256x256.lib $(ABSTRACT_DIR)/dog_stripe_FF.lib

export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Strip, west to east: top region, a channel holding the top's channel
# endpoints, four partitions at a pitch of partition width plus channel,
# and an east margin for the scan loopback. The partition's outline comes
# from its abstract, so the strip follows it.
export TOP_REGION_UM      = 100
export PARTITION_CHANNEL  = 10
export EAST_MARGIN_UM     = 10

PARTITION_SIZE   := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ABSTRACT_DIR)/dog_stripe.lef 2>/dev/null)
PARTITION_WIDTH  := $(word 1,$(PARTITION_SIZE))
PARTITION_HEIGHT := $(word 2,$(PARTITION_SIZE))
ifeq ($(PARTITION_HEIGHT),)
  $(error no partition outline in $(ABSTRACT_DIR)/dog_stripe.lef; make top-abstract first)
endif

# The partitions span the core, which is a whole number of rows. Its
# bottom, and so every partition's, lies 2.16 um above the die edge, the
# first height on both the row grid (0.27) and the M4 track grid (0.048),
# so that the partitions' M4 pins fall on the top's tracks. The rows below
# the core also keep the vias of the lowest rail, which pdngen drops where
# they would touch the die edge.
export CORE_BOTTOM = 2.16
export CORE_TOP    = $(shell echo "$(CORE_BOTTOM) + 0.27 * (($(PARTITION_HEIGHT) + 0.2699) / 0.27)" | bc)
export DIE_WIDTH   = $(shell echo "$(TOP_REGION_UM) + 4 * ($(PARTITION_CHANNEL) + $(PARTITION_WIDTH)) + $(EAST_MARGIN_UM)" | bc)

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(CORE_TOP)
export CORE_AREA = 0 $(CORE_BOTTOM) $(DIE_WIDTH) $(CORE_TOP)

# West edge pins at five M4 tracks, ring pins this far from the west end
export PIN_SLOT_TRACKS    = 5
export RING_PIN_OFFSET_UM = 12

# The measurement SRAMs stand this far west of the channel. The column
# left beside them holds the channel buffers, about 7,400 flops, in front
# of u_stripe0's pins.
export MEASURE_SRAM_GAP_UM = 20

# Keep-out strip in front of the SRAM pins. The row halo around every
# macro reaches past it, or the row ends' tap cells stand in the keep-out.
export PIN_KEEPOUT_UM     = 1.0
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54

# Every macro is placed by script. The macro placer still runs and checks
# that each macro with its halo fits the core.
export MACRO_PLACE_HALO     = 0 0

export FOOTPRINT_TCL        = $(FLOW_SCRIPTS)/top_pin_placement.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/top_macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_endpoints.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/top_power_grid.tcl

# ============================================================================
# Placement
# ============================================================================

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
# The top's cells, about 8,500 um2 with scan, fill about half of the free
# rows of the top region and the channel. Routability inflation stays off,
# since it made the placer diverge (GPL-0307) when the top region was full.
# At 0.65 (run t9) the placer left the region's four corners empty and
# packed its middle: after the tree, hold and repair, 10 um bins there
# held 60 to 92% cell area and 1,500 to 1,900 signal pins, and the router
# left 27,276 violations after its first iteration (run t11). 0.50, near
# the region's mean fill, spreads the cells into the corners; the
# partition routes at 0.55.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/top_cells_west.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/place_repair.tcl
# At 0.50 the global placer left 22 cells that drive u_stripe0's west pins
# up to 23 um inside the partition's outline; the nearest free rows lie
# west of the endpoint channel, beyond the legalizer's default reach of
# 500 sites (27 um, DPL-0036 in run t12's first pass). The reach is given
# in microns, 1000 by 100, which bounds nothing within the die; run t12
# moved one cell 73.7 um and the mean 0.3 um.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {1000 100}

export SETUP_SLACK_MARGIN  = 10
export HOLD_SLACK_MARGIN   = 15
# The fast hold session keeps off nets this close to setup at SS. On
# run s11's clocked views one delay cell placed under a 60 ps guard put
# 331 setup misses at SS (-56.8 ps) behind it (run t8).
export HOLD_SETUP_GUARD_PS = 150

# Hold margin of the post-route sessions, on extracted parasitics, as at
# the partition
export POST_ROUTE_HOLD_MARGIN = 5
# Placement repair takes the worst tenth of the endpoints. All 667 took
# over half an hour at 4 cores with the worst slack held by one RTL path.
export TNS_END_PERCENT     = 10
export SKIP_REPORT_METRICS = 0

# ============================================================================
# Clock tree
# ============================================================================

# Scan chains are stitched by location ahead of the tree. The SRAM clock
# pins join the register tree afterwards, and u_stripe0's clock gets the
# delay that puts its registers d_ft behind the channel registers. Timing
# repair follows once the SDC has been read against the built tree.
export ABSTRACT_DIR
export SCAN_STITCH_TCL        = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
# After the tree each leg is reordered by clock leaf, as the partition's
# segments are: on run t12, 7,530 of the top's 8,173 hold cells sat on
# scan-input paths between leaves (leaf changes along the legs 8,893
# before the reorder, 3,373 after, on run t12's tree).
export SCAN_REORDER_TCL       = $(FLOW_SCRIPTS)/top_scan_reorder.tcl
export SCAN_TREE_WEIGHT       = 20
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_finish.tcl
export CLOCK_FINISH_TCL       = $(FLOW_SCRIPTS)/top_clock_offset.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Clock gates are split and balanced as in the partition. The up-channel
# receivers' entry gates drove up to 184 clock pins each, at 149 ps of
# clock slew.
export CLOCK_GATES_TCL        = $(FLOW_SCRIPTS)/clock_gates.tcl
export GATE_SINKS             = 64
export GATE_SPAN_UM           = 25
# The partition's SLVT gate, whose enable setup at SS is 8 ps shorter
export GATE_CELL              = ICGx4_ASAP7_75t_SL
# Gate copies with at most GATE_LEAF_SINKS registers within
# GATE_LEAF_SPAN_UM drive them without tree buffers, so that the balance
# delays the gate itself. The unloader's flit gates clock 2 to 35
# registers within 24 um each.
export GATE_LEAF_SINKS        = 36
export GATE_LEAF_SPAN_UM      = 25
export CLOCK_BALANCE_TCL      = $(FLOW_SCRIPTS)/clock_balance.tcl
export BALANCE_TOLERANCE_PS   = 12
export CTS_REPAIR_DESIGN      = 1

# With both corners loaded the forwarded clocks mix them, so the tree
# step repairs setup only and hold is repaired in sessions of one corner
# each (hold_repair.tcl). Repair after global routing takes the slew of the
# logic nets.
export REPAIR_AFTER_CTS       = -setup

# ============================================================================
# Routing
# ============================================================================

export MIN_CLK_ROUTING_LAYER = M4

# The partition's global-route reserve by layer (more on M2 and M3 for pin
# access, less on M5 and M6), set after placement; M7 keeps the
# platform's 0.25. Run t9 routed with the platform's 0.25 on every layer.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_layers.tcl

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layer_rc.tcl
