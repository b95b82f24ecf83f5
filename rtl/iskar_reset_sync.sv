// ----------------------------------------------------------------
// iskar_reset_sync.sv    Two-stage reset synchroniser
// ----------------------------------------------------------------

module iskar_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n_sync
);

  // Both stages are plain flip-flops without reset, so that scan can
  // replace them; stage 1 must stay directly ahead of stage 2 in its chain.
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= reset_n_async;
    stage_2 <= stage_1;
  end

  assign reset_n_sync = stage_2;

endmodule
