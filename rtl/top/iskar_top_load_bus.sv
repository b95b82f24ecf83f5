// ----------------------------------------------------------------
// iskar_top_load_bus.sv    Load bus west and spine registers
// ----------------------------------------------------------------

module iskar_top_load_bus
  import iskar_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic [NUM_CHANNELS-1:0]             channel_reset_n,
  input  logic                                scan_en,

  input  logic [NUM_TILES-1:0]                dispatch_valid,
  input  logic [1:0]                          dispatch_kind,
  input  logic [255:0]                        dispatch_data,

  output logic [NUM_TILES-1:0]                load_valid,
  output logic [NUM_CHANNELS-1:0][1:0]        load_kind,
  output logic [NUM_CHANNELS-1:0][255:0]      load_data
);

  logic [NUM_TILES-1:0] west_valid;
  logic [1:0]           west_kind;
  logic [255:0]         west_data;
  logic                 west_enable;
  logic                 west_clk;

  // ----------------------------------------------------------------
  // West register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid <= '0;
      west_kind  <= KIND_DATA;
    end
    else begin
      west_valid <= dispatch_valid;
      west_kind  <= dispatch_kind;
    end
  end

  assign west_enable = (|dispatch_valid) | !reset_n;

  iskar_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_enable),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= dispatch_data;
  end

  // ----------------------------------------------------------------
  // Spine registers, one copy per pin channel
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      if (!channel_reset_n[(t % NUM_COLUMNS) / 2]) begin
        load_valid[t] <= 1'b0;
      end
      else begin
        load_valid[t] <= west_valid[t];
      end
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic         member_valid;
    logic         spine_enable;
    logic         spine_clk;
    logic [1:0]   spine_kind;
    logic [255:0] spine_data;

    always_comb begin
      member_valid = 1'b0;
      for (int t = 0; t < NUM_TILES; t++) begin
        if ((t % NUM_COLUMNS) / 2 == c) begin
          member_valid = member_valid | west_valid[t];
        end
      end
    end

    assign spine_enable = member_valid | !channel_reset_n[c];

    iskar_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (spine_enable),
      .test_enable (scan_en),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      if (!channel_reset_n[c]) begin
        spine_kind <= KIND_DATA;
      end
      else begin
        spine_kind <= west_kind;
      end
      spine_data <= west_data;
    end

    assign load_kind[c] = spine_kind;
    assign load_data[c] = spine_data;
  end

endmodule
