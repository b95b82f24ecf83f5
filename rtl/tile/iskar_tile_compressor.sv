// ----------------------------------------------------------------
// iskar_tile_compressor.sv    Carry-save reduction of operand rows
// ----------------------------------------------------------------

module iskar_tile_compressor #(
  parameter int ROWS    = 8,
  parameter int WIDTH   = 16,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int levels_needed();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  // Each group of three rows becomes a sum row and a carry row
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS  = rows_after(level);
    localparam int GROUPS   = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first    = level_rows[level][3*group];
      assign second   = level_rows[level][3*group+1];
      assign third    = level_rows[level][3*group+2];
      assign majority = (first & second) | (first & third) | (second & third);

      assign level_rows[level+1][2*group]   = first ^ second ^ third;
      assign level_rows[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 2 * GROUPS; row < OUT_ROWS; row++) begin : g_pass
      assign level_rows[level+1][row] = level_rows[level][row + GROUPS];
    end

    for (genvar row = OUT_ROWS; row < ROWS; row++) begin : g_empty
      assign level_rows[level+1][row] = '0;
    end
  end

  // Outputs
  for (genvar row = 0; row < OUTPUTS; row++) begin : g_output
    if (row < ROWS) begin : g_row
      assign reduced[row] = level_rows[LEVELS][row];
    end
    else begin : g_zero
      assign reduced[row] = '0;
    end
  end

endmodule
