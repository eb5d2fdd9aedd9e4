// ============================================================================
// dog_normalize_tb.sv        Unit testbench of weight normalization
// ============================================================================

`timescale 1ns / 1ps

module dog_normalize_tb;

  import dog_pkg::*;

  localparam time HALF_PERIOD = 0.5ns;
  localparam int  ROUNDS      = 64;
  localparam int  DIRECTED    = 10;
  localparam int  DEPTH       = 16;
  localparam int  CYCLE_LIMIT = 40000;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [3:0]          head_valid;
  logic [3:0][2:0]     head_kind;
  logic [3:0][127:0]   head_data;
  logic [3:0]          pop;
  logic [3:0][2:0]     queue_count;
  logic [3:0]          flit_valid;
  logic [3:0][127:0]   flit_data;

  dog_normalize dut (
    .clk         (clk),
    .rst         (rst),
    .head_valid  (head_valid),
    .head_kind   (head_kind),
    .head_data   (head_data),
    .pop         (pop),
    .queue_count (queue_count),
    .flit_valid  (flit_valid),
    .flit_data   (flit_data)
  );

  // ==========================================================================
  // Rounds
  // ==========================================================================

  // Per round and stripe: the sum S_k, the cycles that the stripe waits
  // once it may send, and the other up flits ahead of its norm flit. An
  // early stripe sends its norm flit while the previous round is still
  // collecting, so that flit reaches the head of a queue whose sum is held.
  // The top never does this, since the loader takes no header until the
  // quotas are sent, but the unit must leave such a flit at the head.
  logic [22:0] sums    [ROUNDS][4];
  int          delay   [ROUNDS][4];
  int          fillers [ROUNDS][4];
  logic [3:0]  early   [ROUNDS];

  function automatic logic [127:0] quota_flit(input int round, input int k);
    longint total;
    longint scale;
    longint unit_weight;
    longint quota;
    total = 0;
    for (int j = 0; j < 4; j++) begin
      total += longint'(sums[round][j]);
    end
    if (total == 0) begin
      return '0;
    end
    scale       = (longint'(3072) << 24) / total;
    scale       = (scale > longint'(24'hFFFFFF)) ? longint'(24'hFFFFFF) : scale;
    unit_weight = (longint'(43691) * total) >> 27;
    unit_weight = (unit_weight < 1) ? 1 : (unit_weight > 4095) ? 4095 : unit_weight;
    quota       = (longint'(sums[round][k]) * scale) >> 24;
    quota       = (quota > STRIPE_SLOTS) ? longint'(STRIPE_SLOTS) : quota;
    return {68'd0, 12'(unit_weight), 8'd0, 24'(scale), 5'd0, 11'(quota)};
  endfunction

  task automatic set_round(input int round, input logic [22:0] s0, input logic [22:0] s1,
                           input logic [22:0] s2, input logic [22:0] s3, input logic [3:0] ahead);
    sums[round]  = '{s0, s1, s2, s3};
    early[round] = ahead;
    for (int k = 0; k < 4; k++) begin
      delay[round][k]   = 0;
      fillers[round][k] = 0;
    end
  endtask

  // The stripes that are not early in the next round arrive late in this
  // one, so that the early norm flit waits at the head through COLLECT.
  task automatic hold_back(input int round, input logic [3:0] ahead);
    for (int k = 0; k < 4; k++) begin
      delay[round][k] = ahead[k] ? 0 : 40;
    end
  endtask

  task automatic make_rounds();
    // Directed sums, the first two from the stripe case of the conflict reset
    set_round(0, 23'd1000000, 23'd2000000, 23'd1500000, 23'd3000000, 4'b0000);
    set_round(1, 23'd8366080, 23'd1000000, 23'd1000000, 23'd1000000, 4'b0000);
    set_round(2, 23'd0,       23'd1000000, 23'd1000000, 23'd1000000, 4'b0001);
    set_round(3, 23'd0,       23'd0,       23'd0,       23'd0,       4'b1000);
    set_round(4, 23'd1000,    23'd1000,    23'd1000,    23'd72,      4'b0110);
    set_round(5, 23'd1,       23'd0,       23'd0,       23'd0,       4'b1111);
    set_round(6, 23'd1000,    23'd1000,    23'd1000,    23'd73,      4'b0000);
    set_round(7, 23'h7FFFFF,  23'h7FFFFF,  23'h7FFFFF,  23'h7FFFFF,  4'b0101);
    set_round(8, 23'h7FFFFF,  23'd0,       23'd0,       23'd0,       4'b0000);
    set_round(9, 23'd3,       23'd4194304, 23'd12345,   23'd777777,  4'b0000);
    for (int round = 1; round < DIRECTED; round++) begin
      hold_back(round - 1, early[round]);
    end

    // Random sums of every magnitude, gaps and early stripes
    for (int round = DIRECTED; round < ROUNDS; round++) begin
      for (int k = 0; k < 4; k++) begin
        sums[round][k]    = 23'($urandom) & 23'((1 << $urandom_range(0, 23)) - 1);
        delay[round][k]   = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : 0;
        fillers[round][k] = $urandom_range(0, 3);
      end
      early[round] = 4'($urandom) & 4'($urandom);
    end
  endtask

  // Known results of the stripe case of the conflict reset
  task automatic check_reference();
    logic [127:0] expected [2][4];
    expected[0] = '{{68'd0, 12'd3699, 8'd0, 24'd4534, 5'd0, 11'd1024},
                    {68'd0, 12'd3699, 8'd0, 24'd4534, 5'd0, 11'd270},
                    {68'd0, 12'd3699, 8'd0, 24'd4534, 5'd0, 11'd270},
                    {68'd0, 12'd3699, 8'd0, 24'd4534, 5'd0, 11'd270}};
    expected[1] = '{{68'd0, 12'd976, 8'd0, 24'd17179, 5'd0, 11'd0},
                    {68'd0, 12'd976, 8'd0, 24'd17179, 5'd0, 11'd1023},
                    {68'd0, 12'd976, 8'd0, 24'd17179, 5'd0, 11'd1023},
                    {68'd0, 12'd976, 8'd0, 24'd17179, 5'd0, 11'd1023}};
    for (int round = 1; round <= 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        if (quota_flit(round, k) != expected[round-1][k]) begin
          $display("BENCH FAIL reference flit %h for round %0d stripe %0d, expected %h",
                   quota_flit(round, k), round, k, expected[round-1][k]);
          $finish;
        end
      end
    end
  endtask

  // ==========================================================================
  // Up queues
  // ==========================================================================

  // Each queue holds its flits with the round that sent them. The unload
  // side takes every head that is not a norm flit after random gaps.
  logic [2:0]   fifo_kind  [4][DEPTH];
  logic [127:0] fifo_data  [4][DEPTH];
  int           fifo_round [4][DEPTH];
  int           read_count  [4] = '{default: 0};
  int           write_count [4] = '{default: 0};
  logic [3:0]   unload_gap;
  logic [3:0]   unload_pop;
  logic [3:0]   push_gap;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    assign head_valid[k] = write_count[k] != read_count[k];
    assign head_kind[k]  = fifo_kind[k][read_count[k] % DEPTH];
    assign head_data[k]  = fifo_data[k][read_count[k] % DEPTH];
    assign unload_pop[k] = head_valid[k] && head_kind[k] != KIND_NORM && !unload_gap[k];
  end

  always @(posedge clk) begin
    unload_gap <= 4'($urandom);
    push_gap   <= 4'($urandom) & 4'($urandom);
  end

  // ==========================================================================
  // Down queues
  // ==========================================================================

  // A down queue is empty when the quotas are sent, since the stripe has
  // taken its measurements by then, so the count here is the quota flits
  // not yet drained.
  logic [3:0] accept;
  logic [3:0] drain;

  for (genvar k = 0; k < 4; k++) begin : g_down
    assign accept[k] = flit_valid[k] && queue_count[k] <= 3'd3;
    assign drain[k]  = queue_count[k] != '0 && unload_gap[k];
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        queue_count[k] <= '0;
      end else begin
        queue_count[k] <= queue_count[k] + 3'(accept[k]) - 3'(drain[k]);
      end
    end
  end

  // ==========================================================================
  // Stripes and checks
  // ==========================================================================

  int next_round [4] = '{default: 0};
  int next_item  [4] = '{default: 0};
  int waited     [4] = '{default: 0};
  int received   [4] = '{default: 0};
  int rounds_sent;
  int early_rounds;

  always_comb begin
    rounds_sent = received[0];
    for (int k = 1; k < 4; k++) begin
      if (received[k] < rounds_sent) begin
        rounds_sent = received[k];
      end
    end
  end

  function automatic bit may_send(input int k);
    int round;
    round = next_round[k];
    return round < ROUNDS && write_count[k] - read_count[k] < DEPTH
        && (round == 0 || rounds_sent >= round || (early[round][k] && rounds_sent >= round - 1));
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 4; k++) begin

        // Taken norm flits
        if (pop[k]) begin
          if (!head_valid[k] || head_kind[k] != KIND_NORM) begin
            $display("BENCH FAIL cycle %0d: stripe %0d head of kind %0d (valid %b) taken",
                     cycle, k, head_kind[k], head_valid[k]);
            $finish;
          end
          if (fifo_round[k][read_count[k] % DEPTH] != rounds_sent) begin
            $display("BENCH FAIL cycle %0d: norm flit of round %0d from stripe %0d taken while round %0d collects",
                     cycle, fifo_round[k][read_count[k] % DEPTH], k, rounds_sent);
            $finish;
          end
        end
        if (pop[k] || unload_pop[k]) begin
          read_count[k] <= read_count[k] + 1;
        end

        // Quota flits
        if (accept[k]) begin
          if (received[k] >= ROUNDS) begin
            $display("BENCH FAIL cycle %0d: quota flit to stripe %0d after the last round", cycle, k);
            $finish;
          end
          if (flit_data[k] != quota_flit(received[k], k)) begin
            $display("BENCH FAIL cycle %0d: round %0d stripe %0d quota flit %h, expected %h",
                     cycle, received[k], k, flit_data[k], quota_flit(received[k], k));
            $finish;
          end
          received[k] <= received[k] + 1;
        end

        // Up flits of the next round
        if (may_send(k)) begin
          if (waited[k] < delay[next_round[k]][k]) begin
            waited[k] <= waited[k] + 1;
          end else if (!push_gap[k]) begin
            fifo_round[k][write_count[k] % DEPTH] <= next_round[k];
            write_count[k] <= write_count[k] + 1;
            if (next_item[k] < fillers[next_round[k]][k]) begin
              fifo_kind[k][write_count[k] % DEPTH] <= 3'($urandom_range(0, 1) ? KIND_MASS : KIND_PARTICLE);
              fifo_data[k][write_count[k] % DEPTH] <= {$urandom, $urandom, $urandom, $urandom};
              next_item[k] <= next_item[k] + 1;
            end else begin
              fifo_kind[k][write_count[k] % DEPTH] <= KIND_NORM;
              fifo_data[k][write_count[k] % DEPTH] <= 128'(sums[next_round[k]][k]);
              next_item[k]  <= 0;
              waited[k]     <= 0;
              next_round[k] <= next_round[k] + 1;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($urandom(11));
    make_rounds();
    check_reference();
    repeat (4) @(posedge clk);
    #(HALF_PERIOD);
    rst = 1'b0;

    while (rounds_sent < ROUNDS && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);

    for (int k = 0; k < 4; k++) begin
      if (received[k] != ROUNDS || head_valid[k] || flit_valid[k]) begin
        $display("BENCH FAIL cycle %0d: stripe %0d has %0d of %0d rounds, head %b, flit %b",
                 cycle, k, received[k], ROUNDS, head_valid[k], flit_valid[k]);
        $finish;
      end
    end
    early_rounds = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      early_rounds += int'(early[round] != '0);
    end
    $display("%0d rounds, %0d with an early norm flit, in %0d cycles", ROUNDS, early_rounds, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
