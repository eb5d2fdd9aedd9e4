// ============================================================================
// dog_resample.sv            Systematic resampling and births into copy B
// ============================================================================

module dog_resample
  import dog_pkg::*;
#(
  parameter int LANES          = 1,
  parameter int ACCESS_LATENCY = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  input  logic                    start,
  output logic                    busy,
  input  logic [1:0]              stripe,
  input  logic [3:0]              birth_shift,
  input  logic [10:0]             particle_count,
  input  logic [11:0]             discard_count,

  input  logic                    quota_valid,
  input  logic [127:0]            quota_data,
  output logic                    quota_ready,

  output logic [LANES-1:0]        rng_draw,
  input  logic [LANES-1:0][31:0]  rng_value,

  output logic [3:0]              pa_req_valid,
  output logic [3:0]              pa_req_write,
  output logic [3:0][7:0]         pa_req_addr,
  output logic [3:0][63:0]        pa_req_wdata,
  input  logic [3:0][63:0]        pa_rdata,

  output logic [1:0]              cm_req_valid,
  output logic [1:0]              cm_req_write,
  output logic [1:0][7:0]         cm_req_addr,
  output logic [1:0][127:0]       cm_req_wdata,
  input  logic [1:0][127:0]       cm_rdata,

  output logic                    access_read,
  output logic [8:0]              access_read_word,
  input  logic [63:0]             access_read_data,

  output logic [3:0]              pb_req_valid,
  output logic [3:0]              pb_req_write,
  output logic [3:0][7:0]         pb_req_addr,
  output logic [3:0][63:0]        pb_req_wdata,

  output logic                    up_valid,
  output logic [2:0]              up_kind,
  output logic [127:0]            up_data,
  input  logic                    up_ready,

  output logic [10:0]             drawn_count
);

  localparam int CELLS              = STRIPE_CELLS;
  localparam int WORDS              = CELLS / 4;
  localparam int ENTRIES            = LANES + 1;
  localparam int ENTRY_WIDTH        = $clog2(ENTRIES + 1);
  localparam int CELL_WORDS         = (LANES > 1) ? 4 : 3;
  localparam int QUEUE_SHIFT        = (ENTRIES + 3) / 4;
  localparam int PARTICLE_WORDS     = (LANES > 1) ? 4 : 2;
  localparam int PARTICLE_SLOTS     = 4 * PARTICLE_WORDS;
  localparam int PARTICLE_INDEX     = $clog2(PARTICLE_SLOTS);
  localparam int PARTICLE_WORD_BITS = $clog2(PARTICLE_WORDS);
  localparam int LANE_WIDTH         = (LANES > 1) ? $clog2(LANES) : 1;

  logic         active_q;
  logic         quota_taken_q;
  logic [10:0]  quota_q;
  logic [23:0]  scale_q;
  logic [11:0]  unit_weight_q;
  logic         advance;
  logic         walk_step;
  logic [11:0]  walk_cell_q;
  logic [10:0]  walk_slot_q;

  // ==========================================================================
  // Quota
  // ==========================================================================

  // Lane 0 makes the first draw as the quota arrives, and it seeds the
  // accumulator.
  logic         quota_take;
  logic [23:0]  fraction_q;
  logic [23:0]  fraction_next;

  assign quota_ready = active_q && !quota_taken_q;
  assign quota_take  = quota_valid && quota_ready;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      quota_taken_q <= 1'b0;
    end else if (quota_take) begin
      quota_taken_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (quota_take) begin
      quota_q       <= quota_data[Q_QUOTA_LSB +: 11];
      scale_q       <= quota_data[Q_SCALE_LSB +: 24];
      unit_weight_q <= quota_data[Q_UNIT_LSB +: 12];
    end
  end

  // Stored count
  // The count is fixed from the end of PREDICT until RESAMPLE ends, so it is
  // taken at the start. The sum behind the port, in series with the window
  // compares, missed setup at stage 1 by 48.2 ps at SS after the clock tree.
  logic [10:0]  particle_count_q;

  always_ff @(posedge clk) begin
    if (start) begin
      particle_count_q <= particle_count;
    end
  end

  // Capture check
`ifndef SYNTHESIS
  // The check starts with the first reset: before it the registers hold
  // their power-up values, which the sign-off's gate simulation draws at
  // random (seed2, seed3) or sets to ones.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst && active_q && particle_count != particle_count_q) begin
      assert (0) else $error("dog_resample: stored count changed during RESAMPLE");
    end
  end
`endif

  // ==========================================================================
  // Particle prefetch
  // ==========================================================================

  // Slots are fetched in slot order into a ring, each bank on its own
  // address, so that a slot is refilled as soon as the walk has passed it.
  logic [10:0]                                   particle_issued_q;
  logic [10:0]                                   particle_loaded_q;
  logic [10:0]                                   particle_reach;
  logic [10:0]                                   particle_run;
  logic [10:0]                                   particle_ahead;
  logic [10:0]                                   particle_left;
  logic [10:0]                                   particle_issued_next;
  logic [8:0]                                    issued_word_next;
  logic [3:0]                                    bank_issue;
  logic [3:0][1:0]                               bank_offset;
  logic [3:0][8:0]                               bank_word;
  logic [3:0][2:0]                               bank_pending_q;
  logic [3:0][2:0][PARTICLE_WORD_BITS-1:0]       bank_position_q;
  logic [PARTICLE_SLOTS-1:0][59:0]               particle_q;
  logic [2:0]                                    return_count;

  assign particle_reach   = walk_slot_q + 11'(PARTICLE_SLOTS);
  assign particle_run     = particle_issued_q + 11'd4;
  assign particle_ahead   = particle_reach - particle_issued_q;
  assign particle_left    = particle_count_q - particle_issued_q;
  assign issued_word_next = particle_issued_q[10:2] + 9'd1;

  // Bank b takes the slot that lies (b - issued) mod 4 ahead of the issue
  // pointer, and the four slots of a cycle are consecutive.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_offset[b] = 2'(b) - particle_issued_q[1:0];
      bank_word[b]   = (2'(b) < particle_issued_q[1:0]) ? issued_word_next : particle_issued_q[10:2];
      bank_issue[b]  = active_q
                    && 11'(bank_offset[b]) < particle_ahead
                    && 11'(bank_offset[b]) < particle_left;
    end
  end

  // Issue pointer
  always_comb begin
    if (!active_q) begin
      particle_issued_next = particle_issued_q;
    end else if (particle_run <= particle_reach && particle_run <= particle_count_q) begin
      particle_issued_next = particle_run;
    end else if (particle_reach <= particle_count_q) begin
      particle_issued_next = particle_reach;
    end else begin
      particle_issued_next = particle_count_q;
    end
  end

  assign return_count = 3'(bank_pending_q[0][2]) + 3'(bank_pending_q[1][2]) + 3'(bank_pending_q[2][2]) + 3'(bank_pending_q[3][2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_pending_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_pending_q[b] <= {bank_pending_q[b][1:0], bank_issue[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_position_q[b] <= {bank_position_q[b][1:0], bank_word[b][PARTICLE_WORD_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      particle_issued_q <= '0;
      particle_loaded_q <= '0;
    end else begin
      particle_issued_q <= particle_issued_next;
      particle_loaded_q <= particle_loaded_q + 11'(return_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PARTICLE_SLOTS; r++) begin
      if (bank_pending_q[r % 4][2] && 32'(bank_position_q[r % 4][2]) == r / 4) begin
        particle_q[r] <= pa_rdata[r % 4][59:0];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pa_req_valid[b] = bank_issue[b];
      pa_req_write[b] = 1'b0;
      pa_req_addr[b]  = bank_issue[b] ? bank_word[b][7:0] : '0;
      pa_req_wdata[b] = '0;
    end
  end

  // ==========================================================================
  // Factor and record prefetch
  // ==========================================================================

  // The record read trails the factor read, so that both words arrive in
  // one cycle and enter the cell queue together. Position 0 of the queue
  // holds the word of walk_cell_q.
  logic [9:0]                                    cell_issued_q;
  logic [9:0]                                    cell_loaded_q;
  logic [ACCESS_LATENCY-1:0]                     cell_pending_q;
  logic                                          cell_issue;
  logic                                          cell_arrive;
  logic [9:0]                                    record_issued_q;
  logic [2:0]                                    record_macro_q;
  logic                                          record_issue;
  logic [CELL_WORDS-1:0][3:0][15:0]              queue_factor_q;
  logic [CELL_WORDS-1:0][3:0][11:0]              queue_occupied_q;
  logic [CELL_WORDS-1:0][3:0][7:0]               queue_share_q;
  logic [1:0]                                    queue_shift;
  logic [1:0]                                    queue_position;

  assign cell_issue  = active_q
                     && cell_issued_q < 10'(WORDS)
                     && 11'(cell_issued_q) < 11'(walk_cell_q[11:2]) + 11'(CELL_WORDS);
  assign cell_arrive = cell_pending_q[ACCESS_LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_pending_q <= '0;
    end else begin
      cell_pending_q <= {cell_pending_q[ACCESS_LATENCY-2:0], cell_issue};
    end
  end

  if (ACCESS_LATENCY > 3) begin : g_record_delay
    assign record_issue = cell_pending_q[ACCESS_LATENCY-4];
  end else begin : g_record_direct
    assign record_issue = cell_issue;
  end

  always_ff @(posedge clk) begin
    record_macro_q <= {record_macro_q[1:0], record_issued_q[8]};
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      cell_issued_q   <= '0;
      cell_loaded_q   <= '0;
      record_issued_q <= '0;
    end else begin
      cell_issued_q   <= cell_issued_q + 10'(cell_issue);
      cell_loaded_q   <= cell_loaded_q + 10'(cell_arrive);
      record_issued_q <= record_issued_q + 10'(record_issue);
    end
  end

  assign access_read      = cell_issue;
  assign access_read_word = cell_issue ? cell_issued_q[8:0] : '0;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      cm_req_valid[m] = record_issue && record_issued_q[8] == 1'(m);
      cm_req_write[m] = 1'b0;
      cm_req_addr[m]  = cm_req_valid[m] ? record_issued_q[7:0] : '0;
      cm_req_wdata[m] = '0;
    end
  end

  // Arriving words
  logic [3:0][15:0]                              arrive_factor;
  logic [3:0][11:0]                              arrive_occupied;
  logic [3:0][7:0]                               arrive_share;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      arrive_factor[p]   = access_read_data[16*p +: 16];
      arrive_occupied[p] = cm_rdata[record_macro_q[2]][32*p + C_OCC_LSB +: 12];
      arrive_share[p]    = cm_rdata[record_macro_q[2]][32*p + C_SHARE_LSB +: 8];
    end
  end

  // Queue shift and fill
  always_ff @(posedge clk) begin
    for (int w = 0; w < CELL_WORDS; w++) begin
      if (cell_arrive && queue_position == 2'(w)) begin
        queue_factor_q[w]   <= arrive_factor;
        queue_occupied_q[w] <= arrive_occupied;
        queue_share_q[w]    <= arrive_share;
      end else begin
        for (int m = 1; m <= QUEUE_SHIFT && w + m < CELL_WORDS; m++) begin
          if (queue_shift == 2'(m)) begin
            queue_factor_q[w]   <= queue_factor_q[w + m];
            queue_occupied_q[w] <= queue_occupied_q[w + m];
            queue_share_q[w]    <= queue_share_q[w + m];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Cell walk
  // ==========================================================================

  // A step takes the next ENTRIES entries of the walk, in entry order and
  // across cell boundaries. Entry k is the particle in window position p
  // when p particles come before it and that particle lies in the cell k - p
  // ahead of walk_cell_q. Otherwise it is that cell's birth.
  logic [ENTRIES-1:0][10:0]         window_slot;
  logic [ENTRIES-1:0]               window_live;
  logic [ENTRIES-1:0][59:0]         window_particle;
  logic [ENTRIES-1:0][11:0]         window_cell;
  logic [ENTRIES-1:0][11:0]         cell_ahead;
  logic [ENTRIES-1:0][2:0]          cell_place;
  logic [ENTRIES-1:0][15:0]         cell_factor;
  logic [ENTRIES-1:0][11:0]         cell_occupied;
  logic [ENTRIES-1:0][7:0]          cell_share;
  logic [ENTRIES-1:0][ENTRIES-1:0]  slot_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      window_slot[i]     = walk_slot_q + 11'(i);
      window_live[i]     = window_slot[i] < particle_count_q;
      window_particle[i] = particle_q[window_slot[i][PARTICLE_INDEX-1:0]];
      window_cell[i]     = {1'b0, window_particle[i][P_Y_LSB + 7 +: 6], window_particle[i][P_X_LSB + 7 +: 5]};
      cell_ahead[i]      = walk_cell_q + 12'(i);
      cell_place[i]      = 3'(walk_cell_q[1:0]) + 3'(i);
      cell_factor[i]     = queue_factor_q[cell_place[i][2]][cell_place[i][1:0]];
      cell_occupied[i]   = queue_occupied_q[cell_place[i][2]][cell_place[i][1:0]];
      cell_share[i]      = queue_share_q[cell_place[i][2]][cell_place[i][1:0]];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int c = 0; c < ENTRIES; c++) begin
        slot_match[i][c] = window_live[i] && window_cell[i] == cell_ahead[c];
      end
    end
  end

  // Entry decisions
  logic [ENTRIES-1:0]                   entry_particle;
  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0]  entry_slot;
  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0]  entry_offset;
  logic [ENTRIES-1:0][11:0]             entry_cell;
  logic [ENTRY_WIDTH-1:0]               step_particles;
  logic [ENTRY_WIDTH-1:0]               step_births;

  always_comb begin
    step_particles = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      entry_slot[k]     = step_particles;
      entry_offset[k]   = ENTRY_WIDTH'(k) - step_particles;
      entry_particle[k] = 1'b0;
      for (int p = 0; p <= k; p++) begin
        if (step_particles == ENTRY_WIDTH'(p)) begin
          entry_particle[k] = slot_match[p][k - p];
        end
      end
      entry_cell[k]     = cell_ahead[entry_offset[k]];
      step_particles    = step_particles + ENTRY_WIDTH'(entry_particle[k]);
    end
    step_births = ENTRY_WIDTH'(ENTRIES) - step_particles;
  end

  // Readiness
  logic [10:0]                      window_end;
  logic [9:0]                       cell_end_word;
  logic                             particles_ready;
  logic                             cells_ready;
  logic                             walk_ready;
  logic                             walk_finished;
  logic [11:0]                      walk_cell_next;
  logic [1:0]                       walk_words_left;

  assign window_end      = walk_slot_q + 11'(ENTRIES - 1);
  assign cell_end_word   = 10'((walk_cell_q + 12'(ENTRIES - 1)) >> 2);
  assign particles_ready = particle_loaded_q == particle_count_q || window_end < particle_loaded_q;
  assign cells_ready     = cell_loaded_q == 10'(WORDS) || cell_end_word < cell_loaded_q;
  assign walk_finished   = walk_cell_q >= 12'(CELLS);
  assign walk_ready      = active_q
                        && quota_taken_q
                        && !walk_finished
                        && particles_ready
                        && cells_ready;
  assign walk_step       = walk_ready && advance;
  assign walk_cell_next  = walk_cell_q + 12'(step_births);

  // A step moves the cell queue by the words that the walk leaves
  assign walk_words_left = 2'((4'(walk_cell_q[1:0]) + 4'(step_births)) >> 2);
  assign queue_shift     = walk_step ? walk_words_left : 2'd0;
  assign queue_position  = cell_loaded_q[1:0] - walk_cell_q[3:2] - queue_shift;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      walk_cell_q <= '0;
      walk_slot_q <= '0;
    end else if (walk_step) begin
      walk_cell_q <= walk_cell_next;
      walk_slot_q <= walk_slot_q + 11'(step_particles);
    end
  end

  // ==========================================================================
  // Entry pipeline
  // ==========================================================================

  // Stages 1 to 3 hold the mass operands, the masses and their products
  // with the scale. They move with the expander below.
  logic                             pipeline_clk;

  dog_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (active_q && advance),
    .test_enable (test_mode),
    .rst         (rst),
    .gated_clk   (pipeline_clk)
  );

  // Stage 1: mass operands
  logic                             s1_valid_q;
  logic                             s1_last_q;
  logic [ENTRIES-1:0]               s1_particle_q;
  logic [ENTRIES-1:0][11:0]         s1_base_q;
  logic [ENTRIES-1:0][15:0]         s1_ratio_q;
  logic [ENTRIES-1:0][47:0]         s1_payload_q;

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= walk_step;
    end
  end

  // A particle's mass is its weight times the factor, and a birth's is the
  // occupied mass times the share. The share goes in 4 bits up so that both
  // take the same product bits. A birth carries its cell as payload, and
  // births past the last cell get no mass, so they draw nothing.
  always_ff @(posedge pipeline_clk) begin
    s1_last_q     <= walk_cell_next >= 12'(CELLS);
    s1_particle_q <= entry_particle;
    for (int k = 0; k < ENTRIES; k++) begin
      if (entry_particle[k]) begin
        s1_base_q[k]    <= window_particle[entry_slot[k]][P_WEIGHT_LSB +: 12];
        s1_ratio_q[k]   <= cell_factor[entry_offset[k]];
        s1_payload_q[k] <= window_particle[entry_slot[k]][47:0];
      end else begin
        s1_base_q[k]    <= (entry_cell[k] < 12'(CELLS)) ? cell_occupied[entry_offset[k]] : 12'd0;
        s1_ratio_q[k]   <= {4'd0, cell_share[entry_offset[k]], 4'd0};
        s1_payload_q[k] <= 48'(entry_cell[k][10:0]);
      end
    end
  end

  logic [ENTRIES-1:0][27:0]         product;
  logic [ENTRIES-1:0][11:0]         mass;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      product[k] = s1_base_q[k] * s1_ratio_q[k];
      mass[k]    = (product[k][27:24] != '0) ? 12'd4095 : product[k][23:12];
    end
  end

  // Stage 2: masses
  logic                             s2_valid_q;
  logic                             s2_last_q;
  logic [ENTRIES-1:0]               s2_particle_q;
  logic [ENTRIES-1:0][11:0]         s2_mass_q;
  logic [ENTRIES-1:0][47:0]         s2_payload_q;

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s2_last_q     <= s1_last_q;
    s2_particle_q <= s1_particle_q;
    s2_mass_q     <= mass;
    s2_payload_q  <= s1_payload_q;
  end

  logic [ENTRIES-1:0][35:0]         scaled;

  // Scale products
  for (genvar k = 0; k < ENTRIES; k++) begin : g_scale
    dog_scale_product u_product (
      .mass    (s2_mass_q[k]),
      .scale   (scale_q),
      .product (scaled[k])
    );
  end

  // Stage 3: scaled masses
  logic                             s3_valid_q;
  logic                             s3_last_q;
  logic [ENTRIES-1:0]               s3_particle_q;
  logic [ENTRIES-1:0][35:0]         s3_scaled_q;
  logic [ENTRIES-1:0][47:0]         s3_payload_q;

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s3_last_q     <= s2_last_q;
    s3_particle_q <= s2_particle_q;
    s3_scaled_q   <= scaled;
    s3_payload_q  <= s2_payload_q;
  end

  // Only the fraction of P below 2^24 is kept. Entry k draws the indices
  // from the bound of entry k-1 (0 for the first) up to its own, with
  // bound k = floor((fraction + scaled 0 + ... + scaled k) / 2^24). P stays
  // below 2^48, so this equals the difference of the 48-bit accumulator's
  // top halves.
  localparam int SUM_WIDTH = $clog2(longint'(ENTRIES) * ((64'd1 << 36) - 1) + (64'd1 << 24));

  logic [ENTRIES-1:0][14:0]         entry_bound;

  function automatic logic [SUM_WIDTH-1:0] majority(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b, input logic [SUM_WIDTH-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Carry-save rows
  // Entry 0 adds its two operands directly. The registers feed the rows
  // without a named copy, so that synthesis keeps their register names.
  for (genvar k = 1; k < ENTRIES; k++) begin : g_save
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;

    if (k == 1) begin : g_first
      assign sum   = SUM_WIDTH'(fraction_q) ^ SUM_WIDTH'(s3_scaled_q[0]) ^ SUM_WIDTH'(s3_scaled_q[1]);
      assign carry = majority(SUM_WIDTH'(fraction_q), SUM_WIDTH'(s3_scaled_q[0]), SUM_WIDTH'(s3_scaled_q[1])) << 1;
    end else begin : g_next
      assign sum   = g_save[k - 1].sum ^ g_save[k - 1].carry ^ SUM_WIDTH'(s3_scaled_q[k]);
      assign carry = majority(g_save[k - 1].sum, g_save[k - 1].carry, SUM_WIDTH'(s3_scaled_q[k])) << 1;
    end
  end

  // Bound adders
  // Each bound gets a prefix adder of its own, because the ripple that
  // synthesis made of one three-operand sum missed setup by 26.5 ps at SS.
  // An adder is only as wide as its largest sum, so that the bound bits
  // above it stay constant zero for synthesis across the kept boundary.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_bound
    localparam longint LIMIT = longint'(k + 1) * ((64'd1 << 36) - 1) + (64'd1 << 24);
    localparam int     WIDTH = $clog2(LIMIT);
    localparam int     FIRST = (k == ENTRIES - 1) ? 0 : 24;

    logic [WIDTH-1:FIRST] sum;

    if (k == 0) begin : g_direct
      dog_prefix_adder #(
        .WIDTH (WIDTH),
        .FIRST (FIRST)
      ) u_sum (
        .augend (WIDTH'(fraction_q)),
        .addend (WIDTH'(s3_scaled_q[0])),
        .sum    (sum)
      );
    end else begin : g_saved
      dog_prefix_adder #(
        .WIDTH (WIDTH),
        .FIRST (FIRST)
      ) u_sum (
        .augend (g_save[k].sum[WIDTH-1:0]),
        .addend (g_save[k].carry[WIDTH-1:0]),
        .sum    (sum)
      );
    end

    assign entry_bound[k] = 15'(sum[WIDTH-1:24]);
  end

  assign fraction_next = g_bound[ENTRIES-1].sum[23:0];

  always_ff @(posedge clk) begin
    if (quota_take) begin
      fraction_q <= rng_value[0][23:0];
    end else if (active_q && advance && s3_valid_q) begin
      fraction_q <= fraction_next;
    end
  end

  // ==========================================================================
  // Expander
  // ==========================================================================

  // Stage 4 holds a step until all its draws are written, LANES a cycle.
  logic                             s4_valid_q;
  logic                             s4_last_q;
  logic [ENTRIES-1:0]               s4_particle_q;
  logic [ENTRIES-1:0][14:0]         s4_bound_q;
  logic [ENTRIES-1:0][47:0]         s4_payload_q;

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s4_last_q     <= s3_last_q;
    s4_particle_q <= s3_particle_q;
    s4_bound_q    <= entry_bound;
    s4_payload_q  <= s3_payload_q;
  end

  logic [14:0]                      step_draws;
  logic [14:0]                      base_q;
  logic [10:0]                      drawn_q;
  logic [17:0]                      base_inverse;
  logic [17:0]                      bound_row_sum;
  logic [17:0]                      bound_row_carry;
  logic [13:0]                      drawn_inverse;
  logic [13:0]                      quota_row_sum;
  logic [13:0]                      quota_row_carry;
  logic                             bound_left;
  logic                             quota_left;
  logic                             expand_last;
  logic [LANES-1:0]                 draw_valid;
  logic [LANES-1:0][14:0]           draw_index;
  logic [LANES-1:0][ENTRIES-1:0]    draw_match;
  logic [LANES-1:0]                 draw_birth;
  logic [LANES-1:0][LANE_WIDTH-1:0] draw_birth_lane;
  logic [LANES-1:0][47:0]           draw_payload;
  logic [LANES-1:0][63:0]           draw_record;
  logic [LANES-1:0][10:0]           draw_slot;
  logic [LANE_WIDTH-1:0]            birth_lane_q;
  logic [LANE_WIDTH:0]              birth_count;
  logic [LANE_WIDTH:0]              draw_total;
  logic                             draws_done;

  assign step_draws = s4_bound_q[ENTRIES-1];

  // Last draw of a step
  // Each compare is the carry into the top bit of a prefix adder, because
  // the ripple compare that synthesis made from base_q missed setup at the
  // pipeline gate's enable by 66.5 ps, and through the queue shift at
  // queue_share_q by 39.0 ps, at SS after the clock tree. Over n-bit x and
  // y, the sum x + ~y + 2^n - LANES reaches 2^(n+1) exactly when
  // x > y + LANES. bound_left thus means step_draws > base_q + LANES, and
  // quota_left means quota_q > drawn_q + LANES. One carry-save row takes
  // the constant.
  localparam logic [17:0] BOUND_OFFSET = 18'((1 << 16) - LANES);
  localparam logic [13:0] QUOTA_OFFSET = 14'((1 << 12) - LANES);

  assign base_inverse    = {2'b00, ~16'(base_q)};
  assign bound_row_sum   = 18'(step_draws) ^ base_inverse ^ BOUND_OFFSET;
  assign bound_row_carry = ((18'(step_draws) & base_inverse)
                          | (18'(step_draws) & BOUND_OFFSET)
                          | (base_inverse & BOUND_OFFSET)) << 1;

  assign drawn_inverse   = {2'b00, ~12'(drawn_q)};
  assign quota_row_sum   = 14'(quota_q) ^ drawn_inverse ^ QUOTA_OFFSET;
  assign quota_row_carry = ((14'(quota_q) & drawn_inverse)
                          | (14'(quota_q) & QUOTA_OFFSET)
                          | (drawn_inverse & QUOTA_OFFSET)) << 1;

  dog_prefix_adder #(
    .WIDTH (18),
    .FIRST (17)
  ) u_bound_compare (
    .augend (bound_row_sum),
    .addend (bound_row_carry),
    .sum    (bound_left)
  );

  dog_prefix_adder #(
    .WIDTH (14),
    .FIRST (13)
  ) u_quota_compare (
    .augend (quota_row_sum),
    .addend (quota_row_carry),
    .sum    (quota_left)
  );

  assign expand_last = !bound_left || !quota_left;
  assign advance     = !s4_valid_q || expand_last;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      base_q <= '0;
    end else if (s4_valid_q) begin
      base_q <= expand_last ? '0 : base_q + 15'(LANES);
    end
  end

  // Births of one cycle come from consecutive lanes, so no lane draws twice.
  always_comb begin
    birth_count = '0;
    draw_total  = '0;
    for (int d = 0; d < LANES; d++) begin
      draw_index[d] = base_q + 15'(d);
      draw_slot[d]  = drawn_q + 11'(d);
      draw_valid[d] = s4_valid_q
                   && draw_index[d] < step_draws
                   && draw_slot[d] < quota_q;
      for (int k = 0; k < ENTRIES; k++) begin
        draw_match[d][k] = draw_index[d] < s4_bound_q[k] && (k == 0 || draw_index[d] >= s4_bound_q[(k == 0) ? 0 : k - 1]);
      end
      draw_birth[d] = draw_valid[d] && (draw_match[d] & ~s4_particle_q) != '0;
      if (32'(birth_lane_q) + 32'(birth_count) >= LANES) begin
        draw_birth_lane[d] = LANE_WIDTH'(32'(birth_lane_q) + 32'(birth_count) - LANES);
      end else begin
        draw_birth_lane[d] = LANE_WIDTH'(32'(birth_lane_q) + 32'(birth_count));
      end
      birth_count = birth_count + (LANE_WIDTH + 1)'(draw_birth[d]);
      draw_total  = draw_total + (LANE_WIDTH + 1)'(draw_valid[d]);
    end
  end

  // Draw records
  logic [LANES-1:0][31:0]           draw_random;
  logic [LANES-1:0][10:0]           draw_cell;
  logic signed [9:0]                draw_vx_raw [LANES];
  logic signed [9:0]                draw_vy_raw [LANES];
  logic signed [9:0]                draw_vx [LANES];
  logic signed [9:0]                draw_vy [LANES];

  always_comb begin
    for (int d = 0; d < LANES; d++) begin
      draw_payload[d] = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        if (draw_match[d][k]) begin
          draw_payload[d] = s4_payload_q[k];
        end
      end
      draw_random[d] = rng_value[draw_birth_lane[d]];
      draw_cell[d]   = draw_payload[d][10:0];
      draw_vx_raw[d] = {draw_random[d][22], draw_random[d][22:14]};
      draw_vy_raw[d] = {draw_random[d][31], draw_random[d][31:23]};
      draw_vx[d]     = draw_vx_raw[d] >>> birth_shift;
      draw_vy[d]     = draw_vy_raw[d] >>> birth_shift;

      if (draw_birth[d]) begin
        draw_record[d] = {4'b1001, unit_weight_q, draw_vy[d], draw_vx[d],
                          1'b0, draw_cell[d][10:5], draw_random[d][13:7],
                          stripe, draw_cell[d][4:0], draw_random[d][6:0]};
      end else begin
        draw_record[d] = {4'b0001, unit_weight_q, draw_payload[d]};
      end
    end
  end

  always_comb begin
    rng_draw = '0;
    if (quota_take) begin
      rng_draw[0] = 1'b1;
    end
    for (int d = 0; d < LANES; d++) begin
      if (draw_birth[d]) begin
        rng_draw[draw_birth_lane[d]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      birth_lane_q <= '0;
    end else if (32'(birth_lane_q) + 32'(birth_count) >= LANES) begin
      birth_lane_q <= LANE_WIDTH'(32'(birth_lane_q) + 32'(birth_count) - LANES);
    end else begin
      birth_lane_q <= LANE_WIDTH'(32'(birth_lane_q) + 32'(birth_count));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      drawn_q <= '0;
    end else begin
      drawn_q <= drawn_q + 11'(draw_total);
    end
  end

  assign drawn_count = drawn_q;

  // ==========================================================================
  // Copy-B writes
  // ==========================================================================

  // The draws of one cycle take consecutive slots, which lie in different
  // banks for up to four lanes.
  logic [LANES-1:0]                 write_valid_q;
  logic [LANES-1:0][9:0]            write_slot_q;
  logic [LANES-1:0][63:0]           write_record_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= draw_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < LANES; d++) begin
      if (draw_valid[d]) begin
        write_slot_q[d]   <= draw_slot[d][9:0];
        write_record_q[d] <= draw_record[d];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pb_req_valid[b] = 1'b0;
      pb_req_addr[b]  = write_slot_q[0][9:2];
      pb_req_wdata[b] = write_record_q[0];
      for (int d = 0; d < LANES; d++) begin
        if (write_valid_q[d] && write_slot_q[d][1:0] == 2'(b)) begin
          pb_req_valid[b] = 1'b1;
          pb_req_addr[b]  = write_slot_q[d][9:2];
          pb_req_wdata[b] = write_record_q[d];
        end
      end
      pb_req_write[b] = pb_req_valid[b];
    end
  end

  // ==========================================================================
  // Count flit and phase control
  // ==========================================================================

  logic         count_sent_q;
  logic         up_valid_q;

  assign draws_done = s4_valid_q && s4_last_q && expand_last;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      up_valid_q   <= 1'b0;
      count_sent_q <= 1'b0;
    end else if (draws_done) begin
      up_valid_q   <= 1'b1;
      count_sent_q <= 1'b1;
    end else if (up_ready) begin
      up_valid_q <= 1'b0;
    end
  end

  assign up_valid = up_valid_q;
  assign up_kind  = KIND_COUNT;
  assign up_data  = {100'd0, discard_count, 5'd0, drawn_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (count_sent_q && !up_valid_q && write_valid_q == '0) begin
      active_q <= 1'b0;
    end
  end

  assign busy = active_q;

endmodule
