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
  output logic [3:0]        fraction_u,
  output logic [3:0]        fraction_v,
  output logic              in_window
);

  logic                   pipeline_clk;
  logic                   view;
  logic                   parity_u;
  logic                   parity_v;
  logic [3:0]             read_fraction_u;
  logic [3:0]             read_fraction_v;
  logic                   read_in_window;
  logic [1:0][1:0][127:0] view_data;
  logic [1:0][127:0]      upper_row;
  logic [1:0][127:0]      lower_row;

  iskar_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (run | in_reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Select bits wait one cycle for the bank read
  always_ff @(posedge pipeline_clk) begin
    view            <= select_view;
    parity_u        <= select_parity_u;
    parity_v        <= select_parity_v;
    read_fraction_u <= select_fraction_u;
    read_fraction_v <= select_fraction_v;
    read_in_window  <= select_in_window;
  end

  // View, then row and column parity, so taps come out as T00 T01 T10 T11
  assign view_data = view ? bank_read_data[1] : bank_read_data[0];
  assign upper_row = parity_v ? view_data[1] : view_data[0];
  assign lower_row = parity_v ? view_data[0] : view_data[1];

  always_ff @(posedge pipeline_clk) begin
    tap[0]     <= parity_u ? upper_row[1] : upper_row[0];
    tap[1]     <= parity_u ? upper_row[0] : upper_row[1];
    tap[2]     <= parity_u ? lower_row[1] : lower_row[0];
    tap[3]     <= parity_u ? lower_row[0] : lower_row[1];
    fraction_u <= read_fraction_u;
    fraction_v <= read_fraction_v;
    in_window  <= read_in_window;
  end

endmodule
