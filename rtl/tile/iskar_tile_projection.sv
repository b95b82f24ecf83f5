// ----------------------------------------------------------------
// iskar_tile_projection.sv    Projection and bank address generation
// ----------------------------------------------------------------

module iskar_tile_projection (
  input  logic clk,
  input  logic scan_en,
  input  logic in_reset,

  input  logic       run,
  input  logic [3:0] phase,
  input  logic       issuing,
  input  logic       frame_valid_1,
  input  logic [7:0] pixel,

  input  logic [15:0][15:0] projection_term,
  input  logic [15:0]       candidate_depth,

  output logic [1:0][1:0][1:0][7:0] bank_address,
  output logic [1:0][1:0][1:0]      bank_read,
  output logic                      select_view,
  output logic                      select_parity_u,
  output logic                      select_parity_v,
  output logic [3:0]                select_fraction_u,
  output logic [3:0]                select_fraction_v,
  output logic                      select_in_window
);

  // Every row carries an offset of -2^15 at its shift, so signed terms need
  // no sign extension. The sum of those offsets is added back as one row.
  localparam logic [35:0] ROW_CONSTANT = 36'(-(64'sd32768 * (64'sd65535 + 64'sd30720 + 64'sd65536)));

  logic       pipeline_clk;
  logic       context_clk;
  logic [1:0] address_clk;

  logic [3:0] pixel_x;
  logic [3:0] pixel_y;
  logic [3:0] row_view;
  logic       address_view;
  logic       slot_valid;

  logic [1:0][3:0][35:0] partial_rows;
  logic [1:0][19:0]      position;
  logic [1:0][8:0]       clamped;
  logic [1:0]            axis_in_window;
  logic [1:0][3:0]       even_index;
  logic [1:0][3:0]       odd_index;

  // Slot (k, v) enters this unit in phase 2k + v + 5
  assign address_view = ~phase[0];

  // Pixel position, held from phase 5 to phase 4 of the next frame
  iskar_clock_gate u_context_gate (
    .clk         (clk),
    .enable      ((run & (phase == 4'd4)) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    pixel_x <= pixel[3:0];
    pixel_y <= pixel[7:4];
  end

  iskar_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (run | in_reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // The view of the term select is registered from the phase one cycle
  // ahead, in four copies of 32 loads each, because the phase counter
  // itself has hundreds of loads. The phase advances every cycle of a run,
  // and a stale copy in the first cycle of a run meets no valid slot.
  for (genvar copy = 0; copy < 4; copy++) begin : g_row_view
    (* keep *)
    always_ff @(posedge pipeline_clk) begin
      row_view[copy] <= phase[0];
    end
  end

  // Per axis: U = u0 2^16 + ux x 2^10 + uy y 2^10 + uq q
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [15:0]       term_base;
    logic [15:0]       term_x;
    logic [15:0]       term_y;
    logic [15:0]       term_depth;
    logic [25:0][35:0] rows;
    logic [3:0][35:0]  reduced;
    logic [1:0][35:0]  carry_save;
    logic [35:0]       total;

    assign term_base  = row_view[2*axis]     ? projection_term[8 + 4*axis]     : projection_term[4*axis];
    assign term_x     = row_view[2*axis]     ? projection_term[8 + 4*axis + 1] : projection_term[4*axis + 1];
    assign term_y     = row_view[2*axis + 1] ? projection_term[8 + 4*axis + 2] : projection_term[4*axis + 2];
    assign term_depth = row_view[2*axis + 1] ? projection_term[8 + 4*axis + 3] : projection_term[4*axis + 3];

    // Partial product rows
    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_depth_row
      assign rows[bit_index] = 36'({~(candidate_depth[bit_index] & term_depth[15]),
                                    {15{candidate_depth[bit_index]}} & term_depth[14:0]}) << bit_index;
    end

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_position_row
      assign rows[16 + bit_index] = 36'({~(pixel_x[bit_index] & term_x[15]),
                                         {15{pixel_x[bit_index]}} & term_x[14:0]}) << (10 + bit_index);
      assign rows[20 + bit_index] = 36'({~(pixel_y[bit_index] & term_y[15]),
                                         {15{pixel_y[bit_index]}} & term_y[14:0]}) << (10 + bit_index);
    end

    assign rows[24] = 36'({~term_base[15], term_base[14:0]}) << 16;
    assign rows[25] = ROW_CONSTANT;

    iskar_tile_compressor #(
      .ROWS    (26),
      .WIDTH   (36),
      .OUTPUTS (4)
    ) u_row_compressor (
      .rows    (rows),
      .reduced (reduced)
    );

    always_ff @(posedge pipeline_clk) begin
      partial_rows[axis] <= reduced;
    end

    // Final sum, in 1/16 pixel
    iskar_tile_compressor #(
      .ROWS    (4),
      .WIDTH   (36),
      .OUTPUTS (2)
    ) u_sum_compressor (
      .rows    (partial_rows[axis]),
      .reduced (carry_save)
    );

    iskar_tile_adder #(
      .WIDTH (36)
    ) u_sum_adder (
      .a        (carry_save[0]),
      .b        (carry_save[1]),
      .carry_in (1'b0),
      .sum      (total)
    );

    always_ff @(posedge pipeline_clk) begin
      position[axis] <= total[35:16];
    end

    // Clamp to [0, 495] so that the right and lower taps stay in the window
    logic negative;
    logic over;

    assign negative = position[axis][19];
    assign over     = ~negative & ((|position[axis][18:9]) | (&position[axis][8:4]));

    assign clamped[axis]     = negative ? 9'd0 : (over ? 9'd495 : position[axis][8:0]);
    assign axis_in_window[axis] = ~negative & ~over;

    // Window index of the even and odd column (or row) taps
    assign even_index[axis] = clamped[axis][8:5] + {3'd0, clamped[axis][4]};
    assign odd_index[axis]  = clamped[axis][8:5];
  end

  // Slots of phases 7 to 15 belong to this frame's pixel, the rest to the last one
  assign slot_valid = run & ((phase >= 4'd7) ? issuing : frame_valid_1);

  // Bank addresses, one register set per view beside its banks
  for (genvar view = 0; view < 2; view++) begin : g_view
    iskar_clock_gate u_address_gate (
      .clk         (clk),
      .enable      ((run & (address_view == 1'(view))) | in_reset),
      .test_enable (scan_en),
      .gated_clk   (address_clk[view])
    );

    logic [1:0][1:0][7:0] address_q;
    logic [1:0][1:0]      read_q;

    always_ff @(posedge address_clk[view]) begin
      address_q[0][0] <= {even_index[1], even_index[0]};
      address_q[0][1] <= {even_index[1], odd_index[0]};
      address_q[1][0] <= {odd_index[1],  even_index[0]};
      address_q[1][1] <= {odd_index[1],  odd_index[0]};
    end

    // One read enable for each bank, since it also selects the bank's
    // address pins. The copies are kept apart in synthesis.
    (* keep *)
    always_ff @(posedge clk) begin
      if (in_reset)
        read_q <= '0;
      else
        read_q <= {4{slot_valid & (address_view == 1'(view))}};
    end

    assign bank_address[view] = address_q;
    assign bank_read[view]    = read_q;
  end

  // Tap select and fractions
  always_ff @(posedge pipeline_clk) begin
    select_view       <= address_view;
    select_parity_u   <= clamped[0][4];
    select_parity_v   <= clamped[1][4];
    select_fraction_u <= clamped[0][3:0];
    select_fraction_v <= clamped[1][3:0];
    select_in_window  <= axis_in_window[0] & axis_in_window[1];
  end

endmodule
