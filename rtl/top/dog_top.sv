// ============================================================================
// dog_top.sv                 Khamsin-DOG top level
// ============================================================================

module dog_top
  import dog_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tile_tdata,
  input  logic         s_axis_tile_tvalid,
  input  logic         s_axis_tile_tlast,
  output logic         s_axis_tile_tready,

  output logic [255:0] m_axis_tile_tdata,
  output logic         m_axis_tile_tvalid,
  output logic         m_axis_tile_tlast,
  input  logic         m_axis_tile_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic ring_rst;
  logic ring_rst_in_clk;
  logic clk_rst_in_ring;
  logic stripe_rst_n_q;

  dog_reset_sync u_clk_reset (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .rst       (rst)
  );

  dog_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .pin_rst_n (ring_rst_n),
    .rst       (ring_rst)
  );

  dog_reset_sync u_ring_reset_in_clk (
    .clk       (clk),
    .pin_rst_n (ring_rst_n),
    .rst       (ring_rst_in_clk)
  );

  dog_reset_sync u_clk_reset_in_ring (
    .clk       (ring_clk),
    .pin_rst_n (rst_n),
    .rst       (clk_rst_in_ring)
  );

  always_ff @(posedge clk) begin
    stripe_rst_n_q <= !rst;
  end

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  logic [7:0]  ring_read_address;
  logic [31:0] ring_read_data;
  logic        ring_write_valid;
  logic [7:0]  ring_write_address;
  logic [31:0] ring_write_data;
  logic [63:0] ring_status;
  logic [59:0] committed;
  logic        commit;
  logic [59:0] shadow;
  logic        shadow_valid;
  logic [63:0] live_status;
  logic        status_update;

  dog_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .rst           (ring_rst),
    .in_data       (ring_in_data),
    .in_valid      (ring_in_valid),
    .out_data      (ring_out_data),
    .out_valid     (ring_out_valid),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data),
    .write_valid   (ring_write_valid),
    .write_address (ring_write_address),
    .write_data    (ring_write_data)
  );

  dog_ring_regs u_ring_regs (
    .ring_clk      (ring_clk),
    .rst           (ring_rst),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data),
    .write_valid   (ring_write_valid),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .status        (ring_status),
    .committed     (committed),
    .commit        (commit)
  );

  dog_config_cdc u_config_cdc (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .clk_rst_in_ring (clk_rst_in_ring),
    .commit          (commit),
    .committed       (committed),
    .clk             (clk),
    .rst             (rst),
    .ring_rst_in_clk (ring_rst_in_clk),
    .shadow          (shadow),
    .shadow_valid    (shadow_valid)
  );

  dog_status_cdc u_status_cdc (
    .clk             (clk),
    .rst             (rst),
    .ring_rst_in_clk (ring_rst_in_clk),
    .update          (status_update),
    .live            (live_status),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .clk_rst_in_ring (clk_rst_in_ring),
    .status          (ring_status)
  );

  // --------------------------------------------------------------------------
  // Input tile
  // --------------------------------------------------------------------------

  logic [3:0]          dn_credit;
  logic [3:0][2:0]     queue_count;
  logic [3:0]          quota_sent;
  logic [3:0]          load_beat_valid;
  logic [2:0]          load_beat_kind;
  logic [255:0]        load_beat_data;
  logic [3:0]          config_valid;
  logic [3:0][127:0]   config_data;
  logic                mg_write_valid;
  logic [8:0]          mg_write_address;
  logic [255:0]        mg_write_data;
  logic [3:0]          stripe_loaded;
  logic [15:0]         framing_errors;
  logic [3:0]          word_valid;
  logic [255:0]        word_data;

  dog_loader u_loader (
    .clk                (clk),
    .rst                (rst),
    .s_axis_tile_tdata  (s_axis_tile_tdata),
    .s_axis_tile_tvalid (s_axis_tile_tvalid),
    .s_axis_tile_tlast  (s_axis_tile_tlast),
    .s_axis_tile_tready (s_axis_tile_tready),
    .shadow             (shadow),
    .shadow_valid       (shadow_valid),
    .credit_return      (dn_credit),
    .queue_count        (queue_count),
    .quota_sent         (quota_sent),
    .beat_valid         (load_beat_valid),
    .beat_kind          (load_beat_kind),
    .beat_data          (load_beat_data),
    .config_valid       (config_valid),
    .config_data        (config_data),
    .mg_write_valid     (mg_write_valid),
    .mg_write_address   (mg_write_address),
    .mg_write_data      (mg_write_data),
    .stripe_loaded      (stripe_loaded),
    .framing_errors     (framing_errors)
  );

  dog_measure_store u_measure_store (
    .clk           (clk),
    .rst           (rst),
    .write_valid   (mg_write_valid),
    .write_address (mg_write_address),
    .write_data    (mg_write_data),
    .stripe_loaded (stripe_loaded),
    .queue_count   (queue_count),
    .word_valid    (word_valid),
    .word_data     (word_data)
  );

  // --------------------------------------------------------------------------
  // Down channels
  // --------------------------------------------------------------------------

  logic [3:0]          norm_valid;
  logic [3:0][127:0]   norm_data;
  logic [3:0]          dn_valid;
  logic [3:0][2:0]     dn_kind;
  logic [3:0][127:0]   dn_data;

  for (genvar k = 0; k < 4; k++) begin : g_down
    logic [2:0]   beat_kind;
    logic [2:0]   flit_kind;
    logic         send_valid;
    logic [2:0]   send_kind;
    logic [127:0] send_data;
    logic         send_ready;

    assign beat_kind = load_beat_valid[k] ? load_beat_kind : KIND_MEASURE;
    assign flit_kind = config_valid[k] ? KIND_CONFIG : KIND_NORM;

    dog_down_queue u_queue (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .beat_valid (load_beat_valid[k] || word_valid[k]),
      .beat_kind  (beat_kind),
      .beat_data  (load_beat_valid[k] ? load_beat_data : word_data),
      .flit_valid (config_valid[k] || norm_valid[k]),
      .flit_kind  (flit_kind),
      .flit_data  (config_valid[k] ? config_data[k] : norm_data[k]),
      .count      (queue_count[k]),
      .send_valid (send_valid),
      .send_kind  (send_kind),
      .send_data  (send_data),
      .send_ready (send_ready),
      .norm_sent  (quota_sent[k])
    );

    dog_channel_tx u_tx (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .send_valid (send_valid),
      .send_kind  (send_kind),
      .send_data  (send_data),
      .send_ready (send_ready),
      .pin_valid  (dn_valid[k]),
      .pin_kind   (dn_kind[k]),
      .pin_data   (dn_data[k]),
      .pin_credit (dn_credit[k])
    );
  end

  // --------------------------------------------------------------------------
  // Up channels
  // --------------------------------------------------------------------------

  logic [3:0]          up_valid;
  logic [3:0][2:0]     up_kind;
  logic [3:0][127:0]   up_data;
  logic [3:0]          up_credit;
  logic [3:0]          head_valid;
  logic [3:0][2:0]     head_kind;
  logic [3:0][127:0]   head_data;
  logic [3:0]          unload_pop;
  logic [3:0]          norm_pop;

  // The up receivers leave reset with the partitions' reset register, so
  // that their first credits reach each partition's registers after its
  // own reset has ended.
  logic up_rst;

  assign up_rst = rst || !stripe_rst_n_q;

  for (genvar k = 0; k < 4; k++) begin : g_up
    dog_channel_rx u_rx (
      .clk        (clk),
      .rst        (up_rst),
      .test_mode  (test_mode),
      .pin_valid  (up_valid[k]),
      .pin_kind   (up_kind[k]),
      .pin_data   (up_data[k]),
      .pin_credit (up_credit[k]),
      .head_valid (head_valid[k]),
      .head_kind  (head_kind[k]),
      .head_data  (head_data[k]),
      .pop        (unload_pop[k] || norm_pop[k])
    );
  end

  dog_normalize u_normalize (
    .clk         (clk),
    .rst         (rst),
    .head_valid  (head_valid),
    .head_kind   (head_kind),
    .head_data   (head_data),
    .pop         (norm_pop),
    .queue_count (queue_count),
    .flit_valid  (norm_valid),
    .flit_data   (norm_data)
  );

  // --------------------------------------------------------------------------
  // Output tile
  // --------------------------------------------------------------------------

  logic [15:0] tiles_done;
  logic [15:0] last_leavers;
  logic [15:0] last_discarded;

  dog_unloader u_unloader (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .head_valid         (head_valid),
    .head_kind          (head_kind),
    .head_data          (head_data),
    .pop                (unload_pop),
    .m_axis_tile_tdata  (m_axis_tile_tdata),
    .m_axis_tile_tvalid (m_axis_tile_tvalid),
    .m_axis_tile_tlast  (m_axis_tile_tlast),
    .m_axis_tile_tready (m_axis_tile_tready),
    .tiles_done         (tiles_done),
    .last_leavers       (last_leavers),
    .last_discarded     (last_discarded),
    .status_update      (status_update)
  );

  assign live_status = {last_discarded, last_leavers, framing_errors, tiles_done};

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  // East-edge nets of each partition, indexed by the partition that drives
  // or receives them
  logic [3:0]              east_clk;
  logic [3:0]              east_rst_n;
  logic [3:0]              east_scan_en;
  logic [3:0]              east_test_mode;
  logic [3:0][383:0]       east_dn_data;
  logic [3:0][2:0]         east_dn_valid;
  logic [3:0][8:0]         east_dn_kind;
  logic [3:0][2:0]         east_dn_credit;
  logic [3:0][383:0]       east_up_data;
  logic [3:0][2:0]         east_up_valid;
  logic [3:0][8:0]         east_up_kind;
  logic [3:0][2:0]         east_up_credit;
  logic [3:0][63:0]        east_x_in_data;
  logic [3:0]              east_x_in_valid;
  logic [3:0]              east_x_in_mark;
  logic [3:0]              east_x_in_credit;
  logic [3:0][63:0]        east_x_out_data;
  logic [3:0]              east_x_out_valid;
  logic [3:0]              east_x_out_mark;
  logic [3:0]              east_x_out_credit;
  logic [3:0][15:0]        east_scan_out;
  logic [3:0][15:0]        east_scan_in;

  // West-edge outputs of each partition
  logic [3:0][3:0]         west_dn_credit;
  logic [3:0][511:0]       west_up_data;
  logic [3:0][3:0]         west_up_valid;
  logic [3:0][11:0]        west_up_kind;
  logic [3:0]              west_x_in_credit;
  logic [3:0][63:0]        west_x_out_data;
  logic [3:0]              west_x_out_valid;
  logic [3:0]              west_x_out_mark;
  logic [3:0][15:0]        west_scan_out;

  // Row ends
  assign east_dn_credit[3]    = '0;
  assign east_up_data[3]      = '0;
  assign east_up_valid[3]     = '0;
  assign east_up_kind[3]      = '0;
  assign east_x_in_data[3]    = '0;
  assign east_x_in_valid[3]   = 1'b0;
  assign east_x_in_mark[3]    = 1'b0;
  assign east_x_out_credit[3] = 1'b0;
  assign east_scan_in[3]      = east_scan_out[3];

  // Neighbour links, each partition's east edge against the next one's west
  for (genvar k = 0; k < 3; k++) begin : g_link
    assign east_dn_credit[k]    = west_dn_credit[k + 1][2:0];
    assign east_up_data[k]      = west_up_data[k + 1][383:0];
    assign east_up_valid[k]     = west_up_valid[k + 1][2:0];
    assign east_up_kind[k]      = west_up_kind[k + 1][8:0];
    assign east_x_in_data[k]    = west_x_out_data[k + 1];
    assign east_x_in_valid[k]   = west_x_out_valid[k + 1];
    assign east_x_in_mark[k]    = west_x_out_mark[k + 1];
    assign east_x_out_credit[k] = west_x_in_credit[k + 1];
    assign east_scan_in[k]      = west_scan_out[k + 1];
  end

  // Top endpoints on the west edge of u_stripe0
  assign dn_credit = west_dn_credit[0];
  assign up_valid  = west_up_valid[0];
  for (genvar k = 0; k < 4; k++) begin : g_endpoint
    assign up_kind[k] = west_up_kind[0][3 * k +: 3];
    assign up_data[k] = west_up_data[0][128 * k +: 128];
  end

  dog_stripe u_stripe0 (
    .w_clk          (clk),
    .w_rst_n        (stripe_rst_n_q),
    .w_scan_en      (scan_en),
    .w_test_mode    (test_mode),
    .w_dn_data      (dn_data),
    .w_dn_valid     (dn_valid),
    .w_dn_kind      (dn_kind),
    .w_dn_credit    (west_dn_credit[0]),
    .w_up_data      (west_up_data[0]),
    .w_up_valid     (west_up_valid[0]),
    .w_up_kind      (west_up_kind[0]),
    .w_up_credit    (up_credit),
    .w_x_in_data    (64'd0),
    .w_x_in_valid   (1'b0),
    .w_x_in_mark    (1'b0),
    .w_x_in_credit  (west_x_in_credit[0]),
    .w_x_out_data   (west_x_out_data[0]),
    .w_x_out_valid  (west_x_out_valid[0]),
    .w_x_out_mark   (west_x_out_mark[0]),
    .w_x_out_credit (1'b0),
    .w_scan_in      (scan_in[15:0]),
    .w_scan_out     (west_scan_out[0]),
    .e_clk          (east_clk[0]),
    .e_rst_n        (east_rst_n[0]),
    .e_scan_en      (east_scan_en[0]),
    .e_test_mode    (east_test_mode[0]),
    .e_dn_data      (east_dn_data[0]),
    .e_dn_valid     (east_dn_valid[0]),
    .e_dn_kind      (east_dn_kind[0]),
    .e_dn_credit    (east_dn_credit[0]),
    .e_up_data      (east_up_data[0]),
    .e_up_valid     (east_up_valid[0]),
    .e_up_kind      (east_up_kind[0]),
    .e_up_credit    (east_up_credit[0]),
    .e_x_in_data    (east_x_in_data[0]),
    .e_x_in_valid   (east_x_in_valid[0]),
    .e_x_in_mark    (east_x_in_mark[0]),
    .e_x_in_credit  (east_x_in_credit[0]),
    .e_x_out_data   (east_x_out_data[0]),
    .e_x_out_valid  (east_x_out_valid[0]),
    .e_x_out_mark   (east_x_out_mark[0]),
    .e_x_out_credit (east_x_out_credit[0]),
    .e_scan_out     (east_scan_out[0]),
    .e_scan_in      (east_scan_in[0])
  );

  dog_stripe u_stripe1 (
    .w_clk          (east_clk[0]),
    .w_rst_n        (east_rst_n[0]),
    .w_scan_en      (east_scan_en[0]),
    .w_test_mode    (east_test_mode[0]),
    .w_dn_data      ({128'd0, east_dn_data[0]}),
    .w_dn_valid     ({1'b0, east_dn_valid[0]}),
    .w_dn_kind      ({3'd0, east_dn_kind[0]}),
    .w_dn_credit    (west_dn_credit[1]),
    .w_up_data      (west_up_data[1]),
    .w_up_valid     (west_up_valid[1]),
    .w_up_kind      (west_up_kind[1]),
    .w_up_credit    ({1'b0, east_up_credit[0]}),
    .w_x_in_data    (east_x_out_data[0]),
    .w_x_in_valid   (east_x_out_valid[0]),
    .w_x_in_mark    (east_x_out_mark[0]),
    .w_x_in_credit  (west_x_in_credit[1]),
    .w_x_out_data   (west_x_out_data[1]),
    .w_x_out_valid  (west_x_out_valid[1]),
    .w_x_out_mark   (west_x_out_mark[1]),
    .w_x_out_credit (east_x_in_credit[0]),
    .w_scan_in      (east_scan_out[0]),
    .w_scan_out     (west_scan_out[1]),
    .e_clk          (east_clk[1]),
    .e_rst_n        (east_rst_n[1]),
    .e_scan_en      (east_scan_en[1]),
    .e_test_mode    (east_test_mode[1]),
    .e_dn_data      (east_dn_data[1]),
    .e_dn_valid     (east_dn_valid[1]),
    .e_dn_kind      (east_dn_kind[1]),
    .e_dn_credit    (east_dn_credit[1]),
    .e_up_data      (east_up_data[1]),
    .e_up_valid     (east_up_valid[1]),
    .e_up_kind      (east_up_kind[1]),
    .e_up_credit    (east_up_credit[1]),
    .e_x_in_data    (east_x_in_data[1]),
    .e_x_in_valid   (east_x_in_valid[1]),
    .e_x_in_mark    (east_x_in_mark[1]),
    .e_x_in_credit  (east_x_in_credit[1]),
    .e_x_out_data   (east_x_out_data[1]),
    .e_x_out_valid  (east_x_out_valid[1]),
    .e_x_out_mark   (east_x_out_mark[1]),
    .e_x_out_credit (east_x_out_credit[1]),
    .e_scan_out     (east_scan_out[1]),
    .e_scan_in      (east_scan_in[1])
  );

  dog_stripe u_stripe2 (
    .w_clk          (east_clk[1]),
    .w_rst_n        (east_rst_n[1]),
    .w_scan_en      (east_scan_en[1]),
    .w_test_mode    (east_test_mode[1]),
    .w_dn_data      ({128'd0, east_dn_data[1]}),
    .w_dn_valid     ({1'b0, east_dn_valid[1]}),
    .w_dn_kind      ({3'd0, east_dn_kind[1]}),
    .w_dn_credit    (west_dn_credit[2]),
    .w_up_data      (west_up_data[2]),
    .w_up_valid     (west_up_valid[2]),
    .w_up_kind      (west_up_kind[2]),
    .w_up_credit    ({1'b0, east_up_credit[1]}),
    .w_x_in_data    (east_x_out_data[1]),
    .w_x_in_valid   (east_x_out_valid[1]),
    .w_x_in_mark    (east_x_out_mark[1]),
    .w_x_in_credit  (west_x_in_credit[2]),
    .w_x_out_data   (west_x_out_data[2]),
    .w_x_out_valid  (west_x_out_valid[2]),
    .w_x_out_mark   (west_x_out_mark[2]),
    .w_x_out_credit (east_x_in_credit[1]),
    .w_scan_in      (east_scan_out[1]),
    .w_scan_out     (west_scan_out[2]),
    .e_clk          (east_clk[2]),
    .e_rst_n        (east_rst_n[2]),
    .e_scan_en      (east_scan_en[2]),
    .e_test_mode    (east_test_mode[2]),
    .e_dn_data      (east_dn_data[2]),
    .e_dn_valid     (east_dn_valid[2]),
    .e_dn_kind      (east_dn_kind[2]),
    .e_dn_credit    (east_dn_credit[2]),
    .e_up_data      (east_up_data[2]),
    .e_up_valid     (east_up_valid[2]),
    .e_up_kind      (east_up_kind[2]),
    .e_up_credit    (east_up_credit[2]),
    .e_x_in_data    (east_x_in_data[2]),
    .e_x_in_valid   (east_x_in_valid[2]),
    .e_x_in_mark    (east_x_in_mark[2]),
    .e_x_in_credit  (east_x_in_credit[2]),
    .e_x_out_data   (east_x_out_data[2]),
    .e_x_out_valid  (east_x_out_valid[2]),
    .e_x_out_mark   (east_x_out_mark[2]),
    .e_x_out_credit (east_x_out_credit[2]),
    .e_scan_out     (east_scan_out[2]),
    .e_scan_in      (east_scan_in[2])
  );

  dog_stripe u_stripe3 (
    .w_clk          (east_clk[2]),
    .w_rst_n        (east_rst_n[2]),
    .w_scan_en      (east_scan_en[2]),
    .w_test_mode    (east_test_mode[2]),
    .w_dn_data      ({128'd0, east_dn_data[2]}),
    .w_dn_valid     ({1'b0, east_dn_valid[2]}),
    .w_dn_kind      ({3'd0, east_dn_kind[2]}),
    .w_dn_credit    (west_dn_credit[3]),
    .w_up_data      (west_up_data[3]),
    .w_up_valid     (west_up_valid[3]),
    .w_up_kind      (west_up_kind[3]),
    .w_up_credit    ({1'b0, east_up_credit[2]}),
    .w_x_in_data    (east_x_out_data[2]),
    .w_x_in_valid   (east_x_out_valid[2]),
    .w_x_in_mark    (east_x_out_mark[2]),
    .w_x_in_credit  (west_x_in_credit[3]),
    .w_x_out_data   (west_x_out_data[3]),
    .w_x_out_valid  (west_x_out_valid[3]),
    .w_x_out_mark   (west_x_out_mark[3]),
    .w_x_out_credit (east_x_in_credit[2]),
    .w_scan_in      (east_scan_out[2]),
    .w_scan_out     (west_scan_out[3]),
    .e_clk          (east_clk[3]),
    .e_rst_n        (east_rst_n[3]),
    .e_scan_en      (east_scan_en[3]),
    .e_test_mode    (east_test_mode[3]),
    .e_dn_data      (east_dn_data[3]),
    .e_dn_valid     (east_dn_valid[3]),
    .e_dn_kind      (east_dn_kind[3]),
    .e_dn_credit    (east_dn_credit[3]),
    .e_up_data      (east_up_data[3]),
    .e_up_valid     (east_up_valid[3]),
    .e_up_kind      (east_up_kind[3]),
    .e_up_credit    (east_up_credit[3]),
    .e_x_in_data    (east_x_in_data[3]),
    .e_x_in_valid   (east_x_in_valid[3]),
    .e_x_in_mark    (east_x_in_mark[3]),
    .e_x_in_credit  (east_x_in_credit[3]),
    .e_x_out_data   (east_x_out_data[3]),
    .e_x_out_valid  (east_x_out_valid[3]),
    .e_x_out_mark   (east_x_out_mark[3]),
    .e_x_out_credit (east_x_out_credit[3]),
    .e_scan_out     (east_scan_out[3]),
    .e_scan_in      (east_scan_in[3])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The ring_clk chain holds only the top's own ring flops, which the flow
  // stitches in later.
  assign scan_out[15:0] = west_scan_out[0];
  assign scan_out[16]   = scan_in[16];

endmodule
