// ----------------------------------------------------------------
// merge_miter.sv    Tile result merge against the frozen channel merge
// ----------------------------------------------------------------

// Both merges take the same inputs, resets included, and must give the
// same east port from the third edge on, from any state they start in:
// by then every register of either has been loaded from the inputs.

module merge_miter
  import iskar_pkg::*;
(
  input  logic                       clk,
  input  logic [NUM_CHANNELS-1:0]    channel_reset_n,
  input  logic                       east_reset_n,
  input  logic                       east_clear_n,
  input  logic [NUM_TILES-1:0]       res_valid,
  input  logic [NUM_TILES-1:0][15:0] res_depth,
  input  logic [NUM_TILES-1:0][15:0] res_conf,
  input  logic [NUM_TILES-1:0][7:0]  res_pixel
);

  logic [63:0] new_tdata,  old_tdata;
  logic        new_tvalid, old_tvalid;
  logic        new_idle,   old_idle;

  iskar_top_merge u_new (
    .clk, .channel_reset_n, .east_reset_n, .east_clear_n,
    .res_valid, .res_depth, .res_conf, .res_pixel,
    .m_axis_tdata (new_tdata), .m_axis_tvalid (new_tvalid), .east_idle (new_idle)
  );

  iskar_top_merge_frozen u_old (
    .clk, .channel_reset_n, .east_reset_n, .east_clear_n,
    .res_valid, .res_depth, .res_conf, .res_pixel,
    .m_axis_tdata (old_tdata), .m_axis_tvalid (old_tvalid), .east_idle (old_idle)
  );

  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges == 2'd3) begin
      assert (new_tdata == old_tdata);
      assert (new_tvalid == old_tvalid);
      assert (new_idle == old_idle);
    end
  end

endmodule
