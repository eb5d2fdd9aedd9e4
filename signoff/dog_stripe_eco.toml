# ============================================================================
# dog_stripe_eco.toml        Sign-off configuration of the partition ECO
# ============================================================================

include  = ["signoff/dog_stripe.limits.toml", "build/eco/dog_stripe/frozen_except.toml"]
design   = "designs/dog_stripe_eco.json"
patience = 4

[vars]
eco    = "build/eco"
frozen = "build/flow/dog_stripe/results/asap7/dog_stripe/base"

[files]
synth = "$eco/synth/results/asap7/dog_stripe/base/1_2_yosys.v"
odb   = "$eco/dog_stripe/6_final.odb"
gds   = "$eco/dog_stripe/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen partition
# ----------------------------------------------------------------------------

# The change is a script on the routed partition. Outline, pins, macros and
# every cell that the patch leaves stay where the frozen layout has them.
# The except list is the included frozen_except.toml beside the ECO
# database, written by scripts/eco_count.py (make eco-finish): the prefix
# eco_ of the new logic and the frozen cells that the patch removes or
# places elsewhere.
[frozen]
start  = "$frozen/6_final.odb"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "the patch adds the new logic under the prefix eco_ and removes the gates and registers that the new netlist no longer reads"

# The specification allows the ECO 3% of the partition's instances
[[goal]]
figure = "eco_touched_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max    = 3.0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/dog_stripe.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/dog_stripe.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The partition's own budgets, derived in the specification's section on
# partition budgets. Inputs and outputs of both edges count from the mean
# register clock of clk.
[[timing.port]]
name      = ["w_*"]
input_ns  = [-0.01, 0.31]
output_ns = [-0.05, 0.6375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = ["e_*"]
input_ns  = [0.05, 0.31]
output_ns = [0.01, 0.6375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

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

# The partition is tested where it stands, so the top's memory is in its bench.
[[macro]]
name  = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { w_scan_en = 0, w_test_mode = 0 }
ports  = ["w_scan_in*", "w_scan_out*", "e_scan_in*", "e_scan_out*"]
stage  = "layout"
reason = "scan segments are stitched in the flow ahead of the clock tree; the RTL ties the scan outputs low"

[[allow]]
what   = "latch"
names  = ["scan_*_lockup"]
reason = "each scan segment ends in a lockup latch, transparent while the clock is low, which holds the last bit for the next partition's first flop"

[[allow]]
what   = "constant_output"
names  = ["w_x_out_data[63]", "e_x_out_data[63]"]
reason = "bit 63 of a particle record is newborn; PREDICT writes each moved particle without it (specification 2.1 and 3.3), and only moved particles cross an exchange link"

# ----------------------------------------------------------------------------
# Scan enable in func
# ----------------------------------------------------------------------------

# The setup false path to the scan outputs in func holds while the
# neighbour's first scan flop selects its functional input. The bench
# asserts scan_en, which reaches every partition's w_scan_en, low at every
# clk edge of every run, and this fault must make it fail.
[[fault]]
name  = "scan_en_in_func"
patch = "tests/bench/faults/scan_en_in_func.patch"
build = "make eco-source"
fails = "bench"

# ----------------------------------------------------------------------------
# Registers that synthesis merged or removed
# ----------------------------------------------------------------------------

# The rtl check of the first whole run found these RTL registers with no
# partner in the final netlist, and five registers that read them
# (u_pb0 to u_pb3 wdata_q[60], u_up.pin_kind[0]) with differing next states.
[[retimed]]
registers = ["resample_pb_wdata[60]", "u_update.factor_word_q[50]",
             "u_update.factor_word_q[51]", "u_update.factor_word_q[54]",
             "u_update.factor_word_q[55]", "u_update.factor_word_q[57]",
             "u_update.factor_word_q[60]", "u_update.factor_word_q[62]",
             "u_update.factor_word_q[63]", "u_update.record_word_q[97]",
             "u_update.record_word_q[99]", "u_update.record_word_q[100]",
             "u_update.record_word_q[101]", "u_update.record_word_q[103]",
             "u_update.record_word_q[105]", "u_update.record_word_q[108]",
             "u_update.record_word_q[109]", "u_update.record_word_q[110]",
             "u_update.record_word_q[111]", "u_update.record_word_q[112]",
             "u_update.record_word_q[113]", "u_update.record_word_q[114]",
             "u_update.record_word_q[115]", "u_update.record_word_q[116]",
             "u_update.record_word_q[117]", "u_update.record_word_q[118]",
             "u_update.record_word_q[119]", "u_update.record_word_q[120]",
             "u_update.record_word_q[121]", "u_update.record_word_q[122]",
             "u_update.record_word_q[123]", "u_update.record_word_q[124]",
             "u_update.record_word_q[125]", "u_update.record_word_q[126]",
             "u_update.record_word_q[127]", "u_update.up_kind[0]"]
reason = "synthesis removes registers that are never read (slot 3 of the update's record word and bits of its factor word, which with LANES = 1 go straight to the word being written) and registers that it finds constant or equal to another (the resampler's valid bit of the write data, bit 0 of the update's flit kind); the equiv check proves the final netlist against that synthesis"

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
module = "dog_sync"
text   = ["if (rst) begin"]
reason = "the partition holds no synchronizer, and every instance in the top ties rst to 0 because the handshakes clear both ends from their own resets"
