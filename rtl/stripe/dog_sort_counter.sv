// ============================================================================
// dog_sort_counter.sv        Cell counters, prefix sum and slot fetch
// ============================================================================

module dog_sort_counter
  import dog_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   clear_start,
  output logic                   clear_busy,

  input  logic [LANES-1:0]       count_valid,
  input  logic [LANES-1:0][10:0] count_cell,
  output logic                   count_ready,
  output logic                   count_idle,

  input  logic                   prefix_start,
  output logic                   prefix_busy,

  input  logic [LANES-1:0]       fetch_valid,
  input  logic [LANES-1:0][10:0] fetch_cell,
  output logic                   fetch_ready,
  output logic [LANES-1:0]       fetch_result_valid,
  output logic [LANES-1:0][9:0]  fetch_result_slot,

  input  logic                   access_read,
  input  logic [8:0]             access_read_word,
  output logic [63:0]            access_read_data,
  input  logic                   access_write,
  input  logic [8:0]             access_write_word,
  input  logic [63:0]            access_write_data
);

  localparam int FETCH_LATENCY   = 4;
  localparam int ACCESS_LATENCY  = 4;
  localparam int INCREMENT_WIDTH = $clog2(LANES + 1);
  localparam int PRIOR_WIDTH     = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SUM_WIDTH       = 11;

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic [3:0]                            bank_read_valid;
  logic [3:0][6:0]                       bank_read_address;
  logic [3:0][63:0]                      bank_read_data;
  logic [3:0]                            bank_write_valid;
  logic [3:0][6:0]                       bank_write_address;
  logic [3:0][63:0]                      bank_write_data;

  dog_regfile_128x64 u_sc0 (
    .clk      (clk),
    .rd_valid (bank_read_valid[0]),
    .rd_addr  (bank_read_address[0]),
    .rdata    (bank_read_data[0]),
    .wr_valid (bank_write_valid[0]),
    .wr_addr  (bank_write_address[0]),
    .wr_data  (bank_write_data[0])
  );

  dog_regfile_128x64 u_sc1 (
    .clk      (clk),
    .rd_valid (bank_read_valid[1]),
    .rd_addr  (bank_read_address[1]),
    .rdata    (bank_read_data[1]),
    .wr_valid (bank_write_valid[1]),
    .wr_addr  (bank_write_address[1]),
    .wr_data  (bank_write_data[1])
  );

  dog_regfile_128x64 u_sc2 (
    .clk      (clk),
    .rd_valid (bank_read_valid[2]),
    .rd_addr  (bank_read_address[2]),
    .rdata    (bank_read_data[2]),
    .wr_valid (bank_write_valid[2]),
    .wr_addr  (bank_write_address[2]),
    .wr_data  (bank_write_data[2])
  );

  dog_regfile_128x64 u_sc3 (
    .clk      (clk),
    .rd_valid (bank_read_valid[3]),
    .rd_addr  (bank_read_address[3]),
    .rdata    (bank_read_data[3]),
    .wr_valid (bank_write_valid[3]),
    .wr_addr  (bank_write_address[3]),
    .wr_data  (bank_write_data[3])
  );

  // ==========================================================================
  // Lane decode
  // ==========================================================================

  logic [LANES-1:0]                      request_valid;
  logic [LANES-1:0][10:0]                request_cell;
  logic [LANES-1:0][1:0]                 request_bank;
  logic [LANES-1:0][6:0]                 request_address;
  logic                                  request_fetch;
  logic [LANES-1:0][8:0]                 request_word;
  logic [LANES-1:0][1:0]                 request_field;
  logic [LANES-1:0][PRIOR_WIDTH-1:0]     request_prior;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign request_valid[l]   = count_valid[l] | fetch_valid[l];
    assign request_cell[l]    = count_valid[l] ? count_cell[l] : fetch_cell[l];
    assign request_bank[l]    = request_cell[l][3:2] + request_cell[l][6:5];
    assign request_address[l] = {request_cell[l][10:5], request_cell[l][4]};
    assign request_word[l]    = request_cell[l][10:2];
    assign request_field[l]   = request_cell[l][1:0];
  end

  assign request_fetch = |fetch_valid;

  // Earlier lanes of the same cell
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request_prior[l] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j < l && request_valid[j] && request_cell[j] == request_cell[l]) begin
          request_prior[l] = request_prior[l] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // A bank takes the word of its first pending lane, together with every
  // pending lane of that word. Lanes of other words wait for later cycles
  // while ready is low.
  logic [LANES-1:0]                      lane_done;
  logic [LANES-1:0]                      lane_pending;
  logic [LANES-1:0]                      lane_first;
  logic [LANES-1:0]                      lane_issue;
  logic                                  request_ready;

  logic [3:0]                            operation_valid;
  logic [3:0][6:0]                       operation_address;
  logic [3:0][3:0][INCREMENT_WIDTH-1:0]  operation_increment;

  assign lane_pending = request_valid & ~lane_done;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_first[l] = lane_pending[l];
      for (int j = 0; j < LANES; j++) begin
        if (j < l && lane_pending[j] && request_bank[j] == request_bank[l]) begin
          lane_first[l] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_issue[l] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j <= l && lane_first[j] && request_word[j] == request_word[l]) begin
          lane_issue[l] = lane_pending[l];
        end
      end
    end
  end

  assign request_ready = (lane_issue == lane_pending);
  assign count_ready   = request_ready;
  assign fetch_ready   = request_ready;

  always_ff @(posedge clk) begin
    if (rst || request_ready) begin
      lane_done <= '0;
    end else begin
      lane_done <= lane_done | lane_issue;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_operation
    logic                             valid;
    logic [6:0]                       address;
    logic [3:0][INCREMENT_WIDTH-1:0]  increment;

    always_comb begin
      valid     = 1'b0;
      address   = '0;
      increment = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_issue[l] && request_bank[l] == 2'(b)) begin
          valid   = 1'b1;
          address = address | request_address[l];
          for (int k = 0; k < 4; k++) begin
            if (request_field[l] == 2'(k)) begin
              increment[k] = increment[k] + 1'b1;
            end
          end
        end
      end
    end

    assign operation_valid[b]     = valid;
    assign operation_address[b]   = address;
    assign operation_increment[b] = increment;
  end

  // ==========================================================================
  // Bank pipelines
  // ==========================================================================

  logic [3:0]                            pipeline_write_valid;
  logic [3:0][6:0]                       pipeline_write_address;
  logic [3:0][63:0]                      pipeline_write_data;
  logic [3:0][63:0]                      pipeline_old_word;
  logic [3:0]                            pipeline_idle;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    dog_counter_bank #(
      .LANES (LANES)
    ) u_bank (
      .clk             (clk),
      .rst             (rst),
      .test_mode       (test_mode),
      .issue_valid     (operation_valid[b]),
      .issue_address   (operation_address[b]),
      .issue_increment (operation_increment[b]),
      .read_data       (bank_read_data[b]),
      .write_valid     (pipeline_write_valid[b]),
      .write_address   (pipeline_write_address[b]),
      .write_data      (pipeline_write_data[b]),
      .old_word        (pipeline_old_word[b]),
      .idle            (pipeline_idle[b])
    );
  end

  assign count_idle = &pipeline_idle;

  // ==========================================================================
  // Fetch results
  // ==========================================================================

  logic [3:1][LANES-1:0]                 fetch_stage_valid;
  logic [3:1][LANES-1:0][1:0]            fetch_stage_bank;
  logic [3:1][LANES-1:0][1:0]            fetch_stage_field;
  logic [3:1][LANES-1:0][PRIOR_WIDTH-1:0] fetch_stage_prior;
  logic [FETCH_LATENCY-1:0][LANES-1:0]   fetch_accepted;
  logic [LANES-1:0][9:0]                 fetch_old_slot;
  logic [LANES-1:0][9:0]                 fetch_held_slot;
  logic [LANES-1:0][PRIOR_WIDTH-1:0]     fetch_held_prior;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_stage_valid <= '0;
      fetch_accepted    <= '0;
    end else begin
      fetch_stage_valid <= {fetch_stage_valid[2:1], lane_issue & {LANES{request_fetch}}};
      fetch_accepted    <= {fetch_accepted[FETCH_LATENCY-2:0], fetch_valid & {LANES{request_ready}}};
    end
  end

  always_ff @(posedge clk) begin
    fetch_stage_bank  <= {fetch_stage_bank[2:1], request_bank};
    fetch_stage_field <= {fetch_stage_field[2:1], request_field};
    fetch_stage_prior <= {fetch_stage_prior[2:1], request_prior};
  end

  // Old counter from the lane's bank
  for (genvar l = 0; l < LANES; l++) begin : g_old_slot
    logic [63:0] word;

    assign word              = pipeline_old_word[fetch_stage_bank[3][l]];
    assign fetch_old_slot[l] = word[16*fetch_stage_field[3][l] +: 10];
  end

  // A lane issued before its request was taken holds its slot here until
  // the whole request returns. The earlier lanes of its cell are added
  // after the register.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (fetch_stage_valid[3][l]) begin
        fetch_held_slot[l]  <= fetch_old_slot[l];
        fetch_held_prior[l] <= fetch_stage_prior[3][l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fetch_result_slot[l] = fetch_held_slot[l] + 10'(fetch_held_prior[l]);
    end
  end

  assign fetch_result_valid = fetch_accepted[FETCH_LATENCY-1];

  // ==========================================================================
  // Clear
  // ==========================================================================

  // A reset starts a clear, since the counters must be zero before the
  // first tile is counted.
  logic       clearing;
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
      end
    end else if (clear_start) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end
  end

  assign clear_busy = clearing;

  // ==========================================================================
  // Prefix read
  // ==========================================================================

  logic       prefix_reading;
  logic [6:0] prefix_read_address;
  logic       prefix_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_reading      <= 1'b0;
      prefix_read_address <= '0;
    end else if (prefix_reading) begin
      prefix_read_address <= prefix_read_address + 1'b1;
      if (prefix_read_address == 7'd127) begin
        prefix_reading <= 1'b0;
      end
    end else if (prefix_start && !prefix_running) begin
      prefix_reading      <= 1'b1;
      prefix_read_address <= '0;
    end
  end

  // ==========================================================================
  // Prefix sum
  // ==========================================================================

  // Words 4a to 4a+3 sit at address a of the four banks, word 4a+j in bank
  // (j + a[2:1]) mod 4. Sums inside a word do not depend on that order, so
  // the banks are summed first and only the word offsets are rotated. A
  // total stays within 1,024 because the stripe holds at most 1,024
  // particles, so the sums are 11 bits wide.
  logic [5:1]                            prefix_valid;
  logic [5:1][6:0]                       prefix_address;

  logic [3:0][3:0][SUM_WIDTH-1:0]        bank_counter;
  logic [3:0][3:1][SUM_WIDTH-1:0]        partial_next;
  logic [3:0][SUM_WIDTH-1:0]             total_next;
  logic [3:0][3:1][SUM_WIDTH-1:0]        partial;
  logic [3:0][SUM_WIDTH-1:0]             total;
  logic [3:0][3:0][SUM_WIDTH-1:0]        before_next;
  logic [3:0][SUM_WIDTH-1:0]             offset_next;
  logic [SUM_WIDTH-1:0]                  group_next;
  logic [3:0][3:1][SUM_WIDTH-1:0]        partial_late;
  logic [3:0][SUM_WIDTH-1:0]             offset;
  logic [SUM_WIDTH-1:0]                  group;
  logic [SUM_WIDTH-1:0]                  running;
  logic [3:0][SUM_WIDTH-1:0]             base;
  logic [3:0][63:0]                      prefix_word;

  logic                                  prefix_enable;
  logic                                  prefix_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_valid <= '0;
    end else begin
      prefix_valid <= {prefix_valid[4:1], prefix_reading};
    end
  end

  assign prefix_running = prefix_reading | (|prefix_valid);
  assign prefix_busy    = prefix_running;
  assign prefix_enable  = prefix_running;

  dog_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (prefix_enable),
    .test_enable (test_mode),
    .rst         (rst),
    .gated_clk   (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    prefix_address <= {prefix_address[4:1], prefix_read_address};
  end

  // Stage 3: sums inside each bank's word
  // The total of the four counters goes through two carry-save rows and a
  // prefix adder, because the adders that synthesis made of it missed setup
  // at the total registers by 53.6 ps at SS after the clock tree. The sum is
  // taken modulo 2^11, as before.
  for (genvar b = 0; b < 4; b++) begin : g_partial
    logic [SUM_WIDTH-1:0] three_sum;
    logic [SUM_WIDTH-1:0] three_carry;
    logic [SUM_WIDTH-1:0] four_sum;
    logic [SUM_WIDTH-1:0] four_carry;

    for (genvar i = 0; i < 4; i++) begin : g_counter
      assign bank_counter[b][i] = bank_read_data[b][16*i +: SUM_WIDTH];
    end

    assign partial_next[b][1] = bank_counter[b][0];
    assign partial_next[b][2] = bank_counter[b][0] + bank_counter[b][1];
    assign partial_next[b][3] = partial_next[b][2] + bank_counter[b][2];

    assign three_sum   = bank_counter[b][0] ^ bank_counter[b][1] ^ bank_counter[b][2];
    assign three_carry = ((bank_counter[b][0] & bank_counter[b][1])
                        | (bank_counter[b][0] & bank_counter[b][2])
                        | (bank_counter[b][1] & bank_counter[b][2])) << 1;
    assign four_sum    = three_sum ^ three_carry ^ bank_counter[b][3];
    assign four_carry  = ((three_sum & three_carry)
                        | (three_sum & bank_counter[b][3])
                        | (three_carry & bank_counter[b][3])) << 1;

    dog_prefix_adder #(
      .WIDTH (SUM_WIDTH)
    ) u_total (
      .augend (four_sum),
      .addend (four_carry),
      .sum    (total_next[b])
    );
  end

  always_ff @(posedge prefix_clk) begin
    partial <= partial_next;
    total   <= total_next;
  end

  // Stage 4: offset of each bank's word inside the group. before_next[b][n]
  // sums the n banks below b, cyclically, and the word's place in cell
  // order picks one of them.
  for (genvar b = 0; b < 4; b++) begin : g_offset
    assign before_next[b][0] = '0;
    assign before_next[b][1] = total[(b + 3) % 4];
    assign before_next[b][2] = total[(b + 3) % 4] + total[(b + 2) % 4];
    assign before_next[b][3] = before_next[b][2] + total[(b + 1) % 4];
    assign offset_next[b]    = before_next[b][2'(b) - prefix_address[4][2:1]];
  end

  assign group_next = (total[0] + total[1]) + (total[2] + total[3]);

  always_ff @(posedge prefix_clk) begin
    partial_late <= partial;
    offset       <= offset_next;
    group        <= group_next;
  end

  // Stage 5: running total and write back
  always_ff @(posedge clk) begin
    if (rst || (prefix_start && !prefix_running)) begin
      running <= '0;
    end else if (prefix_valid[5]) begin
      running <= running + group;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_prefix_word
    assign base[b]              = running + offset[b];
    assign prefix_word[b][15:0] = 16'(base[b]);

    for (genvar i = 1; i < 4; i++) begin : g_counter
      assign prefix_word[b][16*i +: 16] = 16'(base[b] + partial_late[b][i]);
    end
  end

  // ==========================================================================
  // Access port
  // ==========================================================================

  logic [1:0]                            access_read_bank;
  logic [6:0]                            access_read_address;
  logic [1:0]                            access_write_bank;
  logic [6:0]                            access_write_address;
  logic [ACCESS_LATENCY-2:0]             access_pending;
  logic [ACCESS_LATENCY-2:0][1:0]        access_pending_bank;
  logic [3:0]                            access_read_here;
  logic [3:0]                            access_write_here;

  assign access_read_bank     = access_read_word[1:0] + access_read_word[4:3];
  assign access_read_address  = {access_read_word[8:3], access_read_word[2]};
  assign access_write_bank    = access_write_word[1:0] + access_write_word[4:3];
  assign access_write_address = {access_write_word[8:3], access_write_word[2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= '0;
    end else begin
      access_pending <= {access_pending[ACCESS_LATENCY-3:0], access_read};
    end
  end

  always_ff @(posedge clk) begin
    access_pending_bank <= {access_pending_bank[ACCESS_LATENCY-3:0], access_read_bank};
  end

  always_ff @(posedge clk) begin
    if (access_pending[ACCESS_LATENCY-2]) begin
      access_read_data <= bank_read_data[access_pending_bank[ACCESS_LATENCY-2]];
    end
  end

  // ==========================================================================
  // Bank port selection
  // ==========================================================================

  // The users of a port are never active together, so their requests are
  // merged by OR, each one held at zero while it is idle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      access_read_here[b]  = access_read & (access_read_bank == 2'(b));
      access_write_here[b] = access_write & (access_write_bank == 2'(b));

      bank_read_valid[b]    = operation_valid[b]
                            | prefix_reading
                            | access_read_here[b];
      bank_read_address[b]  = operation_address[b]
                            | (prefix_reading ? prefix_read_address : 7'd0)
                            | (access_read_here[b] ? access_read_address : 7'd0);

      bank_write_valid[b]   = pipeline_write_valid[b]
                            | prefix_valid[5]
                            | clearing
                            | access_write_here[b];
      bank_write_address[b] = (pipeline_write_valid[b] ? pipeline_write_address[b] : 7'd0)
                            | (prefix_valid[5] ? prefix_address[5] : 7'd0)
                            | (clearing ? clear_address : 7'd0)
                            | (access_write_here[b] ? access_write_address : 7'd0);
      bank_write_data[b]    = (pipeline_write_valid[b] ? pipeline_write_data[b] : 64'd0)
                            | (prefix_valid[5] ? prefix_word[b] : 64'd0)
                            | (access_write_here[b] ? access_write_data : 64'd0);
    end
  end

endmodule
