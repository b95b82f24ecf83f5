// ----------------------------------------------------------------
// iskar_tile_config.sv    Global and tile configuration registers
// ----------------------------------------------------------------

module iskar_tile_config
  import iskar_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic in_reset,

  input  logic         load_valid_q,
  input  logic [1:0]   load_kind_q,
  input  logic [255:0] load_data_q,

  output logic [1:0]        iteration_field,
  output logic [3:0][7:0]   group_weight,
  output logic [15:0][15:0] projection_term
);

  logic global_write;
  logic tile_write;
  logic global_clk;
  logic tile_clk;

  assign global_write = load_valid_q & (load_kind_q == KIND_GLOBAL);
  assign tile_write   = load_valid_q & (load_kind_q == KIND_CONFIG);

  // Global configuration: ITER and the group weights
  iskar_clock_gate u_global_gate (
    .clk         (clk),
    .enable      (global_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk) begin
    if (in_reset) begin
      iteration_field <= 2'd2;
      group_weight    <= {4{8'd1}};
    end
    else begin
      iteration_field <= load_data_q[1:0];
      group_weight    <= load_data_q[63:32];
    end
  end

  // Tile configuration: sixteen projection terms
  iskar_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (in_reset)
      projection_term <= '0;
    else
      projection_term <= load_data_q;
  end

endmodule
