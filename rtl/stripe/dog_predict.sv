// ============================================================================
// dog_predict.sv             Prediction, routing and immigrant reception
// ============================================================================

module dog_predict
  import dog_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        start,
  output logic                        busy,

  input  logic [10:0]                 particle_count,
  input  logic [1:0]                  stripe,
  input  logic [3:0]                  pos_shift,
  input  logic [3:0]                  vel_shift,

  output logic [LANES-1:0]            rng_draw,
  input  logic [LANES-1:0][31:0]      rng_value,

  output logic [3:0]                  pa_req_valid,
  output logic [3:0]                  pa_req_write,
  output logic [3:0][7:0]             pa_req_addr,
  output logic [3:0][63:0]            pa_req_wdata,
  input  logic [3:0][63:0]            pa_rdata,

  output logic [3:0]                  pb_req_valid,
  output logic [3:0]                  pb_req_write,
  output logic [3:0][7:0]             pb_req_addr,
  output logic [3:0][63:0]            pb_req_wdata,
  input  logic [3:0][63:0]            pb_rdata,

  output logic [LANES-1:0]            count_valid,
  output logic [LANES-1:0][10:0]      count_cell,
  input  logic                        count_ready,

  output logic                        west_send_valid,
  output logic                        west_send_has_data,
  output logic [63:0]                 west_send_data,
  output logic                        west_send_mark,
  input  logic                        west_send_ready,
  output logic                        east_send_valid,
  output logic                        east_send_has_data,
  output logic [63:0]                 east_send_data,
  output logic                        east_send_mark,
  input  logic                        east_send_ready,

  input  logic                        west_head_valid,
  input  logic                        west_head_has_data,
  input  logic                        west_head_mark,
  input  logic [63:0]                 west_head_data,
  output logic                        west_pop,
  input  logic                        east_head_valid,
  input  logic                        east_head_has_data,
  input  logic                        east_head_mark,
  input  logic [63:0]                 east_head_data,
  output logic                        east_pop,

  output logic                        up_valid,
  output logic [2:0]                  up_kind,
  output logic [127:0]                up_data,
  input  logic                        up_ready,

  output logic [10:0]                 stayer_count,
  output logic [10:0]                 immigrant_low,
  output logic [10:0]                 stored_count,
  output logic [11:0]                 discard_count
);

  // Five groups cover the copy-A read latency at one group a cycle, six
  // the copy-B read latency of the count pass, whose requests are registered.
  localparam int READ_DEPTH  = 5;
  localparam int COUNT_DEPTH = 6;

  logic [10:0] total_q;
  logic        west_exists;
  logic        east_exists;
  logic        own_done;

  assign west_exists = stripe != 2'd0;
  assign east_exists = stripe != 2'd3;

  // ==========================================================================
  // Copy A reads in slot order
  // ==========================================================================

  logic [10:0]             read_slot_q;
  logic [2:0]              read_reserved_q;
  logic                    read_issue;
  logic [LANES-1:0]        read_lanes;
  logic                    read_pop;

  assign read_issue = busy && read_slot_q < total_q && read_reserved_q != 3'(READ_DEPTH);

  always_comb begin
    logic [10:0] slot;
    pa_req_valid = '0;
    pa_req_addr  = '0;
    read_lanes   = '0;
    for (int l = 0; l < LANES; l++) begin
      slot = read_slot_q + 11'(l);
      if (slot < total_q) begin
        read_lanes[l] = 1'b1;
      end
      if (read_issue && slot < total_q) begin
        pa_req_valid[slot[1:0]] = 1'b1;
        pa_req_addr[slot[1:0]]  = slot[9:2];
      end
    end
  end

  assign pa_req_write = '0;
  assign pa_req_wdata = '0;

  // Read return
  logic [2:0]              return_valid_q;
  logic [2:0][LANES-1:0]   return_lanes_q;
  logic [2:0][1:0]         return_bank_q;
  logic [LANES-1:0][63:0]  return_particles;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= {return_valid_q[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    return_lanes_q <= {return_lanes_q[1:0], read_lanes};
    return_bank_q  <= {return_bank_q[1:0], read_slot_q[1:0]};
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      return_particles[l] = pa_rdata[2'(return_bank_q[2] + 2'(l))];
    end
  end

  // Read queue
  logic [LANES-1:0][63:0]  read_queue_particles [READ_DEPTH];
  logic [LANES-1:0]        read_queue_lanes     [READ_DEPTH];
  logic [2:0]              read_queue_write_q;
  logic [2:0]              read_queue_read_q;
  logic [2:0]              read_queue_fill_q;
  logic                    read_head_valid;
  logic [LANES-1:0][63:0]  read_head_particles;
  logic [LANES-1:0]        read_head_lanes;

  for (genvar entry = 0; entry < READ_DEPTH; entry++) begin : g_read_entry
    logic                   entry_clk;
    logic [LANES-1:0][63:0] particles_q;
    logic [LANES-1:0]       lanes_q;

    dog_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (return_valid_q[2] && read_queue_write_q == 3'(entry)),
      .test_enable (test_mode),
      .rst         (rst),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      particles_q <= return_particles;
      lanes_q     <= return_lanes_q[2];
    end

    assign read_queue_particles[entry] = particles_q;
    assign read_queue_lanes[entry]     = lanes_q;
  end

  assign read_head_valid     = read_queue_fill_q != '0;
  assign read_head_particles = read_queue_particles[read_queue_read_q];
  assign read_head_lanes     = read_queue_lanes[read_queue_read_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_queue_write_q <= '0;
      read_queue_read_q  <= '0;
      read_queue_fill_q  <= '0;
      read_reserved_q    <= '0;
    end else begin
      if (return_valid_q[2]) begin
        read_queue_write_q <= (read_queue_write_q == 3'(READ_DEPTH - 1)) ? '0 : read_queue_write_q + 1'b1;
      end
      if (read_pop) begin
        read_queue_read_q <= (read_queue_read_q == 3'(READ_DEPTH - 1)) ? '0 : read_queue_read_q + 1'b1;
      end
      read_queue_fill_q <= read_queue_fill_q + 3'(return_valid_q[2]) - 3'(read_pop);
      read_reserved_q   <= read_reserved_q + 3'(read_issue) - 3'(read_pop);
    end
  end

  // ==========================================================================
  // Lane pipeline
  // ==========================================================================

  // The lanes advance together: a group moves on only when every particle
  // of the group ahead has left the route stage.
  logic                    draw_valid_q;
  logic [LANES-1:0]        draw_lanes_q;
  logic [LANES-1:0][63:0]  draw_particles_q;
  logic [LANES-1:0][31:0]  draw_noise;
  logic [LANES-1:0][31:0]  draw_noise_q;
  logic                    motion_valid_q;
  logic [LANES-1:0]        motion_lanes_q;
  logic [LANES-1:0]        pending_q;
  logic [LANES-1:0]        pending_next;
  logic                    route_free;
  logic                    load_route;
  logic                    load_motion;

  logic [LANES-1:0][63:0]  route_record;
  logic [LANES-1:0][10:0]  route_cell;
  logic [LANES-1:0]        route_leaver;
  logic [LANES-1:0]        route_west;
  logic [LANES-1:0]        route_east;
  logic [LANES-1:0]        route_stayer;

  assign route_free  = pending_next == '0;
  assign load_route  = motion_valid_q && route_free;
  assign load_motion = draw_valid_q && (!motion_valid_q || load_route);
  assign read_pop    = read_head_valid && (!draw_valid_q || load_motion);
  assign rng_draw    = read_pop ? read_head_lanes : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      draw_valid_q   <= 1'b0;
      motion_valid_q <= 1'b0;
      pending_q      <= '0;
    end else if (start) begin
      draw_valid_q   <= 1'b0;
      motion_valid_q <= 1'b0;
      pending_q      <= '0;
    end else begin
      if (read_pop) begin
        draw_valid_q <= 1'b1;
      end else if (load_motion) begin
        draw_valid_q <= 1'b0;
      end
      if (load_motion) begin
        motion_valid_q <= 1'b1;
      end else if (load_route) begin
        motion_valid_q <= 1'b0;
      end
      pending_q <= load_route ? motion_lanes_q : pending_next;
    end
  end

  logic draw_clk;

  dog_clock_gate u_draw_gate (
    .clk         (clk),
    .enable      (read_pop),
    .test_enable (test_mode),
    .rst         (rst),
    .gated_clk   (draw_clk)
  );

  // Noise is shifted as it is drawn, so that the motion stage only adds.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      draw_noise[l][7:0]   = $signed(rng_value[l][7:0]) >>> pos_shift;
      draw_noise[l][15:8]  = $signed(rng_value[l][15:8]) >>> pos_shift;
      draw_noise[l][23:16] = $signed(rng_value[l][23:16]) >>> vel_shift;
      draw_noise[l][31:24] = $signed(rng_value[l][31:24]) >>> vel_shift;
    end
  end

  always_ff @(posedge draw_clk) begin
    draw_lanes_q     <= read_head_lanes;
    draw_particles_q <= read_head_particles;
    draw_noise_q     <= draw_noise;
  end

  always_ff @(posedge clk) begin
    if (load_motion) begin
      motion_lanes_q <= draw_lanes_q;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dog_predict_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .load_motion   (load_motion),
      .load_route    (load_route),
      .particle      (draw_particles_q[lane]),
      .noise         (draw_noise_q[lane]),
      .stripe        (stripe),
      .record        (route_record[lane]),
      .cell_index    (route_cell[lane]),
      .leaver        (route_leaver[lane]),
      .emigrant_west (route_west[lane]),
      .emigrant_east (route_east[lane]),
      .stayer        (route_stayer[lane])
    );
  end

  assign own_done = busy && read_slot_q >= total_q && read_reserved_q == '0
                    && !draw_valid_q && !motion_valid_q && pending_q == '0;

  // ==========================================================================
  // Exchange groups
  // ==========================================================================

  // Every EXCHANGE_GROUP route groups close an exchange group on both links,
  // except the last, which the final mark closes.
  localparam int GROUP_BITS = $clog2(EXCHANGE_GROUP);
  localparam int OWED_BITS  = $clog2(STRIPE_SLOTS / EXCHANGE_GROUP + 1);

  logic [GROUP_BITS-1:0] route_index_q;
  logic [10:0]           route_next_q;
  logic                  route_closes_q;
  logic                  group_closed;

  assign group_closed = route_closes_q && pending_q != '0 && pending_next == '0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      route_index_q  <= '0;
      route_next_q   <= 11'(LANES);
      route_closes_q <= 1'b0;
    end else if (load_route) begin
      route_index_q  <= route_index_q + 1'b1;
      route_next_q   <= route_next_q + 11'(LANES);
      route_closes_q <= &route_index_q && route_next_q < total_q;
    end
  end

  // ==========================================================================
  // Routing
  // ==========================================================================

  logic [LANES-1:0] leaver_pending;
  logic [LANES-1:0] stayer_pending;
  logic [LANES-1:0] west_pending;
  logic [LANES-1:0] east_pending;
  logic [LANES-1:0] leaver_first;
  logic [LANES-1:0] leaver_second;
  logic [LANES-1:0] west_first;
  logic [LANES-1:0] east_first;
  logic [63:0]      leaver_first_record;
  logic [63:0]      leaver_second_record;
  logic [63:0]      west_first_record;
  logic [63:0]      east_first_record;
  logic [LANES-1:0] leaver_accept;
  logic [LANES-1:0] stayer_accept;
  logic [LANES-1:0] west_accept;
  logic [LANES-1:0] east_accept;
  logic [2:0]       stayer_number;

  assign leaver_pending = pending_q & route_leaver;
  assign stayer_pending = pending_q & route_stayer;
  assign west_pending   = pending_q & route_west;
  assign east_pending   = pending_q & route_east;

  // First pending lanes of each kind
  always_comb begin
    logic found_first;
    logic found_second;
    logic found_west;
    logic found_east;
    found_first          = 1'b0;
    found_second         = 1'b0;
    found_west           = 1'b0;
    found_east           = 1'b0;
    leaver_first         = '0;
    leaver_second        = '0;
    west_first           = '0;
    east_first           = '0;
    leaver_first_record  = '0;
    leaver_second_record = '0;
    west_first_record    = '0;
    east_first_record    = '0;
    stayer_number        = '0;
    for (int l = 0; l < LANES; l++) begin
      if (leaver_pending[l] && found_first && !found_second) begin
        found_second         = 1'b1;
        leaver_second[l]     = 1'b1;
        leaver_second_record = route_record[l];
      end
      if (leaver_pending[l] && !found_first) begin
        found_first         = 1'b1;
        leaver_first[l]     = 1'b1;
        leaver_first_record = route_record[l];
      end
      if (west_pending[l] && !found_west) begin
        found_west        = 1'b1;
        west_first[l]     = 1'b1;
        west_first_record = route_record[l];
      end
      if (east_pending[l] && !found_east) begin
        found_east        = 1'b1;
        east_first[l]     = 1'b1;
        east_first_record = route_record[l];
      end
      stayer_number = stayer_number + 3'(stayer_pending[l]);
    end
  end

  // ==========================================================================
  // Tile leavers and the end mark up the channel
  // ==========================================================================

  logic up_mark_sent_q;

  always_comb begin
    up_valid = 1'b0;
    up_kind  = KIND_LEAVER;
    up_data  = '0;
    if (leaver_pending != '0) begin
      up_valid = 1'b1;
      up_data  = {leaver_second_record, leaver_first_record};
    end else if (own_done && !up_mark_sent_q) begin
      up_valid = 1'b1;
      up_kind  = KIND_MARK;
    end
  end

  assign leaver_accept = up_ready ? (leaver_first | leaver_second) : '0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      up_mark_sent_q <= 1'b0;
    end else if (own_done && leaver_pending == '0 && up_ready) begin
      up_mark_sent_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Emigrants
  // ==========================================================================

  // Each link holds its newest emigrant back until the next one arrives or
  // its group closes, so that the group end can travel with the last. A
  // mark alone with data bit 0 set is the final mark, which closes the last
  // group.
  logic                 west_hold_valid_q;
  logic [63:0]          west_hold_q;
  logic                 west_mark_sent_q;
  logic [OWED_BITS-1:0] west_owed_q;
  logic                 west_take;
  logic                 west_end_sent;
  logic                 east_hold_valid_q;
  logic [63:0]          east_hold_q;
  logic                 east_mark_sent_q;
  logic [OWED_BITS-1:0] east_owed_q;
  logic                 east_take;
  logic                 east_end_sent;

  assign west_take   = west_pending != '0 && west_owed_q == '0 && (!west_hold_valid_q || west_send_ready);
  assign east_take   = east_pending != '0 && east_owed_q == '0 && (!east_hold_valid_q || east_send_ready);
  assign west_accept = west_take ? west_first : '0;
  assign east_accept = east_take ? east_first : '0;

  always_comb begin
    west_send_valid    = 1'b0;
    west_send_has_data = west_hold_valid_q;
    west_send_mark     = 1'b0;
    west_send_data     = west_hold_valid_q ? west_hold_q : '0;
    if (west_owed_q != '0) begin
      west_send_valid = 1'b1;
      west_send_mark  = 1'b1;
    end else if (west_hold_valid_q && west_pending != '0) begin
      west_send_valid = 1'b1;
    end else if (own_done && west_exists && !west_mark_sent_q) begin
      west_send_valid = 1'b1;
      west_send_mark  = !west_hold_valid_q;
      west_send_data  = west_hold_valid_q ? west_hold_q : 64'd1;
    end
  end

  always_comb begin
    east_send_valid    = 1'b0;
    east_send_has_data = east_hold_valid_q;
    east_send_mark     = 1'b0;
    east_send_data     = east_hold_valid_q ? east_hold_q : '0;
    if (east_owed_q != '0) begin
      east_send_valid = 1'b1;
      east_send_mark  = 1'b1;
    end else if (east_hold_valid_q && east_pending != '0) begin
      east_send_valid = 1'b1;
    end else if (own_done && east_exists && !east_mark_sent_q) begin
      east_send_valid = 1'b1;
      east_send_mark  = !east_hold_valid_q;
      east_send_data  = east_hold_valid_q ? east_hold_q : 64'd1;
    end
  end

  assign west_end_sent = west_owed_q != '0 && west_send_ready;
  assign east_end_sent = east_owed_q != '0 && east_send_ready;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      west_hold_valid_q <= 1'b0;
      west_mark_sent_q  <= 1'b0;
      west_owed_q       <= '0;
      east_hold_valid_q <= 1'b0;
      east_mark_sent_q  <= 1'b0;
      east_owed_q       <= '0;
    end else begin
      if (west_take) begin
        west_hold_valid_q <= 1'b1;
      end else if (west_send_valid && west_send_ready) begin
        west_hold_valid_q <= 1'b0;
      end
      if (west_send_valid && west_send_mark && west_send_ready && west_owed_q == '0) begin
        west_mark_sent_q <= 1'b1;
      end
      if (west_exists) begin
        west_owed_q <= west_owed_q + OWED_BITS'(group_closed) - OWED_BITS'(west_end_sent);
      end
      if (east_take) begin
        east_hold_valid_q <= 1'b1;
      end else if (east_send_valid && east_send_ready) begin
        east_hold_valid_q <= 1'b0;
      end
      if (east_send_valid && east_send_mark && east_send_ready && east_owed_q == '0) begin
        east_mark_sent_q <= 1'b1;
      end
      if (east_exists) begin
        east_owed_q <= east_owed_q + OWED_BITS'(group_closed) - OWED_BITS'(east_end_sent);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (west_take) begin
      west_hold_q <= west_first_record;
    end
    if (east_take) begin
      east_hold_q <= east_first_record;
    end
  end

  // ==========================================================================
  // Stayers into copy B and the counters
  // ==========================================================================

  logic [10:0] stayers_q;
  logic        stayer_take;
  logic        port_ready;

  assign stayer_take   = stayer_pending != '0 && port_ready;
  assign stayer_accept = stayer_take ? stayer_pending : '0;

  assign pending_next = pending_q & ~(leaver_accept | stayer_accept | west_accept | east_accept);

  // ==========================================================================
  // Immigrant reception
  // ==========================================================================

  logic        turn_east_q;
  logic        west_mark_seen_q;
  logic        east_mark_seen_q;
  logic        west_open;
  logic        east_open;
  logic        turn_west;
  logic        turn_east;
  logic        receive_done;
  logic [11:0] immigrants_q;
  logic        arrival_valid_q;
  logic [63:0] arrival_q;
  logic [9:0]  arrival_slot_q;
  logic        arrival_beyond_q;
  logic        arrival_discard;
  logic        arrival_conflict;
  logic        arrival_write;
  logic        arrival_free;
  logic [1:0]  arrival_offset;
  logic        pop_any;
  logic        pop_has_data;
  logic        pop_mark;
  logic        pop_final;
  logic [63:0] pop_data;

  // The turn passes at each group end, and a link drops out of the
  // alternation once its final mark has been popped.
  assign west_open    = west_exists && !west_mark_seen_q;
  assign east_open    = east_exists && !east_mark_seen_q;
  assign turn_west    = west_open && (!turn_east_q || !east_open);
  assign turn_east    = east_open && !turn_west;
  assign receive_done = !west_open && !east_open;

  // Immigrant i goes to slot 1,023 - i while that slot lies above the
  // stayers. A pending stayer in the same bank goes first, and a stayer
  // that reaches the slot later overwrites the immigrant.
  assign arrival_offset   = arrival_slot_q[1:0] - stayers_q[1:0];
  assign arrival_discard  = arrival_beyond_q || {1'b0, arrival_slot_q} < stayers_q;
  assign arrival_conflict = 3'(arrival_offset) < stayer_number;
  assign arrival_write    = arrival_valid_q && !arrival_discard && !arrival_conflict;
  assign arrival_free     = !arrival_valid_q || arrival_discard || !arrival_conflict;

  assign west_pop = busy && turn_west && west_head_valid && arrival_free;
  assign east_pop = busy && turn_east && east_head_valid && arrival_free;
  assign pop_any  = west_pop || east_pop;

  always_comb begin
    if (west_pop) begin
      pop_has_data = west_head_has_data;
      pop_mark     = west_head_mark;
      pop_data     = west_head_data;
    end else begin
      pop_has_data = east_head_has_data;
      pop_mark     = east_head_mark;
      pop_data     = east_head_data;
    end
  end

  assign pop_final = pop_mark && !pop_has_data && pop_data[0];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      turn_east_q      <= 1'b0;
      west_mark_seen_q <= 1'b0;
      east_mark_seen_q <= 1'b0;
      immigrants_q     <= '0;
      arrival_valid_q  <= 1'b0;
    end else begin
      if (pop_any && pop_mark) begin
        turn_east_q <= west_pop;
      end
      if (west_pop && pop_final) begin
        west_mark_seen_q <= 1'b1;
      end
      if (east_pop && pop_final) begin
        east_mark_seen_q <= 1'b1;
      end
      if (pop_any && pop_has_data) begin
        immigrants_q    <= immigrants_q + 1'b1;
        arrival_valid_q <= 1'b1;
      end else if (arrival_free) begin
        arrival_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_any && pop_has_data) begin
      arrival_q        <= pop_data;
      arrival_slot_q   <= ~immigrants_q[9:0];
      arrival_beyond_q <= immigrants_q[11:10] != 2'd0;
    end
  end

  // ==========================================================================
  // Copy B requests
  // ==========================================================================

  logic [10:0]            kept_q;
  logic [10:0]            kept;
  logic [10:0]            left_q;
  logic [11:0]            written_q;
  logic [11:0]            bound_sum;
  logic [11:0]            safe;
  logic [11:0]            pass_limit_q;
  logic [3:0]             write_banks;
  logic                   pass_clash;
  logic [10:0]            count_slot_q;
  logic [2:0]             count_reserved_q;
  logic                   count_issue;
  logic [LANES-1:0]       count_lanes;
  logic [2:0]             count_taken;
  logic                   count_pop;

  logic [3:0]       write_valid;
  logic [3:0]       read_valid;
  logic [3:0][7:0]  request_addr;
  logic [3:0][63:0] request_wdata;

  always_comb begin
    logic [10:0] slot;
    logic [2:0]  rank;
    write_banks = '0;
    rank        = '0;
    for (int l = 0; l < LANES; l++) begin
      slot = stayers_q + 11'(rank);
      if (stayer_accept[l]) begin
        write_banks[slot[1:0]] = 1'b1;
        rank                   = rank + 1'b1;
      end
    end
    if (arrival_write) begin
      write_banks[arrival_slot_q[1:0]] = 1'b1;
    end
  end

  always_comb begin
    logic [10:0] slot;
    logic [10:0] entry;
    logic [2:0]  rank;
    write_valid   = '0;
    read_valid    = '0;
    request_addr  = '0;
    request_wdata = '0;
    rank          = '0;
    for (int l = 0; l < LANES; l++) begin
      slot = stayers_q + 11'(rank);
      if (stayer_accept[l]) begin
        write_valid[slot[1:0]]   = 1'b1;
        request_addr[slot[1:0]]  = slot[9:2];
        request_wdata[slot[1:0]] = route_record[l];
        rank                     = rank + 1'b1;
      end
    end
    if (arrival_write) begin
      write_valid[arrival_slot_q[1:0]]   = 1'b1;
      request_addr[arrival_slot_q[1:0]]  = arrival_slot_q[9:2];
      request_wdata[arrival_slot_q[1:0]] = arrival_q;
    end
    for (int l = 0; l < LANES; l++) begin
      entry = count_slot_q + 11'(l);
      slot  = ~entry;
      if (count_issue && count_lanes[l]) begin
        read_valid[slot[1:0]]   = 1'b1;
        request_addr[slot[1:0]] = slot[9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pb_req_valid <= '0;
      pb_req_write <= '0;
    end else begin
      pb_req_valid <= write_valid | read_valid;
      pb_req_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    pb_req_addr  <= request_addr;
    pb_req_wdata <= request_wdata;
  end

  // ==========================================================================
  // Immigrant count pass
  // ==========================================================================

  // Kept immigrants lie at slots 1,023 downward. An entry is counted once
  // it is written and its slot lies above every slot that the stayers can
  // still reach, counting each particle not yet routed as a stayer, so the
  // pass runs beside routing and reception. Stayers and writes go first where
  // they meet the pass on the counter port or a bank.
  logic [3:0]             count_return_valid_q;
  logic [3:0][LANES-1:0]  count_return_lanes_q;
  logic [3:0][1:0]        count_return_bank_q;
  logic [LANES-1:0][10:0] count_return_cells;
  logic [LANES-1:0][10:0] count_queue_cells [COUNT_DEPTH];
  logic [LANES-1:0]       count_queue_lanes [COUNT_DEPTH];
  logic [2:0]             count_queue_write_q;
  logic [2:0]             count_queue_read_q;
  logic [2:0]             count_queue_fill_q;
  logic                   count_head_valid;
  logic [11:0]            room;

  assign room      = 12'd1024 - 12'(stayers_q);
  assign kept      = (immigrants_q < room) ? immigrants_q[10:0] : room[10:0];
  assign bound_sum = 12'(stayers_q) + 12'(total_q) - 12'(left_q);
  assign safe      = (bound_sum >= 12'd1024) ? '0 : 12'd1024 - bound_sum;

  // The lanes taken are the entries below the limit, a run from lane 0, and
  // the pass steps over those alone.
  always_comb begin
    logic [10:0] entry;
    logic [10:0] slot;
    count_lanes = '0;
    count_taken = '0;
    pass_clash  = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      entry = count_slot_q + 11'(l);
      slot  = ~entry;
      if (12'(entry) < pass_limit_q) begin
        count_lanes[l] = 1'b1;
        count_taken    = count_taken + 1'b1;
        if (write_banks[slot[1:0]]) begin
          pass_clash = 1'b1;
        end
      end
    end
  end

  assign count_issue = busy && 12'(count_slot_q) < pass_limit_q && count_reserved_q != 3'(COUNT_DEPTH)
                       && !pass_clash;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_return_valid_q <= '0;
    end else begin
      count_return_valid_q <= {count_return_valid_q[2:0], count_issue};
    end
  end

  always_ff @(posedge clk) begin
    count_return_lanes_q <= {count_return_lanes_q[2:0], count_lanes};
    count_return_bank_q  <= {count_return_bank_q[2:0], ~count_slot_q[1:0]};
  end

  always_comb begin
    logic [63:0] particle;
    for (int l = 0; l < LANES; l++) begin
      particle              = pb_rdata[2'(count_return_bank_q[3] - 2'(l))];
      count_return_cells[l] = {particle[P_Y_LSB + 7 +: 6], particle[P_X_LSB + 7 +: 5]};
    end
  end

  always_ff @(posedge clk) begin
    if (count_return_valid_q[3]) begin
      count_queue_cells[count_queue_write_q] <= count_return_cells;
      count_queue_lanes[count_queue_write_q] <= count_return_lanes_q[3];
    end
  end

  assign count_head_valid = count_queue_fill_q != '0;
  assign count_pop        = count_head_valid && port_ready && !stayer_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_queue_write_q <= '0;
      count_queue_read_q  <= '0;
      count_queue_fill_q  <= '0;
      count_reserved_q    <= '0;
    end else begin
      if (count_return_valid_q[3]) begin
        count_queue_write_q <= (count_queue_write_q == 3'(COUNT_DEPTH - 1)) ? '0 : count_queue_write_q + 1'b1;
      end
      if (count_pop) begin
        count_queue_read_q <= (count_queue_read_q == 3'(COUNT_DEPTH - 1)) ? '0 : count_queue_read_q + 1'b1;
      end
      count_queue_fill_q <= count_queue_fill_q + 3'(count_return_valid_q[3]) - 3'(count_pop);
      count_reserved_q   <= count_reserved_q + 3'(count_issue) - 3'(count_pop);
    end
  end

  // ==========================================================================
  // Counter port
  // ==========================================================================

  // Two entries stand between the stayers or the count pass and the
  // counter, so that the counter's ready, which depends on the bank
  // conflicts among the lanes, reaches only these registers. Counts
  // commute, so the extra cycle changes no result.
  logic                   port_valid_q;
  logic [LANES-1:0]       port_lanes_q;
  logic [LANES-1:0][10:0] port_cells_q;
  logic                   spare_valid_q;
  logic [LANES-1:0]       spare_lanes_q;
  logic [LANES-1:0][10:0] spare_cells_q;
  logic                   port_push;
  logic                   port_advance;
  logic [LANES-1:0]       push_lanes;
  logic [LANES-1:0][10:0] push_cells;

  assign port_ready   = !spare_valid_q;
  assign port_push    = stayer_take || count_pop;
  assign port_advance = !port_valid_q || count_ready;

  always_comb begin
    if (stayer_take) begin
      push_lanes = stayer_pending;
      push_cells = route_cell;
    end else begin
      push_lanes = count_queue_lanes[count_queue_read_q];
      push_cells = count_queue_cells[count_queue_read_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      port_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (port_advance) begin
      port_valid_q  <= spare_valid_q || port_push;
      spare_valid_q <= 1'b0;
    end else if (port_push) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_advance && spare_valid_q) begin
      port_lanes_q <= spare_lanes_q;
      port_cells_q <= spare_cells_q;
    end else if (port_advance) begin
      port_lanes_q <= push_lanes;
      port_cells_q <= push_cells;
    end
    if (!port_advance && port_push) begin
      spare_lanes_q <= push_lanes;
      spare_cells_q <= push_cells;
    end
  end

  assign count_valid = port_valid_q ? port_lanes_q : '0;
  assign count_cell  = port_cells_q;

  // ==========================================================================
  // Control and counts
  // ==========================================================================

  logic finished;

  assign finished = own_done && receive_done && !arrival_valid_q
                    && count_slot_q >= kept && count_reserved_q == '0
                    && !port_valid_q && !spare_valid_q
                    && up_mark_sent_q
                    && (west_mark_sent_q || !west_exists)
                    && (east_mark_sent_q || !east_exists);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      total_q      <= '0;
      read_slot_q  <= '0;
      stayers_q    <= '0;
      kept_q       <= '0;
      left_q       <= '0;
      written_q    <= '0;
      pass_limit_q <= '0;
      count_slot_q <= '0;
    end else if (start) begin
      busy         <= 1'b1;
      total_q      <= particle_count;
      read_slot_q  <= '0;
      stayers_q    <= '0;
      kept_q       <= '0;
      left_q       <= '0;
      written_q    <= '0;
      pass_limit_q <= '0;
      count_slot_q <= '0;
    end else begin
      if (read_issue) begin
        read_slot_q <= read_slot_q + 11'(LANES);
      end
      if (stayer_take) begin
        stayers_q <= stayers_q + 11'(stayer_number);
      end
      if (pending_q != '0 && pending_next == '0) begin
        left_q <= (route_next_q - 11'(LANES) > total_q) ? total_q : route_next_q - 11'(LANES);
      end
      if (arrival_valid_q && arrival_free) begin
        written_q <= written_q + 1'b1;
      end
      if (busy) begin
        kept_q       <= kept;
        pass_limit_q <= (written_q < safe) ? written_q : safe;
      end
      if (count_issue) begin
        count_slot_q <= count_slot_q + 11'(count_taken);
      end
      if (finished) begin
        busy <= 1'b0;
      end
    end
  end

  assign stayer_count  = stayers_q;
  assign immigrant_low = 11'd1024 - kept_q;
  assign stored_count  = stayers_q + kept_q;
  assign discard_count = immigrants_q - 12'(kept_q);

endmodule
