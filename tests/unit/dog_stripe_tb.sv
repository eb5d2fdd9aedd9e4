// ============================================================================
// dog_stripe_tb.sv           Smoke test of one stripe partition
// ============================================================================


module dog_stripe_tb;

  import dog_pkg::*;

  localparam int LANES       = 2;
  localparam int STRIPE      = 1;
  localparam int TILES       = 4;
  localparam int SMALL       = 0;
  localparam int FULL        = 1;
  localparam int LEAVING     = 2;
  localparam int MIXED       = 3;
  localparam int GROUP_SLOTS = 16 * LANES;
  localparam int WATCHDOG    = 60000;

  // ==========================================================================
  // Partition under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] w_dn_data;
  logic [3:0]   w_dn_valid;
  logic [11:0]  w_dn_kind;
  logic [3:0]   w_dn_credit;
  logic [511:0] w_up_data;
  logic [3:0]   w_up_valid;
  logic [11:0]  w_up_kind;
  logic [3:0]   w_up_credit;
  logic [63:0]  w_x_in_data;
  logic         w_x_in_valid;
  logic         w_x_in_mark;
  logic         w_x_in_credit;
  logic [63:0]  w_x_out_data;
  logic         w_x_out_valid;
  logic         w_x_out_mark;
  logic         w_x_out_credit;
  logic [15:0]  w_scan_out;
  logic         e_clk;
  logic         e_rst_n;
  logic         e_scan_en;
  logic         e_test_mode;
  logic [383:0] e_dn_data;
  logic [2:0]   e_dn_valid;
  logic [8:0]   e_dn_kind;
  logic [2:0]   e_dn_credit;
  logic [383:0] e_up_data;
  logic [2:0]   e_up_valid;
  logic [8:0]   e_up_kind;
  logic [2:0]   e_up_credit;
  logic [63:0]  e_x_in_data;
  logic         e_x_in_valid;
  logic         e_x_in_mark;
  logic         e_x_in_credit;
  logic [63:0]  e_x_out_data;
  logic         e_x_out_valid;
  logic         e_x_out_mark;
  logic         e_x_out_credit;
  logic [15:0]  e_scan_out;

  always #1 clk = ~clk;

  dog_stripe #(
    .LANES (LANES)
  ) dut (
    .w_clk          (clk),
    .w_rst_n        (rst_n),
    .w_scan_en      (1'b0),
    .w_test_mode    (1'b0),
    .w_dn_data      (w_dn_data),
    .w_dn_valid     (w_dn_valid),
    .w_dn_kind      (w_dn_kind),
    .w_dn_credit    (w_dn_credit),
    .w_up_data      (w_up_data),
    .w_up_valid     (w_up_valid),
    .w_up_kind      (w_up_kind),
    .w_up_credit    (w_up_credit),
    .w_x_in_data    (w_x_in_data),
    .w_x_in_valid   (w_x_in_valid),
    .w_x_in_mark    (w_x_in_mark),
    .w_x_in_credit  (w_x_in_credit),
    .w_x_out_data   (w_x_out_data),
    .w_x_out_valid  (w_x_out_valid),
    .w_x_out_mark   (w_x_out_mark),
    .w_x_out_credit (w_x_out_credit),
    .w_scan_in      (16'd0),
    .w_scan_out     (w_scan_out),
    .e_clk          (e_clk),
    .e_rst_n        (e_rst_n),
    .e_scan_en      (e_scan_en),
    .e_test_mode    (e_test_mode),
    .e_dn_data      (e_dn_data),
    .e_dn_valid     (e_dn_valid),
    .e_dn_kind      (e_dn_kind),
    .e_dn_credit    (e_dn_credit),
    .e_up_data      (e_up_data),
    .e_up_valid     (e_up_valid),
    .e_up_kind      (e_up_kind),
    .e_up_credit    (e_up_credit),
    .e_x_in_data    (e_x_in_data),
    .e_x_in_valid   (e_x_in_valid),
    .e_x_in_mark    (e_x_in_mark),
    .e_x_in_credit  (e_x_in_credit),
    .e_x_out_data   (e_x_out_data),
    .e_x_out_valid  (e_x_out_valid),
    .e_x_out_mark   (e_x_out_mark),
    .e_x_out_credit (e_x_out_credit),
    .e_scan_out     (e_scan_out),
    .e_scan_in      (16'd0)
  );

  int errors       = 0;
  int cycle        = 0;
  int current_tile = -1;
  bit stand_in;
  bit stall;

  initial begin
    stand_in = $test$plusargs("stand_in");
    stall    = $test$plusargs("stall");
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Reference prediction
  // ==========================================================================

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] s;
    s = state ^ (state << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic logic [63:0] particle(input int x, input int y, input int vx, input int vy, input int weight);
    logic [63:0] p;
    p        = '0;
    p[13:0]  = 14'(x);
    p[27:14] = 14'(y);
    p[37:28] = 10'(vx);
    p[47:38] = 10'(vy);
    p[59:48] = 12'(weight);
    p[60]    = 1'b1;
    return p;
  endfunction

  function automatic int shift_noise(input logic [7:0] raw, input int shift);
    int value;
    value = int'($signed(raw));
    return value >>> shift;
  endfunction

  function automatic int saturate(input int value);
    if (value > 511) return 511;
    if (value < -512) return -512;
    return value;
  endfunction

  // route: 0 stayer, 1 west, 2 east, 3 leaver
  function automatic logic [63:0] predict(input logic [63:0] p, input logic [31:0] r, input int pos_shift,
                                          input int vel_shift, output int route);
    int x, y, vx, vy, nx, ny, big_x, big_y, d;
    logic [63:0] q;
    x     = int'(p[13:0]);
    y     = int'(p[27:14]);
    vx    = int'($signed(p[37:28]));
    vy    = int'($signed(p[47:38]));
    nx    = shift_noise(r[7:0], pos_shift);
    ny    = shift_noise(r[15:8], pos_shift);
    vx    = saturate(vx + shift_noise(r[23:16], vel_shift));
    vy    = saturate(vy + shift_noise(r[31:24], vel_shift));
    big_x = x + vx + nx;
    big_y = y + vy + ny;
    q        = '0;
    q[13:0]  = 14'(big_x);
    q[27:14] = 14'(big_y);
    q[37:28] = 10'(vx);
    q[47:38] = 10'(vy);
    q[59:48] = p[59:48];
    q[60]    = 1'b1;
    q[61]    = big_x < 0;
    q[62]    = big_x >= 16384;
    d        = big_x / 4096;
    if (big_x < 0 || big_x >= 16384 || big_y < 0 || big_y >= 8192) route = 3;
    else if (d == STRIPE) route = 0;
    else if (d == STRIPE - 1) route = 1;
    else if (d == STRIPE + 1) route = 2;
    else route = 3;
    return q;
  endfunction

  // ==========================================================================
  // Tile contents
  // ==========================================================================

  logic [127:0] down_flits [$];
  logic [2:0]   down_kinds [$];
  logic [63:0]  expect_west [$];
  logic [63:0]  expect_east [$];
  int           expect_west_slots [$];
  int           expect_east_slots [$];
  int           own_count;
  logic [63:0]  expect_leavers [$];
  logic [63:0]  expect_stayers [$];
  logic [31:0]  seed = 32'h1234_5678;
  int           pos_shift = 4;
  int           vel_shift = 3;

  logic [65:0]  west_send [$];
  logic [65:0]  east_send [$];
  logic [63:0]  expect_copy_b [int];
  int           expect_discarded;

  // Immigrants of the current tile by link (0 west, 1 east) and group
  logic [63:0]  neighbour_records [2][$];
  int           neighbour_groups [2][$];
  int           neighbour_group_count [2];

  // One neighbour's flits. A group end rides with the group's last
  // immigrant or goes alone with data 0, and the last group is closed by
  // the final mark alone.
  function automatic void send_groups(input int tile, input int link, input int counts [$],
                                      input logic [63:0] final_data);
    logic [63:0] record;
    logic [65:0] flit;
    int          number;
    bit          last;
    number = 0;
    neighbour_records[link].delete();
    neighbour_groups[link].delete();
    neighbour_group_count[link] = counts.size();
    for (int g = 0; g < counts.size(); g++) begin
      last = g == counts.size() - 1;
      for (int k = 0; k < counts[g]; k++) begin
        if (link == 0) begin
          record = particle(4200 + 37 * number + tile, 100 + 13 * number + tile, 5, 0, 11 + number);
        end else begin
          record = particle(8000 - 41 * number - tile, 300 + 17 * number + tile, -5, 0, 500 + number);
        end
        neighbour_records[link].push_back(record);
        neighbour_groups[link].push_back(g);
        flit = {1'b1, !last && k == counts[g] - 1, record};
        if (link == 0) west_send.push_back(flit);
        else east_send.push_back(flit);
        number++;
      end
      if (last || counts[g] == 0) begin
        flit = {1'b0, 1'b1, last ? final_data : 64'd0};
        if (link == 0) west_send.push_back(flit);
        else east_send.push_back(flit);
      end
    end
  endfunction

  function automatic void build_tile(input int tile, input int shape);
    logic [127:0] flit;
    logic [31:0]  state [LANES];
    logic [63:0]  predicted;
    logic [63:0]  particles [$];
    logic [63:0]  immigrants [$];
    int           west_counts [$];
    int           east_counts [$];
    logic [63:0]  east_final;
    int           route;
    int           slot;
    int           kept;

    // A small tile routes every way. A full one keeps its particles, so that
    // immigrants overflow, and a leaving one sends the whole stripe east. A
    // mixed one spans four groups, the second without west emigrants and the
    // third without east ones.
    if (shape == FULL) begin
      pos_shift = 15;
      for (int i = 0; i < 1022; i++) begin
        particles.push_back(particle(4200 + (i * 37) % 3800, 200 + (i * 53) % 7700, 0, 0, 1 + i % 4000));
      end
    end else if (shape == LEAVING) begin
      pos_shift = 15;
      for (int i = 0; i < 1024; i++) begin
        particles.push_back(particle(8100 + i % 50, 200 + (i * 53) % 7700, 200, 0, 1 + i % 4000));
      end
    end else if (shape == MIXED) begin
      pos_shift = 4;
      for (int i = 0; i < 3 * GROUP_SLOTS + 4; i++) begin
        if (i % 7 == 2 && i / GROUP_SLOTS != 1) begin
          particles.push_back(particle(2000 + i, 500 + (40 * i) % 7000, 0, 0, 50 + i));
        end else if (i % 5 == 3 && i / GROUP_SLOTS != 2) begin
          particles.push_back(particle(10000 + i, 600 + (40 * i) % 7000, 0, 0, 50 + i));
        end else if (i % 11 == 0) begin
          particles.push_back(particle(14000 + i, 700 + (40 * i) % 7000, 0, 0, 50 + i));
        end else begin
          particles.push_back(particle(4500 + (30 * i) % 3500, 500 + (40 * i) % 7000, 0, 0, 50 + i));
        end
      end
    end else begin
      pos_shift = 4;
      particles.push_back(particle(5000 + tile, 3000, 10, -5, 100));
      particles.push_back(particle(4100, 2000, -100, 0, 200));
      particles.push_back(particle(8150, 1000, 100, 3, 300));
      particles.push_back(particle(6000, 50, 0, -200, 400));
      particles.push_back(particle(7000, 4000, 0, 0, 500));
      particles.push_back(particle(6500, 8150, 7, 100, 600));
      particles.push_back(particle(4200, 4000, 511, -512, 700));
    end

    flit          = '0;
    flit[31:0]    = seed;
    flit[35:32]   = 4'(pos_shift);
    flit[39:36]   = 4'(vel_shift);
    flit[43:40]   = 4'd2;
    flit[51:44]   = 8'd8;
    flit[59:52]   = 8'hE6;
    flit[75:60]   = 16'(tile);
    flit[77:76]   = 2'(STRIPE);
    flit[88:78]   = 11'(particles.size());
    down_flits.push_back(flit);
    down_kinds.push_back(KIND_CONFIG);

    // Particle pairs, the small tile with padding records
    if (shape != SMALL) begin
      for (int i = 0; i < particles.size(); i += 2) begin
        down_flits.push_back({i + 1 < particles.size() ? particles[i + 1] : 64'd0, particles[i]});
        down_kinds.push_back(KIND_PARTICLE);
      end
    end else begin
      down_flits.push_back({particles[1], particles[0]});
      down_kinds.push_back(KIND_PARTICLE);
      down_flits.push_back({particles[3], particles[2]});
      down_kinds.push_back(KIND_PARTICLE);
      down_flits.push_back({64'd0, particles[4]});
      down_kinds.push_back(KIND_PARTICLE);
      down_flits.push_back({particles[5], 64'd0});
      down_kinds.push_back(KIND_PARTICLE);
      down_flits.push_back({64'd0, particles[6]});
      down_kinds.push_back(KIND_PARTICLE);
    end
    for (int w = 0; w < 512; w++) begin
      down_flits.push_back({32'(tile), 32'(w), 32'hCAFE, 32'(w * 7)});
      down_kinds.push_back(KIND_MASS);
    end
    for (int w = 0; w < 256; w++) begin
      down_flits.push_back({96'd0, 32'(w)});
      down_kinds.push_back(KIND_MEASURE);
    end

    // Own particles
    own_count = particles.size();
    expect_copy_b.delete();
    for (int l = 0; l < LANES; l++) begin
      state[l] = seed ^ (32'(tile) << 16) ^ (32'(STRIPE) << 8) ^ 32'(l);
    end
    for (slot = 0; slot < particles.size(); slot++) begin
      state[slot % LANES] = xorshift(state[slot % LANES]);
      predicted = predict(particles[slot], state[slot % LANES], pos_shift, vel_shift, route);
      case (route)
        0: begin
          expect_copy_b[expect_stayers.size()] = predicted;
          expect_stayers.push_back(predicted);
        end
        1: begin
          expect_west.push_back(predicted);
          expect_west_slots.push_back(slot);
        end
        2: begin
          expect_east.push_back(predicted);
          expect_east_slots.push_back(slot);
        end
        default: expect_leavers.push_back(predicted);
      endcase
    end

    // Immigrants per group of each neighbour. Empty groups and group ends
    // riding with an immigrant occur on both links, and the east final mark
    // of the mixed tile has bits set beside bit 0.
    east_final = 64'd1;
    case (shape)
      SMALL: begin
        west_counts = '{2, 0, 1};
        east_counts = '{1, 2};
      end
      FULL: begin
        west_counts = '{1, 2};
        east_counts = '{0, 1};
      end
      MIXED: begin
        west_counts = '{0};
        east_counts = '{0, 3, 1};
        east_final  = 64'hA5A5_0000_0000_0001;
      end
      default: begin
        west_counts = '{3, 0, 2};
        east_counts = '{1, 0, 0, 2};
      end
    endcase
    send_groups(tile, 0, west_counts, 64'd1);
    send_groups(tile, 1, east_counts, east_final);

    // Group g of the west link, then group g of the east link, a link
    // leaving the alternation after its last group
    for (int g = 0; g < neighbour_group_count[0] || g < neighbour_group_count[1]; g++) begin
      for (int link = 0; link < 2; link++) begin
        foreach (neighbour_records[link][i]) begin
          if (neighbour_groups[link][i] == g) immigrants.push_back(neighbour_records[link][i]);
        end
      end
    end
    kept = immigrants.size();
    if (kept > 1024 - expect_stayers.size()) kept = 1024 - expect_stayers.size();
    for (int i = 0; i < kept; i++) begin
      expect_copy_b[1023 - i] = immigrants[i];
    end
    expect_discarded = immigrants.size() - kept;
  endfunction

  function automatic logic [63:0] copy_b(input int slot);
    case (slot % 4)
      0:       return dut.u_pb0.u_macro.mem[slot / 4];
      1:       return dut.u_pb1.u_macro.mem[slot / 4];
      2:       return dut.u_pb2.u_macro.mem[slot / 4];
      default: return dut.u_pb3.u_macro.mem[slot / 4];
    endcase
  endfunction

  // ==========================================================================
  // Down channel 0 from the top
  // ==========================================================================

  int   down_credits;
  int   down_credit_total = 0;
  int   down_sent = 0;
  logic down_credit_q;
  logic quota_due;

  always_ff @(posedge clk) begin
    down_credit_q <= rst_n && w_dn_credit[0];
    w_dn_valid[0] <= 1'b0;
    if (!rst_n) begin
      down_credits <= 0;
    end else begin
      down_credit_total <= down_credit_total + int'(down_credit_q);
      if (down_flits.size() != 0 && down_credits + int'(down_credit_q) > 0) begin
        down_sent          <= down_sent + 1;
        w_dn_valid[0]      <= 1'b1;
        w_dn_kind[2:0]     <= down_kinds.pop_front();
        w_dn_data[127:0]   <= down_flits.pop_front();
        down_credits       <= down_credits + int'(down_credit_q) - 1;
      end else begin
        down_credits <= down_credits + int'(down_credit_q);
      end
    end
  end

  // ==========================================================================
  // Up channel 0 to the top
  // ==========================================================================

  logic [127:0] up_flits [$];
  logic [2:0]   up_kinds [$];
  int           up_owed;
  logic         up_give;
  logic         west_give;
  logic         east_give;
  logic         west_send_go;
  logic         east_send_go;

  // With +stall the top and the neighbours hold back credits and flits.
  always_ff @(posedge clk) begin
    up_give      <= !stall || ($urandom % 3) == 0;
    west_give    <= !stall || ((cycle / 40) % 3 == 0 && ($urandom % 2) == 0);
    east_give    <= !stall || ((cycle / 50) % 3 == 0 && ($urandom % 4) != 0);
    west_send_go <= !stall || ($urandom % 3) == 0;
    east_send_go <= !stall || ($urandom % 2) == 0;
  end

  // Credits are owed for the whole buffer after reset, then one a flit.
  always_ff @(posedge clk) begin
    if (!e_rst_n) begin
      up_owed        <= CHANNEL_DEPTH;
      w_up_credit[0] <= 1'b0;
    end else begin
      up_owed        <= up_owed + int'(w_up_valid[0]) - int'(up_owed > 0 && up_give);
      w_up_credit[0] <= up_owed > 0 && up_give;
      if (w_up_valid[0]) begin
        up_flits.push_back(w_up_data[127:0]);
        up_kinds.push_back(w_up_kind[2:0]);
      end
    end
  end

  // ==========================================================================
  // Neighbours on the exchange links
  // ==========================================================================

  logic [65:0] west_seen [$];
  logic [65:0] east_seen [$];
  int          west_credits;
  int          east_credits;
  int          west_owed;
  int          east_owed;
  logic        west_credit_q;
  logic        east_credit_q;
  int          west_credit_total = 0;
  int          east_credit_total = 0;
  int          west_sent = 0;
  int          east_sent = 0;
  logic        links_open = 1'b0;

  always_ff @(posedge clk) begin
    west_credit_q  <= rst_n && w_x_in_credit;
    east_credit_q  <= rst_n && e_x_in_credit;
    w_x_in_valid   <= 1'b0;
    w_x_in_mark    <= 1'b0;
    e_x_in_valid   <= 1'b0;
    e_x_in_mark    <= 1'b0;
    w_x_out_credit <= 1'b0;
    e_x_out_credit <= 1'b0;
    if (!e_rst_n) begin
      west_credits <= 0;
      east_credits <= 0;
      west_owed    <= EXCHANGE_DEPTH;
      east_owed    <= EXCHANGE_DEPTH;
    end else begin
      west_credit_total <= west_credit_total + int'(west_credit_q);
      east_credit_total <= east_credit_total + int'(east_credit_q);
      if (links_open && west_send_go && west_send.size() != 0 && west_credits + int'(west_credit_q) > 0) begin
        west_sent <= west_sent + 1;
        {w_x_in_valid, w_x_in_mark, w_x_in_data} <= west_send.pop_front();
        west_credits <= west_credits + int'(west_credit_q) - 1;
      end else begin
        west_credits <= west_credits + int'(west_credit_q);
      end
      if (links_open && east_send_go && east_send.size() != 0 && east_credits + int'(east_credit_q) > 0) begin
        east_sent <= east_sent + 1;
        {e_x_in_valid, e_x_in_mark, e_x_in_data} <= east_send.pop_front();
        east_credits <= east_credits + int'(east_credit_q) - 1;
      end else begin
        east_credits <= east_credits + int'(east_credit_q);
      end
      west_owed      <= west_owed + int'(w_x_out_valid || w_x_out_mark) - int'(west_owed > 0 && west_give);
      east_owed      <= east_owed + int'(e_x_out_valid || e_x_out_mark) - int'(east_owed > 0 && east_give);
      w_x_out_credit <= west_owed > 0 && west_give;
      e_x_out_credit <= east_owed > 0 && east_give;
      if (w_x_out_valid || w_x_out_mark) begin
        west_seen.push_back({w_x_out_valid, w_x_out_mark, w_x_out_data});
      end
      if (e_x_out_valid || e_x_out_mark) begin
        east_seen.push_back({e_x_out_valid, e_x_out_mark, e_x_out_data});
      end
    end
  end

  // ==========================================================================
  // Feedthrough channels 1 to 3
  // ==========================================================================

  logic [383:0] through_data_q;
  logic [2:0]   through_valid_q;
  logic [8:0]   through_kind_q;
  logic [2:0]   through_credit_q;
  logic [383:0] back_data_q;
  logic [2:0]   back_valid_q;
  logic [8:0]   back_kind_q;
  logic [2:0]   back_credit_q;
  int           through_checks = 0;

  always_ff @(posedge clk) begin
    w_dn_data[511:128] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    w_dn_valid[3:1]    <= 3'($urandom);
    w_dn_kind[11:3]    <= 9'($urandom);
    e_dn_credit        <= 3'($urandom);
    e_up_data          <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    e_up_valid         <= 3'($urandom);
    e_up_kind          <= 9'($urandom);
    w_up_credit[3:1]   <= 3'($urandom);
    through_data_q     <= w_dn_data[511:128];
    through_valid_q    <= w_dn_valid[3:1];
    through_kind_q     <= w_dn_kind[11:3];
    through_credit_q   <= e_dn_credit;
    back_data_q        <= e_up_data;
    back_valid_q       <= e_up_valid;
    back_kind_q        <= e_up_kind;
    back_credit_q      <= w_up_credit[3:1];
    if (cycle > 60) begin
      through_checks <= through_checks + 1;
      if (e_dn_data != through_data_q || e_dn_valid != through_valid_q || e_dn_kind != through_kind_q
          || w_dn_credit[3:1] != through_credit_q) begin
        fail("down feedthrough");
      end
      if (w_up_data[511:128] != back_data_q || w_up_valid[3:1] != back_valid_q
          || w_up_kind[11:3] != back_kind_q || e_up_credit != back_credit_q) begin
        fail("up feedthrough");
      end
    end
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  function automatic void expect_flit(input int index, input logic [2:0] kind, input string text);
    if (index >= up_flits.size()) begin
      fail($sformatf("%s: flit %0d missing", text, index));
    end else if (up_kinds[index] != kind) begin
      fail($sformatf("%s: flit %0d has kind %0d, expected %0d", text, index, up_kinds[index], kind));
    end
  endfunction

  function automatic bit is_final(input logic [65:0] flit);
    return !flit[65] && flit[64] && flit[0];
  endfunction

  function automatic bit final_seen(input logic [65:0] seen [$]);
    foreach (seen[i]) begin
      if (is_final(seen[i])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Emigrants in read order, a group end after every group of GROUP_SLOTS
  // slots but the last, riding with the group's last emigrant if there is
  // one, and the final mark alone. Only bit 0 of the final mark's data is
  // defined.
  function automatic void check_link(input int tile, input string name, input logic [65:0] seen [$],
                                     input logic [63:0] records [$], input int slots [$], input int count);
    logic [65:0] flits [$];
    int          groups;
    int          first;
    int          wrong;
    bit          same;

    groups = (count + GROUP_SLOTS - 1) / GROUP_SLOTS;
    if (groups < 1) groups = 1;
    for (int g = 0; g < groups; g++) begin
      first = flits.size();
      foreach (records[i]) begin
        if (slots[i] / GROUP_SLOTS == g) flits.push_back({1'b1, 1'b0, records[i]});
      end
      if (g == groups - 1) begin
        flits.push_back({1'b0, 1'b1, 64'd1});
      end else if (flits.size() > first) begin
        flits[flits.size() - 1][64] = 1'b1;
      end else begin
        flits.push_back({1'b0, 1'b1, 64'd0});
      end
    end

    wrong = 0;
    for (int i = 0; i < seen.size() && i < flits.size(); i++) begin
      same = i == flits.size() - 1 ? is_final(seen[i]) : seen[i] == flits[i];
      if (!same) begin
        if (wrong == 0) begin
          fail($sformatf("tile %0d: %s flit %0d is {valid %b, mark %b, data %h}, expected {valid %b, mark %b, data %h}",
                         tile, name, i, seen[i][65], seen[i][64], seen[i][63:0], flits[i][65], flits[i][64],
                         flits[i][63:0]));
        end
        wrong++;
      end
    end
    if (wrong > 1) begin
      fail($sformatf("tile %0d: %0d %s flits differ in all", tile, wrong, name));
    end
    if (seen.size() != flits.size()) begin
      fail($sformatf("tile %0d: %0d flits %s in %0d groups, expected %0d", tile, seen.size(), name, groups,
                     flits.size()));
    end
  endfunction

  initial begin
    int index;
    int leaver_flits;
    int drawn;
    int discarded;
    logic [63:0] leavers [$];
    logic [127:0] quota;
    logic [127:0] pair;
    int predict_start;
    int predict_cycles;

    w_dn_valid = '0;
    w_dn_kind  = '0;
    w_dn_data  = '0;
    w_up_credit = '0;
    w_x_in_valid = 1'b0;
    w_x_in_mark  = 1'b0;
    w_x_in_data  = '0;
    e_x_in_valid = 1'b0;
    e_x_in_mark  = 1'b0;
    e_x_in_data  = '0;
    w_x_out_credit = 1'b0;
    e_x_out_credit = 1'b0;

    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (e_rst_n !== 1'b1) begin
      fail("e_rst_n does not follow w_rst_n");
    end

    for (int tile = 0; tile < TILES; tile++) begin
      current_tile = tile;
      expect_west.delete();
      expect_east.delete();
      expect_west_slots.delete();
      expect_east_slots.delete();
      expect_leavers.delete();
      expect_stayers.delete();
      west_seen.delete();
      east_seen.delete();
      up_flits.delete();
      up_kinds.delete();
      build_tile(tile, tile == 0 ? SMALL : (tile == 1 ? FULL : (tile == 2 ? MIXED : LEAVING)));

      // In the full tile the immigrants arrive only after the own final
      // marks, when the stayers have reached their last slot. The links open
      // anyway after a while, so that a missing final mark does not stop the
      // run.
      if (tile == 1) begin
        links_open = 1'b0;
        fork
          begin
            for (int wait_cycles = 0; !(final_seen(west_seen) && final_seen(east_seen)); wait_cycles++) begin
              if (wait_cycles == 5000) begin
                fail("tile 1: no final mark from the partition on both links");
                break;
              end
              @(posedge clk);
            end
            links_open = 1'b1;
          end
        join_none
      end else begin
        links_open = 1'b1;
      end

      // Copy B once PREDICT has ended
      wait (dut.predict_busy);
      predict_start = cycle;
      wait (!dut.predict_busy);
      predict_cycles = cycle - predict_start;
      foreach (expect_copy_b[slot]) begin
        if (copy_b(slot) != expect_copy_b[slot]) begin
          fail($sformatf("tile %0d: copy B slot %0d is %h, expected %h", tile, slot, copy_b(slot), expect_copy_b[slot]));
        end
      end

      // Stand-in for the top: the quota follows the stripe's sum.
      wait (up_kinds.size() != 0 && up_kinds[up_kinds.size() - 1] == KIND_NORM);
      @(posedge clk);
      quota        = '0;
      quota[10:0]  = tile == 1 ? 11'd1000 : 11'd5;
      quota[39:16] = tile == 1 ? 24'hFF_FFFF : 24'h10_0000;
      quota[59:48] = 12'd100;
      down_flits.push_back(quota);
      down_kinds.push_back(KIND_NORM);

      wait (up_kinds.size() != 0 && up_kinds[up_kinds.size() - 1] == KIND_COUNT);
      drawn     = int'(up_flits[up_flits.size() - 1][10:0]);
      discarded = int'(up_flits[up_flits.size() - 1][26:16]);
      repeat (2000) @(posedge clk);

      // Leavers, then the mark
      index = 0;
      leavers.delete();
      while (index < up_flits.size() && up_kinds[index] == KIND_LEAVER) begin
        if (up_flits[index][60]) leavers.push_back(up_flits[index][63:0]);
        if (up_flits[index][124]) leavers.push_back(up_flits[index][127:64]);
        index++;
      end
      if (leavers.size() != expect_leavers.size()) begin
        fail($sformatf("tile %0d: %0d leavers, expected %0d", tile, leavers.size(), expect_leavers.size()));
      end else begin
        foreach (leavers[i]) begin
          if (leavers[i] != expect_leavers[i]) begin
            fail($sformatf("tile %0d: leaver %0d is %h, expected %h", tile, i, leavers[i], expect_leavers[i]));
          end
        end
      end
      expect_flit(index, KIND_MARK, "end of leavers");
      index++;

      // Cell records and sum
      for (int w = 0; w < 512; w++) begin
        expect_flit(index, KIND_MASS, "cell records");
        if (stand_in && up_flits[index] != {32'(tile), 32'(w), 32'hCAFE, 32'(w * 7)}) begin
          fail($sformatf("tile %0d: cell record word %0d is %h", tile, w, up_flits[index]));
        end
        index++;
      end
      expect_flit(index, KIND_NORM, "stripe sum");
      index++;
      // Particles as copy B holds them once RESAMPLE has ended, then the count
      for (int f = 0; f < (drawn + 1) / 2; f++) begin
        expect_flit(index, KIND_PARTICLE, "particles");
        pair = {2 * f + 1 < drawn ? copy_b(2 * f + 1) : 64'd0, copy_b(2 * f)};
        if (up_flits[index] != pair) begin
          fail($sformatf("tile %0d: particle flit %0d is %h, expected %h", tile, f, up_flits[index], pair));
        end
        index++;
      end
      expect_flit(index, KIND_COUNT, "particle count");
      index++;
      if (discarded != expect_discarded) begin
        fail($sformatf("tile %0d: %0d immigrants discarded, expected %0d", tile, discarded, expect_discarded));
      end
      if (index != up_flits.size()) begin
        fail($sformatf("tile %0d: %0d up flits, expected %0d", tile, up_flits.size(), index));
      end

      // Emigrants by group on each link
      check_link(tile, "west", west_seen, expect_west, expect_west_slots, own_count);
      check_link(tile, "east", east_seen, expect_east, expect_east_slots, own_count);
      $display("tile %0d: %0d up flits, %0d leavers, %0d west, %0d east, %0d drawn, %0d discarded, PREDICT %0d cycles",
               tile, up_flits.size(), leavers.size(), west_seen.size(), east_seen.size(), drawn, discarded,
               predict_cycles);
    end

    // Every flit has been taken, so each receiver has returned its whole
    // depth once and a credit for each flit.
    if (down_credit_total != down_sent + CHANNEL_DEPTH) begin
      fail($sformatf("%0d down credits for %0d flits", down_credit_total, down_sent));
    end
    if (west_credit_total != west_sent + EXCHANGE_DEPTH || east_credit_total != east_sent + EXCHANGE_DEPTH) begin
      fail($sformatf("link credits west %0d for %0d flits, east %0d for %0d", west_credit_total, west_sent,
                     east_credit_total, east_sent));
    end
    if (through_checks < 100) begin
      fail("feedthrough not checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG) begin
      $display("BENCH FAIL watchdog in tile %0d", current_tile);
      $finish;
    end
  end

endmodule
