// ----------------------------------------------------------------
// iskar_tile.sv    Tile partition top
// ----------------------------------------------------------------

module iskar_tile
  import iskar_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic         load_valid,
  input  logic [1:0]   load_kind,
  input  logic [255:0] load_data,

  output logic        res_valid,
  output logic [15:0] res_depth,
  output logic [15:0] res_conf,
  output logic [7:0]  res_pixel,
  output logic        busy
);

  // ----------------------------------------------------------------
  // Reset and load input registers
  // ----------------------------------------------------------------

  logic         reset_n_q;
  logic         in_reset;
  logic         load_clk;
  logic         load_valid_q;
  logic [1:0]   load_kind_q;
  logic [255:0] load_data_q;

  // Second distribution stage of the reset, after the top's first
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign in_reset = ~reset_n_q;

  always_ff @(posedge clk) begin
    if (in_reset)
      load_valid_q <= 1'b0;
    else
      load_valid_q <= load_valid;
  end

  // The load bus is broadcast, so only this tile's beats clock the data
  iskar_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid | in_reset),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_kind_q <= load_kind;
    load_data_q <= load_data;
  end

  // Chains are stitched by the flow
  assign scan_out = 4'b0000;

  // ----------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------

  logic                 run;
  logic [3:0]           phase;
  logic [7:0]           pixel;
  logic                 field;
  logic                 issuing;
  logic                 frame_valid_1;
  logic [1:0][1:0][1:0] load_bank_write;
  logic [7:0]           load_bank_address;
  logic                 load_pixel_write;
  logic [7:0]           load_pixel_address;
  logic                 offset_read;
  logic                 reference_read;
  logic                 own_read;
  logic                 winner_write;
  logic                 readout_read;
  logic [7:0]           readout_pixel;
  logic                 readout_field;
  logic                 readout_pending;

  logic [1:0]        iteration_field;
  logic [3:0][7:0]   group_weight;
  logic [15:0][15:0] projection_term;

  iskar_tile_config u_config (
    .clk             (clk),
    .scan_en         (scan_en),
    .in_reset        (in_reset),
    .load_valid_q    (load_valid_q),
    .load_kind_q     (load_kind_q),
    .load_data_q     (load_data_q),
    .iteration_field (iteration_field),
    .group_weight    (group_weight),
    .projection_term (projection_term)
  );

  iskar_tile_sequencer u_sequencer (
    .clk                (clk),
    .in_reset           (in_reset),
    .load_valid         (load_valid),
    .load_kind          (load_kind),
    .load_valid_q       (load_valid_q),
    .load_kind_q        (load_kind_q),
    .iteration_field    (iteration_field),
    .readout_pending    (readout_pending),
    .run                (run),
    .phase              (phase),
    .pixel              (pixel),
    .field              (field),
    .issuing            (issuing),
    .frame_valid_1      (frame_valid_1),
    .load_bank_write    (load_bank_write),
    .load_bank_address  (load_bank_address),
    .load_pixel_write   (load_pixel_write),
    .load_pixel_address (load_pixel_address),
    .offset_read        (offset_read),
    .reference_read     (reference_read),
    .own_read           (own_read),
    .winner_write       (winner_write),
    .readout_read       (readout_read),
    .readout_pixel      (readout_pixel),
    .readout_field      (readout_field),
    .busy               (busy)
  );

  // ----------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------

  logic [127:0]                reference_read_data;
  logic [63:0]                 offset_read_data;
  logic [63:0]                 hyp_read_data;
  logic [1:0][1:0][1:0][127:0] bank_read_data;

  logic [1:0][1:0][1:0][7:0] bank_address;
  logic [1:0][1:0][1:0]      bank_read;
  logic [1:0][1:0][1:0]      bank_enable;
  logic [1:0][1:0][1:0][7:0] bank_pin_address;

  logic        neighbour_read;
  logic [7:0]  neighbour_address;
  logic [7:0]  winner_address;
  logic [63:0] winner_data;

  logic        hyp_enable;
  logic        hyp_write;
  logic [7:0]  hyp_address;
  logic [63:0] hyp_write_data;

  // Loads and compute accesses never share a cycle, so their enables are
  // ORed. The address select is the registered read enable beside the
  // banks, which keeps the load decode off the address pins.
  for (genvar view = 0; view < 2; view++) begin : g_view
    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        assign bank_enable[view][row][column]      = load_bank_write[view][row][column]
                                                   | bank_read[view][row][column];
        assign bank_pin_address[view][row][column] = bank_read[view][row][column]
                                                   ? bank_address[view][row][column]
                                                   : load_bank_address;
      end
    end
  end

  assign hyp_enable     = load_pixel_write | neighbour_read | own_read | winner_write | readout_read;
  assign hyp_write      = load_pixel_write | winner_write;
  assign hyp_address    = ({8{load_pixel_write}} & load_pixel_address)
                        | ({8{neighbour_read}}   & neighbour_address)
                        | ({8{own_read}}         & pixel)
                        | ({8{winner_write}}     & winner_address)
                        | ({8{readout_read}}     & readout_pixel);
  assign hyp_write_data = load_pixel_write ? load_data_q[255:192] : winner_data;

  iskar_sram_256x128 u_ref (
    .clk        (clk),
    .enable     (load_pixel_write | reference_read),
    .write      (load_pixel_write),
    .address    (load_pixel_write ? load_pixel_address : pixel),
    .write_data (load_data_q[127:0]),
    .read_data  (reference_read_data)
  );

  iskar_sram_256x128 u_bank_v0_ee (
    .clk        (clk),
    .enable     (bank_enable[0][0][0]),
    .write      (load_bank_write[0][0][0]),
    .address    (bank_pin_address[0][0][0]),
    .write_data (load_data_q[127:0]),
    .read_data  (bank_read_data[0][0][0])
  );

  iskar_sram_256x128 u_bank_v0_eo (
    .clk        (clk),
    .enable     (bank_enable[0][0][1]),
    .write      (load_bank_write[0][0][1]),
    .address    (bank_pin_address[0][0][1]),
    .write_data (load_data_q[255:128]),
    .read_data  (bank_read_data[0][0][1])
  );

  iskar_sram_256x128 u_bank_v0_oe (
    .clk        (clk),
    .enable     (bank_enable[0][1][0]),
    .write      (load_bank_write[0][1][0]),
    .address    (bank_pin_address[0][1][0]),
    .write_data (load_data_q[127:0]),
    .read_data  (bank_read_data[0][1][0])
  );

  iskar_sram_256x128 u_bank_v0_oo (
    .clk        (clk),
    .enable     (bank_enable[0][1][1]),
    .write      (load_bank_write[0][1][1]),
    .address    (bank_pin_address[0][1][1]),
    .write_data (load_data_q[255:128]),
    .read_data  (bank_read_data[0][1][1])
  );

  iskar_sram_256x128 u_bank_v1_ee (
    .clk        (clk),
    .enable     (bank_enable[1][0][0]),
    .write      (load_bank_write[1][0][0]),
    .address    (bank_pin_address[1][0][0]),
    .write_data (load_data_q[127:0]),
    .read_data  (bank_read_data[1][0][0])
  );

  iskar_sram_256x128 u_bank_v1_eo (
    .clk        (clk),
    .enable     (bank_enable[1][0][1]),
    .write      (load_bank_write[1][0][1]),
    .address    (bank_pin_address[1][0][1]),
    .write_data (load_data_q[255:128]),
    .read_data  (bank_read_data[1][0][1])
  );

  iskar_sram_256x128 u_bank_v1_oe (
    .clk        (clk),
    .enable     (bank_enable[1][1][0]),
    .write      (load_bank_write[1][1][0]),
    .address    (bank_pin_address[1][1][0]),
    .write_data (load_data_q[127:0]),
    .read_data  (bank_read_data[1][1][0])
  );

  iskar_sram_256x128 u_bank_v1_oo (
    .clk        (clk),
    .enable     (bank_enable[1][1][1]),
    .write      (load_bank_write[1][1][1]),
    .address    (bank_pin_address[1][1][1]),
    .write_data (load_data_q[255:128]),
    .read_data  (bank_read_data[1][1][1])
  );

  iskar_sram_256x64 u_offset (
    .clk        (clk),
    .enable     (load_pixel_write | offset_read),
    .write      (load_pixel_write),
    .address    (load_pixel_write ? load_pixel_address : pixel),
    .write_data (load_data_q[191:128]),
    .read_data  (offset_read_data)
  );

  iskar_sram_256x64 u_hyp (
    .clk        (clk),
    .enable     (hyp_enable),
    .write      (hyp_write),
    .address    (hyp_address),
    .write_data (hyp_write_data),
    .read_data  (hyp_read_data)
  );

  // ----------------------------------------------------------------
  // Candidate pipeline
  // ----------------------------------------------------------------

  logic [15:0]       candidate_depth;
  logic [15:0]       scored_depth;
  logic              select_view;
  logic              select_parity_u;
  logic              select_parity_v;
  logic [3:0]        select_fraction_u;
  logic [3:0]        select_fraction_v;
  logic              select_in_window;
  logic [3:0][127:0] tap;
  logic [15:0][3:0]  tap_fraction_u;
  logic [3:0]        tap_fraction_v;
  logic              tap_in_window;
  logic [127:0]      interpolated;
  logic              interpolated_in_window;
  logic [3:0][17:0]  group_sum;
  logic              group_in_window;
  logic [1:0][7:0]   view_weight;
  logic [36:0]       score;
  logic              score_valid;

  iskar_tile_neighbour u_neighbour (
    .clk               (clk),
    .scan_en           (scan_en),
    .in_reset          (in_reset),
    .run               (run),
    .phase             (phase),
    .issuing           (issuing),
    .frame_valid_1     (frame_valid_1),
    .pixel             (pixel),
    .field             (field),
    .offset_read_data  (offset_read_data),
    .hyp_read_data     (hyp_read_data[31:0]),
    .neighbour_read    (neighbour_read),
    .neighbour_address (neighbour_address),
    .candidate_depth   (candidate_depth),
    .scored_depth      (scored_depth)
  );

  iskar_tile_projection u_projection (
    .clk               (clk),
    .scan_en           (scan_en),
    .in_reset          (in_reset),
    .run               (run),
    .phase             (phase),
    .issuing           (issuing),
    .frame_valid_1     (frame_valid_1),
    .pixel             (pixel),
    .projection_term   (projection_term),
    .candidate_depth   (candidate_depth),
    .bank_address      (bank_address),
    .bank_read         (bank_read),
    .select_view       (select_view),
    .select_parity_u   (select_parity_u),
    .select_parity_v   (select_parity_v),
    .select_fraction_u (select_fraction_u),
    .select_fraction_v (select_fraction_v),
    .select_in_window  (select_in_window)
  );

  iskar_tile_taps u_taps (
    .clk               (clk),
    .scan_en           (scan_en),
    .in_reset          (in_reset),
    .run               (run),
    .select_view       (select_view),
    .select_parity_u   (select_parity_u),
    .select_parity_v   (select_parity_v),
    .select_fraction_u (select_fraction_u),
    .select_fraction_v (select_fraction_v),
    .select_in_window  (select_in_window),
    .bank_read_data    (bank_read_data),
    .tap               (tap),
    .fraction_u        (tap_fraction_u),
    .fraction_v        (tap_fraction_v),
    .in_window         (tap_in_window)
  );

  iskar_tile_interpolator u_interpolator (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_reset      (in_reset),
    .run           (run),
    .tap           (tap),
    .fraction_u    (tap_fraction_u),
    .fraction_v    (tap_fraction_v),
    .tap_in_window (tap_in_window),
    .interpolated  (interpolated),
    .in_window     (interpolated_in_window)
  );

  iskar_tile_correlator u_correlator (
    .clk                    (clk),
    .scan_en                (scan_en),
    .in_reset               (in_reset),
    .run                    (run),
    .phase                  (phase),
    .issuing                (issuing),
    .reference_read_data    (reference_read_data),
    .interpolated           (interpolated),
    .interpolated_in_window (interpolated_in_window),
    .group_sum              (group_sum),
    .in_window              (group_in_window)
  );

  iskar_tile_score u_score (
    .clk             (clk),
    .scan_en         (scan_en),
    .in_reset        (in_reset),
    .run             (run),
    .odd_phase       (phase[0]),
    .group_sum       (group_sum),
    .group_in_window (group_in_window),
    .group_weight    (group_weight),
    .view_weight     (view_weight),
    .score           (score),
    .score_valid     (score_valid)
  );

  iskar_tile_winner u_winner (
    .clk            (clk),
    .scan_en        (scan_en),
    .in_reset       (in_reset),
    .run            (run),
    .phase          (phase),
    .pixel          (pixel),
    .field          (field),
    .hyp_read_data  (hyp_read_data),
    .score          (score),
    .score_valid    (score_valid),
    .scored_depth   (scored_depth),
    .view_weight    (view_weight),
    .winner_address (winner_address),
    .winner_data    (winner_data)
  );

  // ----------------------------------------------------------------
  // Readout
  // ----------------------------------------------------------------

  iskar_tile_readout u_readout (
    .clk             (clk),
    .scan_en         (scan_en),
    .in_reset        (in_reset),
    .readout_read    (readout_read),
    .readout_pixel   (readout_pixel),
    .readout_field   (readout_field),
    .hyp_read_data   (hyp_read_data[47:0]),
    .readout_pending (readout_pending),
    .res_valid       (res_valid),
    .res_depth       (res_depth),
    .res_conf        (res_conf),
    .res_pixel       (res_pixel)
  );

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  iskar_tile_checks u_checks (
    .clk              (clk),
    .in_reset         (in_reset),
    .scan_en          (scan_en),
    .load_bank_write  (load_bank_write),
    .bank_read        (bank_read),
    .load_pixel_write (load_pixel_write),
    .offset_read      (offset_read),
    .reference_read   (reference_read),
    .neighbour_read   (neighbour_read),
    .own_read         (own_read),
    .winner_write     (winner_write),
    .readout_read     (readout_read),
    .offset_address   (pixel),
    .winner_address   (winner_address)
  );

endmodule
