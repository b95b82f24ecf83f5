// ----------------------------------------------------------------
// iskar_tile_correlator.sv    Reference correlation in four channel groups
// ----------------------------------------------------------------

module iskar_tile_correlator (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       in_reset,
  input  logic       run,
  input  logic [3:0] phase,
  input  logic       issuing,

  input  logic [127:0] reference_read_data,
  input  logic [127:0] interpolated,
  input  logic         interpolated_in_window,

  output logic [3:0][17:0] group_sum,
  output logic             in_window
);

  // Sign offsets of four 8 x 8 signed products, 4 x -2 x 127 x 128
  localparam logic [17:0] ROW_CONSTANT = 18'(-64'sd130048);

  logic                  reference_clk;
  logic                  pipeline_clk;
  logic [127:0]          reference;
  logic [3:0][3:0][17:0] partial_rows;
  logic                  partial_in_window;

  // Reference word of the pixel, read in phase 11
  iskar_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      ((issuing & (phase == 4'd12)) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference <= reference_read_data;
  end

  iskar_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (run | in_reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [32:0][17:0] rows;
    logic [3:0][17:0]  reduced;
    logic [1:0][17:0]  carry_save;
    logic [17:0]       total;

    // Partial products R x I, with the sign row of I subtracted
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [7:0] feature;
      logic [7:0] sample;

      assign feature = reference[8*(4*group + lane) +: 8];
      assign sample  = interpolated[8*(4*group + lane) +: 8];

      for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_row
        assign rows[8*lane + bit_index] = 18'({~(sample[bit_index] & feature[7]),
                                               {7{sample[bit_index]}} & feature[6:0]}) << bit_index;
      end
      assign rows[8*lane + 7] = 18'({sample[7] & feature[7],
                                     ~({7{sample[7]}} & feature[6:0])}) << 7;
    end
    assign rows[32] = ROW_CONSTANT;

    iskar_tile_compressor #(
      .ROWS    (33),
      .WIDTH   (18),
      .OUTPUTS (4)
    ) u_row_compressor (
      .rows    (rows),
      .reduced (reduced)
    );

    always_ff @(posedge pipeline_clk) begin
      partial_rows[group] <= reduced;
    end

    // Group sum
    iskar_tile_compressor #(
      .ROWS    (4),
      .WIDTH   (18),
      .OUTPUTS (2)
    ) u_sum_compressor (
      .rows    (partial_rows[group]),
      .reduced (carry_save)
    );

    iskar_tile_adder #(
      .WIDTH (18)
    ) u_sum_adder (
      .a        (carry_save[0]),
      .b        (carry_save[1]),
      .carry_in (1'b0),
      .sum      (total)
    );

    always_ff @(posedge pipeline_clk) begin
      group_sum[group] <= total;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    partial_in_window <= interpolated_in_window;
    in_window         <= partial_in_window;
  end

endmodule
