// ============================================================================
// dog_stripe_immigrants_tb.sv  Immigrant counting of one stripe partition
// ============================================================================


module dog_stripe_immigrants_tb;

  import dog_pkg::*;

  parameter int LANES = 2;

  localparam int          STRIPE   = 1;
  localparam int          CELLS    = 2048;
  localparam int          FULL     = 4095;
  localparam int          WATCHDOG = 40000;
  localparam logic [31:0] SEED     = 32'h1234_5678;
  localparam logic [15:0] MEASURE  = 16'h0080;
  localparam logic [7:0]  DECAY    = 8'hE6;
  localparam int          P_BIRTH  = 0;
  localparam int          CROWD    = 1010;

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

  // Channels 1 to 3 carry nothing here
  assign w_dn_data[511:128] = '0;
  assign w_dn_valid[3:1]    = '0;
  assign w_dn_kind[11:3]    = '0;
  assign w_up_credit[3:1]   = '0;
  assign e_dn_credit        = '0;
  assign e_up_data          = '0;
  assign e_up_valid         = '0;
  assign e_up_kind          = '0;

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

  int    errors = 0;
  int    cycle  = 0;
  string name;
  bit    gaps;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Records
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

  function automatic int cell_of(input logic [63:0] p);
    return 32 * int'(p[P_Y_LSB + 7 +: 6]) + int'(p[P_X_LSB + 7 +: 5]);
  endfunction

  function automatic int weight_of(input logic [63:0] p);
    return int'(p[P_WEIGHT_LSB +: 12]);
  endfunction

  // A particle near the centre of a cell of the stripe
  function automatic logic [63:0] placed(input int cell_index, input int offset, input int vx, input int vy,
                                         input int weight);
    return particle(128 * (32 * STRIPE + cell_index % 32) + 64 + offset, 128 * (cell_index / 32) + 64, vx, vy,
                    weight);
  endfunction

  // Own particles are predicted with both shifts at 15, so every noise term
  // is 0 or -1 and a particle at a cell centre stays in its cell.
  function automatic logic [63:0] predict(input logic [63:0] p, input logic [31:0] r);
    int          vx, vy, x, y;
    logic [63:0] q;
    vx       = int'($signed(p[37:28])) + (int'($signed(r[23:16])) >>> 15);
    vy       = int'($signed(p[47:38])) + (int'($signed(r[31:24])) >>> 15);
    x        = int'(p[13:0]) + vx + (int'($signed(r[7:0])) >>> 15);
    y        = int'(p[27:14]) + vy + (int'($signed(r[15:8])) >>> 15);
    q        = '0;
    q[13:0]  = 14'(x);
    q[27:14] = 14'(y);
    q[37:28] = 10'(vx);
    q[47:38] = 10'(vy);
    q[59:48] = p[59:48];
    q[60]    = 1'b1;
    return q;
  endfunction

  // ==========================================================================
  // Expected results from the specification
  // ==========================================================================

  // UPDATE of one cell (section 3.6) on a prior record of 0 and the
  // measurement MEASURE
  function automatic void update_cell(input longint weight, output logic [31:0] record, output longint factor);
    longint occ_p, free_p, occ_z, free_z, unknown_p, conflict, num_occ, num_free, denominator;
    longint occ, free, divisor, share, newborn;
    occ_p     = weight < FULL ? weight : FULL;
    free_p    = 0;
    occ_z     = {MEASURE[7:0], MEASURE[7:4]};
    free_z    = {MEASURE[15:8], MEASURE[15:12]};
    if (free_z > FULL - occ_z) free_z = FULL - occ_z;
    unknown_p = FULL - occ_p - free_p;
    conflict  = (occ_p * free_z + free_p * occ_z + FULL) >>> 12;
    num_occ   = (occ_p * (FULL - free_z) + unknown_p * occ_z) >>> 12;
    num_free  = (free_p * (FULL - occ_z) + unknown_p * free_z) >>> 12;
    denominator = FULL - conflict;
    if (denominator == 0) begin
      occ  = 0;
      free = 0;
    end else begin
      occ  = (FULL * num_occ) / denominator;
      if (occ > FULL) occ = FULL;
      free = (FULL * num_free) / denominator;
      if (free > FULL - occ) free = FULL - occ;
    end
    divisor = 256 * occ_p + P_BIRTH * (FULL - occ_p);
    share   = divisor == 0 ? 0 : (256 * P_BIRTH * (FULL - occ_p)) / divisor;
    if (share > 255) share = 255;
    newborn = (occ * share) >>> 8;
    factor  = weight == 0 ? 0 : (4096 * (occ - newborn)) / weight;
    if (factor > 65535) factor = 65535;
    record  = {8'(share), 12'(free), 12'(occ)};
  endfunction

  // Tile contents
  logic [127:0] down_flits [$];
  logic [2:0]   down_kinds [$];
  logic [65:0]  west_send [$];
  logic [65:0]  east_send [$];
  logic [63:0]  own [$];
  logic [63:0]  stayers [$];
  logic [63:0]  leavers [$];
  logic [63:0]  immigrants [$];
  int           kept;

  // Immigrants by link (0 west, 1 east) and group
  logic [63:0]  link_records [2][$];
  int           link_groups [2][$];
  int           link_group_count [2];

  // Expected state and output
  logic [63:0]  expect_copy_b [int];
  logic [63:0]  expect_copy_a [$];
  longint       expect_weights [CELLS];
  logic [31:0]  expect_records [CELLS];
  longint       expect_factors [CELLS];
  longint       expect_sum;
  logic [63:0]  expect_draws [$];
  logic [127:0] quota_flit;

  function automatic void add(input int link, input int group, input int cell_index, input int weight);
    int number;
    number = link_records[0].size() + link_records[1].size();
    if (name.substr(0, 4) == "three") begin
      link_records[link].push_back(placed(cell_index, 0, 0, 0, weight));
    end else begin
      link_records[link].push_back(placed(cell_index, number % 8, number - 9, 9 - number, weight));
    end
    link_groups[link].push_back(group);
    if (link_group_count[link] < group + 1) link_group_count[link] = group + 1;
  endfunction

  // A group end rides with the group's last immigrant or goes alone with
  // data 0, and the last group is closed by the final mark alone.
  function automatic void send_link(input int link);
    logic [65:0] flits [$];
    int          count;
    bit          last;
    if (link_group_count[link] == 0) link_group_count[link] = 1;
    for (int g = 0; g < link_group_count[link]; g++) begin
      last  = g == link_group_count[link] - 1;
      count = 0;
      foreach (link_records[link][i]) begin
        if (link_groups[link][i] == g) begin
          flits.push_back({1'b1, 1'b0, link_records[link][i]});
          count++;
        end
      end
      if (last) flits.push_back({1'b0, 1'b1, 64'd1});
      else if (count == 0) flits.push_back({1'b0, 1'b1, 64'd0});
      else flits[flits.size() - 1][64] = 1'b1;
    end
    if (link == 0) west_send = flits;
    else east_send = flits;
  endfunction

  function automatic void build_case();
    logic [127:0] flit;
    logic [31:0]  state [LANES];
    logic [31:0]  lane_zero;
    logic [63:0]  predicted;
    logic [63:0]  sorted [$];
    longint       total;
    longint       scale;
    longint       unit_weight;
    longint       quota;
    longint       accumulator;
    longint       grown;
    longint       mass;
    int           draws;
    int           slot;
    int           cell_index;

    // Immigrants, and own particles for the crowded and leavers cases
    case (name)
      "three": begin
        add(0, 0, 100, 1000);
        add(0, 0, 200, 2000);
        add(0, 0, 300, 3000);
      end
      "three_east": begin
        add(1, 0, 100, 1000);
        add(1, 0, 200, 2000);
        add(1, 0, 300, 3000);
      end
      "many", "crowded", "leavers": begin
        add(0, 0, 100, 1000);
        add(0, 0, 101, 1500);
        add(0, 0, 102, 2500);
        add(0, 0, 103, 3500);
        add(0, 0, 400, 700);
        add(0, 1, 100, 900);
        add(0, 1, 640, 1200);
        add(0, 1, 641, 1300);
        add(0, 1, 1500, 4000);
        add(0, 2, 2047, 2200);
        add(0, 2, 0, 1800);
        add(0, 2, 33, 2600);
        add(1, 0, 101, 1100);
        add(1, 0, 500, 3300);
        add(1, 0, 1023, 2900);
        add(1, 2, 103, 600);
        add(1, 2, 1024, 3100);
        add(1, 2, 1025, 1700);
        add(1, 2, 1999, 2800);
        if (name == "crowded") begin
          for (int i = 0; i < CROWD; i++) begin
            own.push_back(placed((37 * i + 5) % CELLS, 0, 0, 0, 200 + (97 * i) % 3800));
          end
        end

        // Stayers hold the counter port and leave banks of copy B free, so
        // that immigrants are written while the count pass waits with a full
        // queue. The pass then takes whole lane groups.
        if (name == "leavers") begin
          for (int i = 0; i < 900; i++) begin
            if (i < 600 && i % 4 >= 2) own.push_back(placed(2016 + i % 32, 0, 3, 200, 300 + i));
            else own.push_back(placed((53 * i + 7) % CELLS, 0, 0, 0, 200 + (89 * i) % 3800));
          end
        end
      end
      default: begin
        fail($sformatf("unknown case '%s'", name));
        return;
      end
    endcase
    send_link(0);
    send_link(1);

    // Configuration, own particles, records and measurements
    flit        = '0;
    flit[31:0]  = SEED;
    flit[35:32] = 4'd15;
    flit[39:36] = 4'd15;
    flit[43:40] = 4'd2;
    flit[51:44] = 8'(P_BIRTH);
    flit[59:52] = DECAY;
    flit[75:60] = 16'd0;
    flit[77:76] = 2'(STRIPE);
    flit[88:78] = 11'(own.size());
    down_flits.push_back(flit);
    down_kinds.push_back(KIND_CONFIG);
    for (int i = 0; i < own.size(); i += 2) begin
      down_flits.push_back({i + 1 < own.size() ? own[i + 1] : 64'd0, own[i]});
      down_kinds.push_back(KIND_PARTICLE);
    end
    for (int w = 0; w < 512; w++) begin
      down_flits.push_back('0);
      down_kinds.push_back(KIND_MASS);
    end
    for (int w = 0; w < 256; w++) begin
      down_flits.push_back({8{MEASURE}});
      down_kinds.push_back(KIND_MEASURE);
    end

    // Own particles, lane l drawing for slots l, l + LANES, ...
    for (int l = 0; l < LANES; l++) begin
      state[l] = SEED ^ (32'(STRIPE) << 8) ^ 32'(l);
      if (state[l] == 0) state[l] = 32'd1;
    end
    lane_zero = state[0];
    foreach (own[i]) begin
      state[i % LANES] = xorshift(state[i % LANES]);
      predicted = predict(own[i], state[i % LANES]);
      if (predicted[27:14] >= 14'd8192) leavers.push_back(predicted);
      else if (cell_of(predicted) == cell_of(own[i])) stayers.push_back(predicted);
      else fail($sformatf("own particle %0d leaves its cell inside the tile", i));
    end
    for (int i = 0; i < (own.size() + LANES - 1) / LANES; i++) begin
      lane_zero = xorshift(lane_zero);
    end

    // Immigrants in alternation order, from slot 1,023 downward while above
    // the stayers
    for (int g = 0; g < link_group_count[0] || g < link_group_count[1]; g++) begin
      for (int link = 0; link < 2; link++) begin
        foreach (link_records[link][i]) begin
          if (link_groups[link][i] == g) immigrants.push_back(link_records[link][i]);
        end
      end
    end
    kept = immigrants.size() < 1024 - stayers.size() ? immigrants.size() : 1024 - stayers.size();
    foreach (stayers[i]) expect_copy_b[i] = stayers[i];
    for (int i = 0; i < kept; i++) expect_copy_b[1023 - i] = immigrants[i];

    // SCATTER sorts stayers, then kept immigrants, stably by cell.
    foreach (stayers[i]) sorted.push_back(stayers[i]);
    for (int i = 0; i < kept; i++) sorted.push_back(immigrants[i]);
    for (int c = 0; c < CELLS; c++) expect_weights[c] = 0;
    foreach (sorted[i]) begin
      cell_index                 = cell_of(sorted[i]);
      expect_weights[cell_index] = expect_weights[cell_index] + weight_of(sorted[i]);
    end
    for (int c = 0; c < CELLS; c++) begin
      foreach (sorted[i]) begin
        if (cell_of(sorted[i]) == c) expect_copy_a.push_back(sorted[i]);
      end
    end

    // UPDATE and the stripe sum
    expect_sum = 0;
    for (int c = 0; c < CELLS; c++) begin
      update_cell(expect_weights[c], expect_records[c], expect_factors[c]);
      expect_sum += expect_records[c][11:0];
    end

    // The stand-in top scales as NORMALIZE does (section 3.7) with the other
    // stripes empty, so T is this stripe's sum.
    total       = expect_sum;
    scale       = (longint'(3072) << 24) / total;
    if (scale > (1 << 24) - 1) scale = (1 << 24) - 1;
    unit_weight = (43691 * total) >>> 27;
    if (unit_weight > FULL) unit_weight = FULL;
    if (unit_weight < 1) unit_weight = 1;
    quota       = (expect_sum * scale) >>> 24;
    if (quota > 1024) quota = 1024;
    flit          = '0;
    flit[10:0]    = 11'(quota);
    flit[39:16]   = 24'(scale);
    flit[59:48]   = 12'(unit_weight);
    quota_flit    = flit;

    // RESAMPLE in cell order (section 3.8)
    accumulator = longint'(xorshift(lane_zero) & 32'h00FF_FFFF);
    slot        = 0;
    for (int c = 0; c < CELLS; c++) begin
      while (slot < expect_copy_a.size() && cell_of(expect_copy_a[slot]) == c) begin
        mass = (longint'(weight_of(expect_copy_a[slot])) * expect_factors[c]) >>> 12;
        if (mass > FULL) mass = FULL;
        grown = accumulator + mass * scale;
        draws = int'((grown >>> 24) - (accumulator >>> 24));
        accumulator = grown;
        for (int d = 0; d < draws && expect_draws.size() < quota; d++) begin
          expect_draws.push_back({4'b0001, 12'(unit_weight), expect_copy_a[slot][47:0]});
        end
        slot++;
      end
      mass  = (longint'(expect_records[c][11:0]) * longint'(expect_records[c][31:24])) >>> 8;
      grown = accumulator + mass * scale;
      if ((grown >>> 24) != (accumulator >>> 24) && expect_draws.size() < quota) begin
        fail($sformatf("cell %0d would draw a birth, which the bench does not model", c));
      end
      accumulator = grown;
    end
  endfunction

  function automatic logic [63:0] copy_a(input int slot);
    case (slot % 4)
      0:       return dut.u_pa0.u_macro.mem[slot / 4];
      1:       return dut.u_pa1.u_macro.mem[slot / 4];
      2:       return dut.u_pa2.u_macro.mem[slot / 4];
      default: return dut.u_pa3.u_macro.mem[slot / 4];
    endcase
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

  always_ff @(posedge clk) begin
    down_credit_q <= rst_n && w_dn_credit[0];
    w_dn_valid[0] <= 1'b0;
    if (!rst_n) begin
      down_credits <= 0;
    end else begin
      down_credit_total <= down_credit_total + int'(down_credit_q);
      if (down_flits.size() != 0 && down_credits + int'(down_credit_q) > 0) begin
        down_sent        <= down_sent + 1;
        w_dn_valid[0]    <= 1'b1;
        w_dn_kind[2:0]   <= down_kinds.pop_front();
        w_dn_data[127:0] <= down_flits.pop_front();
        down_credits     <= down_credits + int'(down_credit_q) - 1;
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

  always_ff @(posedge clk) begin
    if (!e_rst_n) begin
      up_owed        <= CHANNEL_DEPTH;
      w_up_credit[0] <= 1'b0;
    end else begin
      up_owed        <= up_owed + int'(w_up_valid[0]) - int'(up_owed > 0);
      w_up_credit[0] <= up_owed > 0;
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
  logic        west_go;
  logic        east_go;

  // Without +gaps the receive FIFOs fill before PREDICT starts, and the
  // immigrants are taken one a cycle. With +gaps the neighbours start with
  // PREDICT and send on about half the cycles.
  always_ff @(posedge clk) begin
    west_go <= !gaps || (dut.predict_busy && ($urandom % 2) == 0);
    east_go <= !gaps || (dut.predict_busy && ($urandom % 3) != 0);
  end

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
      if (west_go && west_send.size() != 0 && west_credits + int'(west_credit_q) > 0) begin
        west_sent <= west_sent + 1;
        {w_x_in_valid, w_x_in_mark, w_x_in_data} <= west_send.pop_front();
        west_credits <= west_credits + int'(west_credit_q) - 1;
      end else begin
        west_credits <= west_credits + int'(west_credit_q);
      end
      if (east_go && east_send.size() != 0 && east_credits + int'(east_credit_q) > 0) begin
        east_sent <= east_sent + 1;
        {e_x_in_valid, e_x_in_mark, e_x_in_data} <= east_send.pop_front();
        east_credits <= east_credits + int'(east_credit_q) - 1;
      end else begin
        east_credits <= east_credits + int'(east_credit_q);
      end
      west_owed      <= west_owed + int'(w_x_out_valid || w_x_out_mark) - int'(west_owed > 0);
      east_owed      <= east_owed + int'(e_x_out_valid || e_x_out_mark) - int'(east_owed > 0);
      w_x_out_credit <= west_owed > 0;
      e_x_out_credit <= east_owed > 0;
      if (w_x_out_valid || w_x_out_mark) west_seen.push_back({w_x_out_valid, w_x_out_mark, w_x_out_data});
      if (e_x_out_valid || e_x_out_mark) east_seen.push_back({e_x_out_valid, e_x_out_mark, e_x_out_data});
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void expect_flit(input int index, input logic [2:0] kind, input string text);
    if (index >= up_flits.size()) begin
      fail($sformatf("%s: up flit %0d missing", text, index));
    end else if (up_kinds[index] != kind) begin
      fail($sformatf("%s: up flit %0d has kind %0d, expected %0d", text, index, up_kinds[index], kind));
    end
  endfunction

  // No own emigrants, so each link carries a group end alone for every
  // group but the last, then the final mark.
  function automatic void check_link(input string link, input logic [65:0] seen [$]);
    int groups;
    groups = (own.size() + 16 * LANES - 1) / (16 * LANES);
    if (groups < 1) groups = 1;
    if (seen.size() != groups) begin
      fail($sformatf("%s link carried %0d flits, expected %0d group ends", link, seen.size(), groups));
    end
    foreach (seen[i]) begin
      if (seen[i][65:64] != 2'b01 || seen[i][63:0] != 64'(i == groups - 1)) begin
        fail($sformatf("%s link flit %0d is {valid %b, mark %b, data %h}", link, i, seen[i][65], seen[i][64],
                       seen[i][63:0]));
        break;
      end
    end
  endfunction

  // Each kept immigrant is in copy A once, then copy A holds the sorted
  // particles in order.
  function automatic void check_copy_a();
    int found;
    int wrong;
    for (int i = 0; i < immigrants.size(); i++) begin
      found = 0;
      for (int s = 0; s < 1024; s++) begin
        if (copy_a(s) == immigrants[i]) found++;
      end
      if (found != int'(i < kept)) begin
        fail($sformatf("immigrant %0d (cell %0d, weight %0d) is in copy A %0d times, expected %0d", i,
                       cell_of(immigrants[i]), weight_of(immigrants[i]), found, int'(i < kept)));
      end
    end
    wrong = 0;
    foreach (expect_copy_a[s]) begin
      if (copy_a(s) != expect_copy_a[s]) begin
        if (wrong == 0) begin
          fail($sformatf("copy A slot %0d is %h, expected %h (cell %0d)", s, copy_a(s), expect_copy_a[s],
                         cell_of(expect_copy_a[s])));
        end
        wrong++;
      end
    end
    if (wrong > 1) fail($sformatf("%0d copy A slots differ in all", wrong));
  endfunction

  initial begin
    int          index;
    int          wrong;
    int          drawn;
    int          discarded;
    logic [31:0] record;
    logic [63:0] pair [2];
    logic [63:0] found [$];

    w_dn_valid[0]  = 1'b0;
    w_dn_kind[2:0] = '0;
    w_dn_data[127:0] = '0;
    w_up_credit[0] = 1'b0;
    w_x_in_valid   = 1'b0;
    w_x_in_mark    = 1'b0;
    w_x_in_data    = '0;
    e_x_in_valid   = 1'b0;
    e_x_in_mark    = 1'b0;
    e_x_in_data    = '0;
    w_x_out_credit = 1'b0;
    e_x_out_credit = 1'b0;

    if (!$value$plusargs("case=%s", name)) name = "";
    gaps = $test$plusargs("gaps");
    build_case();

    // The hand-worked record of the three-immigrant cases
    if (name.substr(0, 4) == "three" && expect_records[200] != 32'h0000_0BEB) begin
      fail($sformatf("model gives cell 200 the record %h, expected 00000beb", expect_records[200]));
    end

    repeat (40) @(posedge clk);
    rst_n <= 1'b1;

    // Copy B once PREDICT has ended
    wait (dut.predict_busy);
    wait (!dut.predict_busy);
    foreach (expect_copy_b[slot]) begin
      if (copy_b(slot) != expect_copy_b[slot]) begin
        fail($sformatf("copy B slot %0d is %h after PREDICT, expected %h", slot, copy_b(slot),
                       expect_copy_b[slot]));
      end
    end

    // Quota once the stripe's sum is up
    wait (up_kinds.size() != 0 && up_kinds[up_kinds.size() - 1] == KIND_NORM);
    @(posedge clk);
    down_flits.push_back(quota_flit);
    down_kinds.push_back(KIND_NORM);

    wait (up_kinds.size() != 0 && up_kinds[up_kinds.size() - 1] == KIND_COUNT);
    drawn     = int'(up_flits[up_flits.size() - 1][10:0]);
    discarded = int'(up_flits[up_flits.size() - 1][27:16]);
    repeat (200) @(posedge clk);

    // Tile leavers in read order, then the mark
    index = 0;
    found.delete();
    while (index < up_flits.size() && up_kinds[index] == KIND_LEAVER) begin
      if (up_flits[index][60]) found.push_back(up_flits[index][63:0]);
      if (up_flits[index][124]) found.push_back(up_flits[index][127:64]);
      index++;
    end
    if (found != leavers) begin
      fail($sformatf("%0d tile leavers differ from the %0d expected", found.size(), leavers.size()));
    end
    expect_flit(index, KIND_MARK, "end of leavers");
    index++;

    // Cell records and sum
    wrong = 0;
    for (int w = 0; w < 512; w++) begin
      expect_flit(index, KIND_MASS, "cell records");
      for (int i = 0; i < 4; i++) begin
        record = up_flits[index][32 * i +: 32];
        if (record != expect_records[4 * w + i]) begin
          if (wrong < 8) begin
            fail($sformatf("cell %0d record is %h, expected %h (weight %0d)", 4 * w + i, record,
                           expect_records[4 * w + i], expect_weights[4 * w + i]));
          end
          wrong++;
        end
      end
      index++;
    end
    if (wrong > 8) fail($sformatf("%0d cell records differ in all", wrong));
    expect_flit(index, KIND_NORM, "stripe sum");
    if (index < up_flits.size() && up_flits[index][22:0] != 23'(expect_sum)) begin
      fail($sformatf("stripe sum is %0d, expected %0d", up_flits[index][22:0], expect_sum));
    end
    index++;

    // Particles and count
    if (drawn != expect_draws.size() || discarded != immigrants.size() - kept) begin
      fail($sformatf("count flit gives %0d drawn and %0d discarded, expected %0d and %0d", drawn, discarded,
                     expect_draws.size(), immigrants.size() - kept));
    end
    wrong = 0;
    for (int f = 0; f < (expect_draws.size() + 1) / 2; f++) begin
      if (index >= up_flits.size() || up_kinds[index] != KIND_PARTICLE) begin
        fail($sformatf("particle flit %0d missing", f));
        break;
      end
      pair[0] = expect_draws[2 * f];
      pair[1] = 2 * f + 1 < expect_draws.size() ? expect_draws[2 * f + 1] : 64'd0;
      if (up_flits[index] != {pair[1], pair[0]}) begin
        if (wrong == 0) begin
          fail($sformatf("particle flit %0d is %h, expected %h", f, up_flits[index], {pair[1], pair[0]}));
        end
        wrong++;
      end
      index++;
    end
    if (wrong > 1) fail($sformatf("%0d particle flits differ in all", wrong));
    expect_flit(index, KIND_COUNT, "particle count");
    index++;
    if (index != up_flits.size()) begin
      fail($sformatf("%0d up flits, expected %0d", up_flits.size(), index));
    end

    check_copy_a();
    check_link("west", west_seen);
    check_link("east", east_seen);

    // Credits, each receiver's whole depth once and one a flit
    if (down_credit_total != down_sent + CHANNEL_DEPTH) begin
      fail($sformatf("%0d down credits for %0d flits", down_credit_total, down_sent));
    end
    if (west_credit_total != west_sent + EXCHANGE_DEPTH || east_credit_total != east_sent + EXCHANGE_DEPTH) begin
      fail($sformatf("link credits west %0d for %0d flits, east %0d for %0d", west_credit_total, west_sent,
                     east_credit_total, east_sent));
    end

    $display("case %s at LANES %0d: %0d immigrants, %0d kept, %0d stayers, %0d leavers, %0d drawn, %0d cycles",
             name, LANES, immigrants.size(), kept, stayers.size(), leavers.size(), drawn, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG) begin
      $display("BENCH FAIL watchdog in case %s", name);
      $finish;
    end
  end

endmodule
