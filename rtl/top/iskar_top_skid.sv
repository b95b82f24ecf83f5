// ----------------------------------------------------------------
// iskar_top_skid.sv    West stream skid buffer
// ----------------------------------------------------------------

module iskar_top_skid (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  input  logic         beat_ready
);

  logic         ready;
  logic         skid_full;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         transfer;
  logic         beat_free;
  logic         beat_enable;
  logic         beat_clk;
  logic         skid_enable;
  logic         skid_clk;

  // Handshake
  assign s_axis_tready = ready & reset_n;
  assign transfer      = s_axis_tvalid & s_axis_tready;
  assign skid_full     = !ready;
  assign beat_free     = !beat_valid | beat_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready      <= 1'b1;
      beat_valid <= 1'b0;
    end
    else if (beat_free) begin
      ready      <= 1'b1;
      beat_valid <= skid_full | transfer;
    end
    else if (transfer) begin
      ready      <= 1'b0;
    end
  end

  // Output register
  // The gate enables leave out the port's valid, because each gate drives
  // 257 flops and its clock runs well ahead of theirs. The registers then
  // also take idle data, which nothing reads, since the decoder qualifies
  // beat_data and beat_last with beat_valid and skid_data is selected only
  // while ready is low.
  assign beat_enable = beat_free | !reset_n;

  iskar_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (skid_full) begin
      beat_data <= skid_data;
      beat_last <= skid_last;
    end
    else begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
    end
  end

  // Skid register
  assign skid_enable = (ready & !beat_free) | !reset_n;

  iskar_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_last <= s_axis_tlast;
  end

endmodule
