// ----------------------------------------------------------------
// iskar_pme.sv    Iskar-PME top level
// ----------------------------------------------------------------

module iskar_pme
  import iskar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [SCAN_WIDTH-1:0] scan_in,
  output logic [SCAN_WIDTH-1:0] scan_out,

  input  logic [255:0]          s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  output logic                  s_axis_tready,

  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tvalid
);

  // Reset
  logic [NUM_TILES-1:0]                  tile_reset_n;
  logic                                  west_reset_n;
  logic [NUM_CHANNELS-1:0]               channel_reset_n;
  logic                                  east_reset_n;
  logic                                  east_clear_n;

  // West stream and dispatch
  logic                                  beat_valid;
  logic [255:0]                          beat_data;
  logic                                  beat_last;
  logic                                  beat_ready;
  logic [NUM_TILES-1:0]                  claim;
  logic [NUM_TILES-1:0]                  dispatch_valid;
  logic [1:0]                            dispatch_kind;
  logic [255:0]                          dispatch_data;

  // Load bus
  logic [NUM_TILES-1:0]                  load_valid;
  logic [NUM_CHANNELS-1:0][1:0]          load_kind;
  logic [NUM_CHANNELS-1:0][255:0]        load_data;

  // Tile status and results
  logic [NUM_TILES-1:0]                  busy;
  logic [NUM_TILES-1:0]                  tile_busy;
  logic                                  results_done;
  logic                                  east_idle;
  logic [NUM_TILES-1:0]                  res_valid;
  logic [NUM_TILES-1:0][15:0]            res_depth;
  logic [NUM_TILES-1:0][15:0]            res_conf;
  logic [NUM_TILES-1:0][7:0]             res_pixel;

  logic                                  unused_scan_in;

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------

  iskar_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_reset_n    (tile_reset_n),
    .west_reset_n    (west_reset_n),
    .channel_reset_n (channel_reset_n),
    .east_reset_n    (east_reset_n),
    .east_clear_n    (east_clear_n)
  );

  // ----------------------------------------------------------------
  // West stream, decode and dispatch
  // ----------------------------------------------------------------

  iskar_top_skid u_skid (
    .clk           (clk),
    .reset_n       (west_reset_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready)
  );

  iskar_top_decoder u_decoder (
    .clk            (clk),
    .reset_n        (west_reset_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_ready     (beat_ready),
    .tile_busy      (tile_busy),
    .results_done   (results_done),
    .claim          (claim),
    .dispatch_valid (dispatch_valid),
    .dispatch_kind  (dispatch_kind),
    .dispatch_data  (dispatch_data)
  );

  iskar_top_busy u_busy (
    .clk             (clk),
    .reset_n         (west_reset_n),
    .channel_reset_n (channel_reset_n),
    .busy            (busy),
    .claim           (claim),
    .east_idle       (east_idle),
    .tile_busy       (tile_busy),
    .results_done    (results_done)
  );

  // ----------------------------------------------------------------
  // Load bus
  // ----------------------------------------------------------------

  iskar_top_load_bus u_load_bus (
    .clk             (clk),
    .reset_n         (west_reset_n),
    .channel_reset_n (channel_reset_n),
    .scan_en         (scan_en),
    .dispatch_valid  (dispatch_valid),
    .dispatch_kind   (dispatch_kind),
    .dispatch_data   (dispatch_data),
    .load_valid      (load_valid),
    .load_kind       (load_kind),
    .load_data       (load_data)
  );

  // ----------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------

  // Tile t sits in column t % NUM_COLUMNS and uses pin channel column / 2.
  // The instances are written out so that they keep the names u_tile_<t>;
  // tiles 6 and 7 exist only where NUM_TILES reaches them.
  iskar_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_reset_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .load_valid (load_valid[0]),
    .load_kind  (load_kind[(0 % NUM_COLUMNS) / 2]),
    .load_data  (load_data[(0 % NUM_COLUMNS) / 2]),
    .res_valid  (res_valid[0]),
    .res_depth  (res_depth[0]),
    .res_conf   (res_conf[0]),
    .res_pixel  (res_pixel[0]),
    .busy       (busy[0])
  );

  iskar_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_reset_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .load_valid (load_valid[1]),
    .load_kind  (load_kind[(1 % NUM_COLUMNS) / 2]),
    .load_data  (load_data[(1 % NUM_COLUMNS) / 2]),
    .res_valid  (res_valid[1]),
    .res_depth  (res_depth[1]),
    .res_conf   (res_conf[1]),
    .res_pixel  (res_pixel[1]),
    .busy       (busy[1])
  );

  iskar_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_reset_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .load_valid (load_valid[2]),
    .load_kind  (load_kind[(2 % NUM_COLUMNS) / 2]),
    .load_data  (load_data[(2 % NUM_COLUMNS) / 2]),
    .res_valid  (res_valid[2]),
    .res_depth  (res_depth[2]),
    .res_conf   (res_conf[2]),
    .res_pixel  (res_pixel[2]),
    .busy       (busy[2])
  );

  iskar_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_reset_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .load_valid (load_valid[3]),
    .load_kind  (load_kind[(3 % NUM_COLUMNS) / 2]),
    .load_data  (load_data[(3 % NUM_COLUMNS) / 2]),
    .res_valid  (res_valid[3]),
    .res_depth  (res_depth[3]),
    .res_conf   (res_conf[3]),
    .res_pixel  (res_pixel[3]),
    .busy       (busy[3])
  );

  iskar_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_reset_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .load_valid (load_valid[4]),
    .load_kind  (load_kind[(4 % NUM_COLUMNS) / 2]),
    .load_data  (load_data[(4 % NUM_COLUMNS) / 2]),
    .res_valid  (res_valid[4]),
    .res_depth  (res_depth[4]),
    .res_conf   (res_conf[4]),
    .res_pixel  (res_pixel[4]),
    .busy       (busy[4])
  );

  iskar_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_reset_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .load_valid (load_valid[5]),
    .load_kind  (load_kind[(5 % NUM_COLUMNS) / 2]),
    .load_data  (load_data[(5 % NUM_COLUMNS) / 2]),
    .res_valid  (res_valid[5]),
    .res_depth  (res_depth[5]),
    .res_conf   (res_conf[5]),
    .res_pixel  (res_pixel[5]),
    .busy       (busy[5])
  );

  if (NUM_TILES > 6) begin : g_tile_6
    iskar_tile u_tile_6 (
      .clk        (clk),
      .rst_n      (tile_reset_n[6]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[27:24]),
      .scan_out   (scan_out[27:24]),
      .load_valid (load_valid[6]),
      .load_kind  (load_kind[(6 % NUM_COLUMNS) / 2]),
      .load_data  (load_data[(6 % NUM_COLUMNS) / 2]),
      .res_valid  (res_valid[6]),
      .res_depth  (res_depth[6]),
      .res_conf   (res_conf[6]),
      .res_pixel  (res_pixel[6]),
      .busy       (busy[6])
    );
  end

  if (NUM_TILES > 7) begin : g_tile_7
    iskar_tile u_tile_7 (
      .clk        (clk),
      .rst_n      (tile_reset_n[7]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[31:28]),
      .scan_out   (scan_out[31:28]),
      .load_valid (load_valid[7]),
      .load_kind  (load_kind[(7 % NUM_COLUMNS) / 2]),
      .load_data  (load_data[(7 % NUM_COLUMNS) / 2]),
      .res_valid  (res_valid[7]),
      .res_depth  (res_depth[7]),
      .res_conf   (res_conf[7]),
      .res_pixel  (res_pixel[7]),
      .busy       (busy[7])
    );
  end

  // ----------------------------------------------------------------
  // Result merge
  // ----------------------------------------------------------------

  iskar_top_merge u_merge (
    .clk             (clk),
    .channel_reset_n (channel_reset_n),
    .east_reset_n    (east_reset_n),
    .east_clear_n    (east_clear_n),
    .res_valid       (res_valid),
    .res_depth       (res_depth),
    .res_conf        (res_conf),
    .res_pixel       (res_pixel),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .east_idle       (east_idle)
  );

  // ----------------------------------------------------------------
  // Top scan chains
  // ----------------------------------------------------------------

  // The top's own two chains are tied off here and stitched by the flow
  assign scan_out[4 * NUM_TILES +: 2] = 2'b00;
  assign unused_scan_in               = ^scan_in[4 * NUM_TILES +: 2];

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // The pin is part of the guard so that a random power-up state, which
  // the logic leaves only once reset has acted, never trips a check. In
  // scan shift and capture every flip-flop holds test data: each domain's
  // flag falls while scan_en is high and rises again only once that
  // domain's reset has acted. The flags alone have initial values.
  logic west_armed;
  logic east_armed;

  initial west_armed = 1'b0;
  initial east_armed = 1'b0;

  always_ff @(posedge clk) begin
    west_armed <= !scan_en & (west_armed | !west_reset_n);
    east_armed <= !scan_en & (east_armed | !east_reset_n);
  end

  always @(posedge clk) begin
    if (west_armed && rst_n && west_reset_n) begin
      for (int t = 0; t < NUM_TILES; t++) begin
        if (load_valid[t] & (load_kind[(t % NUM_COLUMNS) / 2] != KIND_DATA)) begin
          assert (!busy[t]);
        end
      end
    end
    if (east_armed && rst_n && east_reset_n) begin
      one_result_per_cycle: assert ((res_valid & (res_valid - 1'b1)) == '0);
      for (int t = 0; t < NUM_TILES; t++) begin
        if (!res_valid[t]) begin
          assert ({res_depth[t], res_conf[t], res_pixel[t]} == '0);
        end
      end
    end
  end

endmodule
