// ----------------------------------------------------------------
// iskar_pme_tb.sv    Self-checking testbench of the top
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module iskar_pme_tb;

  import iskar_pkg::NUM_TILES;
  import iskar_pkg::SCAN_WIDTH;

  // ----------------------------------------------------------------
  // Interface figures
  // ----------------------------------------------------------------

  localparam int         DATA_BEATS       = 1280;
  localparam int         RESULT_BEATS     = 256;
  localparam longint     ITERATION_CYCLES = 4096;
  localparam longint     SCHEDULE_P       = 72;
  localparam longint     EAST_LATENCY     = 2;
  localparam int         RESET_DELAY      = 4;
  localparam int         RESET_CYCLES     = 8;
  localparam int         ITER_RESET       = 2;

  localparam logic [3:0] TYPE_GLOBAL      = 4'd1;
  localparam logic [3:0] TYPE_CONFIG      = 4'd2;
  localparam logic [3:0] TYPE_DATA        = 4'd3;

  // The hold window lets tready stay low RELEASE_SLACK cycles past the
  // condition and counts beats under a hold from EARLY_MARGIN cycles before
  // it. check_take holds every header to its exact edge besides.
  localparam longint     RELEASE_SLACK    = 16;
  localparam longint     EARLY_MARGIN     = 6;

  // edge of a held header after the last result beat that it waits for
  localparam longint     TAKE_AFTER_TILE   = 2;
  localparam longint     TAKE_AFTER_GLOBAL = 3;

  // source gap before the last payload beat of a packet in the gaps run
  localparam int         LAST_BEAT_PAUSE  = 3;

  // run limits
  localparam int         FAIL_LIMIT       = 20;
  localparam int         TAIL_CYCLES      = 300;
  localparam longint     QUIET_LIMIT      = 20000;
  localparam int         MAX_SEGMENTS     = 64;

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

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  typedef struct packed {
    longint start;
    int     tile;
    int     expect_base;
    int     next;
  } window_t;

  typedef enum int {
    PARSE_HEADER,
    PARSE_PAYLOAD,
    PARSE_CONSUME
  } parse_t;

  // run settings
  string  test_name;
  string  case_dir;
  string  revision;
  int     rounds;
  longint max_cycles;
  real    period_ns;
  bit     gaps_on;
  int     gap_percent;
  logic [31:0] random_state;

  // loaded vectors
  logic [256:0] library_beats[$];
  logic [63:0]  library_expect[$];

  // west stream
  logic [256:0] west_beats[$];
  int           west_segment[$];
  int           west_pause[$];
  int           west_next;
  bit           west_taken;
  bit           west_block;
  longint       offer_from_edge;
  longint       west_count;

  // segments and their expected east beats
  logic [63:0]  expect_beats[$];
  int           segment_count;
  int           segment_expect_next[MAX_SEGMENTS];
  int           segment_expect_end[MAX_SEGMENTS];
  bit           segment_abandoned[MAX_SEGMENTS];

  // edges and reset
  longint       edge_count;
  logic [RESET_DELAY-1:0] rst_history;
  bit           reset_seen;
  bit           reset_active;
  longint       first_run_edge;
  int           reset_count;
  int           first_cycle_offers;
  longint       last_progress_edge;
  bit           scan_loaded;

  // stream parser
  parse_t       parse_state;
  logic [3:0]   packet_type;
  int           packet_tile;
  int           payload_left;
  logic [1:0]   iter_field;
  longint       tile_free_edge[NUM_TILES];
  longint       last_east_edge;
  longint       hold_until;
  longint       held_until;
  int           held_beats;
  int           data_packets;
  int           held_headers;

  // header take edges
  typedef struct {
    logic [3:0] header_type;
    int         target;
    longint     result_edge;
    longint     due_edge;
    longint     next_edge;
  } take_t;

  longint       tile_last_east_edge[NUM_TILES];
  take_t        takes[$];
  int           take_checks;

  // east schedule
  window_t      windows[$];
  longint       east_count;
  longint       abandoned_beats;
  longint       tile0_first_edge[$];
  longint       tile0_first_count[$];

  int           fail_count;
  bit           bench_done;

  // ----------------------------------------------------------------
  // Messages
  // ----------------------------------------------------------------

  function automatic void fail(string message);
    if (bench_done)
      return;
    fail_count++;
    if (fail_count <= FAIL_LIMIT)
      $display("BENCH FAIL edge %0d (%0.3f ns): %s", edge_count, $realtime, message);
    if (fail_count == FAIL_LIMIT)
      $display("BENCH FAIL further messages suppressed");
  endfunction

  // $finish takes effect at the end of the time step, so later calls are ignored.
  function automatic void end_run();
    if (bench_done)
      return;
    bench_done = 1'b1;
    $display("summary: %0d west beats, %0d east beats, %0d tile data packets, %0d held headers, %0d held header edges checked, %0d resets, %0d abandoned result beats, %0d edges",
             west_count, east_count, data_packets, held_headers, take_checks, reset_count, abandoned_beats, edge_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", fail_count);
    $finish;
  endfunction

  // ----------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------

  // A private generator keeps runs repeatable when the simulator reseeds $urandom.
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ----------------------------------------------------------------
  // Vector files
  // ----------------------------------------------------------------

  task automatic read_beats(input string path, output int first, output int count);
    int           fd;
    int           code;
    string        line;
    logic [256:0] value;

    first = library_beats.size();
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      end_run();
      return;
    end
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0)
        break;
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      value = '0;
      code = $sscanf(line, "%h", value);
      if (code != 1)
        continue;
      library_beats.push_back(value);
      count++;
    end
    $fclose(fd);
    if (count == 0) begin
      fail($sformatf("no beats in %s", path));
      end_run();
    end
  endtask

  task automatic read_expect(input string path, output int first, output int count);
    int          fd;
    int          code;
    string       line;
    logic [63:0] value;

    first = library_expect.size();
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      end_run();
      return;
    end
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0)
        break;
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      value = '0;
      code = $sscanf(line, "%h", value);
      if (code != 1)
        continue;
      library_expect.push_back(value);
      count++;
    end
    $fclose(fd);
  endtask

  typedef struct packed {
    int beat_first;
    int beat_count;
    int expect_first;
    int expect_count;
  } case_t;

  task automatic load_case(input string name, input string expect_suffix, output case_t loaded);
    read_beats($sformatf("%s/%s.stream.hex", case_dir, name), loaded.beat_first, loaded.beat_count);
    if (bench_done)
      return;
    read_expect($sformatf("%s/%s.%s.hex", case_dir, name, expect_suffix), loaded.expect_first, loaded.expect_count);
    if (bench_done)
      return;
    $display("case %s: %0d west beats, %0d expected east beats", name, loaded.beat_count, loaded.expect_count);
    if (loaded.expect_count == 0)
      fail($sformatf("case %s expects no east beat, so it checks nothing", name));
  endtask

  // length of the packet at index
  function automatic int packet_length(int index, int limit);
    logic [255:0] header;
    int           length;

    header = library_beats[index][255:0];
    if (header[3:0] == TYPE_GLOBAL || header[3:0] == TYPE_CONFIG)
      return 2;
    if (header[3:0] == TYPE_DATA && int'(header[11:8]) < NUM_TILES)
      return 1 + DATA_BEATS;
    length = 1;
    while (!library_beats[index + length - 1][256] && index + length < limit)
      length++;
    return length;
  endfunction

  // ----------------------------------------------------------------
  // Bench-made configuration packets
  // ----------------------------------------------------------------

  function automatic int push_global(logic [1:0] iter, logic [31:0] weights);
    logic [255:0] payload;
    int           first;

    first = library_beats.size();
    payload = {next_random(), next_random(), next_random(), next_random(),
               next_random(), next_random(), weights, 32'h0};
    payload[31:3] = 29'(next_random());
    payload[2:0] = {1'b0, iter};
    library_beats.push_back({1'b0, 252'h0, TYPE_GLOBAL});
    library_beats.push_back({1'b1, payload});
    return first;
  endfunction

  function automatic int push_tile_config(logic [7:0] mask);
    logic [255:0] payload;
    int           first;

    first = library_beats.size();
    for (int term = 0; term < 16; term++)
      payload[16*term +: 16] = 16'(next_random());
    library_beats.push_back({1'b0, 232'h0, mask, 12'h000, TYPE_CONFIG});
    library_beats.push_back({1'b1, payload});
    return first;
  endfunction

  // ----------------------------------------------------------------
  // Segments
  // ----------------------------------------------------------------

  task automatic append_segment(int beat_first, int beat_count, int expect_first, int expect_count);
    int id;

    id = segment_count;
    if (id == MAX_SEGMENTS) begin
      fail("too many segments");
      end_run();
    end
    segment_count++;
    segment_expect_next[id] = expect_beats.size();
    for (int i = 0; i < expect_count; i++)
      expect_beats.push_back(library_expect[expect_first + i]);
    segment_expect_end[id] = expect_beats.size();
    segment_abandoned[id] = 1'b0;
    for (int i = 0; i < beat_count; i++) begin
      west_beats.push_back(library_beats[beat_first + i]);
      west_segment.push_back(id);
      west_pause.push_back(0);
    end
  endtask

  task automatic append_case(case_t loaded);
    append_segment(loaded.beat_first, loaded.beat_count, loaded.expect_first, loaded.expect_count);
  endtask

  // The source holds tvalid low for some cycles before the last payload
  // beat of every tile data packet in the case last appended.
  task automatic pause_last_beats(case_t loaded, int cycles);
    int           index;
    int           limit;
    int           west_first;
    logic [255:0] header;

    index = loaded.beat_first;
    limit = loaded.beat_first + loaded.beat_count;
    west_first = west_beats.size() - loaded.beat_count;
    while (index < limit) begin
      header = library_beats[index][255:0];
      if (header[3:0] == TYPE_DATA && int'(header[11:8]) < NUM_TILES)
        west_pause[west_first + index - loaded.beat_first + DATA_BEATS] = cycles;
      index += packet_length(index, limit);
    end
  endtask

  // The source drops its open packet and everything queued behind it.
  task automatic abandon_stream();
    while (west_beats.size() > west_next) begin
      void'(west_beats.pop_back());
      void'(west_segment.pop_back());
      void'(west_pause.pop_back());
    end
    for (int id = 0; id < segment_count; id++)
      segment_abandoned[id] = 1'b1;
  endtask

  // ----------------------------------------------------------------
  // Stream parser
  // ----------------------------------------------------------------

  task automatic count_held(longint at_edge);
    if (at_edge <= held_until) begin
      held_beats++;
      if (held_beats > 2)
        fail($sformatf("beat %0d of a held packet transferred at edge %0d; its header may not leave before edge %0d",
                       held_beats, at_edge, held_until + EARLY_MARGIN));
    end
  endtask

  task automatic open_header(longint at_edge, longint condition_edge);
    if (condition_edge > 0 && condition_edge + RELEASE_SLACK > at_edge && condition_edge + RELEASE_SLACK > hold_until)
      hold_until = condition_edge + RELEASE_SLACK;
    if (condition_edge - EARLY_MARGIN >= at_edge) begin
      held_until = condition_edge - EARLY_MARGIN;
      held_beats = 1;
      held_headers++;
    end
  endtask

  task automatic complete_data_packet(longint at_edge, int segment);
    window_t window;
    int      iterations;
    int      base;
    logic [63:0] expected;

    iterations = (iter_field == 2'd0) ? 1 : int'(iter_field);
    window.start = at_edge + longint'(ITERATION_CYCLES) * iterations + SCHEDULE_P;
    window.tile = packet_tile;
    window.next = 0;
    data_packets++;

    if (window.start <= last_east_edge)
      fail($sformatf("tile %0d packet ending at edge %0d puts its results at edge %0d, inside the window ending at edge %0d",
                     packet_tile, at_edge, window.start, last_east_edge));

    base = segment_expect_next[segment];
    if (base + RESULT_BEATS > segment_expect_end[segment]) begin
      fail($sformatf("tile %0d packet ending at edge %0d has no expected results left in its vectors", packet_tile, at_edge));
      end_run();
    end
    for (int k = 0; k < RESULT_BEATS; k++) begin
      expected = expect_beats[base + k];
      if (int'(expected[42:40]) != packet_tile || int'(expected[39:32]) != k || expected[63:43] != '0) begin
        fail($sformatf("expected beat %0d of the tile %0d packet reads %016h; vectors and stream disagree",
                       k, packet_tile, expected));
        end_run();
      end
    end
    segment_expect_next[segment] = base + RESULT_BEATS;
    window.expect_base = base;
    windows.push_back(window);

    last_east_edge = window.start + RESULT_BEATS - 1;
    tile_free_edge[packet_tile] = last_east_edge - EAST_LATENCY + 1;
    tile_last_east_edge[packet_tile] = last_east_edge;
  endtask

  // Every header is taken one edge after it arrives, or at its edge after
  // the results that it waits for if that is later. The port shows a held
  // header only if the next beat was transferred before then, as
  // s_axis_tready low up to that edge and high after it.
  task automatic open_take(longint at_edge, logic [3:0] header_type, int target, longint result_edge, longint after);
    take_t take;

    take.header_type = header_type;
    take.target = target;
    take.result_edge = result_edge;
    take.due_edge = at_edge + 1;
    if (result_edge > 0 && result_edge + after > take.due_edge)
      take.due_edge = result_edge + after;
    take.next_edge = 0;
    takes.push_back(take);
  endtask

  task automatic note_take_beat(longint at_edge);
    if (takes.size() > 0 && takes[takes.size() - 1].next_edge == 0)
      takes[takes.size() - 1].next_edge = at_edge;
  endtask

  task automatic parse_beat(logic [256:0] beat, int segment, longint at_edge);
    logic [255:0] data;
    logic         last;
    longint       condition_edge;
    longint       result_edge;

    data = beat[255:0];
    last = beat[256];
    count_held(at_edge);
    note_take_beat(at_edge);
    result_edge = 0;

    case (parse_state)
      PARSE_HEADER: begin
        packet_type = data[3:0];
        packet_tile = int'(data[11:8]);
        condition_edge = 0;
        if (packet_type == TYPE_GLOBAL) begin
          parse_state = PARSE_PAYLOAD;
          payload_left = 1;
          if (last_east_edge > 0)
            condition_edge = last_east_edge + 1;
          result_edge = last_east_edge;
          open_take(at_edge, packet_type, 0, result_edge, TAKE_AFTER_GLOBAL);
        end
        else if (packet_type == TYPE_CONFIG) begin
          parse_state = PARSE_PAYLOAD;
          payload_left = 1;
          for (int t = 0; t < NUM_TILES; t++) begin
            if (data[16 + t] && tile_free_edge[t] > condition_edge)
              condition_edge = tile_free_edge[t];
            if (data[16 + t] && tile_last_east_edge[t] > result_edge)
              result_edge = tile_last_east_edge[t];
          end
          open_take(at_edge, packet_type, int'(data[23:16]), result_edge, TAKE_AFTER_TILE);
        end
        else if (packet_type == TYPE_DATA && packet_tile < NUM_TILES) begin
          parse_state = PARSE_PAYLOAD;
          payload_left = DATA_BEATS;
          condition_edge = tile_free_edge[packet_tile];
          result_edge = tile_last_east_edge[packet_tile];
          open_take(at_edge, packet_type, packet_tile, result_edge, TAKE_AFTER_TILE);
        end
        else begin
          if (!last)
            parse_state = PARSE_CONSUME;
          open_take(at_edge, packet_type, packet_tile, 0, 0);
        end
        open_header(at_edge, condition_edge);
      end

      PARSE_PAYLOAD: begin
        payload_left--;
        if (packet_type == TYPE_GLOBAL)
          iter_field = data[1:0];
        if (payload_left == 0) begin
          if (packet_type == TYPE_DATA)
            complete_data_packet(at_edge, segment);
          parse_state = PARSE_HEADER;
        end
      end

      PARSE_CONSUME: begin
        if (last)
          parse_state = PARSE_HEADER;
      end

      default: parse_state = PARSE_HEADER;
    endcase
  endtask

  // ----------------------------------------------------------------
  // Reset tracking
  // ----------------------------------------------------------------

  task automatic enter_reset();
    parse_state = PARSE_HEADER;
    iter_field = ITER_RESET[1:0];
    hold_until = 0;
    held_until = 0;
    held_beats = 0;
    last_east_edge = 0;
    for (int t = 0; t < NUM_TILES; t++) begin
      tile_free_edge[t] = 0;
      tile_last_east_edge[t] = 0;
    end
    takes.delete();
    foreach (windows[i])
      abandoned_beats += RESULT_BEATS - windows[i].next;
    windows.delete();
    scan_loaded = 1'b0;
    reset_seen = 1'b1;
    reset_count++;
  endtask

  // ----------------------------------------------------------------
  // Checks at every rising edge
  // ----------------------------------------------------------------

  function automatic string take_name(take_t take);
    if (take.header_type == TYPE_GLOBAL)
      return "global configuration header";
    if (take.header_type == TYPE_CONFIG)
      return $sformatf("tile configuration header (mask %02h)", take.target);
    if (take.header_type == TYPE_DATA && take.target < NUM_TILES)
      return $sformatf("tile %0d data header", take.target);
    return $sformatf("discarded header (type %0d)", take.header_type);
  endfunction

  function automatic string take_due(take_t take);
    if (take.due_edge > take.next_edge)
      return $sformatf("held and due at edge %0d (E %0d + %0d)",
                       take.due_edge, take.result_edge, take.due_edge - take.result_edge);
    return $sformatf("not held and due by edge %0d", take.next_edge);
  endfunction

  // The first edge after the next beat at which s_axis_tready is high
  // follows the edge at which the header left.
  task automatic check_take();
    longint expected;
    longint taken;
    string  relation;

    while (takes.size() > 0 && takes[0].next_edge != 0 && edge_count > takes[0].next_edge) begin
      expected = takes[0].due_edge > takes[0].next_edge ? takes[0].due_edge : takes[0].next_edge;
      if (s_axis_tready !== 1'b1) begin
        if (edge_count == expected + 1)
          fail($sformatf("%s not taken at edge %0d, %s", take_name(takes[0]), expected, take_due(takes[0])));
        return;
      end

      taken = edge_count - 1;
      relation = taken == takes[0].next_edge ? "at or before" : "at";
      if (taken != expected)
        fail($sformatf("%s taken %s edge %0d, %s", take_name(takes[0]), relation, taken, take_due(takes[0])));
      if (takes[0].due_edge > takes[0].next_edge)
        take_checks++;
      void'(takes.pop_front());
    end
  endtask

  task automatic check_west(bit in_reset);
    if (in_reset) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b in reset", s_axis_tready));
      return;
    end

    if (edge_count == first_run_edge && s_axis_tvalid === 1'b1) begin
      first_cycle_offers++;
      if (s_axis_tready !== 1'b1)
        fail("beat offered in the first cycle after reset is not taken");
    end
    else if (s_axis_tready !== 1'b1 && edge_count > hold_until) begin
      fail($sformatf("s_axis_tready is %b with no header held", s_axis_tready));
    end

    check_take();
  endtask

  task automatic check_east(bit in_reset);
    bit          due;
    int          pixel;
    logic [63:0] expected;

    due = windows.size() > 0 && windows[0].start + windows[0].next == edge_count;
    if (windows.size() > 0 && windows[0].start + windows[0].next < edge_count) begin
      fail("schedule bookkeeping lost a window");
      end_run();
    end

    if (m_axis_tvalid === 1'b1) begin
      east_count++;
      last_progress_edge = edge_count;
      if (in_reset) begin
        fail($sformatf("m_axis_tvalid is high in reset (tdata %016h)", m_axis_tdata));
      end
      else if (!due) begin
        fail($sformatf("unexpected east beat %016h (tile %0d pixel %0d)",
                       m_axis_tdata, m_axis_tdata[42:40], m_axis_tdata[39:32]));
      end
      else begin
        pixel = windows[0].next;
        expected = expect_beats[windows[0].expect_base + pixel];
        if (m_axis_tdata !== expected)
          fail($sformatf("tile %0d pixel %0d: m_axis_tdata expected %016h, seen %016h",
                         windows[0].tile, pixel, expected, m_axis_tdata));
        if (windows[0].tile == 0 && pixel == 0) begin
          tile0_first_edge.push_back(edge_count);
          tile0_first_count.push_back(east_count - 1);
        end
      end
    end
    else begin
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if (m_axis_tdata !== 64'h0)
        fail($sformatf("m_axis_tdata is %016h while m_axis_tvalid is low", m_axis_tdata));
      if (due)
        fail($sformatf("tile %0d pixel %0d: east beat %016h due and not transferred",
                       windows[0].tile, windows[0].next, expect_beats[windows[0].expect_base + windows[0].next]));
    end

    if (due) begin
      windows[0].next++;
      if (windows[0].next == RESULT_BEATS)
        void'(windows.pop_front());
    end
  endtask

  task automatic check_edge();
    bit           in_reset;
    bit           west_transfer;
    logic [256:0] beat;

    edge_count++;
    in_reset = edge_count > longint'(RESET_DELAY) && !rst_history[RESET_DELAY-1];
    rst_history = {rst_history[RESET_DELAY-2:0], rst_n};
    west_transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    west_taken = 1'b0;

    if (in_reset && !reset_active)
      enter_reset();
    if (!in_reset && reset_active)
      first_run_edge = edge_count;
    reset_active = in_reset;

    // Every flip-flop holds scan data from the first shift edge until a
    // reset acts, so the ports are left unchecked over that span.
    if (reset_seen && !scan_loaded) begin
      check_west(in_reset);
      check_east(in_reset);
      if (west_transfer && !in_reset) begin
        beat = west_beats[west_next];
        if ({s_axis_tlast, s_axis_tdata} !== beat)
          fail("west beat on the pins differs from the stream");
        parse_beat(beat, west_segment[west_next], edge_count);
        west_next++;
        west_taken = 1'b1;
        west_count++;
        last_progress_edge = edge_count;
      end
    end

    if (fail_count > FAIL_LIMIT)
      end_run();
    if (edge_count - last_progress_edge > QUIET_LIMIT) begin
      fail($sformatf("watchdog: no west or east transfer for %0d cycles", QUIET_LIMIT));
      end_run();
    end
    if (edge_count > max_cycles) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
      end_run();
    end
  endtask

  always @(posedge clk)
    check_edge();

  // ----------------------------------------------------------------
  // West driver
  // ----------------------------------------------------------------

  task automatic idle_west();
    s_axis_tvalid = 1'b0;
    if (gaps_on) begin
      s_axis_tdata = {8{next_random()}};
      s_axis_tlast = next_random() % 2 == 1;
    end
    else begin
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end
  endtask

  task automatic drive_west();
    bit gap;

    if (west_block) begin
      idle_west();
      return;
    end
    if (s_axis_tvalid === 1'b1 && !west_taken)
      return;
    // no gap on a beat offered in or right after a reset
    gap = gaps_on && edge_count + 1 > offer_from_edge && (next_random() % 100) < gap_percent;
    if (!gap && west_next < west_beats.size() && west_pause[west_next] > 0 && edge_count + 1 >= offer_from_edge) begin
      west_pause[west_next]--;
      gap = 1'b1;
    end
    if (west_next < west_beats.size() && edge_count + 1 >= offer_from_edge && !gap) begin
      {s_axis_tlast, s_axis_tdata} = west_beats[west_next];
      s_axis_tvalid = 1'b1;
    end
    else begin
      idle_west();
    end
  endtask

  always @(negedge clk)
    drive_west();

  // ----------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (west_next < west_beats.size())
      @(negedge clk);
  endtask

  task automatic wait_drained();
    wait_sent();
    while (windows.size() > 0)
      @(negedge clk);
  endtask

  // release of the reset held since time 0
  task automatic release_first_reset(bit offer_in_reset);
    offer_from_edge = offer_in_reset ? RESET_DELAY + 1 : RESET_CYCLES + 1 + RESET_DELAY;
    while (edge_count < RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Returns on the falling edge where rst_n rises, before its first running edge.
  task automatic pulse_reset(bit offer_in_reset);
    longint assert_edge;

    rst_n = 1'b0;
    west_block = 1'b1;
    idle_west();
    abandon_stream();
    assert_edge = edge_count + 1;

    // beats taken before the reset acts would be lost
    wait_edges(RESET_DELAY);
    west_block = 1'b0;
    offer_from_edge = offer_in_reset ? assert_edge + RESET_DELAY : assert_edge + RESET_CYCLES + RESET_DELAY;

    wait_edges(RESET_CYCLES - RESET_DELAY);
    rst_n = 1'b1;
  endtask

  // Returns on the falling edge where scan_en falls, with the stream abandoned.
  task automatic shift_scan(int cycles);
    west_block = 1'b1;
    idle_west();
    abandon_stream();
    scan_loaded = 1'b1;
    scan_en = 1'b1;
    $display("scan shift of %0d cycles from edge %0d", cycles, edge_count + 1);

    repeat (cycles) begin
      scan_in = SCAN_WIDTH'({next_random(), next_random()});
      @(negedge clk);
    end

    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic finish_run();
    wait_drained();
    wait_edges(TAIL_CYCLES);

    for (int id = 0; id < segment_count; id++)
      if (!segment_abandoned[id] && segment_expect_next[id] != segment_expect_end[id])
        fail($sformatf("segment %0d: %0d expected east beats never scheduled",
                       id, segment_expect_end[id] - segment_expect_next[id]));
    if (first_cycle_offers != reset_count)
      fail($sformatf("%0d resets but %0d beats offered in the first cycle after one", reset_count, first_cycle_offers));
    end_run();
  endtask

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  task automatic run_workload();
    case_t  workload;
    int     head;
    real    pixels;
    real    cycles;
    longint first_edge;
    longint last_edge;

    load_case("workload", "expect", workload);
    head = packet_length(workload.beat_first, workload.beat_first + workload.beat_count);
    append_segment(workload.beat_first, head, 0, 0);
    for (int round = 0; round < rounds; round++)
      append_segment(workload.beat_first + head, workload.beat_count - head,
                     workload.expect_first, workload.expect_count);
    release_first_reset(1'b0);
    wait_drained();

    if (tile0_first_edge.size() < 3) begin
      fail($sformatf("throughput needs three rounds of tile 0 results, %0d seen", tile0_first_edge.size()));
    end
    else begin
      first_edge = tile0_first_edge[0];
      last_edge = tile0_first_edge[tile0_first_edge.size() - 1];
      pixels = real'(tile0_first_count[tile0_first_count.size() - 1] - tile0_first_count[0]);
      cycles = real'(last_edge - first_edge);
      $display("FIGURE pixels_per_kcycle %0.1f", 1000.0 * pixels / cycles);
    end
    $display("FIGURE tiles %0d", NUM_TILES);
    $display("FIGURE cycles %0d", edge_count);
  endtask

  task automatic run_case(string name);
    case_t loaded;

    load_case(name, name == "round" && revision == "B" ? "expect_b" : "expect", loaded);
    append_case(loaded);
    release_first_reset(1'b0);
  endtask

  // reset alone, then mid-packet
  task automatic run_reset_packet();
    case_t workload;
    case_t noconfig;
    int    head;
    int    start;

    load_case("workload", "expect", workload);
    load_case("noconfig", "expect", noconfig);
    head = packet_length(workload.beat_first, workload.beat_first + workload.beat_count);
    head += packet_length(workload.beat_first + head, workload.beat_first + workload.beat_count);

    append_segment(workload.beat_first, head, 0, 0);
    release_first_reset(1'b0);
    wait_sent();
    wait_edges(40);

    pulse_reset(1'b1);
    start = west_beats.size();
    append_segment(workload.beat_first, head + 1 + DATA_BEATS, 0, 0);
    while (west_next < start + head + 1 + 700)
      @(negedge clk);

    pulse_reset(1'b0);
    append_case(noconfig);
  endtask

  // reset mid-compute, then from ITER = 3
  task automatic run_reset_compute();
    case_t noconfig;
    int    global_first;
    int    config_first;

    load_case("noconfig", "expect", noconfig);
    append_case(noconfig);
    release_first_reset(1'b1);
    wait_sent();
    wait_edges(2000);

    pulse_reset(1'b1);
    global_first = push_global(2'd3, 32'h09070503);
    config_first = push_tile_config(8'hff);
    append_segment(global_first, 2, 0, 0);
    append_segment(config_first, 2, 0, 0);
    wait_sent();
    wait_edges(40);

    pulse_reset(1'b0);
    append_case(noconfig);
  endtask

  // reset mid-readout, then back to back
  task automatic run_reset_readout();
    case_t noconfig;
    int    global_first;

    load_case("noconfig", "expect", noconfig);
    append_case(noconfig);
    release_first_reset(1'b0);
    while (east_count < 100)
      @(negedge clk);

    pulse_reset(1'b1);
    global_first = push_global(2'd3, 32'h02020202);
    append_segment(global_first, 2, 0, 0);
    while (edge_count < first_run_edge || reset_active)
      @(negedge clk);

    pulse_reset(1'b0);
    append_case(noconfig);
  endtask

  // random tvalid gaps, with holds in the second case and a gap before
  // every last payload beat
  task automatic run_gaps();
    case_t malformed;
    case_t config_case;

    gaps_on = 1'b1;
    load_case("malformed", "expect", malformed);
    load_case("config", "expect", config_case);
    append_case(malformed);
    pause_last_beats(malformed, LAST_BEAT_PAUSE);
    release_first_reset(1'b0);
    wait_drained();

    pulse_reset(1'b1);
    append_case(config_case);
    pause_last_beats(config_case, LAST_BEAT_PAUSE);
  endtask

  // global configuration, then tiles 0, 2 and 4 with their own configuration
  task automatic append_even_tiles(case_t workload);
    int           index;
    int           limit;
    int           length;
    int           config_first;
    int           data_packets_seen;
    logic [255:0] header;

    index = workload.beat_first;
    limit = workload.beat_first + workload.beat_count;
    config_first = index;
    data_packets_seen = 0;
    while (index < limit) begin
      header = library_beats[index][255:0];
      length = packet_length(index, limit);
      if (header[3:0] == TYPE_GLOBAL)
        append_segment(index, length, 0, 0);
      if (header[3:0] == TYPE_CONFIG)
        config_first = index;
      if (header[3:0] == TYPE_DATA) begin
        if (int'(header[11:8]) % 2 == 0)
          append_segment(config_first, index + length - config_first,
                         workload.expect_first + RESULT_BEATS * data_packets_seen, RESULT_BEATS);
        data_packets_seen++;
      end
      index += length;
    end
  endtask

  // scan shift while tiles 0 and 2 compute and tile 4 loads, then reset
  task automatic run_scan_shift_reset();
    case_t workload;
    int    shift_cycles;

    load_case("workload", "expect", workload);
    append_even_tiles(workload);
    release_first_reset(1'b0);
    while (west_next < west_beats.size() - DATA_BEATS / 2)
      @(negedge clk);

    shift_cycles = 30 + int'(next_random() % 371);
    shift_scan(shift_cycles);

    pulse_reset(1'b0);
    append_even_tiles(workload);
  endtask

  // The second copy of the case waits at its first header until tile 3 is idle.
  task automatic run_random_start();
    case_t noconfig;

    load_case("noconfig", "expect", noconfig);
    append_case(noconfig);
    append_case(noconfig);
    release_first_reset(1'b1);
  endtask

  task automatic run_test();
    if (test_name == "workload")
      run_workload();
    else if (test_name == "config" || test_name == "edge" || test_name == "limits" || test_name == "malformed"
             || test_name == "round")
      run_case(test_name);
    else if (test_name == "gaps")
      run_gaps();
    else if (test_name == "reset_packet")
      run_reset_packet();
    else if (test_name == "reset_compute")
      run_reset_compute();
    else if (test_name == "reset_readout")
      run_reset_readout();
    else if (test_name == "random_start")
      run_random_start();
    else if (test_name == "scan_shift_reset")
      run_scan_shift_reset();
    else begin
      fail($sformatf("unknown test '%s'", test_name));
      end_run();
    end
    finish_run();
  endtask

  // ----------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------

  // Every bench variable is set here before the first clock edge, because a
  // run may start with all state randomised.
  task automatic init_bench();
    int seed;

    test_name = "workload";
    case_dir = "tests/cases";
    revision = "A";
    rounds = 3;
    seed = 1;
    gap_percent = 30;
    period_ns = 0.888;
    max_cycles = 200000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    random_state = 32'h9e3779b9 ^ seed;
    gaps_on = 1'b0;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;

    west_next = 0;
    west_taken = 1'b0;
    west_block = 1'b0;
    offer_from_edge = 64'h7fff_ffff_ffff_ffff;
    west_count = 0;
    segment_count = 0;
    edge_count = 0;
    rst_history = '1;
    reset_seen = 1'b0;
    reset_active = 1'b0;
    first_run_edge = -1;
    reset_count = 0;
    first_cycle_offers = 0;
    last_progress_edge = 0;
    scan_loaded = 1'b0;
    parse_state = PARSE_HEADER;
    packet_type = '0;
    packet_tile = 0;
    payload_left = 0;
    iter_field = ITER_RESET[1:0];
    for (int t = 0; t < NUM_TILES; t++) begin
      tile_free_edge[t] = 0;
      tile_last_east_edge[t] = 0;
    end
    last_east_edge = 0;
    takes.delete();
    take_checks = 0;
    hold_until = 0;
    held_until = 0;
    held_beats = 0;
    data_packets = 0;
    held_headers = 0;
    east_count = 0;
    abandoned_beats = 0;
    fail_count = 0;
    bench_done = 1'b0;
  endtask

  initial begin
    init_bench();
    $display("test %s, %0d tiles, period %0.3f ns", test_name, NUM_TILES, period_ns);
    clk = 1'b0;
    fork
      run_test();
    join_none
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

endmodule
