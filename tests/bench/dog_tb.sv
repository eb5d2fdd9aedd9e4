// ============================================================================
// dog_tb.sv                  Self-checking testbench of dog_top
// ============================================================================

`timescale 1ns/1ps

module dog_tb;

  // Vector limits
  localparam int MAX_BEATS       = 65536;
  localparam int MAX_TILES       = 256;
  localparam int MAX_RING_WRITES = 256;

  // Ring node, commands and registers
  localparam logic [7:0]  NODE         = 8'h10;
  localparam logic [7:0]  OTHER_NODE   = 8'h11;
  localparam logic [7:0]  CMD_WRITE    = 8'h01;
  localparam logic [7:0]  CMD_READ     = 8'h02;
  localparam logic [7:0]  REPLY_WRITE  = 8'h81;
  localparam logic [7:0]  REPLY_READ   = 8'h82;
  localparam logic [7:0]  REG_ID       = 8'h00;
  localparam logic [7:0]  REG_COMMIT   = 8'h04;
  localparam logic [7:0]  REG_SEED     = 8'h08;
  localparam logic [7:0]  REG_MOTION   = 8'h0C;
  localparam logic [7:0]  REG_MASS     = 8'h10;
  localparam logic [7:0]  REG_TILES    = 8'h14;
  localparam logic [7:0]  REG_LAST     = 8'h18;
  localparam logic [31:0] ID_VALUE     = 32'h444F4701;
  localparam logic [31:0] SEED_RESET   = 32'h00000001;
  localparam logic [31:0] MOTION_RESET = 32'h00000255;
  localparam logic [31:0] MASS_RESET   = 32'h0000E608;

  // Output line flags
  localparam int LINE_TLAST  = 256;
  localparam int LINE_LEAVER = 257;
  localparam int VALID_BIT   = 60;

  // Resets and clocks
  localparam int  RST_CYCLES      = 32;
  localparam int  RING_RST_CYCLES = 4;
  localparam real RING_HALF_NS    = 2.5;
  localparam real RING_PHASE_NS   = 1.37;
  localparam real PIN_DELAY_NS    = 0.1;

  // The pin reset passes two synchronizer stages before the output
  // registers clear, so outputs are judged only from this many cycles on.
  localparam int RESET_GRACE = 6;

  // Settling time after a commit or a tile, in ring cycles
  localparam int TRANSFER_WAIT = 12;

  // Longest wait for one tile or for tready, in clk cycles
  localparam int TILE_TIMEOUT = 40000;

  // Spans of the configuration and status transfers, swept by the landings
  localparam int CONFIG_SPAN_CLK  = 40;
  localparam int CONFIG_SPAN_RING = 8;
  localparam int STATUS_SPAN_CLK  = 32;
  localparam int STATUS_SPAN_RING = 6;

  // Largest interval between trailers at LANES = 1, which the top keeps
  localparam int TILE_CYCLES_LIMIT = 9500;

  // A particle section of 1,024 particles of one stripe is 512 flits on
  // that stripe's channel. It is timed from its second beat, because the
  // output rotation may wait after the first for the count flits of the
  // empty stripes. A channel moves at most one flit a cycle, and its 8
  // credits cover a round trip of 7 + 2k cycles to stripe k.
  localparam int PARTICLE_FLITS  = 510;
  localparam int CHANNEL_CREDITS = 8;
  localparam int TRAILER_HOLD    = 400;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [255:0] s_axis_tile_tdata;
  logic         s_axis_tile_tvalid;
  logic         s_axis_tile_tlast;
  logic         s_axis_tile_tready;
  logic [255:0] m_axis_tile_tdata;
  logic         m_axis_tile_tvalid;
  logic         m_axis_tile_tlast;
  logic         m_axis_tile_tready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  dog_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tile_tdata  (s_axis_tile_tdata),
    .s_axis_tile_tvalid (s_axis_tile_tvalid),
    .s_axis_tile_tlast  (s_axis_tile_tlast),
    .s_axis_tile_tready (s_axis_tile_tready),
    .m_axis_tile_tdata  (m_axis_tile_tdata),
    .m_axis_tile_tvalid (m_axis_tile_tvalid),
    .m_axis_tile_tlast  (m_axis_tile_tlast),
    .m_axis_tile_tready (m_axis_tile_tready),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name;
  string case_name;
  string cases_dir;
  string also_name;
  int    seed;
  int    in_stall;
  int    out_stall;
  int    tile_limit;
  int    landings;
  int    watchdog_cycles;
  real   period_ns;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd phase keeps ring edges from lining up with clk edges. A held
  // ring clock stops low and restarts on the same grid.
  bit ring_clock_held;

  initial begin
    ring_clk = 1'b0;
    ring_clock_held = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      #(RING_HALF_NS);
      if (!ring_clock_held || ring_clk)
        ring_clk = ~ring_clk;
    end
  end

  int clk_cycle;
  int ring_cycle;

  initial begin
    clk_cycle = 0;
    ring_cycle = 0;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Failure and random numbers
  // ==========================================================================

  bit failed;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (clk cycle %0d, test %s, case %s)", reason, clk_cycle, test_name, case_name);
    end
    $finish;
  endtask

  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  logic [259:0] input_lines [MAX_BEATS];
  logic [259:0] output_lines [MAX_BEATS];
  logic [39:0]  ring_lines [MAX_RING_WRITES];
  logic [31:0]  meta_lines [4];

  int          input_count;
  int          output_count;
  int          tile_count;
  int          ring_count;
  int          input_start [MAX_TILES + 1];
  int          output_start [MAX_TILES + 1];
  logic [31:0] case_seed;
  logic [31:0] case_motion;
  logic [31:0] case_mass;

  task automatic load_case(input string name);
    string base;
    int    tiles_in;
    int    tiles_out;
    base = {cases_dir, "/", name, "/"};

    meta_lines = '{default: '0};
    $readmemh({base, "meta.hex"}, meta_lines);
    input_count  = int'(meta_lines[0]);
    output_count = int'(meta_lines[1]);
    tile_count   = int'(meta_lines[2]);
    ring_count   = int'(meta_lines[3]);
    if (tile_count == 0 || input_count == 0 || output_count == 0)
      fail($sformatf("case %s has no tiles (meta.hex missing or empty)", name));
    if (input_count > MAX_BEATS || output_count > MAX_BEATS || tile_count > MAX_TILES || ring_count > MAX_RING_WRITES)
      fail($sformatf("case %s is larger than the bench limits", name));

    for (int i = 0; i < MAX_BEATS; i++) begin
      input_lines[i]  = '0;
      output_lines[i] = '0;
    end
    $readmemh({base, "input.hex"}, input_lines);
    $readmemh({base, "output.hex"}, output_lines);
    $readmemh({base, "ring.hex"}, ring_lines);

    // Tile bounds
    tiles_in = 0;
    input_start[0] = 0;
    for (int i = 0; i < input_count; i++)
      if (input_lines[i][LINE_TLAST] && tiles_in < MAX_TILES) begin
        tiles_in++;
        input_start[tiles_in] = i + 1;
      end
    tiles_out = 0;
    output_start[0] = 0;
    for (int i = 0; i < output_count; i++)
      if (output_lines[i][LINE_TLAST] && !output_lines[i][LINE_LEAVER] && tiles_out < MAX_TILES) begin
        tiles_out++;
        output_start[tiles_out] = i + 1;
      end
    if (tiles_in != tile_count || tiles_out != tile_count)
      fail($sformatf("case %s: %0d tiles in meta.hex, %0d in input.hex, %0d in output.hex", name, tile_count, tiles_in, tiles_out));

    // Configuration set of the case
    case_seed   = SEED_RESET;
    case_motion = MOTION_RESET;
    case_mass   = MASS_RESET;
    for (int i = 0; i < ring_count; i++)
      case (ring_lines[i][39:32])
        REG_SEED:   case_seed   = ring_lines[i][31:0];
        REG_MOTION: case_motion = ring_lines[i][31:0];
        REG_MASS:   case_mass   = ring_lines[i][31:0];
        default: ;
      endcase
    if (ring_count == 0 || ring_lines[ring_count - 1] != {REG_COMMIT, 32'd1})
      fail($sformatf("case %s: ring.hex does not end with a commit", name));

    if (tile_limit > 0 && tile_limit < tile_count)
      tile_count = tile_limit;
    $display("case %s: %0d tiles, %0d input beats, %0d output beats, seed %08x", name, tile_count,
             input_start[tile_count], output_start[tile_count], case_seed);
  endtask

  // The shortest tile of the case, for runs that repeat tiles
  function automatic int shortest_tile();
    int best;
    best = 0;
    for (int j = 1; j < tile_count; j++)
      if (input_start[j + 1] - input_start[j] + output_start[j + 1] - output_start[j] <
          input_start[best + 1] - input_start[best] + output_start[best + 1] - output_start[best])
        best = j;
    return best;
  endfunction

  // ==========================================================================
  // Input stream
  // ==========================================================================

  // Tile j of the case may be sent at another sequence number t than its
  // own when the seed is moved by (j ^ t) << 16, because the generators
  // start from seed ^ (t << 16) and nothing else in a tile depends on t.

  typedef struct {
    int tile;
    int sequence_number;
  } tile_entry_t;

  int          send_list [$];
  int          send_position;
  int          send_line;
  int          release_count;
  bit          source_enable;
  bit          source_stall;
  int          sequence_next;
  int          headers_accepted;
  int          headers_queued;
  int          tiles_queued;
  int          input_beats_taken;
  int          misframed_position;
  int          framing_expected;
  int          header_cycle [$];
  int          input_end_cycle [$];
  int          input_particle_second;
  int          input_particle_last;
  int          input_particle_beats;
  int          input_particle_span [$];
  int          input_particle_count [$];
  tile_entry_t expect_queue [$];

  initial begin
    s_axis_tile_tdata  = '0;
    s_axis_tile_tvalid = 1'b0;
    s_axis_tile_tlast  = 1'b0;
    send_position      = 0;
    send_line          = 0;
    release_count      = 0;
    source_enable      = 1'b0;
    source_stall       = 1'b0;
    sequence_next      = 0;
    headers_accepted   = 0;
    headers_queued     = 0;
    tiles_queued       = 0;
    input_beats_taken  = 0;
    misframed_position = -1;
    framing_expected   = 0;
    input_particle_second = 0;
    input_particle_last   = 0;
    input_particle_beats  = 0;
  end

  // The particle section of an input tile lies between the 512 measurement
  // beats after the header and the 1,024 record beats at its end.
  function automatic bit input_particle_line(input int line);
    int tile;
    tile = send_list[send_position];
    return line >= input_start[tile] + 513 && line < input_start[tile + 1] - 1024;
  endfunction

  // The tile at this place in the send list has its tlast moved from the
  // last record beat to the header, which counts two framing errors.
  function automatic bit tlast_moved(input int line);
    int tile;
    if (send_position != misframed_position)
      return 1'b0;
    tile = send_list[send_position];
    return line == input_start[tile] || line == input_start[tile + 1] - 1;
  endfunction

  function automatic bit source_ready();
    if (!source_enable || send_position >= send_list.size())
      return 1'b0;
    if (send_line == input_start[send_list[send_position]] && send_position >= release_count)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (source_enable && s_axis_tile_tvalid && s_axis_tile_tready) begin
      input_beats_taken++;
      if (tlast_moved(send_line))
        framing_expected++;
      if (send_line == input_start[send_list[send_position]]) begin
        expect_queue.push_back('{tile: send_list[send_position], sequence_number: sequence_next});
        sequence_next++;
        headers_accepted++;
        header_cycle.push_back(clk_cycle);
        input_particle_beats = 0;
      end
      if (input_particle_line(send_line)) begin
        if (input_particle_beats == 1)
          input_particle_second = clk_cycle;
        input_particle_last = clk_cycle;
        input_particle_beats++;
      end
      send_line++;
      if (send_line == input_start[send_list[send_position] + 1]) begin
        input_end_cycle.push_back(clk_cycle);
        input_particle_span.push_back(input_particle_beats > 1 ? input_particle_last - input_particle_second : 0);
        input_particle_count.push_back(input_particle_beats);
        send_position++;
        if (send_position < send_list.size())
          send_line = input_start[send_list[send_position]];
      end
      s_axis_tile_tvalid <= 1'b0;
    end

    // A beat once offered stays until it is taken.
    if (!(source_enable && s_axis_tile_tvalid && !s_axis_tile_tready)) begin
      if (source_ready() && !(source_stall && chance(in_stall))) begin
        s_axis_tile_tdata  <= input_lines[send_line][255:0];
        s_axis_tile_tlast  <= input_lines[send_line][LINE_TLAST] ^ tlast_moved(send_line);
        s_axis_tile_tvalid <= 1'b1;
      end else begin
        s_axis_tile_tvalid <= 1'b0;
      end
    end
  end

  // Tile j of the case, to be sent after those queued. The counts give
  // the values of headers_accepted and tiles_done once it is through.
  task automatic queue_tile(input int tile);
    headers_queued++;
    tiles_queued++;
    send_list.push_back(tile);
    if (send_list.size() == 1 || send_position >= send_list.size() - 1) begin
      send_position = send_list.size() - 1;
      send_line = input_start[tile];
    end
  endtask

  task automatic release_tiles(input int count);
    release_count = count;
  endtask

  // Put the next header on the pins at once, without waiting for an edge
  task automatic offer_header_now();
    s_axis_tile_tdata  = input_lines[send_line][255:0];
    s_axis_tile_tlast  = input_lines[send_line][LINE_TLAST];
    s_axis_tile_tvalid = 1'b1;
  endtask

  // ==========================================================================
  // Output stream
  // ==========================================================================

  bit          sink_enable;
  bit          sink_stall;
  bit          sink_hold;
  bit          trailer_pause;
  int          pause_left;
  bit          output_active;
  int          output_line;
  int          output_end;
  int          output_sequence;
  int          output_beats_taken;
  int          tiles_done;
  int          tile_first_cycle;
  int          tile_beats;
  int          particle_line;
  int          particle_second;
  int          particle_last;
  int          particle_beats;
  int          trailer_cycle [$];
  int          output_first_cycle [$];
  int          output_tile_beats [$];
  int          output_particle_span [$];
  int          output_particle_count [$];
  logic [63:0] leaver_pool [$];
  logic [255:0] last_trailer;
  logic [255:0] trailers [$];

  initial begin
    m_axis_tile_tready = 1'b0;
    sink_enable        = 1'b0;
    sink_stall         = 1'b0;
    sink_hold          = 1'b0;
    trailer_pause      = 1'b0;
    pause_left         = 0;
    output_active      = 1'b0;
    output_line        = 0;
    output_end         = 0;
    output_sequence    = 0;
    output_beats_taken = 0;
    tiles_done         = 0;
    tile_first_cycle   = 0;
    tile_beats         = 0;
    particle_line      = 0;
    particle_second    = 0;
    particle_last      = 0;
    particle_beats     = 0;
    last_trailer       = '0;
  end

  function automatic string beat_text(input logic [255:0] data, input logic last);
    return $sformatf("tlast %0d tdata %064x", last, data);
  endfunction

  task automatic take_leavers(input logic [255:0] data, input logic last, input int beat);
    int found;
    int position;
    if (last)
      fail($sformatf("leaver beat %0d has tlast", beat));
    if (data[255:128] != '0)
      fail($sformatf("leaver beat %0d has a nonzero upper half: %s", beat, beat_text(data, last)));
    found = 0;
    for (int half = 0; half < 2; half++) begin
      logic [63:0] record;
      record = data[64 * half +: 64];
      if (record[VALID_BIT]) begin
        position = -1;
        foreach (leaver_pool[i])
          if (position < 0 && leaver_pool[i] == record)
            position = i;
        if (position < 0)
          fail($sformatf("leaver beat %0d: record %016x is not among the %0d leavers still expected",
                         beat, record, leaver_pool.size()));
        leaver_pool.delete(position);
        found++;
      end else if (record != '0) begin
        fail($sformatf("leaver beat %0d: unused position %0d is %016x, not zero", beat, half, record));
      end
    end
    if (found == 0)
      fail($sformatf("leaver beat %0d holds no leaver: %s", beat, beat_text(data, last)));
  endtask

  task automatic take_output(input logic [255:0] data, input logic last);
    logic [255:0] expected;
    logic         expected_last;
    int           beat;
    beat = output_beats_taken;
    output_beats_taken++;
    tile_beats++;

    // Start of a tile
    if (!output_active) begin
      tile_entry_t entry;
      if (expect_queue.size() == 0)
        fail($sformatf("output beat %0d with no tile in flight: %s", beat, beat_text(data, last)));
      entry = expect_queue.pop_front();
      output_line     = output_start[entry.tile];
      output_end      = output_start[entry.tile + 1];
      output_sequence = entry.sequence_number;
      output_active    = 1'b1;
      tile_first_cycle = clk_cycle;
      tile_beats       = 0;

      // Particle beats follow the leavers and the 1,024 record beats.
      particle_line = output_line;
      while (particle_line < output_end && output_lines[particle_line][LINE_LEAVER])
        particle_line++;
      particle_line += 1024;
      particle_beats = 0;
    end

    // Tile leavers, compared as a multiset
    if (leaver_pool.size() == 0) begin
      while (output_line < output_end && output_lines[output_line][LINE_LEAVER]) begin
        for (int half = 0; half < 2; half++)
          if (output_lines[output_line][64 * half + VALID_BIT])
            leaver_pool.push_back(output_lines[output_line][64 * half +: 64]);
        output_line++;
      end
    end
    if (leaver_pool.size() != 0) begin
      take_leavers(data, last, beat);
      return;
    end

    // Every other beat exactly
    if (output_line >= output_end)
      fail($sformatf("output beat %0d beyond the end of the tile: %s", beat, beat_text(data, last)));
    expected      = output_lines[output_line][255:0];
    expected_last = output_lines[output_line][LINE_TLAST];
    if (expected_last)
      expected[159:144] = 16'(output_sequence);
    if (data !== expected || last !== expected_last)
      fail($sformatf("output beat %0d (line %0d): got %s, expected %s", beat, output_line,
                     beat_text(data, last), beat_text(expected, expected_last)));
    if (output_line >= particle_line && !expected_last) begin
      if (particle_beats == 1)
        particle_second = clk_cycle;
      particle_last = clk_cycle;
      particle_beats++;
    end
    output_line++;

    // End of a tile
    if (expected_last) begin
      output_active = 1'b0;
      last_trailer  = expected;
      trailers.push_back(expected);
      trailer_cycle.push_back(clk_cycle);
      output_first_cycle.push_back(tile_first_cycle);
      output_tile_beats.push_back(tile_beats);
      output_particle_span.push_back(particle_beats > 1 ? particle_last - particle_second : 0);
      output_particle_count.push_back(particle_beats);
      tiles_done++;
    end
  endtask

  // A trailer pause stops the sink with three beats of the tile left, so
  // the trailer waits behind a full output buffer. A trailer hold lowers
  // tready once only the trailer is left and keeps it low for hold_length
  // cycles from the first cycle in which the trailer is offered.
  bit trailer_hold;
  bit trailer_hold_random;
  bit hold_active;
  int hold_length;
  int hold_offer_cycle;

  initial begin
    trailer_hold        = 1'b0;
    trailer_hold_random = 1'b0;
    hold_active         = 1'b0;
    hold_length         = 0;
    hold_offer_cycle    = -1;
  end

  always @(posedge clk) begin
    if (sink_enable && m_axis_tile_tvalid && m_axis_tile_tready) begin
      take_output(m_axis_tile_tdata, m_axis_tile_tlast);
      if (trailer_pause && output_active && output_line == output_end - 3)
        pause_left = 16;
      if (trailer_hold && output_active && output_line == output_end - 1 && leaver_pool.size() == 0) begin
        hold_active      = 1'b1;
        hold_offer_cycle = -1;
        hold_length      = trailer_hold_random ? random_below(TRAILER_HOLD) : TRAILER_HOLD;
      end
    end else if (pause_left > 0) begin
      pause_left--;
    end

    if (hold_active && hold_offer_cycle < 0 && m_axis_tile_tvalid && m_axis_tile_tlast)
      hold_offer_cycle = clk_cycle;
    if (hold_active && hold_offer_cycle >= 0 && clk_cycle - hold_offer_cycle >= hold_length - 1)
      hold_active = 1'b0;
    m_axis_tile_tready <= sink_enable && !sink_hold && !hold_active && pause_left == 0 &&
                          !(sink_stall && chance(out_stall));
  end

  // The trailer is offered and held at the port
  function automatic bit trailer_waiting();
    return hold_active && hold_offer_cycle >= 0 && m_axis_tile_tvalid && m_axis_tile_tlast;
  endfunction

  // Forget every tile in flight after a reset of clk
  task automatic restart_streams();
    send_list.delete();
    send_position = 0;
    send_line     = 0;
    release_count = 0;
    sequence_next = 0;
    expect_queue.delete();
    leaver_pool.delete();
    output_active      = 1'b0;
    headers_queued     = headers_accepted;
    tiles_queued       = tiles_done;
    misframed_position = -1;
    framing_expected   = 0;
  endtask

  // ==========================================================================
  // Scan enable
  // ==========================================================================

  // Every run here is functional. The top's setup false path to the
  // partitions' scan inputs holds only while no scan flop selects its scan
  // input, so scan_en, which each partition passes east to the next one's
  // w_scan_en, must be low at every clk edge from the first.
  always @(posedge clk)
    assert (scan_en === 1'b0)
      else fail("scan_en not low in a functional run");

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit clk_in_reset;
  int reset_fall_cycle;
  int reset_rise_cycle;

  initial begin
    clk_in_reset     = 1'b0;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
  end

  // No transfer while the clk side is in reset
  always @(posedge clk)
    if (clk_in_reset && clk_cycle >= reset_fall_cycle + RESET_GRACE) begin
      if (s_axis_tile_tready)
        fail("s_axis_tile_tready high during rst_n");
      if (m_axis_tile_tvalid)
        fail("m_axis_tile_tvalid high during rst_n");
    end

  // rst_n low for the given number of clk cycles, starting after this edge
  task automatic clk_reset_pulse(input int cycles);
    #(PIN_DELAY_NS);
    rst_n = 1'b0;
    clk_in_reset = 1'b1;
    reset_fall_cycle = clk_cycle;
    source_enable = 1'b0;
    repeat (cycles) @(posedge clk);
    #(PIN_DELAY_NS);
    rst_n = 1'b1;
    clk_in_reset = 1'b0;
    reset_rise_cycle = clk_cycle;
    restart_streams();
    source_enable = 1'b1;
  endtask

  // ring_rst_n low for the given number of ring cycles, starting after this edge
  task automatic ring_reset_pulse(input int cycles);
    #(PIN_DELAY_NS);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(PIN_DELAY_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    fork
      clk_reset_pulse(RST_CYCLES);
      ring_reset_pulse(RING_RST_CYCLES);
    join
  endtask

  // Power-on reset of both sides; outputs are judged only after it
  task automatic power_on_reset();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    clk_in_reset = 1'b1;
    reset_fall_cycle = clk_cycle;
    repeat (RST_CYCLES + 8) @(posedge clk);
    #(PIN_DELAY_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    clk_in_reset = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_watch    = 1'b1;
    sink_enable   = 1'b1;
    source_enable = 1'b1;
  endtask

  // Wait for tready after a reset of clk
  task automatic wait_tile_ready(input string what);
    int start;
    start = clk_cycle;
    while (!s_axis_tile_tready) begin
      @(posedge clk);
      if (clk_cycle - start > TILE_TIMEOUT)
        fail($sformatf("%s: s_axis_tile_tready still low %0d cycles after rst_n", what, clk_cycle - start));
    end
  endtask

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  typedef struct {
    int         cycle;
    logic [7:0] data;
  } ring_byte_t;

  bit         ring_watch;
  ring_byte_t ring_out_queue [$];

  initial begin
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
    ring_watch    = 1'b0;
  end

  always @(posedge ring_clk)
    if (ring_watch && ring_out_valid)
      ring_out_queue.push_back('{cycle: ring_cycle, data: ring_out_data});

  // Bytes on consecutive cycles, then one idle cycle. Returns just after
  // the edge that samples the last byte, and gives the edge that samples
  // the first. Inputs change a little after an edge to avoid races.
  task automatic ring_send(input logic [71:0] packet, input int length, output int first_edge);
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      if (i == 0)
        first_edge = ring_cycle + 1;
      #(PIN_DELAY_NS);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[8 * i +: 8];
    end
    @(posedge ring_clk);
    #(PIN_DELAY_NS);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // Each byte comes out one ring cycle after the node sampled it. A reply
  // may be given in one of two forms (see the cut packets below).
  task automatic ring_expect_either(input int first_edge, input int length, input logic [71:0] expected,
                                    input logic [71:0] alternative, input string what);
    logic [71:0] received;
    logic [71:0] mask;
    while (ring_cycle < first_edge + length + 3)
      @(posedge ring_clk);
    if (ring_out_queue.size() != length)
      fail($sformatf("ring %s: %0d bytes out, expected %0d", what, ring_out_queue.size(), length));
    received = '0;
    mask     = '0;
    for (int i = 0; i < length; i++) begin
      ring_byte_t out;
      out = ring_out_queue.pop_front();
      if (out.cycle != first_edge + 1 + i)
        fail($sformatf("ring %s: byte %0d came out in ring cycle %0d, expected %0d", what, i, out.cycle,
                       first_edge + 1 + i));
      received[8 * i +: 8] = out.data;
      mask[8 * i +: 8]     = 8'hFF;
    end
    if (received !== (expected & mask) && received !== (alternative & mask))
      fail($sformatf("ring %s: %0d bytes out %0x, expected %0x", what, length, received, expected & mask));
  endtask

  task automatic ring_expect(input int first_edge, input int length, input logic [71:0] expected, input string what);
    ring_expect_either(first_edge, length, expected, expected, what);
  endtask

  function automatic logic [55:0] packet_of(input logic [7:0] node, input logic [7:0] command,
                                            input logic [7:0] address, input logic [31:0] data);
    return {data, address, command, node};
  endfunction

  task automatic ring_packet(input logic [71:0] packet, input int length, input logic [71:0] expected,
                             input string what);
    int first_edge;
    if (ring_out_queue.size() != 0)
      fail($sformatf("ring %s: %0d bytes came out with no packet sent", what, ring_out_queue.size()));
    ring_send(packet, length, first_edge);
    ring_expect(first_edge, length, expected, what);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_packet(packet_of(NODE, CMD_WRITE, address, data), 7, packet_of(NODE, REPLY_WRITE, address, data),
                $sformatf("write %02x", address));
  endtask

  // The data bytes sent are the complement, so the reply must replace them.
  task automatic ring_read_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    ring_packet(packet_of(NODE, CMD_READ, address, ~expected), 7, packet_of(NODE, REPLY_READ, address, expected),
                $sformatf("read %02x (%s)", address, what));
  endtask

  // A read whose value is returned. The data bytes sent are all ones, which
  // no register of this bench's runs can hold, so a reply that leaves them
  // in place is seen.
  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, input string what);
    int          first_edge;
    logic [55:0] received;
    if (ring_out_queue.size() != 0)
      fail($sformatf("ring read %02x (%s): %0d bytes came out with no packet sent", address, what,
                     ring_out_queue.size()));
    ring_send(packet_of(NODE, CMD_READ, address, 32'hFFFF_FFFF), 7, first_edge);
    while (ring_cycle < first_edge + 10)
      @(posedge ring_clk);
    if (ring_out_queue.size() != 7)
      fail($sformatf("ring read %02x (%s): %0d bytes out, expected 7", address, what, ring_out_queue.size()));
    for (int i = 0; i < 7; i++) begin
      ring_byte_t out;
      out = ring_out_queue.pop_front();
      if (out.cycle != first_edge + 1 + i)
        fail($sformatf("ring read %02x (%s): byte %0d came out in ring cycle %0d, expected %0d", address, what,
                       i, out.cycle, first_edge + 1 + i));
      received[8 * i +: 8] = out.data;
    end
    if (received[23:0] != {address, REPLY_READ, NODE})
      fail($sformatf("ring read %02x (%s): reply header %06x, expected %06x", address, what, received[23:0],
                     {address, REPLY_READ, NODE}));
    value = received[55:24];
  endtask

  // A commit whose reply is not awaited; returns at the edge that samples its last byte
  task automatic ring_commit_unchecked(input logic [31:0] value);
    int first_edge;
    if (ring_out_queue.size() != 0)
      fail($sformatf("ring commit: %0d bytes came out with no packet sent", ring_out_queue.size()));
    ring_send(packet_of(NODE, CMD_WRITE, REG_COMMIT, value), 7, first_edge);
  endtask

  task automatic ring_flush(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    ring_out_queue.delete();
  endtask

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  function automatic logic [31:0] seed_for(input int tile, input int sequence_number);
    return case_seed ^ (32'(tile ^ sequence_number) << 16);
  endfunction

  // The ring writes of the case, as listed
  task automatic configure_case();
    for (int i = 0; i < ring_count; i++)
      ring_write(ring_lines[i][39:32], ring_lines[i][31:0]);
    repeat (TRANSFER_WAIT) @(posedge ring_clk);
  endtask

  // The case set with the seed moved for tile j at sequence number t
  task automatic configure_for(input int tile, input int sequence_number);
    ring_write(REG_SEED, seed_for(tile, sequence_number));
    ring_write(REG_MOTION, case_motion);
    ring_write(REG_MASS, case_mass);
    ring_write(REG_COMMIT, 32'd1);
    repeat (TRANSFER_WAIT) @(posedge ring_clk);
  endtask

  task automatic check_registers_reset(input string what);
    ring_read_check(REG_ID, ID_VALUE, what);
    ring_read_check(REG_SEED, SEED_RESET, what);
    ring_read_check(REG_MOTION, MOTION_RESET, what);
    ring_read_check(REG_MASS, MASS_RESET, what);
    ring_read_check(REG_TILES, 32'd0, what);
    ring_read_check(REG_LAST, 32'd0, what);
  endtask

  // TILES and LAST from the trailer of a tile
  task automatic check_status_of(input logic [255:0] trailer, input string what);
    logic [15:0] discarded;
    discarded = '0;
    for (int k = 0; k < 4; k++)
      discarded += trailer[16 * k + 80 +: 16];
    ring_read_check(REG_TILES, {16'(framing_expected), trailer[159:144] + 16'd1}, {what, ", tiles done"});
    ring_read_check(REG_LAST, {discarded, trailer[15:0]}, {what, ", leavers and discards"});
  endtask

  task automatic check_status(input string what);
    repeat (TRANSFER_WAIT) @(posedge ring_clk);
    check_status_of(last_trailer, what);
  endtask

  task automatic wait_tiles(input int count, input string what);
    int start;
    start = clk_cycle;
    while (tiles_done < count) begin
      @(posedge clk);
      if (clk_cycle - start > TILE_TIMEOUT)
        fail($sformatf("%s: %0d of %0d tiles out after %0d cycles", what, tiles_done, count, clk_cycle - start));
    end
  endtask

  task automatic wait_headers(input int count);
    while (headers_accepted < count)
      @(posedge clk);
  endtask

  // Queue tiles 0 to tile_count - 1 of the case and send them back to back
  task automatic run_case_tiles(input string what);
    int first;
    first = tiles_done;
    for (int j = 0; j < tile_count; j++)
      queue_tile(j);
    release_tiles(send_list.size());
    for (int j = 1; j <= tile_count; j++)
      wait_tiles(first + j, what);
    check_status(what);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic report_rates();
    for (int i = 0; i < trailer_cycle.size(); i++)
      $display("tile %0d: input %0d beats in cycles %0d to %0d, output %0d beats in cycles %0d to %0d", i,
               input_start[i + 1] - input_start[i], header_cycle[i], input_end_cycle[i],
               output_tile_beats[i], output_first_cycle[i], trailer_cycle[i]);
  endtask

  // Back-to-back tiles; the figure is the largest gap between trailers
  task automatic test_workload();
    int largest;
    configure_case();
    run_case_tiles("workload");
    report_rates();
    if (trailer_cycle.size() < 2)
      fail("workload needs at least two tiles for its figure");
    largest = 0;
    for (int i = 1; i < trailer_cycle.size(); i++)
      if (trailer_cycle[i] - trailer_cycle[i - 1] > largest)
        largest = trailer_cycle[i] - trailer_cycle[i - 1];
    $display("input beats %0d, output beats %0d, cycles %0d", input_beats_taken, output_beats_taken,
             trailer_cycle[trailer_cycle.size() - 1] - header_cycle[0]);
    $display("FIGURE tile_cycles %0d", largest);
  endtask

  task automatic test_case();
    configure_case();
    run_case_tiles(test_name);
  endtask

  // The tiles of a second case after those of the run, each with its seed
  // moved to the sequence number that it is sent at
  task automatic test_also(input string name);
    case_name = name;
    load_case(name);
    for (int j = 0; j < tile_count; j++) begin
      configure_for(j, sequence_next);
      queue_tile(j);
      release_tiles(send_list.size());
      wait_tiles(tiles_queued, name);
      check_status(name);
    end
  endtask

  // A status that arrives while the one before is still crossing. The ring
  // clock is held from the first tile until the third is in its particle
  // section, so the first status waits for its acknowledge, and the second
  // is sent from the live counters once that returns. The sink then holds
  // the third tile while TILES and LAST are read. The fourth tile discards
  // 2,048 immigrants in one stripe, which the last read of LAST must show.
  task automatic test_overflow();
    int particle_line;
    if (tile_count < 4)
      fail("overflow needs four tiles");
    configure_case();
    trailer_pause = 1'b1;
    for (int j = 0; j < tile_count; j++)
      queue_tile(j);
    release_tiles(send_list.size());
    ring_clock_held = 1'b1;

    particle_line = output_start[2];
    while (output_lines[particle_line][LINE_LEAVER])
      particle_line++;
    particle_line += 1024 + 8;
    while (!(tiles_done == 2 && output_active && output_line >= particle_line))
      @(posedge clk);
    sink_hold       = 1'b1;
    ring_clock_held = 1'b0;
    repeat (2 * TRANSFER_WAIT) @(posedge ring_clk);
    if (tiles_done != 2)
      fail("overflow: the third tile ended while the sink was held");
    check_status_of(trailers[1], "overflow, second tile during the third");

    sink_hold = 1'b0;
    wait_tiles(tile_count, "overflow");
    check_status("overflow");
  endtask

  // Register map, packet handling and a commit during a tile
  task automatic test_ring();
    int          tile;
    logic [55:0] packet;
    logic [71:0] burst;
    logic [7:0]  unmapped [5];
    unmapped = '{8'h1C, 8'h20, 8'h44, 8'h88, 8'hFC};

    // Identification and reset values
    check_registers_reset("after power-on reset");

    // Read and write
    ring_write(REG_SEED, 32'hA5C3_1E69);
    ring_write(REG_MOTION, 32'h0000_0ABC);
    ring_write(REG_MASS, 32'h0000_4D7B);
    ring_read_check(REG_SEED, 32'hA5C3_1E69, "written");
    ring_read_check(REG_MOTION, 32'h0000_0ABC, "written");
    ring_read_check(REG_MASS, 32'h0000_4D7B, "written");
    ring_write(REG_SEED, 32'h5A3C_E196);
    ring_read_check(REG_SEED, 32'h5A3C_E196, "rewritten");

    // Read-only registers ignore writes
    ring_write(REG_ID, 32'hFFFF_FFFF);
    ring_write(REG_TILES, 32'hFFFF_FFFF);
    ring_write(REG_LAST, 32'hFFFF_FFFF);
    ring_read_check(REG_ID, ID_VALUE, "after a write");
    ring_read_check(REG_TILES, 32'd0, "after a write");
    ring_read_check(REG_LAST, 32'd0, "after a write");

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], 32'hDEAD_BEEF);
      ring_read_check(unmapped[i], 32'd0, "unmapped");
    end
    ring_read_check(REG_SEED, 32'h5A3C_E196, "after unmapped writes");
    ring_read_check(REG_MASS, 32'h0000_4D7B, "after unmapped writes");

    // Other nodes and other commands pass unchanged
    packet = packet_of(OTHER_NODE, CMD_WRITE, REG_SEED, 32'h1111_2222);
    ring_packet(packet, 7, packet, "write to another node");
    packet = packet_of(8'h00, CMD_READ, REG_ID, 32'h3333_4444);
    ring_packet(packet, 7, packet, "read to another node");
    packet = packet_of(NODE, 8'h03, REG_SEED, 32'h5555_6666);
    ring_packet(packet, 7, packet, "unknown command");
    packet = packet_of(NODE, REPLY_WRITE, REG_SEED, 32'h7777_8888);
    ring_packet(packet, 7, packet, "reply command");
    burst = {16'hC3A5, packet_of(OTHER_NODE, CMD_WRITE, REG_MASS, 32'h1234_5678)};
    ring_packet(burst, 9, burst, "nine bytes to another node");
    ring_read_check(REG_SEED, 32'h5A3C_E196, "after foreign packets");

    // Packets cut short do nothing. Their bytes have left the node before
    // the cut is seen, so they may come out unchanged or as a reply.
    packet = packet_of(NODE, CMD_WRITE, REG_SEED, 32'h9999_AAAA);
    for (int length = 1; length < 7; length++) begin
      int first_edge;
      if (ring_out_queue.size() != 0)
        fail("ring: bytes came out with no packet sent");
      ring_send(packet, length, first_edge);
      ring_expect_either(first_edge, length, packet, packet_of(NODE, REPLY_WRITE, REG_SEED, 32'h9999_AAAA),
                         $sformatf("write cut to %0d bytes", length));
    end
    for (int length = 4; length < 7; length++) begin
      int first_edge;
      ring_send(packet_of(NODE, CMD_READ, REG_MOTION, 32'hBBBB_CCCC), length, first_edge);
      ring_expect_either(first_edge, length, packet_of(NODE, CMD_READ, REG_MOTION, 32'hBBBB_CCCC),
                         packet_of(NODE, REPLY_READ, REG_MOTION, 32'h0000_0ABC), $sformatf("read cut to %0d bytes", length));
    end
    ring_read_check(REG_SEED, 32'h5A3C_E196, "after cut packets");
    ring_read_check(REG_MOTION, 32'h0000_0ABC, "after cut packets");

    // A commit during a tile applies from the next header only. The second
    // tile repeats the first at t = 1, so it matches only under the new seed.
    // The first also carries its tlast on the header instead of the last
    // beat, which TILES must count.
    tile = shortest_tile();
    configure_for(tile, 0);
    queue_tile(tile);
    queue_tile(tile);
    misframed_position = 0;
    release_tiles(1);
    wait_headers(1);
    repeat (50) @(posedge clk);
    ring_write(REG_SEED, seed_for(tile, 1));
    ring_write(REG_COMMIT, 32'd1);
    ring_write(REG_SEED, 32'h0BAD_5EED);
    ring_write(REG_COMMIT, 32'd0);
    ring_read_check(REG_SEED, 32'h0BAD_5EED, "written after a commit");
    repeat (TRANSFER_WAIT) @(posedge ring_clk);
    if (tiles_done != 0)
      fail("ring: the tile ended before the commit during it was made");
    release_tiles(2);
    wait_tiles(2, "ring");
    check_status("ring");
  endtask

  // rst_n alone in mid-traffic, then the first tile again from the start
  task automatic test_reset_clk();
    configure_case();
    queue_tile(0);
    if (tile_count > 1)
      queue_tile(1);
    release_tiles(send_list.size());

    // Mid-traffic: once the second tile's input runs while the first tile's
    // output still runs, or half of the output of a lone tile
    if (tile_count > 1)
      while (!(input_beats_taken > input_start[1] + 8 && output_active))
        @(posedge clk);
    else
      while (!(output_active && output_line >= (output_start[0] + output_start[1]) / 2))
        @(posedge clk);
    if (!output_active)
      fail("reset_clk: the first tile was out before the reset point, so the reset is not in mid-traffic");
    $display("reset_clk: rst_n at cycle %0d, %0d input beats taken, %0d output beats", clk_cycle,
             input_beats_taken, output_beats_taken);

    // A write of the set is pending, never committed, when rst_n comes. The
    // next tile must still run with the committed set.
    ring_write(REG_SEED, case_seed ^ 32'h0000_5A5A);
    clk_reset_pulse(RST_CYCLES);

    // An access in the first cycle after the reset
    queue_tile(0);
    release_tiles(1);
    offer_header_now();
    for (int i = 0; i < 5; i++) begin
      @(posedge clk);
      if (s_axis_tile_tready)
        fail($sformatf("reset_clk: s_axis_tile_tready high in cycle %0d after rst_n", i + 1));
      if (m_axis_tile_tvalid)
        fail($sformatf("reset_clk: m_axis_tile_tvalid high in cycle %0d after rst_n", i + 1));
    end

    // The ring keeps its registers
    ring_read_check(REG_SEED, case_seed ^ 32'h0000_5A5A, "after rst_n, uncommitted write kept");
    ring_read_check(REG_MOTION, case_motion, "after rst_n");
    ring_read_check(REG_MASS, case_mass, "after rst_n");
    wait_tile_ready("reset_clk");
    $display("reset_clk: s_axis_tile_tready high %0d cycles after rst_n", clk_cycle - reset_rise_cycle);
    wait_tiles(1, "reset_clk");
    check_status("reset_clk");
  endtask

  // ring_rst_n alone in mid-tile
  task automatic test_reset_ring();
    int tile;
    int partner;
    int first_edge;
    tile    = shortest_tile();
    partner = tile ^ 1;
    if (partner >= tile_count)
      fail("reset_ring needs a case with two tiles");
    configure_for(tile, 0);
    queue_tile(tile);
    queue_tile(partner);
    queue_tile(tile);
    release_tiles(1);
    wait_headers(1);
    repeat (100) @(posedge clk);

    // A byte in the last reset cycle and one in the first cycle after it
    // are dropped, and a packet sampled from the third cycle is answered.
    @(posedge ring_clk);
    $display("reset_ring: ring_rst_n at cycle %0d", clk_cycle);
    fork
      ring_reset_pulse(RING_RST_CYCLES);
      begin
        int sent;
        repeat (2) @(posedge ring_clk);
        ring_send(packet_of(NODE, CMD_WRITE, REG_SEED, 32'h0BAD_0001), 2, sent);
      end
    join
    ring_send(packet_of(NODE, CMD_READ, REG_ID, 32'd0), 7, first_edge);
    ring_expect(first_edge, 7, packet_of(NODE, REPLY_READ, REG_ID, ID_VALUE), "read in the third cycle after ring_rst_n");

    // Registers back to reset values while the tile goes on
    if (tiles_done != 0)
      fail("reset_ring: the tile ended before the registers were read");
    check_registers_reset("after ring_rst_n");

    // The tile ends with the set it was given.
    wait_tiles(1, "reset_ring");
    check_status("reset_ring, first tile");

    // The clk side keeps that set until the next commit. The partner tile
    // at t = 1 matches its vectors only under the seed committed for t = 0.
    release_tiles(2);
    wait_tiles(2, "reset_ring");
    check_status("reset_ring, second tile without a commit");

    // A commit after the reset applies from the next header.
    configure_for(tile, 2);
    release_tiles(3);
    wait_tiles(3, "reset_ring");
    check_status("reset_ring, third tile");
  endtask

  // Landing points of the resets and the tiles that prove the set in force
  task automatic test_reset_both();
    int tile;
    int point;
    tile = shortest_tile();

    // Both resets together from a random point
    configure_case();
    for (int j = 0; j < tile_count && j < 2; j++)
      queue_tile(j);
    release_tiles(send_list.size());
    wait_headers(1);
    point = random_below(3000);
    repeat (point) @(posedge clk);
    $display("reset_both: both resets %0d cycles after the first header", point);
    both_reset_pulse();
    ring_flush(4);
    check_registers_reset("after both resets");
    configure_for(tile, 0);
    queue_tile(tile);
    release_tiles(1);
    wait_tiles(tiles_done + 1, "reset_both, both resets");
    check_status("reset_both, both resets");

    // rst_n in each clk cycle of a configuration transfer. The set is
    // requested again after each, so tready must rise every time.
    for (int offset = 0; offset < CONFIG_SPAN_CLK; offset++) begin
      ring_commit_unchecked(32'd1);
      repeat (offset) @(posedge clk);
      clk_reset_pulse(RST_CYCLES);
      wait_tile_ready($sformatf("rst_n %0d cycles into a configuration transfer", offset));
      ring_flush(2);
    end
    queue_tile(tile);
    release_tiles(1);
    wait_tiles(tiles_done + 1, "reset_both, rst_n in configuration transfers");
    check_status("reset_both, rst_n in configuration transfers");

    // A chain of tiles. Before each header a ring_rst_n lands in a
    // configuration transfer that carries a wrong seed, and the right set is
    // committed after it. After every other trailer a reset lands in the
    // status transfer, alternately ring_rst_n and rst_n, and the status of
    // the next tile is read back.
    configure_for(tile, sequence_next);
    queue_tile(tile);
    release_tiles(send_list.size());
    for (int i = 0; i < landings; i++) begin
      int offset;
      int header_goal;
      int done_goal;
      header_goal = headers_queued;
      done_goal   = tiles_queued;
      wait_headers(header_goal);

      // Configuration transfer of the next tile
      offset = (i + seed) % CONFIG_SPAN_RING;
      ring_write(REG_SEED, 32'h0BAD_5EED);
      ring_commit_unchecked(32'd1);
      repeat (offset) @(posedge ring_clk);
      ring_reset_pulse(RING_RST_CYCLES);
      ring_flush(3);
      configure_for(tile, sequence_next);
      queue_tile(tile);
      release_tiles(send_list.size());
      wait_tiles(done_goal, $sformatf("reset_both, ring_rst_n %0d cycles into a configuration transfer", offset));

      // Status transfer of the tile just out
      case (i % 4)
        0: begin
          offset = (i / 4 + seed) % STATUS_SPAN_RING;
          repeat (offset) @(posedge ring_clk);
          ring_reset_pulse(RING_RST_CYCLES);
          ring_flush(3);
        end
        2: begin
          offset = (5 * (i / 4) + seed) % STATUS_SPAN_CLK;
          repeat (offset) @(posedge clk);
          clk_reset_pulse(RST_CYCLES);
          configure_for(tile, 0);
          queue_tile(tile);
          release_tiles(1);
        end
        default:
          check_status($sformatf("reset_both, tile %0d of the chain", i));
      endcase
    end
    wait_tiles(tiles_queued, "reset_both, end of the chain");
    check_status("reset_both, end of the chain");
  endtask

  // Back-to-back tiles at the slowest distributions known
  task automatic test_tile_time();
    int largest;
    int at;
    configure_case();
    run_case_tiles("tile_time");
    report_rates();
    if (trailer_cycle.size() < 2)
      fail("tile_time needs at least two tiles for its figure");
    largest = 0;
    at = 0;
    for (int i = 1; i < trailer_cycle.size(); i++) begin
      $display("tile_time: %0d cycles from the trailer of tile %0d to that of tile %0d",
               trailer_cycle[i] - trailer_cycle[i - 1], i - 1, i);
      if (trailer_cycle[i] - trailer_cycle[i - 1] > largest) begin
        largest = trailer_cycle[i] - trailer_cycle[i - 1];
        at = i;
      end
    end
    $display("tile_time: largest interval %0d cycles, limit %0d", largest, TILE_CYCLES_LIMIT);
    if (largest > TILE_CYCLES_LIMIT)
      fail($sformatf("tile_time: %0d cycles between the trailers of tiles %0d and %0d, expected at most %0d at one lane",
                     largest, at - 1, at, TILE_CYCLES_LIMIT));
  endtask

  // The 13 cycles added, one round trip to stripe 3, allow for first flits
  // that wait on RESAMPLE rather than on credits.
  function automatic int particle_section_limit(input int stripe);
    int cycles;
    cycles = (PARTICLE_FLITS * (7 + 2 * stripe) + CHANNEL_CREDITS - 1) / CHANNEL_CREDITS;
    if (cycles < PARTICLE_FLITS)
      cycles = PARTICLE_FLITS;
    return cycles + 13;
  endfunction

  // Tile j of the credits case holds its 1,024 particles in stripe
  // (j + 3) mod 4 alone, so each particle section runs on that stripe's
  // down and up channels only.
  task automatic credit_round(input string what);
    for (int j = 0; j < tile_count; j++) begin
      int stripe;
      int limit;
      stripe = (j + 3) % 4;
      limit  = particle_section_limit(stripe);
      queue_tile(j);
      release_tiles(send_list.size());
      wait_tiles(tiles_queued, what);
      $display("credits %s: stripe %0d, particle beats 2 to 256 over %0d cycles in and %0d out, limit %0d", what, stripe,
               input_particle_span[$], output_particle_span[$], limit);
      if (input_particle_count[$] != 256 || output_particle_count[$] != 256)
        fail($sformatf("credits %s: stripe %0d moved %0d particle beats in and %0d out, expected 256 each", what,
                       stripe, input_particle_count[$], output_particle_count[$]));
      if (input_particle_span[$] > limit)
        fail($sformatf("credits %s: particle beats 2 to 256 of stripe %0d took %0d cycles at the input, expected at most %0d",
                       what, stripe, input_particle_span[$], limit));
      if (output_particle_span[$] > limit)
        fail($sformatf("credits %s: particle beats 2 to 256 of stripe %0d took %0d cycles at the output, expected at most %0d",
                       what, stripe, output_particle_span[$], limit));
    end
    check_status(what);
  endtask

  task automatic test_credits();
    configure_case();
    credit_round("after both resets");
    clk_reset_pulse(RST_CYCLES + 1);
    wait_tile_ready("credits, rst_n alone");
    credit_round("after rst_n alone");
  endtask

  task automatic status_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    string       name;
    name = address == REG_TILES ? "TILES" : "LAST";
    ring_read(address, value, what);
    $display("status: %s reads %08x %s", name, value, what);
    if (value !== expected)
      fail($sformatf("status: %s read %08x %s, expected %08x", name, value, what, expected));
  endtask

  bit polling;
  int status_reads;
  int held_reads;

  // TILES may count only the trailers that have moved by the end of a read.
  task automatic poll_tiles(input int base);
    logic [31:0] value;
    int          moved;
    bit          held;
    status_reads = 0;
    held_reads   = 0;
    while (polling) begin
      moved = tiles_done;
      held  = trailer_waiting();
      ring_read(REG_TILES, value, "under output stalls");
      status_reads++;
      if (held && trailer_waiting() && tiles_done == moved)
        held_reads++;
      if (value[31:16] != 16'd0 || int'(value[15:0]) > tiles_done - base)
        fail($sformatf("status: TILES read %08x after %0d trailers had moved, expected at most %0d tiles and no framing error",
                       value, tiles_done - base, tiles_done - base));
    end
    $display("status: %0d reads of TILES, %0d of them while a trailer was held", status_reads, held_reads);
  endtask

  task automatic test_status();
    int start;
    int base;
    configure_case();

    // Tile 0 with its trailer held, then aborted by rst_n
    trailer_hold = 1'b1;
    queue_tile(0);
    release_tiles(1);
    start = clk_cycle;
    while (!trailer_waiting()) begin
      @(posedge clk);
      if (clk_cycle - start > TILE_TIMEOUT)
        fail($sformatf("status: the trailer of tile 0 was not offered within %0d cycles", TILE_TIMEOUT));
    end
    $display("status: trailer first offered in cycle %0d", hold_offer_cycle);
    repeat (TRANSFER_WAIT) @(posedge ring_clk);
    status_expect(REG_TILES, 32'd0, "while the trailer is held");
    status_expect(REG_LAST, 32'd0, "while the trailer is held");
    if (!trailer_waiting())
      fail($sformatf("status: the trailer offered in cycle %0d was gone by cycle %0d, expected it held for %0d cycles",
                     hold_offer_cycle, clk_cycle, TRAILER_HOLD));
    clk_reset_pulse(RST_CYCLES + 1);
    repeat (TRANSFER_WAIT) @(posedge ring_clk);
    status_expect(REG_TILES, 32'd0, "after rst_n aborted the held tile");
    status_expect(REG_LAST, 32'd0, "after rst_n aborted the held tile");
    if (tiles_done != 0)
      fail($sformatf("status: %0d trailers moved while tready was held low, expected none", tiles_done));
    while (hold_active)
      @(posedge clk);
    wait_tile_ready("status, rst_n alone");

    // Every tile back to back under output stalls and trailer holds of
    // random length, with TILES read all the while
    trailer_hold_random = 1'b1;
    sink_stall          = 1'b1;
    out_stall           = 50;
    base = tiles_done;
    for (int j = 0; j < tile_count; j++)
      queue_tile(j);
    release_tiles(send_list.size());
    polling = 1'b1;
    fork
      begin
        for (int j = 1; j <= tile_count; j++)
          wait_tiles(base + j, "status, output stalls");
        polling = 1'b0;
      end
      poll_tiles(base);
    join
    if (held_reads < 2)
      fail($sformatf("status: %0d reads of TILES fell while a trailer was held, expected at least 2", held_reads));
    trailer_hold = 1'b0;
    sink_stall   = 1'b0;
    check_status("status, output stalls");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // A run may hold several tests, as in +test=zero,births, so that every
  // test fits in the twelve runs that sign-off allows.
  string test_list;
  string run_tests [$];

  function automatic void split_tests(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        run_tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Case and stalls of the test, then the run's own settings
  task automatic select_test();
    in_stall   = 0;
    out_stall  = 0;
    tile_limit = 0;
    case (test_name)
      "workload":    case_name = "workload";
      "stalls":      begin case_name = "workload";    in_stall = 25; out_stall = 50; end
      "leavers":     begin case_name = "leavers";     out_stall = 50; end
      "zero":        case_name = "zero";
      "overflow":    begin case_name = "overflow";    in_stall = 20; out_stall = 20; end
      "alternation": begin case_name = "alternation"; in_stall = 30; out_stall = 30; end
      "births":      case_name = "births";
      "exits":       case_name = "exits";
      "ring":        case_name = "leavers";
      "reset_clk":   case_name = "workload";
      "reset_ring":  case_name = "births";
      "reset_both":  case_name = "births";
      "tile_time":   case_name = "tile_time";
      "credits":     case_name = "credits";
      "status":      case_name = "status";
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("tiles=%d", tile_limit));
    if (test_name == "stalls" && tile_limit == 0)
      tile_limit = 2;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("in_stall=%d", in_stall));
    void'($value$plusargs("out_stall=%d", out_stall));
    source_stall = in_stall > 0;
    sink_stall   = out_stall > 0;
  endtask

  // Each later test of a run starts from both resets with the bench's
  // counts cleared, as it would in a run of its own.
  task automatic restart_run();
    trailer_pause       = 1'b0;
    trailer_hold        = 1'b0;
    trailer_hold_random = 1'b0;
    hold_active         = 1'b0;
    sink_hold           = 1'b0;
    ring_clock_held     = 1'b0;
    both_reset_pulse();
    ring_flush(4);
    headers_accepted   = 0;
    headers_queued     = 0;
    tiles_done         = 0;
    tiles_queued       = 0;
    input_beats_taken  = 0;
    output_beats_taken = 0;
    last_trailer       = '0;
    header_cycle.delete();
    input_end_cycle.delete();
    input_particle_span.delete();
    input_particle_count.delete();
    trailer_cycle.delete();
    output_first_cycle.delete();
    output_tile_beats.delete();
    output_particle_span.delete();
    output_particle_count.delete();
    trailers.delete();
  endtask

  task automatic check_idle();
    repeat (20) @(posedge clk);
    if (expect_queue.size() != 0 || output_active)
      fail("tiles still in flight at the end");
    if (ring_out_queue.size() != 0)
      fail($sformatf("%0d ring bytes came out with no packet sent", ring_out_queue.size()));
  endtask

  task automatic run_test();
    case (test_name)
      "workload":   test_workload();
      "overflow":   test_overflow();
      "ring":       test_ring();
      "reset_clk":  test_reset_clk();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "tile_time":  test_tile_time();
      "credits":    test_credits();
      "status":     test_status();
      default:      test_case();
    endcase
    check_idle();
  endtask

  initial begin
    failed          = 1'b0;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    test_list       = "workload";
    cases_dir       = "tests/cases";
    seed            = 1;
    landings        = 24;
    watchdog_cycles = 400000;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("landings=%d", landings));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    if (random_state == 0)
      random_state = 1;
    split_tests(test_list);

    foreach (run_tests[i]) begin
      test_name = run_tests[i];
      select_test();
      $display("test %s, case %s, seed %0d, clk period %0.4f ns", test_name, case_name, seed, period_ns);
      load_case(case_name);
      if (i == 0) begin
        power_on_reset();
        wait_tile_ready("power-on reset");
      end else begin
        restart_run();
        wait_tile_ready("both resets between tests");
      end
      run_test();
    end
    if ($value$plusargs("also=%s", also_name)) begin
      test_also(also_name);
      check_idle();
    end
    $display("%0d tiles, %0d output beats checked in %0d cycles", tiles_done, output_beats_taken, clk_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  always @(posedge clk)
    if (clk_cycle > watchdog_cycles)
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));

endmodule
