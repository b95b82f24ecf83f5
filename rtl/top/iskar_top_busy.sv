// ----------------------------------------------------------------
// iskar_top_busy.sv    Tile busy return and dispatch claims
// ----------------------------------------------------------------

module iskar_top_busy
  import iskar_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [NUM_CHANNELS-1:0] channel_reset_n,

  input  logic [NUM_TILES-1:0]    busy,
  input  logic [NUM_TILES-1:0]    claim,
  input  logic                    east_idle,

  output logic [NUM_TILES-1:0]    tile_busy,
  output logic                    results_done
);

  logic [NUM_TILES-1:0] busy_channel;
  logic [NUM_TILES-1:0] busy_middle;
  logic [NUM_TILES-1:0] busy_seen;
  logic [NUM_TILES-1:0] claimed;

  // Pin channel stage
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      if (!channel_reset_n[(t % NUM_COLUMNS) / 2]) begin
        busy_channel[t] <= 1'b0;
      end
      else begin
        busy_channel[t] <= busy[t];
      end
    end
  end

  // Middle stage
  // The return crosses up to 900 um of the die from the tiles' pins to
  // the decoder. This stage splits that wire, so that the west stage can
  // stand next to the decoder that it feeds through several gate levels.
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      if (!channel_reset_n[(t % NUM_COLUMNS) / 2]) begin
        busy_middle[t] <= 1'b0;
      end
      else begin
        busy_middle[t] <= busy_channel[t];
      end
    end
  end

  // West stage
  // A claim is set when a data header is accepted and holds until the
  // tile's own busy has come back through all three stages, so the tile
  // never looks idle while its first beats are still on the load bus.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_seen    <= '0;
      claimed      <= '0;
      results_done <= 1'b1;
    end
    else begin
      busy_seen    <= busy_middle;
      claimed      <= (claimed & ~busy_seen) | claim;
      results_done <= east_idle;
    end
  end

  assign tile_busy = claimed | busy_seen;

endmodule
