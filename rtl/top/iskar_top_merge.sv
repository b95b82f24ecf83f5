// ----------------------------------------------------------------
// iskar_top_merge.sv    Tile result registers, merge and east port register
// ----------------------------------------------------------------

module iskar_top_merge
  import iskar_pkg::*;
(
  input  logic                            clk,
  input  logic [NUM_CHANNELS-1:0]         channel_reset_n,
  input  logic                            east_reset_n,
  input  logic                            east_clear_n,

  input  logic [NUM_TILES-1:0]            res_valid,
  input  logic [NUM_TILES-1:0][15:0]      res_depth,
  input  logic [NUM_TILES-1:0][15:0]      res_conf,
  input  logic [NUM_TILES-1:0][7:0]       res_pixel,

  output logic [63:0]                     m_axis_tdata,
  output logic                            m_axis_tvalid,
  output logic                            east_idle
);

  localparam int RESULT_WIDTH = 43;

  logic [NUM_TILES-1:0][RESULT_WIDTH-1:0]    result_word;
  logic [NUM_TILES-1:0]                      tile_valid;
  logic [NUM_TILES-1:0][RESULT_WIDTH-1:0]    tile_data;
  logic                                      merged_valid;
  logic [RESULT_WIDTH-1:0]                   merged_data;
  logic                                      east_valid;
  logic [RESULT_WIDTH-1:0]                   east_data;

  // Tile index field
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_result
    logic [2:0] tile_index;

    assign tile_index     = {3{res_valid[t]}} & 3'(t);
    assign result_word[t] = {tile_index, res_pixel[t], res_conf[t], res_depth[t]};
  end

  // ----------------------------------------------------------------
  // Tile result registers
  // ----------------------------------------------------------------

  // One register a tile, which the placer puts by that tile's result pins
  // in its pin channel, on the reset of the tile's pin channel. A channel
  // register shared by the channel's tiles stood up to 235 um from the
  // farthest of their pins and was pulled toward the east port, so that
  // the tiles' outputs missed setup by up to 75 ps (design review R21);
  // the long wire to the east port now starts at a register of its own.
  // The OR of the channel's tiles moved behind these registers, so the
  // east port sees every result at the same edge as before.
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    logic                    valid_q;
    logic [RESULT_WIDTH-1:0] data_q;

    always_ff @(posedge clk) begin
      if (!channel_reset_n[(t % NUM_COLUMNS) / 2]) begin
        valid_q <= 1'b0;
        data_q  <= '0;
      end
      else begin
        valid_q <= res_valid[t];
        data_q  <= result_word[t];
      end
    end

    assign tile_valid[t] = valid_q;
    assign tile_data[t]  = data_q;
  end

  // ----------------------------------------------------------------
  // East port register
  // ----------------------------------------------------------------

  // Each pin channel's tiles are ORed first, on nets that synthesis
  // keeps, so that the OR stays in the channel and one wire a bit runs
  // east from each channel. Regrouped by synthesis, the OR took every
  // tile's register output through the spine, and the spine overflowed
  // (run R48).
  (* keep *) logic [NUM_CHANNELS-1:0]                   channel_valid;
  (* keep *) logic [NUM_CHANNELS-1:0][RESULT_WIDTH-1:0] channel_data;

  always_comb begin
    channel_valid = '0;
    channel_data  = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      channel_valid[(t % NUM_COLUMNS) / 2] |= tile_valid[t];
      channel_data[(t % NUM_COLUMNS) / 2]  |= tile_data[t];
    end
  end

  always_comb begin
    merged_valid = 1'b0;
    merged_data  = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      merged_valid = merged_valid | channel_valid[c];
      merged_data  = merged_data | channel_data[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!east_reset_n) begin
      east_valid <= 1'b0;
      east_idle  <= 1'b1;
    end
    else begin
      east_valid <= merged_valid;
      east_idle  <= !merged_valid & !east_valid;
    end
  end

  // The data register clears on the first distribution stage, one edge
  // ahead of the other registers, so that m_axis_tdata is already zero in
  // the cycle in which the final reset stage masks m_axis_tvalid.
  always_ff @(posedge clk) begin
    if (!east_clear_n) begin
      east_data <= '0;
    end
    else begin
      east_data <= merged_data;
    end
  end

  assign m_axis_tvalid = east_valid & east_reset_n;
  assign m_axis_tdata  = {{(64 - RESULT_WIDTH){1'b0}}, east_data};

endmodule
