// ----------------------------------------------------------------
// iskar_tile_neighbour.sv    Neighbour position and depth fetch
// ----------------------------------------------------------------

module iskar_tile_neighbour (
  input  logic clk,
  input  logic scan_en,
  input  logic in_reset,

  input  logic       run,
  input  logic [3:0] phase,
  input  logic       issuing,
  input  logic       frame_valid_1,
  input  logic [7:0] pixel,
  input  logic       field,

  input  logic [63:0] offset_read_data,
  input  logic [31:0] hyp_read_data,

  output logic        neighbour_read,
  output logic [7:0]  neighbour_address,
  output logic [15:0] candidate_depth,
  output logic [15:0] scored_depth
);

  logic context_clk;
  logic candidate_clk;
  logic context_load;
  logic even_phase;

  logic [63:0] offset_word;
  logic [3:0]  pixel_x;
  logic [3:0]  pixel_y;
  logic        pixel_field;

  logic [2:0] candidate;
  logic [3:0] offset_x;
  logic [3:0] offset_y;
  logic [5:0] sum_x;
  logic [5:0] sum_y;
  logic [3:0] neighbour_x;
  logic [3:0] neighbour_y;
  logic       neighbour_field;

  logic [8:0][15:0] depth_pipe;

  assign even_phase   = ~phase[0];
  assign context_load = issuing & (phase == 4'd1);

  // Offset word and position of the pixel, held for its frame
  iskar_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load | in_reset),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    offset_word <= offset_read_data;
    pixel_x     <= pixel[3:0];
    pixel_y     <= pixel[7:4];
    pixel_field <= field;
  end

  // Candidate k is placed in phase 2k + 2, which is phase 0 for k = 7
  assign candidate = phase[3:1] - 3'd1;
  assign offset_x  = offset_word[8*candidate +: 4];
  assign offset_y  = offset_word[8*candidate+4 +: 4];

  assign sum_x = {2'b00, pixel_x} + {{2{offset_x[3]}}, offset_x};
  assign sum_y = {2'b00, pixel_y} + {{2{offset_y[3]}}, offset_y};

  // Clamp to the tile
  assign neighbour_x = sum_x[5] ? 4'd0 : (sum_x[4] ? 4'd15 : sum_x[3:0]);
  assign neighbour_y = sum_y[5] ? 4'd0 : (sum_y[4] ? 4'd15 : sum_y[3:0]);

  // Neighbour address for the odd-phase hyp read, and candidate depths
  iskar_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      ((run & even_phase) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    neighbour_address <= {neighbour_y, neighbour_x};
    neighbour_field   <= pixel_field;
  end

  always_ff @(posedge clk) begin
    if (in_reset)
      neighbour_read <= 1'b0;
    else
      neighbour_read <= run & even_phase & ((phase == 4'd0) ? frame_valid_1 : issuing);
  end

  // Depth of each candidate, kept until its score is compared
  always_ff @(posedge candidate_clk) begin
    depth_pipe[0] <= neighbour_field ? hyp_read_data[31:16] : hyp_read_data[15:0];
    for (int stage = 1; stage < 9; stage++)
      depth_pipe[stage] <= depth_pipe[stage-1];
  end

  assign candidate_depth = depth_pipe[0];
  assign scored_depth    = depth_pipe[8];

endmodule
