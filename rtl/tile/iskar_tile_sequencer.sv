// ----------------------------------------------------------------
// iskar_tile_sequencer.sv    Load, compute and readout sequencing
// ----------------------------------------------------------------

module iskar_tile_sequencer
  import iskar_pkg::*;
(
  input  logic clk,
  input  logic in_reset,

  input  logic       load_valid,
  input  logic [1:0] load_kind,
  input  logic       load_valid_q,
  input  logic [1:0] load_kind_q,
  input  logic [1:0] iteration_field,
  input  logic       readout_pending,

  output logic       run,
  output logic [3:0] phase,
  output logic [7:0] pixel,
  output logic       field,
  output logic       issuing,
  output logic       frame_valid_1,

  output logic [1:0][1:0][1:0] load_bank_write,
  output logic [7:0]           load_bank_address,
  output logic                 load_pixel_write,
  output logic [7:0]           load_pixel_address,

  output logic offset_read,
  output logic reference_read,
  output logic own_read,
  output logic winner_write,

  output logic       readout_read,
  output logic [7:0] readout_pixel,
  output logic       readout_field,

  output logic busy
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_RUN,
    STATE_READ
  } state_t;

  // The first readout read sits four cycles ahead of its res_valid
  localparam logic [11:0] RUN_LAST = 12'(TILE_SCHEDULE - 5);
  localparam logic [10:0] BEAT_LAST = 11'(DATA_BEATS - 1);

  state_t        state;
  state_t        state_next;
  logic   [10:0] beat_count;
  logic   [13:0] cycle_count;
  logic   [7:0]  read_count;
  logic   [1:0]  iterations;
  logic          load_accept;
  logic          load_last;
  logic          run_last;
  logic          read_last;
  logic          frame_valid_2;

  // Iteration count
  assign iterations = (iteration_field == 2'd0) ? 2'd1 : iteration_field;

  // Data beats
  assign load_accept = load_valid_q
                     & (load_kind_q == KIND_DATA)
                     & ((state == STATE_IDLE) | (state == STATE_LOAD));
  assign load_last   = load_accept & (beat_count == BEAT_LAST);

  // Frame position
  assign run      = (state == STATE_RUN);
  assign phase    = cycle_count[3:0];
  assign pixel    = cycle_count[11:4];
  assign field    = cycle_count[12];
  assign issuing  = run & (cycle_count[13:12] < iterations);
  assign run_last = run & (cycle_count == {iterations, RUN_LAST});

  assign read_last = (state == STATE_READ) & (read_count == 8'd255);

  // State
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: if (load_accept) state_next = STATE_LOAD;
      STATE_LOAD: if (load_last)   state_next = STATE_RUN;
      STATE_RUN:  if (run_last)    state_next = STATE_READ;
      STATE_READ: if (read_last)   state_next = STATE_IDLE;
      default:                     state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (in_reset)
      state <= STATE_IDLE;
    else
      state <= state_next;
  end

  // Counters
  always_ff @(posedge clk) begin
    if (in_reset)
      beat_count <= '0;
    else if (load_last)
      beat_count <= '0;
    else if (load_accept)
      beat_count <= beat_count + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (in_reset)
      cycle_count <= '0;
    else if (run)
      cycle_count <= run_last ? 14'd0 : cycle_count + 14'd1;
  end

  always_ff @(posedge clk) begin
    if (in_reset)
      read_count <= '0;
    else if (state == STATE_READ)
      read_count <= read_count + 8'd1;
  end

  // Pixels still in the pipeline from the two previous frames
  always_ff @(posedge clk) begin
    if (in_reset) begin
      frame_valid_1 <= 1'b0;
      frame_valid_2 <= 1'b0;
    end
    else if (run && phase == 4'd15) begin
      frame_valid_1 <= issuing;
      frame_valid_2 <= frame_valid_1;
    end
  end

  // Load writes
  for (genvar view = 0; view < 2; view++) begin : g_view
    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        assign load_bank_write[view][row][column] = load_accept
                                                  & ~beat_count[10]
                                                  & (beat_count[9] == 1'(view))
                                                  & (beat_count[4] == 1'(row));
      end
    end
  end

  assign load_bank_address  = {beat_count[8:5], beat_count[3:0]};
  assign load_pixel_write   = load_accept & beat_count[10];
  assign load_pixel_address = beat_count[7:0];

  // Compute accesses
  assign offset_read    = issuing & (phase == 4'd0);
  assign reference_read = issuing & (phase == 4'd11);
  assign own_read       = issuing & (phase == 4'd14);
  assign winner_write   = run & frame_valid_2 & (phase == 4'd4);

  // Readout
  assign readout_read  = (state == STATE_READ);
  assign readout_pixel = read_count;
  assign readout_field = iterations[0];

  // Busy from the first data beat at the port to the last result beat
  always_ff @(posedge clk) begin
    if (in_reset)
      busy <= 1'b0;
    else
      busy <= (load_valid & (load_kind == KIND_DATA))
            | (state_next != STATE_IDLE)
            | (state == STATE_READ)
            | readout_pending;
  end

endmodule
