// ----------------------------------------------------------------
// iskar_tile_taps.sv    Bank read select into the tap registers
// ----------------------------------------------------------------

module iskar_tile_taps (
  input  logic clk,
  input  logic scan_en,
  input  logic in_reset,
  input  logic run,

  input  logic       select_view,
  input  logic       select_parity_u,
  input  logic       select_parity_v,
  input  logic [3:0] select_fraction_u,
  input  logic [3:0] select_fraction_v,
  input  logic       select_in_window,

  input  logic [1:0][1:0][1:0][127:0] bank_read_data,

  output logic [3:0][127:0] tap,
  output logic [15:0][3:0]  fraction_u,
  output logic [3:0]        fraction_v,
  output logic              in_window
);

  // The word is selected in eight slices of two channels. Each slice has
  // its own copy of every select register, and each channel its own copy
  // of the fraction, so that no copy drives more than 64 mux inputs. The
  // copies are kept apart in synthesis.
  localparam int SLICES = 8;

  logic              pipeline_clk;
  logic [SLICES-1:0] view;
  logic [SLICES-1:0] parity_u;
  logic [SLICES-1:0] parity_v;
  logic [3:0]        read_fraction_u;
  logic [3:0]        read_fraction_v;
  logic              read_in_window;

  iskar_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (run | in_reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Select bits wait one cycle for the bank read
  always_ff @(posedge pipeline_clk) begin
    read_fraction_u <= select_fraction_u;
    read_fraction_v <= select_fraction_v;
    read_in_window  <= select_in_window;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [1:0][1:0][15:0] view_data;
    logic [1:0][15:0]      upper_row;
    logic [1:0][15:0]      lower_row;

    (* keep *)
    always_ff @(posedge pipeline_clk) begin
      view[slice]     <= select_view;
      parity_u[slice] <= select_parity_u;
      parity_v[slice] <= select_parity_v;
    end

    // View, then row and column parity, so taps come out as T00 T01 T10 T11
    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        assign view_data[row][column] = view[slice] ? bank_read_data[1][row][column][16*slice +: 16]
                                                    : bank_read_data[0][row][column][16*slice +: 16];
      end
    end

    assign upper_row = parity_v[slice] ? view_data[1] : view_data[0];
    assign lower_row = parity_v[slice] ? view_data[0] : view_data[1];

    always_ff @(posedge pipeline_clk) begin
      tap[0][16*slice +: 16] <= parity_u[slice] ? upper_row[1] : upper_row[0];
      tap[1][16*slice +: 16] <= parity_u[slice] ? upper_row[0] : upper_row[1];
      tap[2][16*slice +: 16] <= parity_u[slice] ? lower_row[1] : lower_row[0];
      tap[3][16*slice +: 16] <= parity_u[slice] ? lower_row[0] : lower_row[1];
    end

    (* keep *)
    always_ff @(posedge pipeline_clk) begin
      fraction_u[2*slice]     <= read_fraction_u;
      fraction_u[2*slice + 1] <= read_fraction_u;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    fraction_v <= read_fraction_v;
    in_window  <= read_in_window;
  end

endmodule
