// ============================================================================
// dog_unloader.sv            Output tile assembly from the up channels
// ============================================================================

module dog_unloader
  import dog_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  input  logic [3:0]          head_valid,
  input  logic [3:0][2:0]     head_kind,
  input  logic [3:0][127:0]   head_data,
  output logic [3:0]          pop,

  output logic [255:0]        m_axis_tile_tdata,
  output logic                m_axis_tile_tvalid,
  output logic                m_axis_tile_tlast,
  input  logic                m_axis_tile_tready,

  output logic [15:0]         tiles_done,
  output logic [15:0]         last_leavers,
  output logic [15:0]         last_discarded,
  output logic                status_update
);

  localparam logic [2:0] LEAVERS   = 3'd0;
  localparam logic [2:0] RECORDS   = 3'd1;
  localparam logic [2:0] PARTICLES = 3'd3;
  localparam logic [2:0] TRAILER   = 3'd4;

  logic [3:0]             flit_valid;
  logic [3:0][2:0]        flit_kind;
  logic [3:0][127:0]      flit_data;
  logic [2:0]             state_q;
  logic [9:0]             index_q;
  logic [1:0]             turn_q;
  logic [3:0]             mark_seen_q;
  logic [3:0]             ended_q;
  logic [3:0][10:0]       drawn_q;
  logic [3:0][11:0]       discarded_q;
  logic [3:0]             half_valid_q;
  logic [3:0][127:0]      half;
  logic [15:0]            leavers_q;
  logic [15:0]            tiles_done_q;
  logic [15:0]            last_leavers_q;
  logic [15:0]            last_discarded_q;
  logic                   status_update_q;

  logic                   beat_ready;
  logic                   beat_valid;
  logic [255:0]           beat_data;
  logic                   beat_last;

  logic [3:0]             refill;
  logic [3:0]             consume;
  logic [3:0]             is_leaver;
  logic [3:0]             is_mark;
  logic [3:0]             is_mass;
  logic [3:0]             is_count;
  logic [3:0]             is_particle;
  logic [3:0]             prefetch;
  logic [3:0]             mark_pop;
  logic [3:0]             count_pop;
  logic [3:0]             produce_pop;
  logic                   leaver_found;
  logic [1:0]             leaver_stripe;
  logic [127:0]           leaver_data;
  logic [3:0][10:0]       count_drawn;
  logic [3:0][11:0]       count_discarded;
  logic [1:0]             stripe;
  logic                   produce_pair;
  logic                   produce_single;
  logic                   produce;
  logic [1:0]             next_turn;
  logic [1:0]             leaver_valid_count;
  logic [255:0]           trailer;
  logic                   trailer_moved;
  logic [15:0]            moved_discarded;

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  dog_skid_buffer #(
    .WIDTH (257)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .allow     (1'b1),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_last, beat_data}),
    .out_valid (m_axis_tile_tvalid),
    .out_ready (m_axis_tile_tready),
    .out_data  ({m_axis_tile_tlast, m_axis_tile_tdata}),
    .occupancy ()
  );

  // --------------------------------------------------------------------------
  // Flit registers
  // --------------------------------------------------------------------------

  // Each channel's head is registered here before any decode, since the
  // receive buffer's read multiplexer and the beat assembly did not fit one
  // cycle together. A norm flit stays in the receive buffer for the
  // normalization unit, so the two never pop one channel in one cycle.
  for (genvar k = 0; k < 4; k++) begin : g_flit
    logic         flit_clk;
    logic         valid_q;
    logic [2:0]   kind_q;
    logic [127:0] data_q;

    assign refill[k] = head_valid[k] && head_kind[k] != KIND_NORM && (!valid_q || consume[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        kind_q  <= '0;
      end else if (refill[k]) begin
        valid_q <= 1'b1;
        kind_q  <= head_kind[k];
      end else if (consume[k]) begin
        valid_q <= 1'b0;
      end
    end

    dog_clock_gate u_flit_gate (
      .clk         (clk),
      .enable      (refill[k]),
      .test_enable (test_mode),
      .rst         (rst),
      .gated_clk   (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      if (rst) begin
        data_q <= '0;
      end else begin
        data_q <= head_data[k];
      end
    end

    assign flit_valid[k] = valid_q;
    assign flit_kind[k]  = kind_q;
    assign flit_data[k]  = data_q;
  end

  assign pop = refill;

  // --------------------------------------------------------------------------
  // Flit decode
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign is_leaver[k]   = flit_valid[k] && flit_kind[k] == KIND_LEAVER;
    assign is_mark[k]     = flit_valid[k] && flit_kind[k] == KIND_MARK;
    assign is_mass[k]     = flit_valid[k] && flit_kind[k] == KIND_MASS;
    assign is_count[k]    = flit_valid[k] && flit_kind[k] == KIND_COUNT;
    assign is_particle[k] = flit_valid[k] && flit_kind[k] == KIND_PARTICLE;

    assign count_drawn[k]     = flit_data[k][N_DRAWN_LSB +: 11];
    assign count_discarded[k] = flit_data[k][N_DISCARD_LSB +: 12];

    assign mark_pop[k]  = state_q == LEAVERS && is_mark[k] && !mark_seen_q[k];
    assign count_pop[k] = state_q == PARTICLES && is_count[k] && !ended_q[k] && !half_valid_q[k];

    // The first flit of a beat waits in a half register, so that the
    // stripes' channels are read in parallel and the stream keeps one beat
    // a cycle.
    always_comb begin
      prefetch[k] = 1'b0;
      if (!half_valid_q[k]) begin
        if (state_q == RECORDS) begin
          prefetch[k] = is_mass[k];
        end else if (state_q == PARTICLES) begin
          prefetch[k] = is_particle[k];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Leaver pick
  // --------------------------------------------------------------------------

  always_comb begin
    leaver_found  = 1'b0;
    leaver_stripe = turn_q;
    for (int step = 3; step >= 0; step--) begin
      if (is_leaver[2'(turn_q + step)] && !mark_seen_q[2'(turn_q + step)]) begin
        leaver_found  = 1'b1;
        leaver_stripe = 2'(turn_q + step);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat production
  // --------------------------------------------------------------------------

  assign stripe         = (state_q == RECORDS) ? index_q[1:0] : turn_q;
  assign produce_pair   = half_valid_q[stripe] && ((state_q == RECORDS && is_mass[stripe])
                                                || (state_q == PARTICLES && is_particle[stripe]));
  // The count flit follows a stripe's last particle flit, so a half beat
  // waiting in front of it leaves alone.
  assign produce_single = state_q == PARTICLES && half_valid_q[stripe] && is_count[stripe];

  always_comb begin
    beat_valid = 1'b0;
    beat_data  = {128'd0, flit_data[stripe]};
    beat_last  = 1'b0;
    case (state_q)
      LEAVERS: begin
        beat_valid = leaver_found;
        beat_data  = {128'd0, flit_data[leaver_stripe]};
      end
      RECORDS, PARTICLES: begin
        beat_valid = produce_pair || produce_single;
        if (produce_pair) begin
          beat_data = {flit_data[stripe], half[stripe]};
        end else begin
          beat_data = {128'd0, half[stripe]};
        end
      end
      TRAILER: begin
        beat_valid = 1'b1;
        beat_data  = trailer;
        beat_last  = 1'b1;
      end
      default: ;
    endcase
  end

  assign produce = beat_valid && beat_ready;

  always_comb begin
    produce_pop = '0;
    if (produce && state_q == LEAVERS) begin
      produce_pop[leaver_stripe] = 1'b1;
    end else if (produce && (state_q == RECORDS || produce_pair)) begin
      produce_pop[stripe] = 1'b1;
    end
  end

  assign consume = produce_pop | prefetch | mark_pop | count_pop;

  // --------------------------------------------------------------------------
  // Particle rotation
  // --------------------------------------------------------------------------

  // The next stripe whose count flit has not arrived; a stripe whose count
  // arrives this cycle is skipped one cycle later.
  always_comb begin
    next_turn = turn_q;
    for (int step = 4; step >= 1; step--) begin
      if (!ended_q[2'(turn_q + step)]) begin
        next_turn = 2'(turn_q + step);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Trailer
  // --------------------------------------------------------------------------

  assign trailer = {96'd0, tiles_done_q,
                    4'd0, discarded_q[3], 4'd0, discarded_q[2], 4'd0, discarded_q[1], 4'd0, discarded_q[0],
                    5'd0, drawn_q[3], 5'd0, drawn_q[2], 5'd0, drawn_q[1], 5'd0, drawn_q[0],
                    leavers_q};

  // The status follows the trailer's handshake at the port, so a held or
  // aborted trailer is never counted. Its figures are read back from the
  // output register.
  assign trailer_moved   = m_axis_tile_tvalid && m_axis_tile_tready && m_axis_tile_tlast;
  assign moved_discarded = 16'(m_axis_tile_tdata[80 +: 12]) + 16'(m_axis_tile_tdata[96 +: 12])
                         + 16'(m_axis_tile_tdata[112 +: 12]) + 16'(m_axis_tile_tdata[128 +: 12]);

  assign leaver_data        = flit_data[leaver_stripe];
  assign leaver_valid_count = 2'(leaver_data[P_VALID_BIT]) + 2'(leaver_data[64 + P_VALID_BIT]);

  // --------------------------------------------------------------------------
  // Sections
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q         <= LEAVERS;
      index_q         <= '0;
      turn_q          <= '0;
      mark_seen_q     <= '0;
      ended_q         <= '0;
      drawn_q         <= '0;
      discarded_q     <= '0;
      half_valid_q    <= '0;
      leavers_q       <= '0;
      tiles_done_q    <= '0;
      last_leavers_q  <= '0;
      last_discarded_q <= '0;
      status_update_q <= 1'b0;
    end else begin
      status_update_q <= 1'b0;
      mark_seen_q     <= mark_seen_q | mark_pop;

      for (int k = 0; k < 4; k++) begin
        if (count_pop[k]) begin
          ended_q[k]     <= 1'b1;
          drawn_q[k]     <= count_drawn[k];
          discarded_q[k] <= count_discarded[k];
        end
        if (prefetch[k]) begin
          half_valid_q[k] <= 1'b1;
        end
      end

      case (state_q)
        LEAVERS: begin
          if (produce) begin
            leavers_q <= leavers_q + 16'(leaver_valid_count);
            turn_q    <= leaver_stripe + 2'd1;
          end
          if (&mark_seen_q) begin
            mark_seen_q <= '0;
            index_q     <= '0;
            state_q     <= RECORDS;
          end
        end
        RECORDS: begin
          if (produce) begin
            half_valid_q[stripe] <= 1'b0;
            index_q              <= index_q + 10'd1;
            if (index_q == 10'd1023) begin
              turn_q  <= '0;
              state_q <= PARTICLES;
            end
          end
        end
        PARTICLES: begin
          if (produce) begin
            half_valid_q[stripe] <= 1'b0;
            turn_q               <= next_turn;
          end else if (ended_q[turn_q]) begin
            turn_q <= next_turn;
          end
          if (&ended_q) begin
            state_q <= TRAILER;
          end
        end
        default: begin
          if (produce) begin
            leavers_q        <= '0;
            ended_q          <= '0;
            turn_q           <= '0;
            state_q          <= LEAVERS;
          end
        end
      endcase

      if (trailer_moved) begin
        tiles_done_q     <= tiles_done_q + 16'd1;
        last_leavers_q   <= m_axis_tile_tdata[15:0];
        last_discarded_q <= moved_discarded;
        status_update_q  <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Half registers
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_half
    logic         half_clk;
    logic [127:0] half_q;

    dog_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (prefetch[k]),
      .test_enable (test_mode),
      .rst         (rst),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (rst) begin
        half_q <= '0;
      end else begin
        half_q <= flit_data[k];
      end
    end

    assign half[k] = half_q;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign tiles_done     = tiles_done_q;
  assign last_leavers   = last_leavers_q;
  assign last_discarded = last_discarded_q;
  assign status_update  = status_update_q;

endmodule
