// ============================================================================
// dog_stripe.sv              Stripe partition of the occupancy grid filter
// ============================================================================

module dog_stripe
  import dog_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic         w_clk,
  input  logic         w_rst_n,
  input  logic         w_scan_en,
  input  logic         w_test_mode,
  input  logic [511:0] w_dn_data,
  input  logic [3:0]   w_dn_valid,
  input  logic [11:0]  w_dn_kind,
  output logic [3:0]   w_dn_credit,
  output logic [511:0] w_up_data,
  output logic [3:0]   w_up_valid,
  output logic [11:0]  w_up_kind,
  input  logic [3:0]   w_up_credit,
  input  logic [63:0]  w_x_in_data,
  input  logic         w_x_in_valid,
  input  logic         w_x_in_mark,
  output logic         w_x_in_credit,
  output logic [63:0]  w_x_out_data,
  output logic         w_x_out_valid,
  output logic         w_x_out_mark,
  input  logic         w_x_out_credit,
  input  logic [15:0]  w_scan_in,
  output logic [15:0]  w_scan_out,

  output logic         e_clk,
  output logic         e_rst_n,
  output logic         e_scan_en,
  output logic         e_test_mode,
  output logic [383:0] e_dn_data,
  output logic [2:0]   e_dn_valid,
  output logic [8:0]   e_dn_kind,
  input  logic [2:0]   e_dn_credit,
  input  logic [383:0] e_up_data,
  input  logic [2:0]   e_up_valid,
  input  logic [8:0]   e_up_kind,
  output logic [2:0]   e_up_credit,
  input  logic [63:0]  e_x_in_data,
  input  logic         e_x_in_valid,
  input  logic         e_x_in_mark,
  output logic         e_x_in_credit,
  output logic [63:0]  e_x_out_data,
  output logic         e_x_out_valid,
  output logic         e_x_out_mark,
  input  logic         e_x_out_credit,
  output logic [15:0]  e_scan_out,
  input  logic [15:0]  e_scan_in
);

  // ==========================================================================
  // Clock spine, reset and test
  // ==========================================================================

  logic clk;
  logic spine_middle;
  logic spine_east;
  logic rst_n_q;
  logic rst;
  logic test_mode;

  // The partition's tree hangs on the first spine buffer, near the west edge.
  dog_clock_buffer u_spine0 (
    .clk_in  (w_clk),
    .clk_out (clk)
  );

  dog_clock_buffer u_spine1 (
    .clk_in  (clk),
    .clk_out (spine_middle)
  );

  dog_clock_buffer u_spine2 (
    .clk_in  (spine_middle),
    .clk_out (spine_east)
  );

  assign e_clk = spine_east;

  always_ff @(posedge clk) begin
    rst_n_q <= w_rst_n;
  end

  assign rst     = !rst_n_q;
  assign e_rst_n = rst_n_q;

  assign e_scan_en   = w_scan_en;
  assign e_test_mode = w_test_mode;
  assign test_mode   = w_test_mode;

  // Scan chains are stitched after synthesis.
  assign w_scan_out = '0;
  assign e_scan_out = '0;

  // ==========================================================================
  // Feedthrough of the eastern stripes' channels
  // ==========================================================================

  dog_feedthrough u_feedthrough (
    .clk            (clk),
    .rst            (rst),
    .west_dn_data   (w_dn_data[511:128]),
    .west_dn_valid  (w_dn_valid[3:1]),
    .west_dn_kind   (w_dn_kind[11:3]),
    .west_dn_credit (w_dn_credit[3:1]),
    .east_dn_data   (e_dn_data),
    .east_dn_valid  (e_dn_valid),
    .east_dn_kind   (e_dn_kind),
    .east_dn_credit (e_dn_credit),
    .east_up_data   (e_up_data),
    .east_up_valid  (e_up_valid),
    .east_up_kind   (e_up_kind),
    .east_up_credit (e_up_credit),
    .west_up_data   (w_up_data[511:128]),
    .west_up_valid  (w_up_valid[3:1]),
    .west_up_kind   (w_up_kind[11:3]),
    .west_up_credit (w_up_credit[3:1])
  );

  // ==========================================================================
  // Channel 0 endpoints
  // ==========================================================================

  logic         down_valid;
  logic [2:0]   down_kind;
  logic [127:0] down_data;
  logic         down_pop;
  logic         up_valid;
  logic [2:0]   up_kind;
  logic [127:0] up_data;
  logic         up_ready;

  dog_channel_rx u_down (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .pin_valid  (w_dn_valid[0]),
    .pin_kind   (w_dn_kind[2:0]),
    .pin_data   (w_dn_data[127:0]),
    .pin_credit (w_dn_credit[0]),
    .head_valid (down_valid),
    .head_kind  (down_kind),
    .head_data  (down_data),
    .pop        (down_pop)
  );

  dog_channel_tx u_up (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .send_valid (up_valid),
    .send_kind  (up_kind),
    .send_data  (up_data),
    .send_ready (up_ready),
    .pin_valid  (w_up_valid[0]),
    .pin_kind   (w_up_kind[2:0]),
    .pin_data   (w_up_data[127:0]),
    .pin_credit (w_up_credit[0])
  );

  // ==========================================================================
  // Exchange endpoints
  // ==========================================================================

  logic        west_head_valid;
  logic        west_head_has_data;
  logic        west_head_mark;
  logic [63:0] west_head_data;
  logic        west_pop;
  logic        east_head_valid;
  logic        east_head_has_data;
  logic        east_head_mark;
  logic [63:0] east_head_data;
  logic        east_pop;
  logic        west_send_valid;
  logic        west_send_has_data;
  logic [63:0] west_send_data;
  logic        west_send_mark;
  logic        west_send_ready;
  logic        east_send_valid;
  logic        east_send_has_data;
  logic [63:0] east_send_data;
  logic        east_send_mark;
  logic        east_send_ready;

  dog_exchange_rx u_west_rx (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .pin_valid     (w_x_in_valid),
    .pin_mark      (w_x_in_mark),
    .pin_data      (w_x_in_data),
    .pin_credit    (w_x_in_credit),
    .head_valid    (west_head_valid),
    .head_has_data (west_head_has_data),
    .head_mark     (west_head_mark),
    .head_data     (west_head_data),
    .pop           (west_pop)
  );

  dog_exchange_rx u_east_rx (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .pin_valid     (e_x_in_valid),
    .pin_mark      (e_x_in_mark),
    .pin_data      (e_x_in_data),
    .pin_credit    (e_x_in_credit),
    .head_valid    (east_head_valid),
    .head_has_data (east_head_has_data),
    .head_mark     (east_head_mark),
    .head_data     (east_head_data),
    .pop           (east_pop)
  );

  dog_exchange_tx u_west_tx (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .send_valid    (west_send_valid),
    .send_has_data (west_send_has_data),
    .send_data     (west_send_data),
    .send_mark     (west_send_mark),
    .send_ready    (west_send_ready),
    .pin_valid     (w_x_out_valid),
    .pin_mark      (w_x_out_mark),
    .pin_data      (w_x_out_data),
    .pin_credit    (w_x_out_credit)
  );

  dog_exchange_tx u_east_tx (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .send_valid    (east_send_valid),
    .send_has_data (east_send_has_data),
    .send_data     (east_send_data),
    .send_mark     (east_send_mark),
    .send_ready    (east_send_ready),
    .pin_valid     (e_x_out_valid),
    .pin_mark      (e_x_out_mark),
    .pin_data      (e_x_out_data),
    .pin_credit    (e_x_out_credit)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic particles_loaded;
  logic records_loaded;
  logic loaded_set;
  logic tile_take;
  logic records_take;
  logic process_set;
  logic memory_free;
  logic clear_start;
  logic clear_busy;
  logic predict_start;
  logic predict_busy;
  logic count_idle;
  logic prefix_start;
  logic prefix_busy;
  logic scatter_start;
  logic scatter_busy;
  logic update_start;
  logic update_busy;
  logic resample_start;
  logic resample_busy;
  logic resample_final;
  logic unload_start;
  logic unload_busy;
  logic in_predict;
  logic in_scatter;
  logic in_update;
  logic in_resample;

  dog_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .particles_loaded (particles_loaded),
    .records_loaded   (records_loaded),
    .loaded_set       (loaded_set),
    .tile_take        (tile_take),
    .records_take     (records_take),
    .process_set      (process_set),
    .memory_free      (memory_free),
    .clear_start      (clear_start),
    .clear_busy       (clear_busy),
    .predict_start    (predict_start),
    .predict_busy     (predict_busy),
    .count_idle       (count_idle),
    .prefix_start     (prefix_start),
    .prefix_busy      (prefix_busy),
    .scatter_start    (scatter_start),
    .scatter_busy     (scatter_busy),
    .update_start     (update_start),
    .update_busy      (update_busy),
    .resample_start   (resample_start),
    .resample_busy    (resample_busy),
    .resample_final   (resample_final),
    .unload_start     (unload_start),
    .in_predict       (in_predict),
    .in_scatter       (in_scatter),
    .in_update        (in_update),
    .in_resample      (in_resample)
  );

  // ==========================================================================
  // Down-channel flits by kind
  // ==========================================================================

  logic load_valid;
  logic load_ready;
  logic measure_valid;
  logic measure_ready;
  logic quota_valid;
  logic quota_ready;
  logic stray_kind;

  assign load_valid    = down_valid && (down_kind == KIND_CONFIG || down_kind == KIND_PARTICLE || down_kind == KIND_MASS);
  assign measure_valid = down_valid && down_kind == KIND_MEASURE;
  assign quota_valid   = down_valid && down_kind == KIND_NORM;

  // Kinds that never travel down are dropped so they cannot block the channel.
  assign stray_kind = down_valid && !(load_valid || measure_valid || quota_valid);

  assign down_pop = (load_valid && load_ready) || (measure_valid && measure_ready)
                    || (quota_valid && quota_ready) || stray_kind;

  // ==========================================================================
  // Configuration sets, one for each tile parity
  // ==========================================================================

  logic        config_write;
  logic        config_set;
  logic [77:0] config_data;
  logic [77:0] config_q [2];
  logic [77:0] active_config_q;
  logic [31:0] seed;
  logic [3:0]  pos_shift;
  logic [3:0]  vel_shift;
  logic [3:0]  birth_shift;
  logic [7:0]  p_birth;
  logic [7:0]  decay;
  logic [15:0] tile_seq;
  logic [1:0]  stripe;

  for (genvar set = 0; set < 2; set++) begin : g_config
    logic        config_clk;
    logic [77:0] set_q;

    dog_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_write && config_set == 1'(set)),
      .test_enable (test_mode),
      .rst         (rst),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (rst) begin
        set_q <= '0;
      end else begin
        set_q <= config_data;
      end
    end

    assign config_q[set] = set_q;
  end

  // The active set is registered so that the engines start from a flop. It
  // follows the set that process_set takes at tile_take, so it is valid
  // from the first cycle of PREDICT. A set in use is never written, since
  // the next tile's configuration flit has the other parity.
  always_ff @(posedge clk) begin
    active_config_q <= config_q[tile_take ? loaded_set : process_set];
  end

  assign seed        = active_config_q[F_SEED_LSB +: 32];
  assign pos_shift   = active_config_q[F_POS_SHIFT_LSB +: 4];
  assign vel_shift   = active_config_q[F_VEL_SHIFT_LSB +: 4];
  assign birth_shift = active_config_q[F_BIRTH_SHIFT_LSB +: 4];
  assign p_birth     = active_config_q[F_P_BIRTH_LSB +: 8];
  assign decay       = active_config_q[F_DECAY_LSB +: 8];
  assign tile_seq    = active_config_q[F_TILE_SEQ_LSB +: 16];
  assign stripe      = active_config_q[F_STRIPE_LSB +: 2];

  // ==========================================================================
  // Memory ports of the engines
  // ==========================================================================

  logic [3:0]             load_pa_valid;
  logic [3:0]             load_pa_write;
  logic [3:0][7:0]        load_pa_addr;
  logic [3:0][63:0]       load_pa_wdata;
  logic [1:0]             load_cm_valid;
  logic [1:0]             load_cm_write;
  logic [1:0][7:0]        load_cm_addr;
  logic [1:0][127:0]      load_cm_wdata;

  logic [3:0]             predict_pa_valid;
  logic [3:0]             predict_pa_write;
  logic [3:0][7:0]        predict_pa_addr;
  logic [3:0][63:0]       predict_pa_wdata;
  logic [3:0]             predict_pb_valid;
  logic [3:0]             predict_pb_write;
  logic [3:0][7:0]        predict_pb_addr;
  logic [3:0][63:0]       predict_pb_wdata;

  logic [3:0]             scatter_pa_valid;
  logic [3:0]             scatter_pa_write;
  logic [3:0][7:0]        scatter_pa_addr;
  logic [3:0][63:0]       scatter_pa_wdata;
  logic [3:0]             scatter_pb_valid;
  logic [3:0]             scatter_pb_write;
  logic [3:0][7:0]        scatter_pb_addr;
  logic [3:0][63:0]       scatter_pb_wdata;

  logic [3:0]             update_pa_valid;
  logic [3:0]             update_pa_write;
  logic [3:0][7:0]        update_pa_addr;
  logic [3:0][63:0]       update_pa_wdata;
  logic [1:0]             update_cm_valid;
  logic [1:0]             update_cm_write;
  logic [1:0][7:0]        update_cm_addr;
  logic [1:0][127:0]      update_cm_wdata;

  logic [3:0]             resample_pa_valid;
  logic [3:0]             resample_pa_write;
  logic [3:0][7:0]        resample_pa_addr;
  logic [3:0][63:0]       resample_pa_wdata;
  logic [3:0]             resample_pb_valid;
  logic [3:0]             resample_pb_write;
  logic [3:0][7:0]        resample_pb_addr;
  logic [3:0][63:0]       resample_pb_wdata;
  logic [1:0]             resample_cm_valid;
  logic [1:0]             resample_cm_write;
  logic [1:0][7:0]        resample_cm_addr;
  logic [1:0][127:0]      resample_cm_wdata;

  logic [3:0]             unload_pb_valid;
  logic [3:0]             unload_pb_write;
  logic [3:0][7:0]        unload_pb_addr;
  logic [3:0][63:0]       unload_pb_wdata;

  logic [3:0]             pa_valid;
  logic [3:0]             pa_write;
  logic [3:0][7:0]        pa_addr;
  logic [3:0][63:0]       pa_wdata;
  logic [3:0][63:0]       pa_rdata;
  logic [3:0]             pb_valid;
  logic [3:0]             pb_write;
  logic [3:0][7:0]        pb_addr;
  logic [3:0][63:0]       pb_wdata;
  logic [3:0][63:0]       pb_rdata;
  logic [1:0]             cm_valid;
  logic [1:0]             cm_write;
  logic [1:0][7:0]        cm_addr;
  logic [1:0][127:0]      cm_wdata;
  logic [1:0][127:0]      cm_rdata;

  // Copy A belongs to the loader outside PREDICT to RESAMPLE and once
  // RESAMPLE has released it.
  always_comb begin
    if (in_predict) begin
      pa_valid = predict_pa_valid;
      pa_write = predict_pa_write;
      pa_addr  = predict_pa_addr;
      pa_wdata = predict_pa_wdata;
    end else if (in_scatter) begin
      pa_valid = scatter_pa_valid;
      pa_write = scatter_pa_write;
      pa_addr  = scatter_pa_addr;
      pa_wdata = scatter_pa_wdata;
    end else if (in_update) begin
      pa_valid = update_pa_valid;
      pa_write = update_pa_write;
      pa_addr  = update_pa_addr;
      pa_wdata = update_pa_wdata;
    end else if (in_resample && !memory_free) begin
      pa_valid = resample_pa_valid;
      pa_write = resample_pa_write;
      pa_addr  = resample_pa_addr;
      pa_wdata = resample_pa_wdata;
    end else begin
      pa_valid = load_pa_valid;
      pa_write = load_pa_write;
      pa_addr  = load_pa_addr;
      pa_wdata = load_pa_wdata;
    end
  end

  always_comb begin
    if (in_predict) begin
      pb_valid = predict_pb_valid;
      pb_write = predict_pb_write;
      pb_addr  = predict_pb_addr;
      pb_wdata = predict_pb_wdata;
    end else if (in_scatter) begin
      pb_valid = scatter_pb_valid;
      pb_write = scatter_pb_write;
      pb_addr  = scatter_pb_addr;
      pb_wdata = scatter_pb_wdata;
    end else begin
      // UNLOAD reads behind RESAMPLE and leaves a bank to its writes.
      for (int b = 0; b < 4; b++) begin
        if (in_resample && resample_pb_valid[b]) begin
          pb_valid[b] = 1'b1;
          pb_write[b] = resample_pb_write[b];
          pb_addr[b]  = resample_pb_addr[b];
          pb_wdata[b] = resample_pb_wdata[b];
        end else begin
          pb_valid[b] = unload_pb_valid[b];
          pb_write[b] = unload_pb_write[b];
          pb_addr[b]  = unload_pb_addr[b];
          pb_wdata[b] = unload_pb_wdata[b];
        end
      end
    end
  end

  always_comb begin
    if (in_update) begin
      cm_valid = update_cm_valid;
      cm_write = update_cm_write;
      cm_addr  = update_cm_addr;
      cm_wdata = update_cm_wdata;
    end else if (in_resample && !memory_free) begin
      cm_valid = resample_cm_valid;
      cm_write = resample_cm_write;
      cm_addr  = resample_cm_addr;
      cm_wdata = resample_cm_wdata;
    end else begin
      cm_valid = load_cm_valid;
      cm_write = load_cm_write;
      cm_addr  = load_cm_addr;
      cm_wdata = load_cm_wdata;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  dog_sram_256x64 u_pa0 (
    .clk       (clk),
    .req_valid (pa_valid[0]),
    .req_write (pa_write[0]),
    .req_addr  (pa_addr[0]),
    .req_wdata (pa_wdata[0]),
    .rdata     (pa_rdata[0])
  );
  dog_sram_256x64 u_pa1 (
    .clk       (clk),
    .req_valid (pa_valid[1]),
    .req_write (pa_write[1]),
    .req_addr  (pa_addr[1]),
    .req_wdata (pa_wdata[1]),
    .rdata     (pa_rdata[1])
  );
  dog_sram_256x64 u_pa2 (
    .clk       (clk),
    .req_valid (pa_valid[2]),
    .req_write (pa_write[2]),
    .req_addr  (pa_addr[2]),
    .req_wdata (pa_wdata[2]),
    .rdata     (pa_rdata[2])
  );
  dog_sram_256x64 u_pa3 (
    .clk       (clk),
    .req_valid (pa_valid[3]),
    .req_write (pa_write[3]),
    .req_addr  (pa_addr[3]),
    .req_wdata (pa_wdata[3]),
    .rdata     (pa_rdata[3])
  );

  dog_sram_256x64 u_pb0 (
    .clk       (clk),
    .req_valid (pb_valid[0]),
    .req_write (pb_write[0]),
    .req_addr  (pb_addr[0]),
    .req_wdata (pb_wdata[0]),
    .rdata     (pb_rdata[0])
  );
  dog_sram_256x64 u_pb1 (
    .clk       (clk),
    .req_valid (pb_valid[1]),
    .req_write (pb_write[1]),
    .req_addr  (pb_addr[1]),
    .req_wdata (pb_wdata[1]),
    .rdata     (pb_rdata[1])
  );
  dog_sram_256x64 u_pb2 (
    .clk       (clk),
    .req_valid (pb_valid[2]),
    .req_write (pb_write[2]),
    .req_addr  (pb_addr[2]),
    .req_wdata (pb_wdata[2]),
    .rdata     (pb_rdata[2])
  );
  dog_sram_256x64 u_pb3 (
    .clk       (clk),
    .req_valid (pb_valid[3]),
    .req_write (pb_write[3]),
    .req_addr  (pb_addr[3]),
    .req_wdata (pb_wdata[3]),
    .rdata     (pb_rdata[3])
  );

  dog_sram_256x128 u_cm0 (
    .clk       (clk),
    .req_valid (cm_valid[0]),
    .req_write (cm_write[0]),
    .req_addr  (cm_addr[0]),
    .req_wdata (cm_wdata[0]),
    .rdata     (cm_rdata[0])
  );
  dog_sram_256x128 u_cm1 (
    .clk       (clk),
    .req_valid (cm_valid[1]),
    .req_write (cm_write[1]),
    .req_addr  (cm_addr[1]),
    .req_wdata (cm_wdata[1]),
    .rdata     (cm_rdata[1])
  );

  // ==========================================================================
  // Counter access and random numbers by phase
  // ==========================================================================

  logic                    update_access_read;
  logic [8:0]              update_access_read_word;
  logic                    update_access_write;
  logic [8:0]              update_access_write_word;
  logic [63:0]             update_access_write_data;
  logic                    resample_access_read;
  logic [8:0]              resample_access_read_word;
  logic                    access_read;
  logic [8:0]              access_read_word;
  logic [63:0]             access_read_data;
  logic                    access_write;
  logic [8:0]              access_write_word;
  logic [63:0]             access_write_data;

  assign access_read       = in_update ? update_access_read : (in_resample && resample_access_read);
  assign access_read_word  = in_update ? update_access_read_word : resample_access_read_word;
  assign access_write      = in_update && update_access_write;
  assign access_write_word = update_access_write_word;
  assign access_write_data = update_access_write_data;

  logic [LANES-1:0]        predict_draw;
  logic [LANES-1:0]        resample_draw;
  logic [LANES-1:0]        rng_draw;
  logic [LANES-1:0][31:0]  rng_value;

  assign rng_draw = in_predict ? predict_draw : (in_resample ? resample_draw : '0);

  dog_rng_bank #(
    .LANES (LANES)
  ) u_rng (
    .clk       (clk),
    .rst       (rst),
    .seed_load (predict_start),
    .seed      (seed),
    .tile_seq  (tile_seq),
    .stripe    (stripe),
    .draw      (rng_draw),
    .value     (rng_value)
  );

  // ==========================================================================
  // Up channel by phase
  // ==========================================================================

  logic         predict_up_valid;
  logic         update_up_valid;
  logic         resample_up_valid;
  logic         unload_up_valid;
  logic [2:0]   predict_up_kind;
  logic [2:0]   update_up_kind;
  logic [2:0]   resample_up_kind;
  logic [2:0]   unload_up_kind;
  logic [127:0] predict_up_data;
  logic [127:0] update_up_data;
  logic [127:0] resample_up_data;
  logic [127:0] unload_up_data;

  always_comb begin
    if (in_predict) begin
      up_valid = predict_up_valid;
      up_kind  = predict_up_kind;
      up_data  = predict_up_data;
    end else if (in_update) begin
      up_valid = update_up_valid;
      up_kind  = update_up_kind;
      up_data  = update_up_data;
    end else if (in_resample && !unload_busy) begin
      up_valid = resample_up_valid;
      up_kind  = resample_up_kind;
      up_data  = resample_up_data;
    end else begin
      up_valid = in_resample && unload_up_valid;
      up_kind  = unload_up_kind;
      up_data  = unload_up_data;
    end
  end

  // ==========================================================================
  // Loader
  // ==========================================================================

  logic [10:0] loaded_count;

  dog_load u_load (
    .clk              (clk),
    .rst              (rst),
    .flit_valid       (load_valid),
    .flit_kind        (down_kind),
    .flit_data        (down_data),
    .flit_ready       (load_ready),
    .memory_free      (memory_free),
    .config_write     (config_write),
    .config_set       (config_set),
    .config_data      (config_data),
    .particles_loaded (particles_loaded),
    .records_loaded   (records_loaded),
    .loaded_set       (loaded_set),
    .loaded_count     (loaded_count),
    .tile_take        (tile_take),
    .records_take     (records_take),
    .pa_req_valid     (load_pa_valid),
    .pa_req_write     (load_pa_write),
    .pa_req_addr      (load_pa_addr),
    .pa_req_wdata     (load_pa_wdata),
    .cm_req_valid     (load_cm_valid),
    .cm_req_write     (load_cm_write),
    .cm_req_addr      (load_cm_addr),
    .cm_req_wdata     (load_cm_wdata)
  );

  // ==========================================================================
  // Predict
  // ==========================================================================

  logic [LANES-1:0]       count_valid;
  logic [LANES-1:0][10:0] count_cell;
  logic                   count_ready;
  logic [10:0]            stayer_count;
  logic [10:0]            immigrant_low;
  logic [10:0]            stored_count;
  logic [11:0]            discard_count;

  dog_predict #(
    .LANES (LANES)
  ) u_predict (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .start              (predict_start),
    .busy               (predict_busy),
    .particle_count     (loaded_count),
    .stripe             (stripe),
    .pos_shift          (pos_shift),
    .vel_shift          (vel_shift),
    .rng_draw           (predict_draw),
    .rng_value          (rng_value),
    .pa_req_valid       (predict_pa_valid),
    .pa_req_write       (predict_pa_write),
    .pa_req_addr        (predict_pa_addr),
    .pa_req_wdata       (predict_pa_wdata),
    .pa_rdata           (pa_rdata),
    .pb_req_valid       (predict_pb_valid),
    .pb_req_write       (predict_pb_write),
    .pb_req_addr        (predict_pb_addr),
    .pb_req_wdata       (predict_pb_wdata),
    .pb_rdata           (pb_rdata),
    .count_valid        (count_valid),
    .count_cell         (count_cell),
    .count_ready        (count_ready),
    .west_send_valid    (west_send_valid),
    .west_send_has_data (west_send_has_data),
    .west_send_data     (west_send_data),
    .west_send_mark     (west_send_mark),
    .west_send_ready    (west_send_ready),
    .east_send_valid    (east_send_valid),
    .east_send_has_data (east_send_has_data),
    .east_send_data     (east_send_data),
    .east_send_mark     (east_send_mark),
    .east_send_ready    (east_send_ready),
    .west_head_valid    (west_head_valid),
    .west_head_has_data (west_head_has_data),
    .west_head_mark     (west_head_mark),
    .west_head_data     (west_head_data),
    .west_pop           (west_pop),
    .east_head_valid    (east_head_valid),
    .east_head_has_data (east_head_has_data),
    .east_head_mark     (east_head_mark),
    .east_head_data     (east_head_data),
    .east_pop           (east_pop),
    .up_valid           (predict_up_valid),
    .up_kind            (predict_up_kind),
    .up_data            (predict_up_data),
    .up_ready           (up_ready && in_predict),
    .stayer_count       (stayer_count),
    .immigrant_low      (immigrant_low),
    .stored_count       (stored_count),
    .discard_count      (discard_count)
  );

  // ==========================================================================
  // Counters, prefix and slot fetch
  // ==========================================================================

  logic [LANES-1:0]       fetch_valid;
  logic [LANES-1:0][10:0] fetch_cell;
  logic                   fetch_ready;
  logic [LANES-1:0]       fetch_result_valid;
  logic [LANES-1:0][9:0]  fetch_result_slot;

  dog_sort_counter #(
    .LANES (LANES)
  ) u_counter (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .count_valid        (count_valid),
    .count_cell         (count_cell),
    .count_ready        (count_ready),
    .count_idle         (count_idle),
    .prefix_start       (prefix_start),
    .prefix_busy        (prefix_busy),
    .fetch_valid        (fetch_valid),
    .fetch_cell         (fetch_cell),
    .fetch_ready        (fetch_ready),
    .fetch_result_valid (fetch_result_valid),
    .fetch_result_slot  (fetch_result_slot),
    .access_read        (access_read),
    .access_read_word   (access_read_word),
    .access_read_data   (access_read_data),
    .access_write       (access_write),
    .access_write_word  (access_write_word),
    .access_write_data  (access_write_data)
  );

  // ==========================================================================
  // Scatter
  // ==========================================================================

  dog_scatter #(
    .LANES (LANES)
  ) u_scatter (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .start              (scatter_start),
    .busy               (scatter_busy),
    .stayer_count       (stayer_count),
    .immigrant_low      (immigrant_low),
    .pb_req_valid       (scatter_pb_valid),
    .pb_req_write       (scatter_pb_write),
    .pb_req_addr        (scatter_pb_addr),
    .pb_req_wdata       (scatter_pb_wdata),
    .pb_rdata           (pb_rdata),
    .pa_req_valid       (scatter_pa_valid),
    .pa_req_write       (scatter_pa_write),
    .pa_req_addr        (scatter_pa_addr),
    .pa_req_wdata       (scatter_pa_wdata),
    .fetch_valid        (fetch_valid),
    .fetch_cell         (fetch_cell),
    .fetch_ready        (fetch_ready),
    .fetch_result_valid (fetch_result_valid),
    .fetch_result_slot  (fetch_result_slot)
  );

  // ==========================================================================
  // Update
  // ==========================================================================

  dog_update #(
    .LANES (LANES)
  ) u_update (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .start             (update_start),
    .busy              (update_busy),
    .decay             (decay),
    .p_birth           (p_birth),
    .particle_count    (stored_count),
    .pa_req_valid      (update_pa_valid),
    .pa_req_write      (update_pa_write),
    .pa_req_addr       (update_pa_addr),
    .pa_req_wdata      (update_pa_wdata),
    .pa_rdata          (pa_rdata),
    .cm_req_valid      (update_cm_valid),
    .cm_req_write      (update_cm_write),
    .cm_req_addr       (update_cm_addr),
    .cm_req_wdata      (update_cm_wdata),
    .cm_rdata          (cm_rdata),
    .access_read       (update_access_read),
    .access_read_word  (update_access_read_word),
    .access_read_data  (access_read_data),
    .access_write      (update_access_write),
    .access_write_word (update_access_write_word),
    .access_write_data (update_access_write_data),
    .measure_valid     (measure_valid),
    .measure_data      (down_data),
    .measure_ready     (measure_ready),
    .up_valid          (update_up_valid),
    .up_kind           (update_up_kind),
    .up_data           (update_up_data),
    .up_ready          (up_ready && in_update)
  );

  // ==========================================================================
  // Resample
  // ==========================================================================

  logic [10:0] drawn_count;

  dog_resample #(
    .LANES (LANES)
  ) u_resample (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .start            (resample_start),
    .busy             (resample_busy),
    .stripe           (stripe),
    .birth_shift      (birth_shift),
    .particle_count   (stored_count),
    .discard_count    (discard_count),
    .quota_valid      (quota_valid),
    .quota_data       (down_data),
    .quota_ready      (quota_ready),
    .rng_draw         (resample_draw),
    .rng_value        (rng_value),
    .pa_req_valid     (resample_pa_valid),
    .pa_req_write     (resample_pa_write),
    .pa_req_addr      (resample_pa_addr),
    .pa_req_wdata     (resample_pa_wdata),
    .pa_rdata         (pa_rdata),
    .cm_req_valid     (resample_cm_valid),
    .cm_req_write     (resample_cm_write),
    .cm_req_addr      (resample_cm_addr),
    .cm_req_wdata     (resample_cm_wdata),
    .cm_rdata         (cm_rdata),
    .access_read      (resample_access_read),
    .access_read_word (resample_access_read_word),
    .access_read_data (access_read_data),
    .pb_req_valid     (resample_pb_valid),
    .pb_req_write     (resample_pb_write),
    .pb_req_addr      (resample_pb_addr),
    .pb_req_wdata     (resample_pb_wdata),
    .up_valid         (resample_up_valid),
    .up_kind          (resample_up_kind),
    .up_data          (resample_up_data),
    .up_ready         (up_ready && in_resample && !unload_busy),
    .drawn_count      (drawn_count)
  );

  assign resample_final = resample_up_valid;

  // Release check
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
    if (reset_seen_q && !rst && in_resample && memory_free && (resample_pa_valid != '0 || resample_cm_valid != '0)) begin
      assert (0) else $error("dog_stripe: RESAMPLE read after copy A and the cell masses were released");
    end
  end
`endif

  // ==========================================================================
  // Unload
  // ==========================================================================

  dog_unload u_unload (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .start        (unload_start),
    .busy         (unload_busy),
    .drawn_count  (drawn_count),
    .drawn_final  (resample_up_valid),
    .bank_busy    (resample_pb_valid),
    .pb_req_valid (unload_pb_valid),
    .pb_req_write (unload_pb_write),
    .pb_req_addr  (unload_pb_addr),
    .pb_req_wdata (unload_pb_wdata),
    .pb_rdata     (pb_rdata),
    .up_valid     (unload_up_valid),
    .up_kind      (unload_up_kind),
    .up_data      (unload_up_data),
    .up_ready     (up_ready && in_resample)
  );

endmodule
