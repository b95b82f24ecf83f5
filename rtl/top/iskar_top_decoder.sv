// ----------------------------------------------------------------
// iskar_top_decoder.sv    Packet decoder and dispatch register
// ----------------------------------------------------------------

module iskar_top_decoder
  import iskar_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic [255:0]         beat_data,
  input  logic                 beat_last,
  output logic                 beat_ready,

  input  logic [NUM_TILES-1:0] tile_busy,
  input  logic                 results_done,
  output logic [NUM_TILES-1:0] claim,

  output logic [NUM_TILES-1:0] dispatch_valid,
  output logic [1:0]           dispatch_kind,
  output logic [255:0]         dispatch_data
);

  localparam int COUNT_WIDTH = $clog2(DATA_BEATS);

  typedef enum logic [1:0] {
    EXPECT_HEADER = 2'd0,
    PAYLOAD       = 2'd1,
    DISCARD       = 2'd2
  } decode_state_t;

  decode_state_t          state;
  logic [COUNT_WIDTH-1:0] beats_left;
  logic [1:0]             payload_kind;
  logic [NUM_TILES-1:0]   payload_target;

  logic [3:0]             header_type;
  logic [3:0]             header_tile;
  logic [NUM_TILES-1:0]   header_mask;
  logic [NUM_TILES-1:0]   tile_select;
  logic                   is_global;
  logic                   is_config;
  logic                   is_data;
  logic                   is_known;
  logic                   global_ready;
  logic                   config_ready;
  logic                   data_ready;
  logic                   header_ready;
  logic                   header_accept;
  logic                   payload_accept;
  logic                   dispatch_enable;
  logic                   dispatch_clk;

  // ----------------------------------------------------------------
  // Header fields
  // ----------------------------------------------------------------

  assign header_type = beat_data[3:0];
  assign header_tile = beat_data[11:8];
  assign header_mask = beat_data[16 +: NUM_TILES];

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_select
    assign tile_select[t] = header_tile == 4'(t);
  end

  assign is_global = header_type == TYPE_GLOBAL;
  assign is_config = header_type == TYPE_CONFIG;
  assign is_data   = (header_type == TYPE_DATA) & (|tile_select);
  assign is_known  = is_global | is_config | is_data;

  // ----------------------------------------------------------------
  // Wait conditions
  // ----------------------------------------------------------------

  assign global_ready = !(|tile_busy) & results_done;
  assign config_ready = !(|(header_mask & tile_busy));
  assign data_ready   = !(|(tile_select & tile_busy));

  always_comb begin
    if (is_global) begin
      header_ready = global_ready;
    end
    else if (is_config) begin
      header_ready = config_ready;
    end
    else if (is_data) begin
      header_ready = data_ready;
    end
    else begin
      header_ready = 1'b1;
    end
  end

  // Beat consumption
  assign beat_ready     = (state != EXPECT_HEADER) | header_ready;
  assign header_accept  = beat_valid & (state == EXPECT_HEADER) & header_ready;
  assign payload_accept = beat_valid & (state == PAYLOAD);
  assign claim          = {NUM_TILES{header_accept & is_data}} & tile_select;

  // ----------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= EXPECT_HEADER;
    end
    else begin
      case (state)
        EXPECT_HEADER: begin
          if (header_accept & is_known) begin
            state <= PAYLOAD;
          end
          else if (header_accept & !beat_last) begin
            state <= DISCARD;
          end
        end
        PAYLOAD: begin
          if (payload_accept & (beats_left == '0)) begin
            state <= EXPECT_HEADER;
          end
        end
        DISCARD: begin
          if (beat_valid & beat_last) begin
            state <= EXPECT_HEADER;
          end
        end
        default: begin
          state <= EXPECT_HEADER;
        end
      endcase
    end
  end

  // Packet target and length
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_left     <= '0;
      payload_kind   <= KIND_DATA;
      payload_target <= '0;
    end
    else if (header_accept) begin
      if (is_global) begin
        beats_left     <= '0;
        payload_kind   <= KIND_GLOBAL;
        payload_target <= '1;
      end
      else if (is_config) begin
        beats_left     <= '0;
        payload_kind   <= KIND_CONFIG;
        payload_target <= header_mask;
      end
      else begin
        beats_left     <= COUNT_WIDTH'(DATA_BEATS - 1);
        payload_kind   <= KIND_DATA;
        payload_target <= tile_select;
      end
    end
    else if (payload_accept) begin
      beats_left     <= beats_left - 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Dispatch register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid <= '0;
      dispatch_kind  <= KIND_DATA;
    end
    else begin
      dispatch_valid <= {NUM_TILES{payload_accept}} & payload_target;
      dispatch_kind  <= payload_kind;
    end
  end

  assign dispatch_enable = payload_accept | !reset_n;

  iskar_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_enable),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_data <= beat_data;
  end

endmodule
