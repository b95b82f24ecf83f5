// ----------------------------------------------------------------
// iskar_tile_adder.sv    Kogge-Stone carry-propagate adder
// ----------------------------------------------------------------

module iskar_tile_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] carry_generate;
  logic [LEVELS:0][WIDTH-1:0] carry_propagate;
  logic [WIDTH-1:0]           half_sum;

  // Bit terms, with the carry-in folded into bit 0
  assign half_sum = a ^ b;
  assign carry_generate[0]  = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign carry_propagate[0] = half_sum;

  // Prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_combine
        assign carry_generate[level+1][bit_index] = carry_generate[level][bit_index]
                                                  | (carry_propagate[level][bit_index] & carry_generate[level][bit_index-SPAN]);
        assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index]
                                                   & carry_propagate[level][bit_index-SPAN];
      end
      else begin : g_pass
        assign carry_generate[level+1][bit_index]  = carry_generate[level][bit_index];
        assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index];
      end
    end
  end

  // Sum bits
  if (WIDTH > 1) begin : g_sum
    assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};
  end
  else begin : g_single
    assign sum = half_sum ^ carry_in;
  end

endmodule
