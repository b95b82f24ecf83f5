// ----------------------------------------------------------------
// iskar_pme_four_state_tb.sv    Four-state reset and traffic check
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module iskar_pme_four_state_tb;

  import iskar_pkg::NUM_TILES;
  import iskar_pkg::SCAN_WIDTH;

  // ----------------------------------------------------------------
  // Interface figures
  // ----------------------------------------------------------------

  localparam real        PERIOD_NS        = 0.888;
  localparam int         RESET_CYCLES     = 8;
  localparam int         RESET_DELAY      = 4;
  localparam int         DATA_BEATS       = 1280;
  localparam int         RESULT_BEATS     = 256;
  localparam int         ITERATION_CYCLES = 4096;
  localparam int         SCHEDULE_P       = 72;
  localparam int         ITER_RESET       = 2;

  localparam logic [3:0] TYPE_GLOBAL      = 4'd1;
  localparam logic [3:0] TYPE_CONFIG      = 4'd2;
  localparam logic [3:0] TYPE_DATA        = 4'd3;

  // run limits
  localparam int         MAX_BEATS        = 16384;
  localparam int         MAX_RESULTS      = 4096;
  localparam int         CONFIG_SETTLE    = 16;
  localparam int         TAIL_CYCLES      = 40;
  localparam int         EDGE_LIMIT       = 40000;
  localparam int         FAIL_LIMIT       = 10;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic [255:0]          s_axis_tdata;
  logic                  s_axis_tvalid;
  logic                  s_axis_tlast;
  logic                  s_axis_tready;
  logic [63:0]           m_axis_tdata;
  logic                  m_axis_tvalid;

  iskar_pme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  // west beats, tlast in bit 256
  logic [256:0] beats [MAX_BEATS];
  int           beat_count;
  int           beat_next;
  bit           offer_on;

  // expected east beats and their due edges
  logic [63:0]  results [MAX_RESULTS];
  int           result_count;
  int           east_count;
  int           due_edge [MAX_RESULTS];
  int           due_count;
  int           last_due_edge;

  // west packet parser
  int           packet_limit;
  int           payload_left;
  bit           in_payload;
  bit           consuming;
  logic [3:0]   packet_type;
  int           iteration_count;

  // edges and reset
  int           edge_count;
  int           reset_low_edge;
  int           reset_high_edge;
  bit           reset_acted;
  int           reset_count;

  int           fail_count;
  int           known_samples;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ----------------------------------------------------------------
  // Messages
  // ----------------------------------------------------------------

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= FAIL_LIMIT)
      $display("FOUR-STATE FAIL edge %0d: %s", edge_count + 1, message);
    if (fail_count == FAIL_LIMIT)
      $display("FOUR-STATE FAIL further messages suppressed");
  endfunction

  task automatic finish_run();
    if (east_count != result_count)
      fail($sformatf("%0d of %0d result beats left the east port", east_count, result_count));
    if (known_samples == 0)
      fail("no output was checked");
    $display("summary: %0d resets, %0d west beats, %0d east beats, %0d cycles checked for X, %0d edges",
             reset_count, beat_next, east_count, known_samples, edge_count);
    if (fail_count == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL %0d errors", fail_count);
    $fatal(1);
  endtask

  // ----------------------------------------------------------------
  // Vector files
  // ----------------------------------------------------------------

  task automatic read_hex(input string path, input int width, output int count);
    int           fd;
    int           code;
    string        line;
    logic [256:0] value;

    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      value = '0;
      code = $sscanf(line, "%h", value);
      if (code != 1)
        continue;
      if (width == 257)
        beats[count] = value;
      else
        results[count] = value[63:0];
      count++;
    end
    $fclose(fd);
    if (count == 0) begin
      fail($sformatf("no vectors in %s", path));
      finish_run();
    end
  endtask

  // ----------------------------------------------------------------
  // West packets
  // ----------------------------------------------------------------

  // Track packet framing on every transfer to know when each tile data packet
  // ends, which sets its result schedule.
  function automatic void west_transfer(logic [256:0] beat);
    if (consuming) begin
      consuming = !beat[256];
      return;
    end

    if (!in_payload) begin
      packet_type = beat[3:0];
      if (packet_type == TYPE_GLOBAL || packet_type == TYPE_CONFIG) begin
        payload_left = 1;
        in_payload   = 1'b1;
      end
      else if (packet_type == TYPE_DATA && int'(beat[11:8]) < NUM_TILES) begin
        payload_left = DATA_BEATS;
        in_payload   = 1'b1;
      end
      else begin
        consuming = !beat[256];
      end
      return;
    end

    payload_left--;
    if (payload_left > 0)
      return;
    in_payload = 1'b0;

    if (packet_type == TYPE_GLOBAL)
      iteration_count = (beat[1:0] == 2'd0) ? 1 : int'(beat[1:0]);

    if (packet_type == TYPE_DATA) begin
      for (int k = 0; k < RESULT_BEATS; k++) begin
        due_edge[due_count] = edge_count + 1 + ITERATION_CYCLES * iteration_count + SCHEDULE_P + k;
        due_count++;
      end
      last_due_edge = due_edge[due_count - 1];
    end
  endfunction

  function automatic int packet_length(int first);
    logic [3:0] header_type;
    int         length;

    header_type = beats[first][3:0];
    if (header_type == TYPE_GLOBAL || header_type == TYPE_CONFIG)
      return 2;
    if (header_type == TYPE_DATA && int'(beats[first][11:8]) < NUM_TILES)
      return 1 + DATA_BEATS;
    length = 1;
    while (!beats[first + length - 1][256] && first + length < beat_count)
      length++;
    return length;
  endfunction

  // ----------------------------------------------------------------
  // One clock cycle
  // ----------------------------------------------------------------

  // Inputs change on the falling edge and the outputs are sampled a quarter
  // period later, so the sample holds the values just before the next rising
  // edge, numbered edge_count + 1.
  task automatic cycle();
    int  next_edge;
    bit  in_reset;

    @(negedge clk);
    next_edge = edge_count + 1;

    s_axis_tvalid = offer_on && beat_next < beat_count;
    if (s_axis_tvalid) begin
      s_axis_tdata = beats[beat_next][255:0];
      s_axis_tlast = beats[beat_next][256];
    end
    else begin
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end

    #(PERIOD_NS / 4.0);

    if (reset_low_edge > 0 && next_edge > reset_low_edge + RESET_DELAY)
      reset_acted = 1'b1;
    if (!reset_acted)
      return;

    // control outputs and data known
    known_samples++;
    if ($isunknown(s_axis_tready))
      fail($sformatf("s_axis_tready is %b", s_axis_tready));
    if ($isunknown(m_axis_tvalid))
      fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    if ($isunknown(m_axis_tdata))
      fail($sformatf("m_axis_tdata is %h", m_axis_tdata));

    // no transfer while the logic is in reset
    in_reset = next_edge >= reset_low_edge + RESET_DELAY
               && (reset_high_edge == 0 || next_edge < reset_high_edge + RESET_DELAY);
    if (in_reset && s_axis_tready !== 1'b0)
      fail("s_axis_tready is not low in reset");
    if (in_reset && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid is not low in reset");
    if (reset_high_edge > 0 && next_edge == reset_high_edge + RESET_DELAY && s_axis_tready !== 1'b1)
      fail("s_axis_tready is not high in the first cycle after reset");

    // east beats against the vectors and the schedule
    if (m_axis_tvalid === 1'b1) begin
      if (east_count >= result_count) begin
        fail($sformatf("unexpected east beat %h", m_axis_tdata));
      end
      else begin
        if (m_axis_tdata !== results[east_count])
          fail($sformatf("east beat %0d is %h, expected %h", east_count, m_axis_tdata, results[east_count]));
        if (east_count >= due_count)
          fail($sformatf("east beat %0d leaves before its packet ended", east_count));
        else if (next_edge != due_edge[east_count])
          fail($sformatf("east beat %0d is due at edge %0d", east_count, due_edge[east_count]));
      end
      east_count++;
    end
    else if (m_axis_tvalid === 1'b0 && m_axis_tdata !== '0) begin
      fail($sformatf("m_axis_tdata is %h while m_axis_tvalid is low", m_axis_tdata));
    end

    // west transfer
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      west_transfer(beats[beat_next]);
      beat_next++;
    end

    if (next_edge > EDGE_LIMIT) begin
      fail("edge limit reached");
      finish_run();
    end
  endtask

  // Hold rst_n low at exactly RESET_CYCLES rising edges.
  task automatic reset_pulse();
    rst_n = 1'b0;
    reset_low_edge  = edge_count + 1;
    reset_high_edge = 0;
    reset_count++;
    repeat (RESET_CYCLES)
      cycle();
    rst_n = 1'b1;
    reset_high_edge = edge_count + 1;
    in_payload      = 1'b0;
    consuming       = 1'b0;
    iteration_count = ITER_RESET;
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    string case_dir;
    string case_name;
    logic [255:0] payload;

    // every input defined from time 0, every flop and memory left at X
    rst_n         = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    edge_count    = 0;
    offer_on      = 1'b0;

    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "noconfig";

    // reset from power-up
    reset_pulse();

    // MODE of 3 and other group weights, taken in the first cycle after reset
    payload = '0;
    payload[31:0]  = 32'h0000_0003;
    payload[63:32] = 32'h0504_0302;
    beats[0] = {1'b0, 252'h0, TYPE_GLOBAL};
    beats[1] = {1'b1, payload};
    beat_count = 2;
    beat_next  = 0;
    offer_on   = 1'b1;
    while (beat_next < beat_count)
      cycle();
    offer_on = 1'b0;
    repeat (CONFIG_SETTLE)
      cycle();
    due_count = 0;

    // A second reset must bring back ITER 2 and weights of 1, so the results
    // below arrive on the reset schedule with the model's values.
    reset_pulse();

    read_hex($sformatf("%s/%s.stream.hex", case_dir, case_name), 257, beat_count);
    read_hex($sformatf("%s/%s.expect.hex", case_dir, case_name), 64, result_count);

    // +packets=N sends the first N packets of the case and expects only their results
    packet_limit = -1;
    if ($value$plusargs("packets=%d", packet_limit)) begin
      beat_next = 0;
      for (int packet = 0; packet < packet_limit && beat_next < beat_count; packet++)
        beat_next += packet_length(beat_next);
      beat_count = beat_next;
    end
    if (packet_limit < 0)
      $display("case %s: %0d west beats", case_name, beat_count);
    else
      $display("case %s: %0d west beats, first %0d packets", case_name, beat_count, packet_limit);
    beat_next = 0;
    offer_on  = 1'b1;
    while (beat_next < beat_count)
      cycle();
    offer_on = 1'b0;

    if (packet_limit >= 0 && due_count < result_count)
      result_count = due_count;
    if (due_count != result_count)
      fail($sformatf("the packets sent schedule %0d east beats, the vectors hold %0d", due_count, result_count));
    $display("expecting %0d east beats", result_count);

    while (east_count < result_count && edge_count < last_due_edge + TAIL_CYCLES)
      cycle();
    repeat (TAIL_CYCLES)
      cycle();

    finish_run();
  end

endmodule
