// ============================================================================
// dog_exchange_rx.sv         Credit-based exchange link receive FIFO
// ============================================================================

module dog_exchange_rx
  import dog_pkg::*;
#(
  parameter int DEPTH = EXCHANGE_DEPTH
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        pin_valid,
  input  logic        pin_mark,
  input  logic [63:0] pin_data,
  output logic        pin_credit,
  output logic        head_valid,
  output logic        head_has_data,
  output logic        head_mark,
  output logic [63:0] head_data,
  input  logic        pop
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  in_valid_q;
  logic                  in_mark_q;
  logic [63:0]           in_data_q;
  logic                  in_clk;
  logic                  push;
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [COUNT_BITS-1:0] fill_q;
  logic [COUNT_BITS-1:0] owed_q;
  logic [DEPTH-1:0]      entry_has_data;
  logic [DEPTH-1:0]      entry_mark;
  logic [63:0]           entry_data [DEPTH];
  logic                  take;

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_mark_q  <= 1'b0;
    end else begin
      in_valid_q <= pin_valid;
      in_mark_q  <= pin_mark;
    end
  end

  // A mark alone carries data too, since bit 0 tells the final mark
  dog_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (pin_valid || pin_mark),
    .test_enable (test_mode),
    .rst         (rst),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (rst) begin
      in_data_q <= '0;
    end else begin
      in_data_q <= pin_data;
    end
  end

  assign push = in_valid_q | in_mark_q;

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic        has_data_q;
    logic        mark_q;
    logic [63:0] data_q;

    dog_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_index_q == INDEX_BITS'(entry)),
      .test_enable (test_mode),
      .rst         (rst),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        has_data_q <= 1'b0;
        mark_q     <= 1'b0;
        data_q     <= '0;
      end else begin
        has_data_q <= in_valid_q;
        mark_q     <= in_mark_q;
        data_q     <= in_data_q;
      end
    end

    assign entry_has_data[entry] = has_data_q;
    assign entry_mark[entry]     = mark_q;
    assign entry_data[entry]     = data_q;
  end

  // Pointers
  assign head_valid    = fill_q != '0;
  assign head_has_data = entry_has_data[read_index_q];
  assign head_mark     = entry_mark[read_index_q];
  assign head_data     = entry_data[read_index_q];
  assign take          = pop & head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      fill_q        <= '0;
    end else begin
      if (push) begin
        write_index_q <= (write_index_q == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index_q + 1'b1;
      end
      if (take) begin
        read_index_q <= (read_index_q == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index_q + 1'b1;
      end
      fill_q <= fill_q + COUNT_BITS'(push) - COUNT_BITS'(take);
    end
  end

  // Credit return, one a cycle, the whole depth once after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q     <= COUNT_BITS'(DEPTH);
      pin_credit <= 1'b0;
    end else begin
      owed_q     <= owed_q + COUNT_BITS'(take) - COUNT_BITS'(owed_q != '0);
      pin_credit <= owed_q != '0;
    end
  end

  // Overflow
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
    if (reset_seen_q && !rst && push && fill_q == COUNT_BITS'(DEPTH) && !take) begin
      assert (0) else $error("dog_exchange_rx overflow");
    end
  end
`endif

endmodule
