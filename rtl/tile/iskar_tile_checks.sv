// ----------------------------------------------------------------
// iskar_tile_checks.sv    Tile assertions for SRAM ports and latency
// ----------------------------------------------------------------

module iskar_tile_checks (
  input  logic clk,
  input  logic in_reset,
  input  logic scan_en,

  input  logic [1:0][1:0][1:0] load_bank_write,
  input  logic [1:0][1:0][1:0] bank_read,
  input  logic                 load_pixel_write,
  input  logic                 offset_read,
  input  logic                 reference_read,
  input  logic                 neighbour_read,
  input  logic                 own_read,
  input  logic                 winner_write,
  input  logic                 readout_read,
  input  logic [7:0]           offset_address,
  input  logic [7:0]           winner_address
);

  // Offset read of a pixel to the write of its winner, in cycles
  localparam int LATENCY_LIMIT = 44;

  logic [2:0]      hyp_requests;
  logic [3:0][7:0] pending_pixel;
  logic [3:0][5:0] pending_age;
  logic [2:0]      pending_count;
  logic [2:0]      count_after_write;
  logic            armed;

  // The checks start with the first reset. This flag alone is given an
  // initial value, because a random power-up state must not trip them and
  // nothing else in the tile is known before reset has acted. In scan
  // shift and capture every flip-flop, the checks' own among them, holds
  // test data: the flag falls while scan_en is high and rises again only
  // once a functional reset has acted.
  initial armed = 1'b0;

  always_ff @(posedge clk) begin
    armed <= !scan_en & (armed | in_reset);
  end

  // Pixels between offset read and winner write, oldest first
  assign count_after_write = pending_count - {2'b00, winner_write};

  always_ff @(posedge clk) begin
    if (in_reset) begin
      pending_count <= '0;
    end
    else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (winner_write && entry < 3) begin
          pending_pixel[entry] <= pending_pixel[entry+1];
          pending_age[entry]   <= pending_age[entry+1] + 6'd1;
        end
        else begin
          pending_age[entry] <= pending_age[entry] + 6'd1;
        end
      end
      if (offset_read) begin
        pending_pixel[count_after_write[1:0]] <= offset_address;
        pending_age[count_after_write[1:0]]   <= 6'd1;
      end
      pending_count <= count_after_write + {2'b00, offset_read};
    end
  end

  assign hyp_requests = 3'(load_pixel_write) + 3'(neighbour_read) + 3'(own_read)
                      + 3'(winner_write) + 3'(readout_read);

  always @(posedge clk) begin
    if (armed && !in_reset) begin

      // One access per SRAM and cycle
      assert (hyp_requests <= 3'd1);
      assert (!(load_pixel_write && offset_read));
      assert (!(load_pixel_write && reference_read));
      assert ((load_bank_write & bank_read) == '0);

      // Winner written in order and in time
      if (winner_write) begin
        assert (pending_count != 3'd0);
        assert (pending_pixel[0] == winner_address);
      end
      if (pending_count != 3'd0)
        assert (pending_age[0] <= 6'(LATENCY_LIMIT));
      assert (pending_count <= 3'd3);
    end
  end

endmodule
