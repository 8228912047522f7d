// Ring phase testbench

module ring_phase_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // Register ring word
  localparam int RING_BITS = 45;
  localparam logic [39:0] RESET_CONFIG = {6'd20, 11'd2047, 5'd3, 9'd96, 9'd0};

  // Windows, in edges of the receiving clock
  localparam int CLOSED_EDGES = 4;
  localparam int IGNORED_EDGES = 4;
  localparam int STATUS_EDGES = 3;
  localparam int DROPPED_EDGES = 7;
  localparam int LATE_REQUEST_EDGES = 3;
  localparam int READY_SYNC_EDGES = 3;

  // Times in picoseconds
  localparam longint RING_PERIOD_PS = 100000;
  localparam longint RING_HIGH_PS = 50000;
  localparam longint CORE_RESET_PS = 600000;
  localparam longint LONG_CORE_RESET_PS = 700000;
  localparam longint TIME_LIMIT_PS = 64'd20_000_000_000;
  localparam longint HELD_BACK = 64'd1 << 60;
  localparam int WAIT_LIMIT = 5000;
  localparam int ERROR_LIMIT = 50;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [31:0] s_left_tdata = '0;
  logic        s_left_tvalid = 1'b0;
  logic        s_left_tready;
  logic        s_left_tuser = 1'b0;
  logic        s_left_tlast = 1'b0;
  logic [31:0] s_right_tdata = '0;
  logic        s_right_tvalid = 1'b0;
  logic        s_right_tready;
  logic        s_right_tuser = 1'b0;
  logic        s_right_tlast = 1'b0;
  logic [47:0] m_match_tdata;
  logic        m_match_tvalid;
  logic        m_match_tready = 1'b1;
  logic        m_match_tuser;
  logic        m_match_tlast;
  logic        ring_sdi = 1'b0;
  logic        ring_sdo;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  cringle_sm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_left_tdata   (s_left_tdata),
    .s_left_tvalid  (s_left_tvalid),
    .s_left_tready  (s_left_tready),
    .s_left_tuser   (s_left_tuser),
    .s_left_tlast   (s_left_tlast),
    .s_right_tdata  (s_right_tdata),
    .s_right_tvalid (s_right_tvalid),
    .s_right_tready (s_right_tready),
    .s_right_tuser  (s_right_tuser),
    .s_right_tlast  (s_right_tlast),
    .m_match_tdata  (m_match_tdata),
    .m_match_tvalid (m_match_tvalid),
    .m_match_tready (m_match_tready),
    .m_match_tuser  (m_match_tuser),
    .m_match_tlast  (m_match_tlast),
    .ring_sdi       (ring_sdi),
    .ring_sdo       (ring_sdo),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Run settings
  real    period_ns = 13.333;
  string  windows = "all";
  longint core_period_ps = 13333;
  longint core_first_ps = 6667;
  int     error_count = 0;
  bit     core_reset_seen = 0;

  // Clock state
  longint core_edges = 0;
  longint ring_edges = 0;
  longint ring_next_ps = RING_HIGH_PS;

  // Ring state as the bench expects it
  logic [44:0] shift_model = '0;
  logic [39:0] held_model = RESET_CONFIG;
  int          word_counter = 1;

  // Streams, 0 left and 1 right
  typedef struct packed {
    logic [31:0] data;
    logic        user;
    logic        last;
    longint      not_before;
  } beat_t;

  beat_t  stream_queue[2][$];
  longint stream_accept_edge[2] = '{-1, -1};
  int     stream_accepts[2] = '{0, 0};
  bit     stream_valid[2] = '{0, 0};

  // Stream ports after a core reset's release
  longint release_base = -1;
  longint release_offset_ps = 0;
  bit     release_report = 0;
  bit     release_seen[1:8];
  logic   release_ready[2][1:8];
  logic   release_match[1:8];
  int     releases_checked = 0;
  longint release_offset_low = HELD_BACK;
  longint release_offset_high = -1;

  // Status captures: side, first ring edge after the accepting core edge, capture edge, flag read
  longint status_rho[$];
  int     status_side[$];
  int     status_edge[$];
  bit     status_read[$];

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%t] ERROR: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("[%t] stopping after %0d errors", $realtime, error_count);
      finish_run();
    end
  endfunction

  function automatic string ns_text(longint picoseconds);
    return $sformatf("%0.3f ns", real'(picoseconds) / 1000.0);
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic bit selected(string name);
    return windows == "all" || windows == name;
  endfunction

  // ---------------------------------------------------------------------------
  // Time arithmetic

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic longint modulo(longint value, longint base);
    longint result = value % base;
    return (result < 0) ? result + base : result;
  endfunction

  task automatic wait_until_ps(longint moment);
    longint now = now_ps();
    if (moment > now)
      #(moment - now);
  endtask

  // First core_clk rising edge at or after a time
  function automatic longint core_edge_from(longint moment);
    if (moment <= core_first_ps)
      return core_first_ps;
    return core_first_ps + ((moment - core_first_ps + core_period_ps - 1) / core_period_ps) * core_period_ps;
  endfunction

  // Rising edges of core_clk before a time
  function automatic longint core_edges_before(longint moment);
    if (moment <= core_first_ps)
      return 0;
    return (moment - core_first_ps - 1) / core_period_ps + 1;
  endfunction

  function automatic longint core_edge_time(longint index);
    return core_first_ps + (index - 1) * core_period_ps;
  endfunction

  // Rising edge times of ring_clk hold from the last placement on
  function automatic longint ring_edge_time(longint index);
    return ring_next_ps + (index - ring_edges - 1) * RING_PERIOD_PS;
  endfunction

  function automatic longint ring_index_at(longint moment);
    return ring_edges + 1 + (moment - ring_next_ps) / RING_PERIOD_PS;
  endfunction

  // First ring_clk rising edge after a time that is not in the past
  function automatic longint ring_edge_after(longint moment);
    if (moment < ring_next_ps)
      return ring_next_ps;
    return ring_next_ps + ((moment - ring_next_ps) / RING_PERIOD_PS + 1) * RING_PERIOD_PS;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  task automatic core_clock();
    #(core_period_ps - core_period_ps / 2);
    forever begin
      core_edges++;
      core_clk = 1'b1;
      #(core_period_ps / 2);
      core_clk = 1'b0;
      #(core_period_ps - core_period_ps / 2);
    end
  endtask

  // The next rising edge can be moved later while the clock is low
  task automatic ring_clock();
    forever begin
      while (now_ps() < ring_next_ps)
        wait_until_ps(ring_next_ps);
      ring_next_ps += RING_PERIOD_PS;
      ring_edges++;
      ring_clk = 1'b1;
      #(RING_HIGH_PS);
      ring_clk = 1'b0;
    end
  endtask

  // Stretch the low phase so that a rising edge of ring_clk falls at a given time
  function automatic void place_ring_edge(longint moment);
    if (ring_clk !== 1'b0 || moment < ring_next_ps) begin
      fail($sformatf("bench: ring_clk edge asked at %s, next edge at %s", ns_text(moment), ns_text(ring_next_ps)));
      return;
    end
    ring_next_ps += modulo(moment - ring_next_ps, RING_PERIOD_PS);
  endfunction

  // ---------------------------------------------------------------------------
  // Ring controls, driven in the low phase before a rising edge

  task automatic ring_before(longint index);
    if (ring_edges >= index) begin
      fail($sformatf("bench: ring_clk edge %0d has passed (now %0d)", index, ring_edges));
      return;
    end
    while (ring_edges < index - 1)
      @(posedge ring_clk);
    if (ring_clk === 1'b1)
      @(negedge ring_clk);
  endtask

  task automatic ring_drive(longint index, bit capture, bit update, bit shift, bit sdi);
    ring_before(index);
    ring_capture = capture;
    ring_update = update;
    ring_shift = shift;
    ring_sdi = sdi;
  endtask

  task automatic ring_idle(longint index);
    ring_drive(index, 0, 0, 0, 0);
  endtask

  task automatic ring_update_at(longint index);
    ring_drive(index, 0, 1, 0, 0);
    ring_idle(index + 1);
  endtask

  // Capture at an edge, unless raw, then shift the 45 bits out while the next word goes in
  task automatic ring_readout(longint index, bit capture, logic [44:0] next_word, output logic [44:0] word);
    longint edge_index = index;
    if (capture) begin
      ring_drive(edge_index, 1, 0, 0, 0);
      edge_index++;
    end
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      ring_before(edge_index);
      word[bit_index] = ring_sdo;
      ring_capture = 1'b0;
      ring_update = 1'b0;
      ring_shift = 1'b1;
      ring_sdi = next_word[bit_index];
      edge_index++;
    end
    ring_idle(edge_index);
    shift_model = next_word;
  endtask

  task automatic ring_load(logic [44:0] word);
    logic [44:0] ignored;
    ring_readout(ring_edges + 1, 0, word, ignored);
  endtask

  // Each trial writes a value that no earlier trial wrote, with clear_status set and
  // bit 41 set, so that one shift gives a second value that also clears. Bits 0 and 1
  // differ, so the shifted value differs from it.
  function automatic logic [44:0] trial_word(int count);
    logic [8:0] disparity_min = 9'(4 * count + 1);
    logic [8:0] disparity_max = 9'(60 + count % 50);
    logic [4:0] orientation = 5'(count % 13);
    logic [10:0] gradient = 11'(500 + 7 * count);
    logic [5:0] penalty = 6'(count % 32);
    return {3'b000, 1'b1, 1'b1, penalty, gradient, orientation, disparity_max, disparity_min};
  endfunction

  task automatic ensure_trial_word();
    if (4 * word_counter + 1 > 511)
      fail("bench: no unused disparity_min left for a trial value");
    if (shift_model !== trial_word(word_counter))
      ring_load(trial_word(word_counter));
  endtask

  function automatic string word_text(logic [44:0] word);
    return $sformatf("held %h update_dropped %b flags %b clear %b", word[39:0], word[44], word[43:41], word[40]);
  endfunction

  // Compare a readback with what the specification gives, and follow the block after a miss
  function automatic bit check_word(string label, logic [44:0] word, logic [44:0] wanted);
    if (word !== wanted) begin
      fail($sformatf("%s: readback %s, expected %s", label, word_text(word), word_text(wanted)));
      held_model = word[39:0];
      return 0;
    end
    held_model = word[39:0];
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Streams and their checks, between core_clk edges so that both hold for the coming edge

  function automatic void core_step();
    longint coming = core_edges + 1;
    logic ready[2];
    beat_t head;
    bit present;
    ready[0] = s_left_tready;
    ready[1] = s_right_tready;

    // nothing moves in a core reset
    if (core_rst_n !== 1'b1 && core_reset_seen &&
        (s_left_tready !== 1'b0 || s_right_tready !== 1'b0 || m_match_tvalid !== 1'b0))
      fail($sformatf("in core reset: s_left_tready %b s_right_tready %b m_match_tvalid %b", s_left_tready,
                     s_right_tready, m_match_tvalid));

    // ports at the first edges after a release
    if (release_base >= 0 && core_rst_n === 1'b1) begin
      longint position = coming - release_base;
      if (position >= 1 && position <= 8) begin
        release_seen[position] = 1;
        release_ready[0][position] = ready[0];
        release_ready[1][position] = ready[1];
        release_match[position] = m_match_tvalid;
      end
    end

    // present and hand over the beats
    for (int side = 0; side < 2; side++) begin
      present = 0;
      head = '0;
      if (core_rst_n === 1'b1 && stream_queue[side].size() > 0) begin
        head = stream_queue[side][0];
        present = stream_valid[side] || coming >= head.not_before;
      end
      if (!present)
        head = '0;
      stream_valid[side] = present;
      if (present && ready[side] === 1'b1) begin
        stream_accept_edge[side] = coming;
        stream_accepts[side]++;
        void'(stream_queue[side].pop_front());
        stream_valid[side] = 0;
      end
      if (side == 0) begin
        s_left_tvalid = present;
        s_left_tdata = head.data;
        s_left_tuser = head.user;
        s_left_tlast = head.last;
      end else begin
        s_right_tvalid = present;
        s_right_tdata = head.data;
        s_right_tuser = head.user;
        s_right_tlast = head.last;
      end
    end

    if (release_base >= 0 && core_rst_n === 1'b1 && coming - release_base == 8) begin
      check_release();
      release_base = -1;
    end
  endfunction

  always @(negedge core_clk)
    core_step();

  // Both stream ports closed at the first CLOSED_EDGES edges after the release, and the
  // empty rows offered from the release taken at the next one
  function automatic void check_release();
    string names[2] = '{"s_left", "s_right"};
    int closed[2];
    longint first_beat[2];
    bit good = 1;
    for (int side = 0; side < 2; side++) begin
      closed[side] = 0;
      for (int position = 1; position <= 8; position++) begin
        if (release_ready[side][position] === 1'b1 && release_seen[position])
          break;
        closed[side] = position;
      end
      first_beat[side] = stream_accept_edge[side] - release_base;
      if (closed[side] != CLOSED_EDGES || first_beat[side] != CLOSED_EDGES + 1) begin
        fail($sformatf("core reset released %s after a core_clk edge: %s_tready low at edges 1 to %0d, first beat at edge %0d; expected 1 to %0d and %0d",
                       ns_text(release_offset_ps), names[side], closed[side], first_beat[side], CLOSED_EDGES,
                       CLOSED_EDGES + 1));
        good = 0;
      end
    end
    for (int position = 1; position <= CLOSED_EDGES; position++)
      if (release_seen[position] && release_match[position] !== 1'b0) begin
        fail($sformatf("core reset released %s after a core_clk edge: m_match_tvalid %b at edge %0d",
                       ns_text(release_offset_ps), release_match[position], position));
        good = 0;
      end
    releases_checked++;
    if (release_offset_ps < release_offset_low)
      release_offset_low = release_offset_ps;
    if (release_offset_ps > release_offset_high)
      release_offset_high = release_offset_ps;
    if (release_report && good)
      $display("WINDOW streams: core_rst_n rises %s after a core_clk edge; s_left_tready and s_right_tready low at core_clk edges 1 to %0d after it, first beats taken at edge %0d, m_match_tvalid low",
               ns_text(release_offset_ps), closed[0], first_beat[0]);
  endfunction

  // Core reset from one time to another; the empty rows wait at the release
  task automatic core_reset(longint assert_ps, longint release_ps, bit report);
    beat_t empty_row = '{data: 32'd0, user: 1'b0, last: 1'b1, not_before: 0};
    wait_until_ps(assert_ps);
    core_rst_n = 1'b0;
    core_reset_seen = 1;
    for (int side = 0; side < 2; side++) begin
      stream_queue[side].delete();
      stream_valid[side] = 0;
      stream_accept_edge[side] = -1;
    end
    release_base = -1;
    #1;
    if (s_left_tready !== 1'b0 || s_right_tready !== 1'b0 || m_match_tvalid !== 1'b0)
      fail($sformatf("at core reset assertion: s_left_tready %b s_right_tready %b m_match_tvalid %b", s_left_tready,
                     s_right_tready, m_match_tvalid));
    wait_until_ps(release_ps);
    core_rst_n = 1'b1;
    release_base = core_edges_before(release_ps);
    release_offset_ps = release_ps - core_edge_time(release_base);
    release_report = report;
    for (int position = 1; position <= 8; position++) begin
      release_seen[position] = 0;
      release_ready[0][position] = 1'bx;
      release_ready[1][position] = 1'bx;
      release_match[position] = 1'bx;
    end
    stream_queue[0].push_back(empty_row);
    stream_queue[1].push_back(empty_row);
  endtask

  // A release that falls on a core_clk edge races it in simulation, so move it off
  function automatic longint off_core_edge(longint moment);
    if (modulo(moment - core_first_ps, core_period_ps) == 0)
      return moment + 1;
    return moment;
  endfunction

  task automatic wait_core_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Power-up

  task automatic power_up();
    fork
      begin
        #1000;
        ring_rst_n = 1'b0;
        wait_until_ps(350000);
        ring_rst_n = 1'b1;
      end
    join_none
    core_reset(1000, off_core_edge(650000), 0);
    ring_before(ring_edges + 20);
    held_model = RESET_CONFIG;
    shift_model = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Stream ports after core resets released at either end of a core_clk period and between

  task automatic window_streams();
    longint offsets[3];
    offsets[0] = 1;
    offsets[1] = core_period_ps / 2;
    offsets[2] = core_period_ps - 1;
    foreach (offsets[i]) begin
      longint released = core_edge_from(now_ps() + CORE_RESET_PS) + offsets[i];
      core_reset(now_ps(), released, 1);
      wait_core_edges(12);
    end
  endtask

  // ---------------------------------------------------------------------------
  // A second update in each ring_clk cycle after a taken one, with the request edge
  // at four places in the core_clk period

  // Returns 1 when the second update was dropped
  task automatic update_trial(longint theta, int offset, output bit dropped);
    logic [44:0] first_word;
    logic [44:0] second_word;
    logic [44:0] word;
    longint request_edge;
    longint first_index;
    bit expect_drop = (offset >= 2 && offset <= DROPPED_EDGES + 1);
    ensure_trial_word();
    first_word = trial_word(word_counter);
    second_word = {1'b1, first_word[44:1]};

    // update at edge 0, request at edge 1, theta after a core_clk edge
    ring_before(ring_edges + 1);
    request_edge = core_edge_from(ring_next_ps + RING_PERIOD_PS) + theta;
    place_ring_edge(request_edge - RING_PERIOD_PS);
    first_index = ring_index_at(request_edge - RING_PERIOD_PS);
    ring_drive(first_index, 0, 1, 0, 0);
    for (int position = 1; position <= offset; position++) begin
      if (position == offset)
        ring_drive(first_index + position, 0, 1, 0, 0);
      else if (position == 1)
        ring_drive(first_index + position, 0, 0, 1, 1);
      else
        ring_idle(first_index + position);
    end
    ring_idle(first_index + offset + 1);

    // read back, loading the next trial's word
    ring_readout(first_index + ((offset > 5) ? offset : 5) + 2, 1, trial_word(word_counter + 1), word);
    word_counter++;
    dropped = word[44];
    void'(check_word($sformatf("update %0d ring_clk edge(s) after a taken one, request edge %s after a core_clk edge",
                               offset, ns_text(theta)), word,
                     {expect_drop, 4'b0000, (expect_drop || offset == 1) ? first_word[39:0] : second_word[39:0]}));
  endtask

  task automatic window_update();
    longint thetas[4];
    thetas[0] = 0;
    thetas[1] = 1;
    thetas[2] = core_period_ps / 2;
    thetas[3] = core_period_ps - 1;
    foreach (thetas[t]) begin
      bit dropped[1:DROPPED_EDGES + 3];
      int first_drop = 0;
      int last_drop = 0;
      int gaps = 0;
      for (int offset = 1; offset <= DROPPED_EDGES + 3; offset++) begin
        update_trial(thetas[t], offset, dropped[offset]);
        if (dropped[offset]) begin
          if (first_drop == 0)
            first_drop = offset;
          else if (!dropped[offset - 1])
            gaps++;
          last_drop = offset;
        end
      end
      $display("WINDOW update: request edge %s after a core_clk edge; a second update at ring_clk edge 1 after a taken one is %s, dropped at edges %0d to %0d (%0d edges after the request rises), taken at %0d to %0d%s",
               ns_text(thetas[t]), choose(dropped[1], "dropped", "taken"), first_drop, last_drop, last_drop - first_drop + 1,
               last_drop + 1, DROPPED_EDGES + 3, choose(gaps > 0, ", with gaps", ""));
    end
  endtask

  // ---------------------------------------------------------------------------
  // An update in each ring_clk cycle after a core reset's release. The core's ready flag
  // rises at the fourth core_clk edge after the release; the ring sees it after
  // READY_SYNC_EDGES ring_clk edges and raises the request for the resend at the next.

  task automatic release_trial(longint placement, longint release_offset, int probe, output bit dropped,
      output int request_position);
    logic [44:0] word;
    logic [44:0] probe_word;
    longint release_edge;
    longint released;
    longint ready_edge;
    longint first_after;
    longint seen_early;
    longint seen_late;
    int request_early;
    int request_late;
    bit drop_early;
    bit drop_late;
    bit good;
    longint probe_index;
    longint last_index;
    ensure_trial_word();
    probe_word = trial_word(word_counter);

    // core reset from now; a ring_clk edge placed relative to the ready flag's edge
    ring_before(ring_edges + 1);
    release_edge = core_edge_from(now_ps() + LONG_CORE_RESET_PS);
    released = release_edge + release_offset;
    ready_edge = release_edge + CLOSED_EDGES * core_period_ps;
    place_ring_edge(ready_edge + placement);
    fork
      begin
        automatic longint moment = released;
        core_reset(now_ps(), moment, 0);
      end
    join_none

    // ring_clk edges counted from the release
    first_after = ring_edge_after(released);
    seen_late = ring_edge_after(ready_edge);
    seen_early = (placement == 0) ? ready_edge : seen_late;
    request_late = int'((seen_late - first_after) / RING_PERIOD_PS) + 1 + READY_SYNC_EDGES;
    request_early = int'((seen_early - first_after) / RING_PERIOD_PS) + 1 + READY_SYNC_EDGES;
    drop_late = probe > request_late && probe <= request_late + DROPPED_EDGES;
    drop_early = probe > request_early && probe <= request_early + DROPPED_EDGES;
    probe_index = ring_index_at(first_after) + probe - 1;
    ring_update_at(probe_index);

    // read back once both handshakes are over
    last_index = ring_index_at(first_after) + ((probe > request_late + DROPPED_EDGES) ? probe : request_late + DROPPED_EDGES) + 10;
    ring_readout(last_index, 1, trial_word(word_counter + 1), word);
    word_counter++;
    dropped = word[44];
    request_position = (drop_early == drop_late || dropped == drop_late) ? request_late : request_early;
    good = (word === {drop_late, 4'b0000, drop_late ? held_model : probe_word[39:0]}) ||
           (word === {drop_early, 4'b0000, drop_early ? held_model : probe_word[39:0]});
    if (!good)
      void'(check_word($sformatf("update at ring_clk edge %0d after a core reset's release, ring_clk edge %s after the ready edge",
                                 probe, ns_text(placement)), word,
                       {drop_late, 4'b0000, drop_late ? held_model : probe_word[39:0]}));
    else
      held_model = word[39:0];
  endtask

  task automatic window_core_release();
    longint placements[4];
    placements[0] = 1;
    placements[1] = -1;
    placements[2] = 0;
    placements[3] = RING_HIGH_PS;
    foreach (placements[p]) begin
      bit dropped[1:16];
      bit probed[1:16];
      int request_position = 0;
      int first_drop = 0;
      int last_drop = 0;
      int last_taken = 0;
      int next_taken = 0;
      int probes[$];
      if (p < 2) begin
        for (int probe = 1; probe <= 14; probe++)
          probes.push_back(probe);
      end else begin
        probes = {4, 5, 6, 11, 12, 13};
      end
      foreach (dropped[i]) begin
        dropped[i] = 0;
        probed[i] = 0;
      end
      foreach (probes[i]) begin
        int position;
        release_trial(placements[p], core_period_ps / 2, probes[i], dropped[probes[i]], position);
        probed[probes[i]] = 1;
        request_position = position;
      end
      for (int probe = 1; probe <= 16; probe++) begin
        if (!probed[probe])
          continue;
        if (dropped[probe]) begin
          if (first_drop == 0)
            first_drop = probe;
          last_drop = probe;
        end else if (first_drop == 0) begin
          last_taken = probe;
        end else if (next_taken == 0) begin
          next_taken = probe;
        end
      end
      $display("WINDOW core release: core_rst_n rises %s after a core_clk edge, a ring_clk edge %s %s core_clk edge %0d after it; updates at ring_clk edges up to %0d after the release taken, %0d to %0d dropped, %0d taken (request at edge %0d)%s",
               ns_text(core_period_ps / 2), ns_text((placements[p] < 0) ? -placements[p] : placements[p]),
               choose(placements[p] < 0, "before", "after"), CLOSED_EDGES, last_taken, first_drop, last_drop, next_taken,
               request_position, choose(p < 2, "", ", probed at the edges around the window only"));
    end
  endtask

  // ---------------------------------------------------------------------------
  // A request at each ring_clk edge around the fall of core_rst_n. An update at edge
  // u raises the request at u + 1 unless the ring has seen the core in reset; a second
  // update at u + 2 is then dropped, because the request stays high until the core is
  // out of reset, and taken otherwise.

  task automatic fall_trial(longint lead, int position, output bit dropped);
    logic [44:0] first_word;
    logic [44:0] second_word;
    logic [44:0] word;
    longint update_index;
    longint fall_time;
    longint released;
    bit expect_drop = (position <= LATE_REQUEST_EDGES);
    ensure_trial_word();
    first_word = trial_word(word_counter);
    second_word = {1'b1, first_word[44:1]};

    // request edge at the given place after the fall
    ring_before(ring_edges + 1);
    update_index = ring_edges + 6;
    fall_time = ring_edge_time(update_index + 2 - position) - lead;
    released = off_core_edge(fall_time + LONG_CORE_RESET_PS);
    fork
      begin
        automatic longint moment = fall_time;
        automatic longint release_moment = released;
        core_reset(moment, release_moment, 0);
      end
    join_none
    ring_drive(update_index, 0, 1, 0, 0);
    ring_drive(update_index + 1, 0, 0, 1, 1);
    ring_drive(update_index + 2, 0, 1, 0, 0);
    ring_idle(update_index + 3);

    ring_readout(ring_index_at(ring_edge_after(released)) + 24, 1, trial_word(word_counter + 1), word);
    word_counter++;
    dropped = word[44];
    void'(check_word($sformatf("core_rst_n falls %s before ring_clk edge 1, request due at edge %0d", ns_text(lead),
                               position), word,
                     {expect_drop, 4'b0000, expect_drop ? first_word[39:0] : second_word[39:0]}));
  endtask

  task automatic window_core_fall();
    longint leads[3];
    leads[0] = 1;
    leads[1] = RING_HIGH_PS;
    leads[2] = RING_PERIOD_PS - 1;
    foreach (leads[l]) begin
      int last_risen = 0;
      int first_held = 0;
      for (int position = 1; position <= LATE_REQUEST_EDGES + 2; position++) begin
        bit dropped;
        fall_trial(leads[l], position, dropped);
        if (dropped && first_held == 0)
          last_risen = position;
        else if (!dropped && first_held == 0)
          first_held = position;
      end
      $display("WINDOW core fall: core_rst_n falls %s before a ring_clk edge; %s", ns_text(leads[l]),
               choose(first_held == 0, $sformatf("a request rises at every ring_clk edge probed, 1 to %0d", LATE_REQUEST_EDGES + 2),
                      $sformatf("a request still rises at ring_clk edges 1 to %0d after the fall and none from edge %0d",
                                last_risen, first_held)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset: ignored controls, the reset values and their handshake

  // Returns the index of the last ring_clk edge before the release
  task automatic ring_reset(longint release_offset, output longint base);
    ring_before(ring_edges + 1);
    base = ring_edges + 4;
    ring_rst_n = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
    fork
      begin
        automatic longint moment = ring_edge_time(base) + release_offset;
        wait_until_ps(moment);
        ring_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic window_ring_reset();
    longint offsets[2];
    offsets[0] = 1;
    offsets[1] = 45000;
    foreach (offsets[o]) begin
      longint base;
      logic [44:0] word;
      int probes[$];
      int request_edge = IGNORED_EDGES + READY_SYNC_EDGES;
      int last_taken = 0;
      int first_drop = 0;
      int last_drop = 0;
      int next_taken = 0;
      int ones = 0;
      bit top = 1;

      // An update at the edges around the reset values' handshake. The ring's
      // synchronizers restart with it, so the core-ready one passes the core's state
      // READY_SYNC_EDGES edges after the reset values are loaded, and the request rises
      // at the next edge. The shift register is zero, so a taken update loads zeros.
      if (o == 0) begin
        for (int probe = IGNORED_EDGES + 1; probe <= request_edge + DROPPED_EDGES + 2; probe++)
          probes.push_back(probe);
      end else begin
        probes = {request_edge, request_edge + 1, request_edge + DROPPED_EDGES, request_edge + DROPPED_EDGES + 1};
      end
      foreach (probes[i]) begin
        bit expect_drop = probes[i] > request_edge && probes[i] <= request_edge + DROPPED_EDGES;
        ring_reset(offsets[o], base);
        ring_update_at(base + probes[i]);
        ring_readout(base + ((probes[i] > request_edge + DROPPED_EDGES) ? probes[i] : request_edge + DROPPED_EDGES) + 10,
                     1, '0, word);
        if (word[44] === 1'b1) begin
          if (first_drop == 0)
            first_drop = probes[i];
          last_drop = probes[i];
        end else if (first_drop == 0) begin
          last_taken = probes[i];
        end else if (next_taken == 0) begin
          next_taken = probes[i];
        end
        void'(check_word($sformatf("update at ring_clk edge %0d after ring_rst_n rises %s after an edge", probes[i],
                                   ns_text(offsets[o])), word,
                         {expect_drop, 4'b0000, expect_drop ? RESET_CONFIG : 40'd0}));
      end

      // captures at the first five edges: the last one reads the reset values
      ring_reset(offsets[o], base);
      for (int position = 1; position <= IGNORED_EDGES + 1; position++)
        ring_drive(base + position, 1, 0, 0, 0);
      ring_readout(base + IGNORED_EDGES + 2, 0, '0, word);
      void'(check_word($sformatf("captures at ring_clk edges 1 to %0d after ring_rst_n rises %s after an edge",
                                 IGNORED_EDGES + 1, ns_text(offsets[o])), word, {5'b00000, RESET_CONFIG}));

      // shifts of a 1 at the first eight edges: only the acting ones enter
      ring_reset(offsets[o], base);
      for (int position = 1; position <= 8; position++)
        ring_drive(base + position, 0, 0, 1, 1);
      ring_readout(base + 9, 0, '0, word);
      for (int bit_index = 0; bit_index < RING_BITS; bit_index++)
        if (word[bit_index] === 1'b1)
          ones++;
      for (int bit_index = RING_BITS - ones; bit_index < RING_BITS; bit_index++)
        if (word[bit_index] !== 1'b1)
          top = 0;
      if (!top || ones != 8 - IGNORED_EDGES)
        fail($sformatf("shifts at ring_clk edges 1 to 8 after ring_rst_n rises %s after an edge: shift register %h, expected %0d ones at the top",
                       ns_text(offsets[o]), word, 8 - IGNORED_EDGES));
      held_model = RESET_CONFIG;
      $display("WINDOW ring reset: ring_rst_n rises %s after a ring_clk edge; controls ignored at ring_clk edges 1 to %0d after it, acting from %0d; a capture at %0d reads the reset values; updates at edges up to %0d taken, %0d to %0d dropped, %0d taken (request for the reset values at edge %0d)%s",
               ns_text(offsets[o]), 8 - ones, 9 - ones, IGNORED_EDGES + 1, last_taken, first_drop, last_drop, next_taken,
               request_edge, choose(o == 0, "", ", probed at the edges around the window only"));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Status flags: the 257th point of a row sets its overflow flag, and a capture at a
  // chosen ring_clk edge after the accepting core_clk edge reads it

  task automatic status_trial(longint rho, int position);
    logic [44:0] word;
    longint release_edge;
    longint accept_time;
    longint accept_index;
    longint capture_index;
    longint capture_time;
    int waited = 0;

    // a clean core, then 256 points on each stream and the 257th held back
    release_edge = core_edge_from(now_ps() + CORE_RESET_PS) + core_period_ps / 2;
    core_reset(now_ps(), release_edge, 0);
    wait_core_edges(10);
    for (int side = 0; side < 2; side++) begin
      for (int point = 0; point <= 256; point++) begin
        beat_t beat;
        beat.data = {11'(300 + point), 1'b0, 6'd10, 14'(16 * point + 8 * side)};
        beat.user = 1'b0;
        beat.last = 1'b0;
        beat.not_before = (point == 256) ? HELD_BACK : 0;
        stream_queue[side].push_back(beat);
      end
    end
    while ((stream_queue[0].size() > 1 || stream_queue[1].size() > 1 || stream_valid[0] || stream_valid[1]) &&
           waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail("bench: the first 256 points were not taken");

    // the 257th points at a planned core_clk edge, a ring_clk edge rho after it
    ring_before(ring_edges + 1);
    accept_time = core_edge_from(ring_next_ps + 2 * core_period_ps);
    accept_index = core_edges_before(accept_time) + 1;
    stream_queue[0][0].not_before = accept_index;
    stream_queue[1][0].not_before = accept_index;
    place_ring_edge(accept_time + rho);
    capture_index = ring_index_at(accept_time + rho) + position - 1;
    capture_time = ring_edge_time(capture_index);
    ring_readout(capture_index, 1, '0, word);

    for (int side = 0; side < 2; side++) begin
      longint taken;
      longint first_after;
      if (stream_queue[side].size() != 0 || stream_accept_edge[side] < 0) begin
        fail($sformatf("bench: the 257th point of side %0d was not taken", side));
        continue;
      end
      taken = core_edge_time(stream_accept_edge[side]);
      first_after = accept_time + rho + RING_PERIOD_PS * ((taken - accept_time - rho) / RING_PERIOD_PS);
      if (first_after <= taken)
        first_after += RING_PERIOD_PS;
      status_side.push_back(side);
      status_rho.push_back(first_after - taken);
      status_edge.push_back(int'((capture_time - first_after) / RING_PERIOD_PS) + 1);
      status_read.push_back(word[41 + side]);
    end
  endtask

  // Which core_clk edge after the accepting one sets the flag: the captures fit exactly
  // one, and the flag is read from the STATUS_EDGES + 1st ring_clk edge after it
  task automatic window_status();
    longint rhos[6];
    int positions[3] = '{STATUS_EDGES, STATUS_EDGES + 1, STATUS_EDGES + 2};
    string names[2] = '{"left_overflow", "right_overflow"};
    rhos[0] = 1;
    rhos[1] = core_period_ps - 1;
    rhos[2] = core_period_ps;
    rhos[3] = core_period_ps + 1;
    rhos[4] = RING_HIGH_PS;
    rhos[5] = RING_PERIOD_PS - 1;
    status_rho.delete();
    status_side.delete();
    status_edge.delete();
    status_read.delete();
    foreach (rhos[r])
      foreach (positions[p])
        status_trial(rhos[r], positions[p]);

    for (int side = 0; side < 2; side++) begin
      int fits[$];
      for (int latency = 0; latency <= 3; latency++) begin
        bit fit = 1;
        foreach (status_side[i]) begin
          longint set_offset = latency * core_period_ps;
          int seen_late = (status_rho[i] > set_offset) ? 1 : 2;
          int seen_early = (status_rho[i] >= set_offset) ? 1 : 2;
          bit late = status_edge[i] >= seen_late + STATUS_EDGES;
          bit early = status_edge[i] >= seen_early + STATUS_EDGES;
          if (status_side[i] == side && status_read[i] !== late && status_read[i] !== early)
            fit = 0;
        end
        if (fit)
          fits.push_back(latency);
      end
      foreach (rhos[r]) begin
        int first_read = 0;
        longint rho_seen = -1;
        foreach (status_side[i])
          if (status_side[i] == side && status_rho[i] == rhos[r]) begin
            rho_seen = status_rho[i];
            if (status_read[i] === 1'b1 && (first_read == 0 || status_edge[i] < first_read))
              first_read = status_edge[i];
          end
        if (rho_seen >= 0)
          $display("WINDOW status: %s, first ring_clk edge %s after the accepting core_clk edge; captures at edges %0d to %0d after it read %s",
                   names[side], ns_text(rho_seen), STATUS_EDGES, STATUS_EDGES + 2,
                   choose(first_read == 0, "0 at all three", $sformatf("1 from edge %0d", first_read)));
      end
      if (fits.size() != 1)
        fail($sformatf("status: %s: %0d core_clk latencies fit the captures, expected exactly one with the flag read from ring_clk edge %0d after it is set",
                       names[side], fits.size(), STATUS_EDGES + 1));
      else
        $display("WINDOW status: %s is set at core_clk edge %0d after the accepting edge (the one latency that fits %0d captures); captures at the first %0d ring_clk edges after that read 0, from edge %0d they read 1",
                 names[side], fits[0], status_side.size() / 2, STATUS_EDGES, STATUS_EDGES + 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("window=%s", windows));
    // Round to whole picoseconds: $rtoi truncates, where a cast to longint would round again
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_first_ps = core_period_ps - core_period_ps / 2;
    $display("ring_phase_tb: windows %s, core_clk %0.3f ns (%0d ps), ring_clk %0d ns", windows, period_ns,
             core_period_ps, RING_PERIOD_PS / 1000);
    if (!(windows inside {"all", "streams", "update", "core_release", "core_fall", "ring_reset", "status"})) begin
      fail($sformatf("unknown window %s", windows));
      finish_run();
    end
    fork
      core_clock();
      ring_clock();
    join_none

    power_up();
    if (selected("streams"))
      window_streams();
    if (selected("update"))
      window_update();
    if (selected("core_release"))
      window_core_release();
    if (selected("core_fall"))
      window_core_fall();
    if (selected("ring_reset"))
      window_ring_reset();
    if (selected("status"))
      window_status();

    wait_core_edges(20);
    $display("WINDOW streams: %0d core reset releases from %s to %s after a core_clk edge checked", releases_checked,
             ns_text(release_offset_low), ns_text(release_offset_high));
    if (releases_checked == 0)
      fail("no core reset release was checked");
    $display("ring_phase_tb: %0d ring_clk edges, %0d core_clk edges", ring_edges, core_edges);
    finish_run();
  end

  // Time limit
  initial begin
    #(TIME_LIMIT_PS);
    fail("time limit reached");
    finish_run();
  end

endmodule
