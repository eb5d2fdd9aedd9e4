# ============================================================================
# dog_top.toml               Sign-off configuration of the top level
# ============================================================================

include = "signoff/dog_top.limits.toml"
design  = "designs/dog_top.json"
patience = 6

[files]
synth = "build/flow_top/results/asap7/dog_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/dog_top/base/6_final.odb"
gds   = "build/flow_top/results/asap7/dog_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/dog_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/dog_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan ports keep the stream budgets of the west edge tester in func
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.42]

# In shift the streams, ring and scan ports keep the budgets of func
[[timing.port]]
name      = ["s_axis_tile_*", "m_axis_tile_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.42]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.v"]

[[macro]]
name = "dog_stripe"
lef  = "build/flow_top/abstract/dog_stripe.lef"
gds  = "build/flow/dog_stripe/results/asap7/dog_stripe/base/6_final.gds"
lib  = { slow = "build/flow_top/abstract/dog_stripe_SS.lib", typical = "build/flow_top/abstract/dog_stripe_TT.lib", fast = "build/flow_top/abstract/dog_stripe_FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized by two stages in each domain that it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.acknowledge_toggle_q", "u_config_cdc.request_level_q", "u_config_cdc.request_toggle_q",
          "u_status_cdc.acknowledge_toggle_q", "u_status_cdc.request_toggle_q"]
reason = "request and acknowledge toggles and the request level of the configuration and status handshakes between clk and ring_clk, each into a two-stage synchronizer (specification 6.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.hold_q"]
to     = ["u_config_cdc.shadow"]
reason = "the committed set is held in ring_clk from the request toggle until the acknowledge returns, and clk loads the shadow only when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.hold_q"]
to     = ["u_status_cdc.status"]
reason = "the status is held in clk from the request toggle until the acknowledge returns, and ring_clk loads it only when the synchronized request toggle differs from its acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_stripe0/w_scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the flow ahead of the clock tree; the RTL passes them straight through. Stitching puts the top's outbound legs and their lockup latches between scan_in and u_stripe0's w_scan_in, which in func reach only scan inputs of flops whose scan enable is 0 (the partition's own rtl and equiv checks, with w_scan_en = 0), so they are held for the comparison"

[[allow]]
what   = "latch"
names  = ["scan_chain*_lockup"]
reason = "each chain's outbound leg ends in a lockup latch, transparent while the clock is low, which holds the last bit for u_stripe0's first scan flop"

# ----------------------------------------------------------------------------
# Registers that synthesis recoded
# ----------------------------------------------------------------------------

# Two flops of the synthesized netlist (_98551_, _98552_) carry the source
# line of the loader's framing registers and have no partner in the RTL;
# the rtl check found 26 registers that read them with differing next
# states until the framing state was listed here.
[[retimed]]
registers = ["u_loader.state_q"]
reason = "synthesis re-encodes the loader's framing state machine; what it feeds rests on the rtl check's random runs, and the equiv check proves the final netlist against that synthesis"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "dog_predict"
text   = ["end else if (port_push) begin", "if (port_advance && spare_valid_q) begin",
          "end else if (port_advance) begin", "if (!port_advance && port_push) begin"]
reason = "with LANES = 1 the sort counter is ready in every cycle, so the spare register in front of it is never loaded"

[[coverage.exclude]]
module = "dog_scatter"
text   = ["assign fetch_next_lane[l] = fetch_from_read", "assign fetch_next_particle[l] = fetch_from_read",
          "end else if (fetch_ready) begin"]
reason = "with LANES = 1 the sort counter is ready in every cycle, so each group goes to the fetch register as it arrives and the buffer never holds an older one"

[[coverage.exclude]]
module = "dog_sort_counter"
text   = ["if (rst || request_ready) begin"]
reason = "with LANES = 1 the one pending lane is always first in its bank, so request_ready never falls"

[[coverage.exclude]]
module = "dog_update"
text   = ["if (10'((record_cell_q + 12'(l)) >> 2) == 10'(record_cell_q >> 2)) begin",
          "if (10'((factor_cell_q + 12'(l)) >> 2) == 10'(factor_cell_q >> 2)) begin"]
reason = "with LANES = 1 the lane offset is 0, so the cell always lies in the word being written"

[[coverage.exclude]]
module = "dog_resample"
text   = ["if (32'(birth_lane_q) + 32'(birth_count) >= LANES) begin"]
reason = "with LANES = 1 the birth lane and the births before lane 0 are both 0, so the sum never reaches LANES"

[[coverage.exclude]]
module = "dog_resample"
text   = ["mass[k] = (product[k][27:24] != '0) ? 12'd4095"]
reason = "a particle's weight is part of its cell's weight sum W, so weight x F stays below 4,096 x 4,095, and a birth's product is at most 4,095 x 4,080, both under 2^24"

[[coverage.exclude]]
module = "dog_down_queue"
text   = ["end else if (load) begin"]
reason = "the entry clock is gated by load and opens otherwise only in reset or with test_mode, which is 0 in operation"

[[coverage.exclude]]
module = "dog_normalize"
text   = ["if (&(sent_q | accept)) begin"]
reason = "all four quotas are accepted in the first cycle of SEND, because the down queues are empty once every stripe has sent its sum and the next header waits for the quotas"

[[coverage.exclude]]
module = "dog_unloader"
text   = ["default: ;"]
reason = "the section state only takes the codes of LEAVERS, RECORDS, PARTICLES and TRAILER"
