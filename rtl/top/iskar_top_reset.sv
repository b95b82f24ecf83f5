// ----------------------------------------------------------------
// iskar_top_reset.sv    Reset synchroniser and distribution
// ----------------------------------------------------------------

module iskar_top_reset
  import iskar_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic [NUM_TILES-1:0]    tile_reset_n,
  output logic                    west_reset_n,
  output logic [NUM_CHANNELS-1:0] channel_reset_n,
  output logic                    east_reset_n,
  output logic                    east_clear_n
);

  logic                    synced_n;
  logic                    west_first_n;
  logic [NUM_CHANNELS-1:0] channel_first_n;

  // Synchroniser
  iskar_reset_sync u_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n_sync  (synced_n)
  );

  // First distribution stage
  // Every copy is a register of its own and is kept, because synthesis
  // would otherwise merge the copies into one flop that drives every tile.
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile_copy
    (* keep *)
    always_ff @(posedge clk) begin
      tile_reset_n[t] <= synced_n;
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel_copy
    (* keep *)
    always_ff @(posedge clk) begin
      channel_first_n[c] <= synced_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      channel_reset_n[c] <= channel_first_n[c];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_first_n <= synced_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_clear_n <= synced_n;
  end

  // Second distribution stage
  (* keep *)
  always_ff @(posedge clk) begin
    west_reset_n <= west_first_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_reset_n <= east_clear_n;
  end

endmodule
