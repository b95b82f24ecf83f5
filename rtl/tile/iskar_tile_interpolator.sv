// ----------------------------------------------------------------
// iskar_tile_interpolator.sv    Bilinear interpolation of sixteen channels
// ----------------------------------------------------------------

module iskar_tile_interpolator (
  input  logic clk,
  input  logic scan_en,
  input  logic in_reset,
  input  logic run,

  input  logic [3:0][127:0] tap,
  input  logic [15:0][3:0]  fraction_u,
  input  logic [3:0]        fraction_v,
  input  logic              tap_in_window,

  output logic [127:0] interpolated,
  output logic         in_window
);

  // T (16 - f) + T' f is summed as T plus 2^j (f[j] ? T' : T) over j, so the
  // fraction bits only select rows. Each signed row carries an offset of
  // -2^(n-1) at its shift, and the offsets are added back as one constant row.
  localparam logic [11:0] ROW_CONSTANT = 12'h800;
  localparam logic [15:0] COLUMN_CONSTANT = 16'h8000;

  logic                   pipeline_clk;
  logic [15:0][1:0][11:0] row_sum;
  logic [15:0][1:0][15:0] column_rows;
  logic [7:0][3:0]        row_fraction_v;
  logic                   row_in_window;
  logic                   column_in_window;

  iskar_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (run | in_reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  for (genvar channel = 0; channel < 16; channel++) begin : g_channel

    // Row sums a (upper taps) and b (lower taps)
    for (genvar tap_row = 0; tap_row < 2; tap_row++) begin : g_row
      logic [7:0]       left;
      logic [7:0]       right;
      logic [5:0][11:0] rows;
      logic [1:0][11:0] carry_save;
      logic [11:0]      total;

      assign left  = tap[2*tap_row][8*channel +: 8];
      assign right = tap[2*tap_row+1][8*channel +: 8];

      assign rows[0] = 12'({~left[7], left[6:0]});
      for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_weight
        logic [7:0] chosen;
        assign chosen             = fraction_u[channel][bit_index] ? right : left;
        assign rows[1 + bit_index] = 12'({~chosen[7], chosen[6:0]}) << bit_index;
      end
      assign rows[5] = ROW_CONSTANT;

      iskar_tile_compressor #(
        .ROWS    (6),
        .WIDTH   (12),
        .OUTPUTS (2)
      ) u_compressor (
        .rows    (rows),
        .reduced (carry_save)
      );

      iskar_tile_adder #(
        .WIDTH (12)
      ) u_adder (
        .a        (carry_save[0]),
        .b        (carry_save[1]),
        .carry_in (1'b0),
        .sum      (total)
      );

      always_ff @(posedge pipeline_clk) begin
        row_sum[channel][tap_row] <= total;
      end
    end

    // Column blend, reduced to two rows
    logic [5:0][15:0] rows;
    logic [1:0][15:0] carry_save;

    assign rows[0] = 16'({~row_sum[channel][0][11], row_sum[channel][0][10:0]});
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_weight
      logic [11:0] chosen;
      assign chosen              = row_fraction_v[channel/2][bit_index] ? row_sum[channel][1] : row_sum[channel][0];
      assign rows[1 + bit_index] = 16'({~chosen[11], chosen[10:0]}) << bit_index;
    end
    assign rows[5] = COLUMN_CONSTANT;

    iskar_tile_compressor #(
      .ROWS    (6),
      .WIDTH   (16),
      .OUTPUTS (2)
    ) u_compressor (
      .rows    (rows),
      .reduced (carry_save)
    );

    always_ff @(posedge pipeline_clk) begin
      column_rows[channel] <= carry_save;
    end

    // Output stage, s / 256 rounded down. The stage holds only this adder,
    // so that the rounding of revision B can follow it in the same cycle.
    logic [15:0] total;

    iskar_tile_adder #(
      .WIDTH (16)
    ) u_output_adder (
      .a        (column_rows[channel][0]),
      .b        (column_rows[channel][1]),
      .carry_in (1'b0),
      .sum      (total)
    );

    always_ff @(posedge pipeline_clk) begin
      interpolated[8*channel +: 8] <= total[15:8];
    end
  end

  // One fraction copy for each pair of channels, kept apart in synthesis
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge pipeline_clk) begin
      row_fraction_v[slice] <= fraction_v;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    row_in_window    <= tap_in_window;
    column_in_window <= row_in_window;
    in_window        <= column_in_window;
  end

endmodule
