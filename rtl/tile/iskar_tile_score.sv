// ----------------------------------------------------------------
// iskar_tile_score.sv    Group and view weighting, sum over views
// ----------------------------------------------------------------

module iskar_tile_score (
  input  logic clk,
  input  logic scan_en,
  input  logic in_reset,
  input  logic run,
  input  logic odd_phase,

  input  logic [3:0][17:0] group_sum,
  input  logic             group_in_window,
  input  logic [3:0][7:0]  group_weight,
  input  logic [1:0][7:0]  view_weight,

  output logic [36:0] score,
  output logic        score_valid
);

  // Sign offsets of the rows, 4 x 255 x -2^17 and 255 x -2^27
  localparam logic [27:0] GROUP_CONSTANT = 28'(-64'sd133693440);
  localparam logic [36:0] VIEW_CONSTANT  = 37'(-64'sd34225520640);

  logic             pipeline_clk;
  logic [3:0][27:0] weighted_rows;
  logic             weighted_in_window;
  logic [1:0][27:0] view_rows;
  logic             view_rows_in_window;
  logic [27:0]      view_sum;
  logic             view_in_window;
  logic [1:0][36:0] product_rows;
  logic             product_in_window;
  logic             product_view;
  logic             sum_view;

  iskar_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (run | in_reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Group weighting w_g x C_g
  logic [32:0][27:0] group_rows;
  logic [3:0][27:0]  group_reduced;

  for (genvar group = 0; group < 4; group++) begin : g_group
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
      assign group_rows[8*group + bit_index] = 28'({~(group_weight[group][bit_index] & group_sum[group][17]),
                                                    {17{group_weight[group][bit_index]}} & group_sum[group][16:0]}) << bit_index;
    end
  end
  assign group_rows[32] = GROUP_CONSTANT;

  iskar_tile_compressor #(
    .ROWS    (33),
    .WIDTH   (28),
    .OUTPUTS (4)
  ) u_group_compressor (
    .rows    (group_rows),
    .reduced (group_reduced)
  );

  always_ff @(posedge pipeline_clk) begin
    weighted_rows      <= group_reduced;
    weighted_in_window <= group_in_window;
  end

  // View sum S_v, reduced to two rows, then added in a stage of its own
  logic [1:0][27:0] view_carry_save;
  logic [27:0]      view_total;

  iskar_tile_compressor #(
    .ROWS    (4),
    .WIDTH   (28),
    .OUTPUTS (2)
  ) u_view_compressor (
    .rows    (weighted_rows),
    .reduced (view_carry_save)
  );

  always_ff @(posedge pipeline_clk) begin
    view_rows           <= view_carry_save;
    view_rows_in_window <= weighted_in_window;
  end

  iskar_tile_adder #(
    .WIDTH (28)
  ) u_view_adder (
    .a        (view_rows[0]),
    .b        (view_rows[1]),
    .carry_in (1'b0),
    .sum      (view_total)
  );

  always_ff @(posedge pipeline_clk) begin
    view_sum       <= view_total;
    view_in_window <= view_rows_in_window;
  end

  // View weighting VW_v x S_v, slot (k, v) in phase 2k + v. The weight is
  // selected one cycle ahead, so that the phase counter stays off this path.
  logic [7:0]       weight;
  logic [8:0][36:0] product_input;

  assign product_view = ~odd_phase;

  always_ff @(posedge pipeline_clk) begin
    weight <= view_weight[product_view];
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_product_row
    assign product_input[bit_index] = 37'({~(weight[bit_index] & view_sum[27]),
                                           {27{weight[bit_index]}} & view_sum[26:0]}) << bit_index;
  end
  assign product_input[8] = VIEW_CONSTANT;

  logic [1:0][36:0] product_reduced;

  iskar_tile_compressor #(
    .ROWS    (9),
    .WIDTH   (37),
    .OUTPUTS (2)
  ) u_product_compressor (
    .rows    (product_input),
    .reduced (product_reduced)
  );

  always_ff @(posedge pipeline_clk) begin
    product_rows      <= product_reduced;
    product_in_window <= view_in_window;
  end

  // View 1 adds its product to the held view 0 product
  logic [2:0][36:0] sum_input;
  logic [1:0][36:0] sum_carry_save;
  logic [36:0]      sum_total;

  // Registered from the phase one cycle ahead, like the weight
  always_ff @(posedge pipeline_clk) begin
    sum_view <= odd_phase;
  end

  assign sum_input[0] = sum_view ? score : 37'd0;
  assign sum_input[1] = product_rows[0];
  assign sum_input[2] = product_rows[1];

  iskar_tile_compressor #(
    .ROWS    (3),
    .WIDTH   (37),
    .OUTPUTS (2)
  ) u_sum_compressor (
    .rows    (sum_input),
    .reduced (sum_carry_save)
  );

  iskar_tile_adder #(
    .WIDTH (37)
  ) u_sum_adder (
    .a        (sum_carry_save[0]),
    .b        (sum_carry_save[1]),
    .carry_in (1'b0),
    .sum      (sum_total)
  );

  always_ff @(posedge pipeline_clk) begin
    score       <= sum_total;
    score_valid <= sum_view ? (score_valid & product_in_window) : product_in_window;
  end

endmodule
