// ----------------------------------------------------------------
// iskar_tile_readout.sv    Result port registers
// ----------------------------------------------------------------

module iskar_tile_readout (
  input  logic clk,
  input  logic scan_en,
  input  logic in_reset,

  input  logic        readout_read,
  input  logic [7:0]  readout_pixel,
  input  logic        readout_field,
  input  logic [47:0] hyp_read_data,

  output logic        readout_pending,
  output logic        res_valid,
  output logic [15:0] res_depth,
  output logic [15:0] res_conf,
  output logic [7:0]  res_pixel
);

  logic [7:0]  pending_pixel;
  logic [15:0] depth;
  logic        result_clk;

  // Read issued last cycle, data on the hyp outputs now
  always_ff @(posedge clk) begin
    if (in_reset)
      readout_pending <= 1'b0;
    else
      readout_pending <= readout_read;
  end

  iskar_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (readout_read | readout_pending | res_valid | in_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    pending_pixel <= readout_pixel;
  end

  assign depth = readout_field ? hyp_read_data[31:16] : hyp_read_data[15:0];

  // Result registers, zero between beats
  always_ff @(posedge result_clk) begin
    if (in_reset) begin
      res_valid <= 1'b0;
      res_depth <= '0;
      res_conf  <= '0;
      res_pixel <= '0;
    end
    else begin
      res_valid <= readout_pending;
      res_depth <= readout_pending ? depth : 16'd0;
      res_conf  <= readout_pending ? hyp_read_data[47:32] : 16'd0;
      res_pixel <= readout_pending ? pending_pixel : 8'd0;
    end
  end

endmodule
