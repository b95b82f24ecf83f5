// ----------------------------------------------------------------
// iskar_tile_winner.sv    Best of eight candidates and winner word
// ----------------------------------------------------------------

module iskar_tile_winner (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       in_reset,
  input  logic       run,
  input  logic [3:0] phase,
  input  logic [7:0] pixel,
  input  logic       field,

  input  logic [63:0] hyp_read_data,
  input  logic [36:0] score,
  input  logic        score_valid,
  input  logic [15:0] scored_depth,

  output logic [1:0][7:0] view_weight,
  output logic [7:0]      winner_address,
  output logic [63:0]     winner_data
);

  typedef struct packed {
    logic [7:0]  pixel;
    logic        field;
    logic [7:0]  weight_1;
    logic [7:0]  weight_0;
    logic [15:0] depth;
  } own_word_t;

  logic      own_clk;
  logic      weight_clk;
  logic      best_clk;
  own_word_t own_word;
  own_word_t winner_own;

  logic [36:0] best_score;
  logic [15:0] best_depth;
  logic        best_valid;
  logic        first;
  logic        greater;
  logic        take;
  logic [37:0] difference;

  logic [15:0] new_depth;
  logic [15:0] confidence;

  // Own word, read in phase 14, with a second copy for the winner write
  iskar_clock_gate u_own_gate (
    .clk         (clk),
    .enable      ((run & (phase == 4'd15)) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_word.pixel    <= pixel;
    own_word.field    <= field;
    own_word.weight_1 <= hyp_read_data[63:56];
    own_word.weight_0 <= hyp_read_data[55:48];
    own_word.depth    <= field ? hyp_read_data[31:16] : hyp_read_data[15:0];
    winner_own        <= own_word;
  end

  // View weights for the weight select, in cycles 17 to 32 of the pixel
  iskar_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      ((run & (phase == 4'd0)) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    view_weight <= {own_word.weight_1, own_word.weight_0};
  end

  // Candidate k is compared in phase 2k + 5
  iskar_clock_gate u_best_gate (
    .clk         (clk),
    .enable      ((run & phase[0]) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  iskar_tile_adder #(
    .WIDTH (38)
  ) u_compare (
    .a        ({best_score[36], best_score}),
    .b        (~{score[36], score}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign first   = (phase == 4'd5);
  assign greater = difference[37];
  assign take    = first | (score_valid & (~best_valid | greater));

  always_ff @(posedge best_clk) begin
    if (take) begin
      best_score <= score;
      best_depth <= scored_depth;
      best_valid <= score_valid;
    end
  end

  // Winner word, with the field read this iteration written back unchanged
  assign confidence = best_score[36]          ? 16'd0 :
                      (|best_score[35:32])    ? 16'hffff :
                                                best_score[31:16];
  assign new_depth  = best_valid ? best_depth : winner_own.depth;

  assign winner_address = winner_own.pixel;
  assign winner_data    = {winner_own.weight_1,
                           winner_own.weight_0,
                           best_valid ? confidence : 16'd0,
                           winner_own.field ? winner_own.depth : new_depth,
                           winner_own.field ? new_depth : winner_own.depth};

endmodule
