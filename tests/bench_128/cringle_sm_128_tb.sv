// Cringle-SM 128-point testbench

module cringle_sm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cringle_sm_128_bench_pkg::*;

  localparam int LATENCY_LIMIT = 640;
  localparam int INTERVAL_LIMIT = 300;
  localparam int RING_BITS = 45;
  localparam real CORE_RESET_NS = 500.0;
  localparam real RING_RESET_NS = 300.0;
  localparam real SETTLE_NS = 2500.0;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam int ERROR_LIMIT = 25;
  localparam int CASE_WORDS = 1 << 17;
  localparam longint HELD_BACK = longint'(1) << 62;

  // Synchronizer timing at the ports, in edges of the receiving clock
  localparam int CLOSED_EDGES = 4;
  localparam int IGNORED_EDGES = 4;
  localparam int STATUS_EDGES = 3;
  localparam int DROP_FIRST = 2;
  localparam int DROP_LAST = 8;
  localparam int CORE_READY_EDGES = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_COUNTED = 3;

  // Match beats that the block holds with the sink stalled: the output register and the
  // eight entries of the match queue
  localparam int STALL_BEATS = 9;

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
  string test_name = "workload";
  int seed = 1;
  real period_ns = 11.111;
  longint period_ps = 11111;
  random_source random;
  random_source traffic_random;
  random_source sink_random;
  int error_count = 0;
  longint cycle = 0;
  longint idle_cycles = 0;
  int edges_since_release = 1000;
  bit reset_acted = 0;

  // Configuration history
  match_config_t history[$];
  int pending_low = 0;
  int pending_high = 0;
  match_config_t held_config = RESET_CONFIG;
  frame_state open_frames[$];
  frame_state current_frame;
  int floor_index = 0;
  bit exact_frames = 0;
  int pinned[int];
  match_config_t open_choices[$];

  // Input side
  row_assembler left_rows = new();
  row_assembler right_rows = new();
  int pair_serial = 0;
  int row_counter = 2047;
  row_pair expected[$];
  longint recent_complete[$];
  longint reset_release_cycle = 0;
  int frame_rows_pushed = 0;
  int frame_rows_started = 0;
  int pairs_pushed = 0;

  // Completion cycle and left points of each pair since the core reset
  longint pair_complete_cycles[$];
  int pair_left_points[$];
  longint pair_right_cycles[$];
  int pair_right_points[$];

  // Cycles with a beat offered and not taken, and beats taken
  longint left_held = 0;
  longint right_held = 0;
  longint left_beats_taken = 0;
  longint right_beats_taken = 0;

  // First beats after a core reset, and the edges of overflowing point beats
  longint left_first_accept = -1;
  longint right_first_accept = -1;
  realtime left_overflow_edge = 0.0;
  realtime right_overflow_edge = 0.0;

  // Output side
  match_beat_t received[$];
  longint last_tready_low_cycle = 0;
  int rows_checked = 0;
  int latency_rows = 0;
  longint worst_latency = 0;
  longint row_end_cycles[$];

  // Status flags as the ring should report them
  bit model_left_overflow = 0;
  bit model_right_overflow = 0;
  bit model_misaligned = 0;
  bit model_update_dropped = 0;

  // Stream drivers and match sink
  stream_beat_t left_queue[$];
  stream_beat_t right_queue[$];
  bit left_presented = 0;
  bit right_presented = 0;
  bit left_taken = 0;
  bit right_taken = 0;
  int left_valid_percent = 100;
  int right_valid_percent = 100;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stall_count = 0;
  int sink_credit = 0;
  longint matches_taken = 0;

  // Protocol checks
  bit left_waiting = 0;
  bit right_waiting = 0;
  bit match_waiting = 0;
  logic [49:0] left_payload;
  logic [49:0] right_payload;
  logic [49:0] match_payload;

  // Case replay
  bit case_mode = 0;
  string case_label = "";
  match_beat_t case_expected[$];
  int case_beat = 0;
  logic [63:0] case_words[CASE_WORDS];

  // Background traffic for the handshake test
  bit feeder_running = 0;
  logic [31:0] probe_left[3][$];
  logic [31:0] probe_right[3][$];

  // Register ring
  int ring_reset_index = 0;
  int ring_resets = 0;
  bit ring_ready = 1;
  bit ring_probing = 0;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%t] ERROR: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("[%t] stopping after %0d errors", $realtime, error_count);
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  // Whole picoseconds, so that every simulator rounds the period alike
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      core_clk = 1'b1;
      #((period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #50.0;
      ring_clk = ~ring_clk;
    end
  end

  // Sample just before each core_clk edge, drive just after it
  always @(posedge core_clk) begin
    #((period_ps - 1000) * 1ps);
    sample_core();
  end

  always @(posedge core_clk) begin
    #0.5;
    drive_core();
  end

  // ---------------------------------------------------------------------------
  // Configuration history

  function automatic int begin_pending(match_config_t value);
    history.push_back(value);
    pending_high = history.size() - 1;
    foreach (open_frames[i])
      open_frames[i].high = pending_high;
    return pending_high;
  endfunction

  function automatic void settle_pending(int index);
    if (index > pending_low)
      pending_low = index;
  endfunction

  task automatic schedule_settle(int index);
    fork
      begin
        automatic int captured = index;
        #(SETTLE_NS);
        settle_pending(captured);
      end
    join_none
  endtask

  function automatic frame_state fixed_frame(int index);
    frame_state frame = new();
    frame.low = index;
    frame.high = index;
    frame.open = 0;
    frame.resolved = 1;
    frame.candidates.push_back(index);
    return frame;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitors

  function automatic void check_hold(string port, ref bit waiting, ref logic [49:0] payload,
      input logic valid, input logic ready, input logic [49:0] now);
    if (core_rst_n !== 1'b1) begin
      waiting = 0;
      return;
    end
    if (waiting) begin
      if (valid !== 1'b1)
        fail($sformatf("%s: tvalid fell before tready", port));
      else if (now !== payload)
        fail($sformatf("%s: payload changed while waiting for tready (%h to %h)", port, payload, now));
    end
    waiting = (valid === 1'b1) && (ready !== 1'b1);
    payload = now;
  endfunction

  task automatic sample_core();
    bit left_fire;
    bit right_fire;
    bit match_fire;
    cycle++;

    // reset and the closed edges after its release
    if ((core_rst_n !== 1'b1 && reset_acted) || (core_rst_n === 1'b1 && edges_since_release < CLOSED_EDGES)) begin
      if (s_left_tready !== 1'b0 || s_right_tready !== 1'b0)
        fail($sformatf("s_left_tready %b s_right_tready %b in core reset or at edge %0d after its release",
                       s_left_tready, s_right_tready, edges_since_release + 1));
      if (m_match_tvalid !== 1'b0)
        fail($sformatf("m_match_tvalid %b in core reset or at edge %0d after its release", m_match_tvalid,
                       edges_since_release + 1));
    end else if (core_rst_n === 1'b1) begin

      // an empty block opens both stream ports at the first edge after the closed ones
      if (edges_since_release == CLOSED_EDGES && reset_acted && (s_left_tready !== 1'b1 || s_right_tready !== 1'b1))
        fail($sformatf("s_left_tready %b s_right_tready %b at edge %0d after the core reset's release, not open",
                       s_left_tready, s_right_tready, CLOSED_EDGES + 1));
      if ($isunknown({s_left_tready, s_right_tready, m_match_tvalid}))
        fail("unknown tready or tvalid after reset");
      if (m_match_tvalid === 1'b1 && $isunknown({m_match_tdata, m_match_tuser, m_match_tlast}))
        fail("unknown match beat");
    end
    if (core_rst_n !== 1'b1)
      edges_since_release = 0;
    else if (edges_since_release < 1000)
      edges_since_release++;

    // transfers at the coming edge
    left_fire = (core_rst_n === 1'b1) && (s_left_tvalid === 1'b1) && (s_left_tready === 1'b1);
    right_fire = (core_rst_n === 1'b1) && (s_right_tvalid === 1'b1) && (s_right_tready === 1'b1);
    match_fire = (core_rst_n === 1'b1) && (m_match_tvalid === 1'b1) && (m_match_tready === 1'b1);

    check_hold("s_left", left_waiting, left_payload, s_left_tvalid, s_left_tready,
               {s_left_tuser, s_left_tlast, 16'd0, s_left_tdata});
    check_hold("s_right", right_waiting, right_payload, s_right_tvalid, s_right_tready,
               {s_right_tuser, s_right_tlast, 16'd0, s_right_tdata});
    check_hold("m_match", match_waiting, match_payload, m_match_tvalid, m_match_tready,
               {m_match_tuser, m_match_tlast, m_match_tdata});

    if (core_rst_n === 1'b1 && m_match_tready !== 1'b1)
      last_tready_low_cycle = cycle;
    if (core_rst_n === 1'b1 && s_left_tvalid === 1'b1 && s_left_tready !== 1'b1)
      left_held++;
    if (core_rst_n === 1'b1 && s_right_tvalid === 1'b1 && s_right_tready !== 1'b1)
      right_held++;

    // first beats after a reset, and the edge of the first point beyond the cap
    if (left_fire && left_first_accept < 0)
      left_first_accept = cycle;
    if (right_fire && right_first_accept < 0)
      right_first_accept = cycle;
    if (left_fire && s_left_tdata[31:21] != 0 && left_rows.current != null &&
        left_rows.current.points.size() == ROW_POINTS && !left_rows.current.overflow)
      left_overflow_edge = $realtime + 1.0;
    if (right_fire && s_right_tdata[31:21] != 0 && right_rows.current != null &&
        right_rows.current.points.size() == ROW_POINTS && !right_rows.current.overflow)
      right_overflow_edge = $realtime + 1.0;

    // check pacing against the rows ahead
    if (left_fire)
      check_pacing("s_left", left_rows);
    if (right_fire)
      check_pacing("s_right", right_rows);

    // input rows and row pairs
    left_beats_taken += left_fire;
    right_beats_taken += right_fire;
    if (left_fire)
      void'(left_rows.accept(s_left_tdata, s_left_tuser, s_left_tlast, cycle));
    if (right_fire)
      void'(right_rows.accept(s_right_tdata, s_right_tuser, s_right_tlast, cycle));
    while (left_rows.done.size() > 0 && right_rows.done.size() > 0)
      form_pair();

    // match beats
    matches_taken += match_fire;
    if (match_fire && sink_credit > 0)
      sink_credit--;
    if (match_fire)
      receive_beat({m_match_tuser, m_match_tlast, m_match_tdata});

    left_taken = left_fire;
    right_taken = right_fire;

    // watchdog
    if (left_fire || right_fire || match_fire)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > WATCHDOG_CYCLES && work_pending()) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d row(s) awaiting matches, %0d/%0d beats queued",
                     idle_cycles, expected.size(), left_queue.size(), right_queue.size()));
      finish_run();
    end
  endtask

  // Beat x of row q needs x-16 left points injected by the sweep of row q-1 and walked
  // by the backtrace of row q-2, or those ended. Each injects or walks at most one left
  // point a cycle, from the earliest first step that first_step gives, and the backtrace
  // starts only after its sweep has ended. TREADY is registered, so the beat comes at least
  // one cycle after the step that allows it.
  function automatic void check_pacing(string port, row_assembler rows);
    int row = rows.rows_done;
    int beat = (rows.current == null) ? 0 : rows.current.beats;
    int needed = beat - 16;
    int points;
    longint earliest;
    if (needed <= 0 || row == 0)
      return;
    if (pair_complete_cycles.size() < row) begin
      fail($sformatf("%s: beat %0d of row %0d since reset taken before row pair %0d was complete", port, beat,
                     row, row - 1));
      return;
    end
    points = pair_left_points[row - 1];
    earliest = first_step(row - 1) + ((needed < points) ? needed : points);
    if (cycle <= earliest)
      fail($sformatf("%s: beat %0d of row %0d since reset taken %0d cycles after row pair %0d of %0d left points was complete, before its sweep could inject %0d",
                     port, beat, row, cycle - pair_complete_cycles[row - 1], row - 1, points, needed));
    if (row == 1)
      return;
    points = pair_left_points[row - 2];
    earliest = first_step(row - 2) + points + ((needed < points) ? needed : points);
    if (cycle <= earliest)
      fail($sformatf("%s: beat %0d of row %0d since reset taken %0d cycles after row pair %0d of %0d left points was complete, before its backtrace could walk %0d",
                     port, beat, row, cycle - pair_complete_cycles[row - 2], row - 2, points, needed));
  endfunction

  // Earliest cycle of the first left step of a pair's sweep. The row is taken at the earliest
  // in the cycle after the later TLAST, and its first left point is read and stepped 7 cycles
  // later. The shadow window must be loaded first: its min(M, B) reads start 2 cycles after
  // the right TLAST and the last one returns 4 cycles after it is issued, so a full window
  // puts the first step 40 cycles after the right TLAST, as the budget gives. A pair without
  // left points is taken and ended at once.
  function automatic longint first_step(int index);
    longint complete = pair_complete_cycles[index];
    longint right = pair_right_cycles[index];
    int reads = (pair_right_points[index] < BAND) ? pair_right_points[index] : BAND;
    if (pair_left_points[index] == 0)
      return complete;
    if (reads > 0 && right + reads + 13 > complete + 8)
      return right + reads + 13;
    return complete + 8;
  endfunction

  function automatic bit work_pending();
    return expected.size() > 0 || left_queue.size() > 0 || right_queue.size() > 0;
  endfunction

  function automatic void form_pair();
    stream_row left = left_rows.done.pop_front();
    stream_row right = right_rows.done.pop_front();
    row_pair pair = new();
    pair.serial = pair_serial++;
    pair.left = left;
    pair.right = right;
    pair.frame_start = left.frame_start;
    if (left.overflow)
      model_left_overflow = 1;
    if (right.overflow)
      model_right_overflow = 1;
    if (left.frame_start != right.frame_start)
      model_misaligned = 1;

    // frame and row number follow the left stream
    if (left.frame_start) begin
      frame_state frame = new();
      frame.low = pending_low;
      frame.high = pending_high;
      frame.open = 1;
      open_frames.push_back(frame);
      current_frame = frame;
      row_counter = 0;
      pair.first_of_frame = 1;
    end else begin
      row_counter = (row_counter + 1) % 2048;
    end
    pair.row = row_counter;
    pair.frame = current_frame;

    // latency reference: the later TLAST, and the pair two rows earlier
    pair.complete_cycle = cycle;
    pair_complete_cycles.push_back(cycle);
    pair_left_points.push_back(left.points.size());
    pair_right_cycles.push_back(right.last_cycle);
    pair_right_points.push_back(right.points.size());
    pair.reference_cycle = (recent_complete.size() == 2) ? recent_complete[0] : reset_release_cycle;
    recent_complete.push_back(cycle);
    if (recent_complete.size() > 2)
      void'(recent_complete.pop_front());
    expected.push_back(pair);
  endfunction

  function automatic bit same_beats(match_beat_t predicted[$], match_beat_t got[$], bit complete);
    if (complete && predicted.size() != got.size()) return 0;
    if (predicted.size() < got.size()) return 0;
    foreach (got[i])
      if (got[i] !== predicted[i]) return 0;
    return 1;
  endfunction

  function automatic void report_row(row_pair pair, match_config_t configuration, match_beat_t predicted[$],
      match_beat_t got[$], bit complete);
    int shown = 0;
    int count = (predicted.size() > got.size()) ? predicted.size() : got.size();
    string cut = "";
    if (!complete)
      cut = " before the row was cut off";
    fail($sformatf("row %0d (pair %0d since reset, %0d left / %0d right points, frame start %0d): %0d beat(s) expected, %0d received%s, configuration %s",
                   pair.row, pair.serial, pair.left.points.size(), pair.right.points.size(), pair.frame_start,
                   predicted.size(), got.size(), cut, config_text(configuration)));
    for (int i = 0; i < count && shown < 4; i++) begin
      if (i >= got.size()) begin
        if (!complete) break;
        $display("    beat %0d: expected %s, missing", i, beat_text(predicted[i]));
        shown++;
      end else if (i >= predicted.size()) begin
        $display("    beat %0d: extra %s", i, beat_text(got[i]));
        shown++;
      end else if (got[i] !== predicted[i]) begin
        $display("    beat %0d: expected %s", i, beat_text(predicted[i]));
        $display("    beat %0d: received %s", i, beat_text(got[i]));
        shown++;
      end
    end
  endfunction

  function automatic void check_row(row_pair pair, match_beat_t got[$], bit complete);
    frame_state frame = pair.frame;
    int candidates[$];
    int matching[$];
    match_beat_t predicted[$];
    bit open_choice = 0;

    // candidate configurations of the frame, never older than the frame before
    if (!frame.resolved) begin
      int low = (frame.low > floor_index) ? frame.low : floor_index;
      open_choice = 1;
      for (int index = low; index <= frame.high; index++)
        frame.candidates.push_back(index);
      frame.resolved = 1;
      if (frame.candidates.size() == 0)
        fail($sformatf("row %0d: no configuration possible (history %0d..%0d, floor %0d)",
                       pair.row, frame.low, frame.high, floor_index));
    end
    candidates = frame.candidates;
    if (pinned.exists(pair.serial)) begin
      int index = pinned[pair.serial];
      bit found = 0;
      foreach (candidates[i])
        if (candidates[i] == index) found = 1;
      if (!found)
        fail($sformatf("row %0d: required configuration %s not possible for its frame",
                       pair.row, config_text(history[index])));
      candidates = {index};
    end else if (exact_frames) begin
      foreach (candidates[i])
        if (history[candidates[i]] != history[candidates[0]])
          fail($sformatf("bench: configuration of row %0d is not fixed (history %0d..%0d)",
                         pair.row, candidates[0], candidates[candidates.size() - 1]));
    end
    if (candidates.size() == 0)
      return;

    // compare with every candidate
    foreach (candidates[i]) begin
      match_model::predict_row(pair.left.points, pair.right.points, history[candidates[i]], pair.row, pair.frame_start, predicted);
      if (same_beats(predicted, got, complete))
        matching.push_back(candidates[i]);
    end
    if (matching.size() == 0) begin
      foreach (candidates[i]) begin
        match_model::predict_row(pair.left.points, pair.right.points, history[candidates[i]], pair.row, pair.frame_start, predicted);
        report_row(pair, history[candidates[i]], predicted, got, complete);
      end
    end else begin
      frame.candidates = matching;
      floor_index = matching[0];
    end

    // record how frames with a choice of values resolved
    if (open_choice && matching.size() > 0 && history[candidates[0]] != history[candidates[candidates.size() - 1]])
      open_choices.push_back(history[matching[0]]);
  endfunction

  task automatic receive_beat(match_beat_t beat);
    row_pair pair;

    // file comparison of the case replay
    if (case_mode) begin
      if (case_beat >= case_expected.size())
        fail($sformatf("%s: extra beat %0d: %s", case_label, case_beat, beat_text(beat)));
      else if (beat !== case_expected[case_beat])
        fail($sformatf("%s beat %0d: expected %s, received %s", case_label, case_beat,
                       beat_text(case_expected[case_beat]), beat_text(beat)));
      case_beat++;
    end

    if (expected.size() == 0) begin
      fail($sformatf("match beat with no row pending: %s", beat_text(beat)));
      return;
    end
    pair = expected[0];
    if (!pair.started) begin
      pair.started = 1;
      if (pair.first_of_frame) begin
        pair.frame.open = 0;
        foreach (open_frames[i])
          if (open_frames[i] == pair.frame) begin
            open_frames.delete(i);
            break;
          end
        frame_rows_started++;
      end
    end
    received.push_back(beat);

    if (beat[48]) begin
      longint latency = cycle - pair.complete_cycle;
      check_row(pair, received, 1);
      if (last_tready_low_cycle < pair.reference_cycle) begin
        latency_rows++;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > longint'(LATENCY_LIMIT))
          fail($sformatf("row %0d (pair %0d): latency %0d cycles over %0d", pair.row, pair.serial,
                         latency, LATENCY_LIMIT));
      end
      void'(expected.pop_front());
      received = {};
      row_end_cycles.push_back(cycle);
      rows_checked++;
      if (rows_checked % 50 == 0)
        note($sformatf("%0d rows checked", rows_checked));
    end else if (received.size() > ROW_POINTS + 1) begin
      fail($sformatf("row %0d (pair %0d): %0d beats without TLAST", pair.row, pair.serial, received.size()));
      check_row(pair, received, 0);
      void'(expected.pop_front());
      received = {};
    end
  endtask

  // ---------------------------------------------------------------------------
  // Drivers

  function automatic bit offer(ref stream_beat_t queue[$], ref bit presented, ref bit taken, input int percent);
    if (taken && queue.size() > 0) begin
      void'(queue.pop_front());
      presented = 0;
    end
    taken = 0;
    if (core_rst_n !== 1'b1)
      presented = 0;
    else if (!presented && queue.size() > 0 && queue[0].not_before <= cycle)
      presented = traffic_random.chance(percent);
    return presented;
  endfunction

  task automatic drive_core();
    logic [31:0] noise;

    // left stream
    if (offer(left_queue, left_presented, left_taken, left_valid_percent)) begin
      s_left_tvalid = 1'b1;
      s_left_tdata = left_queue[0].data;
      s_left_tuser = left_queue[0].user;
      s_left_tlast = left_queue[0].last;
    end else begin
      noise = traffic_random.next();
      s_left_tvalid = 1'b0;
      s_left_tdata = noise;
      s_left_tuser = noise[3];
      s_left_tlast = noise[7];
    end

    // right stream
    if (offer(right_queue, right_presented, right_taken, right_valid_percent)) begin
      s_right_tvalid = 1'b1;
      s_right_tdata = right_queue[0].data;
      s_right_tuser = right_queue[0].user;
      s_right_tlast = right_queue[0].last;
    end else begin
      noise = traffic_random.next();
      s_right_tvalid = 1'b0;
      s_right_tdata = noise;
      s_right_tuser = noise[5];
      s_right_tlast = noise[9];
    end

    // match sink
    case (ready_mode)
      READY_RANDOM: m_match_tready = sink_random.chance(ready_percent);
      READY_STALLS: begin
        if (stall_count > 0) begin
          stall_count--;
          m_match_tready = 1'b0;
        end else if (sink_random.chance(2)) begin
          stall_count = sink_random.range(5, 150);
          m_match_tready = 1'b0;
        end else begin
          m_match_tready = 1'b1;
        end
      end
      READY_COUNTED: m_match_tready = sink_credit > 0;
      default: m_match_tready = 1'b1;
    endcase
  endtask

  // Queue one row pair on the two streams
  task automatic push_pair(logic [31:0] left[$], logic [31:0] right[$], bit left_start, bit right_start,
      int null_percent = 0, longint not_before = 0);
    stream_beat_t beats[$];
    row_maker::make_beats(random, left, left_start, null_percent, beats);
    beats[0].not_before = not_before;
    foreach (beats[i])
      left_queue.push_back(beats[i]);
    row_maker::make_beats(random, right, right_start, null_percent, beats);
    beats[0].not_before = not_before;
    foreach (beats[i])
      right_queue.push_back(beats[i]);
    if (left_start)
      frame_rows_pushed++;
    pairs_pushed++;
  endtask

  // Queue one row on one stream only
  task automatic push_row(bit on_left, logic [31:0] points[$], bit frame_start);
    stream_beat_t beats[$];
    row_maker::make_beats(random, points, frame_start, 0, beats);
    foreach (beats[i])
      if (on_left)
        left_queue.push_back(beats[i]);
      else
        right_queue.push_back(beats[i]);
    if (on_left && frame_start)
      frame_rows_pushed++;
    if (on_left)
      pairs_pushed++;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_quiet();
    while (work_pending() || left_presented || right_presented)
      @(posedge core_clk);
    wait_cycles(100);
  endtask

  task automatic wait_frame_started();
    while (frame_rows_started < frame_rows_pushed)
      @(posedge core_clk);
  endtask

  task automatic wait_pairs(int count);
    while (pair_serial < count)
      @(posedge core_clk);
  endtask

  task automatic wait_partial_row();
    for (int count = 0; count < 3000 && received.size() == 0; count++)
      @(posedge core_clk);
    if (received.size() == 0)
      note("no row was part way out when the reset came");
  endtask

  task automatic wait_queued_below(int beats);
    while (left_queue.size() >= beats || right_queue.size() >= beats)
      @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    int index;
    core_rst_n = 1'b0;
    edges_since_release = 0;
    if (reset_acted)
      note($sformatf("core reset with %0d row(s) awaiting matches, %0d of them part way out, %0d/%0d beats not accepted",
                     expected.size(), received.size() > 0, left_queue.size(), right_queue.size()));

    // rows in flight are lost; a row cut off must still agree so far
    if (received.size() > 0 && expected.size() > 0)
      check_row(expected[0], received, 0);
    expected = {};
    received = {};
    left_rows.clear();
    right_rows.clear();
    left_queue = {};
    right_queue = {};
    left_presented = 0;
    right_presented = 0;
    left_taken = 0;
    right_taken = 0;
    open_frames = {};
    frame_rows_pushed = 0;
    frame_rows_started = 0;
    pairs_pushed = 0;
    pair_serial = 0;
    recent_complete = {};
    pair_complete_cycles = {};
    pair_left_points = {};
    pair_right_cycles = {};
    pair_right_points = {};
    row_counter = 2047;
    pinned.delete();

    // pending and active configuration return to the reset values
    history.push_back(RESET_CONFIG);
    index = history.size() - 1;
    pending_low = index;
    pending_high = index;
    current_frame = fixed_frame(index);
    floor_index = index;
    model_left_overflow = 0;
    model_right_overflow = 0;
    model_misaligned = 0;
  endtask

  // The ring sends its held configuration again after the release
  task automatic core_reset_release();
    int index;
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    left_first_accept = -1;
    right_first_accept = -1;
    index = begin_pending(held_config);
    schedule_settle(index);
  endtask

  task automatic check_outputs_in_reset();
    if (!reset_acted)
      return;
    #0.1;
    if (s_left_tready !== 1'b0 || s_right_tready !== 1'b0 || m_match_tvalid !== 1'b0)
      fail($sformatf("outputs not low at core reset assertion (tready %b/%b, tvalid %b)",
                     s_left_tready, s_right_tready, m_match_tvalid));
  endtask

  // Assert just after a core_clk edge, release at the first such point past the length
  task automatic core_reset_pulse(real length_ns = CORE_RESET_NS);
    realtime asserted;
    @(posedge core_clk);
    #0.25;
    core_reset_assert();
    asserted = $realtime;
    check_outputs_in_reset();
    do
      @(posedge core_clk);
    while ($realtime + 0.25 < asserted + length_ns);
    #0.25;
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    model_update_dropped = 0;
    held_config = RESET_CONFIG;
    ring_reset_index = begin_pending(RESET_CONFIG);
  endtask

  // Ring operations wait until the ring acts on its controls again
  task automatic ring_reset_pulse(real length_ns = RING_RESET_NS);
    ring_reset_assert();
    ring_resets++;
    ring_ready = 0;
    #(length_ns);
    ring_rst_n = 1'b1;
    schedule_settle(ring_reset_index);
    fork
      begin
        automatic int count = ring_resets;
        repeat (IGNORED_EDGES + 1) @(negedge ring_clk);
        if (count == ring_resets)
          ring_ready = 1;
      end
    join_none
  endtask

  task automatic wait_ring_ready();
    while (!ring_ready || ring_probing)
      @(negedge ring_clk);
  endtask

  // Both resets asserted at once, each held for its own minimum length
  task automatic both_resets_pulse();
    @(posedge core_clk);
    #0.25;
    both_resets_now();
  endtask

  task automatic core_reset_pulse_here();
    realtime asserted = $realtime;
    core_reset_assert();
    check_outputs_in_reset();
    do
      @(posedge core_clk);
    while ($realtime + 0.25 < asserted + CORE_RESET_NS);
    #0.25;
    core_reset_release();
  endtask

  // From a random start the reset acts at the first edge at the latest, so the
  // outputs are judged from then on
  task automatic power_up();
    fork
      begin
        @(posedge core_clk);
        #0.1;
        reset_acted = 1;
      end
    join_none
    #1.0;
    both_resets_now();
    #(SETTLE_NS);
    note("out of reset");
  endtask

  task automatic both_resets_now();
    fork
      ring_reset_pulse(RING_RESET_NS);
      core_reset_pulse_here();
    join
  endtask

  // ---------------------------------------------------------------------------
  // Ring timing

  // ring_clk rises at 50 ns and every 100 ns after
  function automatic realtime next_ring_edge(realtime after);
    return 50.0 + 100.0 * ($floor((after - 50.0) / 100.0) + 1.0);
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Drive a control at each of the first ring_clk edges after ring_rst_n rises, then
  // shift the register out. The ring must ignore IGNORED_EDGES edges and act on the next.
  // With shift_last the last ignored edge captures and the acting one shifts in a 1,
  // else the last ignored edge shifts in a 1 and the acting one captures.
  task automatic probe_ring_release(realtime released, bit shift_last, string label,
      logic [RING_BITS-1:0] wanted);
    realtime edge_time = next_ring_edge(released);
    logic [RING_BITS-1:0] word;
    ring_probing = 1;
    if (edge_time - released < 10.0 || $realtime > edge_time - 10.0)
      fail($sformatf("bench: %s: ring_rst_n released %0.1f ns before a ring_clk edge", label, edge_time - released));

    // capture, update and shift in turn, then the last ignored edge and the acting one
    for (int n = 1; n <= IGNORED_EDGES + 1; n++) begin
      int kind = n % 3;
      if (n == IGNORED_EDGES)
        kind = shift_last ? 1 : 0;
      else if (n == IGNORED_EDGES + 1)
        kind = shift_last ? 0 : 1;
      wait_until(edge_time - 45.0);
      ring_capture = (kind == 1);
      ring_update = (kind == 2);
      ring_shift = (kind == 0);
      ring_sdi = 1'b1;
      edge_time += 100.0;
    end

    // read the register out
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      wait_until(edge_time - 45.0);
      word[bit_index] = ring_sdo;
      ring_capture = 1'b0;
      ring_update = 1'b0;
      ring_shift = (bit_index < RING_BITS - 1);
      ring_sdi = 1'b0;
      edge_time += 100.0;
    end
    ring_probing = 0;

    if (word !== wanted) begin
      fail($sformatf("%s: controls at the first %0d ring_clk edges after the release left the shift register at %h, expected %h",
                     label, IGNORED_EDGES + 1, word, wanted));
      $display("    expected %s", status_text(wanted));
      $display("    received %s", status_text(word));
    end else begin
      string action = "captured the reset values";
      if (shift_last)
        action = "shifted";
      note($sformatf("%s: ring ignored its controls at %0d ring_clk edges after the release and %s at edge %0d",
                     label, IGNORED_EDGES, action, IGNORED_EDGES + 1));
    end
  endtask

  // Both resets from just after a core_clk edge, placed so that ring_rst_n rises clear
  // of a ring_clk edge. Returns at the core release with the ring probe still running.
  task automatic both_resets_probed(bit shift_last, string label, logic [RING_BITS-1:0] wanted);
    realtime released;
    do
      @(posedge core_clk);
    while (next_ring_edge($realtime + 0.25 + RING_RESET_NS) - ($realtime + 0.25 + RING_RESET_NS) < 20.0);
    #0.25;
    released = $realtime + RING_RESET_NS;
    ring_probing = 1;
    fork
      both_resets_now();
      begin
        automatic realtime moment = released;
        automatic string name = label;
        automatic logic [RING_BITS-1:0] expected_word = wanted;
        automatic bit shifting = shift_last;
        wait_until(moment);
        probe_ring_release(moment, shifting, name, expected_word);
      end
    join_any
  endtask

  // The first beats offered from the core reset's release go in at the first open edge
  task automatic check_first_beats(string label);
    longint wanted = reset_release_cycle + CLOSED_EDGES + 1;
    if (left_first_accept != wanted || right_first_accept != wanted)
      fail($sformatf("%s: first beats taken at core_clk edges %0d (left) and %0d (right) after the release, expected %0d",
                     label, left_first_accept - reset_release_cycle, right_first_accept - reset_release_cycle,
                     CLOSED_EDGES + 1));
    else
      note($sformatf("%s: first beats on both streams taken at core_clk edge %0d after the release", label,
                     CLOSED_EDGES + 1));
  endtask

  // ---------------------------------------------------------------------------
  // Register ring

  task automatic ring_shift_in(logic [RING_BITS-1:0] word);
    wait_ring_ready();
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_sdi = word[bit_index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
  endtask

  // Update at the coming ring_clk edge; called at a falling edge
  task automatic ring_pulse_update(match_config_t value, output int index);
    ring_update = 1'b1;
    index = begin_pending(value);
    held_config = value;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic write_configuration(match_config_t value, bit clear = 0, bit settle = 1);
    int index;
    if (clear)
      wait_quiet();
    ring_shift_in({4'b0000, clear, value});
    ring_pulse_update(value, index);
    if (settle) begin
      #(SETTLE_NS);
      settle_pending(index);
      if (clear) begin
        model_left_overflow = 0;
        model_right_overflow = 0;
        model_misaligned = 0;
        model_update_dropped = 0;
      end
    end else begin
      schedule_settle(index);
    end
  endtask

  task automatic ring_read(output logic [RING_BITS-1:0] word);
    wait_ring_ready();
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      word[bit_index] = ring_sdo;
      ring_shift = (bit_index < RING_BITS - 1);
      ring_sdi = 1'b0;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
  endtask

  function automatic string status_text(logic [RING_BITS-1:0] word);
    return $sformatf("%s clear %b left_overflow %b right_overflow %b frame_misaligned %b update_dropped %b",
                     config_text(word[39:0]), word[40], word[41], word[42], word[43], word[44]);
  endfunction

  task automatic check_status(string label);
    logic [RING_BITS-1:0] word;
    logic [RING_BITS-1:0] wanted;
    wait_quiet();
    repeat (6) @(negedge ring_clk);
    ring_read(word);
    wanted = {model_update_dropped, model_misaligned, model_right_overflow, model_left_overflow, 1'b0, held_config};
    if (word !== wanted) begin
      fail($sformatf("ring readback (%s) differs", label));
      $display("    expected %s", status_text(wanted));
      $display("    received %s", status_text(word));
    end else begin
      note($sformatf("ring readback (%s): %s", label, status_text(word)));
    end
  endtask

  // Compare every field of the ring readback with a word the specification gives.
  // The bench's own view of the flags and the held value must give it too.
  task automatic check_ring_word(string label, logic [RING_BITS-1:0] wanted);
    string names[10] = '{"disparity_min", "disparity_max", "orientation_tolerance", "gradient_tolerance",
                         "occlusion_penalty", "clear_status", "left_overflow", "right_overflow",
                         "frame_misaligned", "update_dropped"};
    int lows[10] = '{0, 9, 18, 23, 34, 40, 41, 42, 43, 44};
    int widths[10] = '{9, 9, 5, 11, 6, 1, 1, 1, 1, 1};
    logic [RING_BITS-1:0] word;
    logic [RING_BITS-1:0] tracked;
    wait_quiet();
    tracked = {model_update_dropped, model_misaligned, model_right_overflow, model_left_overflow, 1'b0, held_config};
    if (tracked !== wanted)
      fail($sformatf("bench: ring state (%s) is %s, not %s", label, status_text(tracked), status_text(wanted)));
    repeat (6) @(negedge ring_clk);
    ring_read(word);
    foreach (names[f]) begin
      logic [RING_BITS-1:0] mask = (45'd1 << widths[f]) - 45'd1;
      logic [RING_BITS-1:0] got = (word >> lows[f]) & mask;
      logic [RING_BITS-1:0] expected_field = (wanted >> lows[f]) & mask;
      if (got !== expected_field)
        fail($sformatf("ring readback (%s): %s is %0d, not %0d", label, names[f], got, expected_field));
    end
    if (word === wanted)
      note($sformatf("ring readback (%s): all 45 bits as expected, %s", label, status_text(word)));
  endtask

  // Move all 40 configuration bits and the four flags away from their reset values
  task automatic set_every_bit(match_config_t value);
    logic [31:0] left[$];
    logic [31:0] right[$];
    int index;
    wait_quiet();
    write_configuration(value);

    // both overflows in one row, then a start of frame on the left only
    row_maker::make_scene(random, ROW_POINTS + 6, ROW_POINTS + 3, 0, 60, 20, left, right);
    push_pair(left, right, 1, 1);
    row_maker::make_scene(random, 20, 20, 0, 60, 20, left, right);
    push_pair(left, right, 1, 0);
    wait_quiet();

    // an update one ring cycle into the handshake of another is dropped
    ring_shift_in({5'b00000, value});
    ring_pulse_update(value, index);
    ring_shift = 1'b1;
    ring_sdi = 1'b0;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    model_update_dropped = 1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    #(SETTLE_NS);
    settle_pending(index);
  endtask

  // ---------------------------------------------------------------------------
  // Row helpers

  // Rows with one matching right point per left point and nothing else in the window
  task automatic make_matched_row(int count, ref logic [31:0] left[$], ref logic [31:0] right[$]);
    int base = random.range(0, 40);
    left = {};
    right = {};
    for (int i = 0; i < count; i++) begin
      int gradient = random.range(150, 1900);
      int orientation = random.range(0, 63);
      int polarity = random.range(0, 1);
      right.push_back(make_point(gradient, polarity, orientation, base + 60 * i));
      gradient += random.range(-100, 100);
      orientation += random.range(-3, 3);
      left.push_back(make_point(gradient, polarity, orientation, base + 60 * i + 32));
    end
  endtask

  // Counts drawn one after the other, so that every simulator draws alike
  task automatic make_random_scene(int left_low, int left_high, int right_low, int right_high,
      int disparity_high, int clutter_percent, ref logic [31:0] left[$], ref logic [31:0] right[$]);
    int left_count = random.range(left_low, left_high);
    int right_count = random.range(right_low, right_high);
    row_maker::make_scene(random, left_count, right_count, 0, disparity_high, clutter_percent, left, right);
  endtask

  function automatic bit rows_differ(logic [31:0] left[$], logic [31:0] right[$], match_config_t first,
      match_config_t second);
    match_beat_t one[$];
    match_beat_t two[$];
    match_model::predict_row(left, right, first, 0, 0, one);
    match_model::predict_row(left, right, second, 0, 0, two);
    return !same_beats(one, two, 1);
  endfunction

  task automatic make_sensitive_row(int count, match_config_t first, match_config_t second,
      ref logic [31:0] left[$], ref logic [31:0] right[$], input int disparity_high = 40);
    for (int attempt = 0; attempt < 40; attempt++) begin
      row_maker::make_scene(random, count, count, 1, disparity_high, 30, left, right);
      if (rows_differ(left, right, first, second))
        return;
    end
    note("no row found whose matches differ between the two configurations");
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Rows at the video rate, then rows back to back. The video rows give the activity
  // for power, and FIGURE video_rows_end_ns marks their end for a power window.
  task automatic test_workload();
    match_config_t configuration = make_config(0, 48, 6, 400, 20);
    logic [31:0] left[$];
    logic [31:0] right[$];
    longint start;
    longint worst_interval = 0;
    longint video_latency;
    int video_rows = 20;
    int rows = 16;
    exact_frames = 1;
    power_up();
    write_configuration(configuration);

    // rows at the video rate
    note($sformatf("%0d rows of %0d points every 407 cycles, %s", video_rows, ROW_POINTS,
                   config_text(configuration)));
    start = cycle + 10;
    for (int row = 0; row < video_rows; row++) begin
      row_maker::make_scene(random, ROW_POINTS, ROW_POINTS, 2, 40, 10, left, right);
      push_pair(left, right, row % 5 == 0, row % 5 == 0, 0, start + 407 * row);
    end
    wait_quiet();
    if (latency_rows < video_rows)
      fail($sformatf("latency measured on %0d rows only", latency_rows));
    video_latency = worst_latency;
    note($sformatf("video rate: worst latency %0d cycles", video_latency));
    $display("FIGURE video_rows_end_ns %0d", longint'($realtime));

    // rows back to back
    note($sformatf("%0d rows of %0d points back to back", rows, ROW_POINTS));
    row_end_cycles = {};
    for (int row = 0; row < rows; row++) begin
      row_maker::make_scene(random, ROW_POINTS, ROW_POINTS, 2, 40, 10, left, right);
      push_pair(left, right, row % 8 == 0, row % 8 == 0);
    end
    wait_quiet();

    // steady state from the fifth row on
    for (int i = 5; i < row_end_cycles.size(); i++) begin
      longint interval = row_end_cycles[i] - row_end_cycles[i - 1];
      if (interval > worst_interval)
        worst_interval = interval;
    end
    if (row_end_cycles.size() != rows)
      fail($sformatf("%0d rows completed back to back out of %0d", row_end_cycles.size(), rows));
    if (latency_rows < video_rows + rows)
      fail($sformatf("latency measured on %0d rows only", latency_rows));
    if (worst_interval > longint'(INTERVAL_LIMIT))
      fail($sformatf("row interval %0d cycles over %0d", worst_interval, INTERVAL_LIMIT));
    note($sformatf("back to back: worst interval %0d cycles, worst latency %0d cycles", worst_interval,
                   worst_latency));
    $display("FIGURE row_interval_cycles %0d", worst_interval);
    $display("FIGURE row_latency_cycles %0d", worst_latency);
  endtask

  task automatic test_back_to_back();
    match_config_t configuration = make_config(0, 48, 6, 400, 20);
    logic [31:0] left[$];
    logic [31:0] right[$];
    longint worst_interval = 0;
    int rows = 16;
    exact_frames = 1;
    power_up();
    write_configuration(configuration);
    note($sformatf("%0d rows of %0d points back to back", rows, ROW_POINTS));
    for (int row = 0; row < rows; row++) begin
      row_maker::make_scene(random, ROW_POINTS, ROW_POINTS, 2, 40, 10, left, right);
      push_pair(left, right, row % 8 == 0, row % 8 == 0);
    end
    wait_quiet();

    // steady state from the fifth row on
    for (int i = 5; i < row_end_cycles.size(); i++) begin
      longint interval = row_end_cycles[i] - row_end_cycles[i - 1];
      if (interval > worst_interval)
        worst_interval = interval;
    end
    if (row_end_cycles.size() != rows)
      fail($sformatf("%0d rows completed out of %0d", row_end_cycles.size(), rows));
    if (worst_interval > longint'(INTERVAL_LIMIT))
      fail($sformatf("row interval %0d cycles over %0d", worst_interval, INTERVAL_LIMIT));
    $display("FIGURE row_interval_cycles %0d", worst_interval);
    $display("FIGURE row_latency_cycles %0d", worst_latency);
  endtask

  task automatic test_lengths();
    match_config_t configuration = make_config(0, 40, 6, 600, 16);
    int lengths[7] = '{0, 1, BAND - 1, BAND, ROW_POINTS - 1, ROW_POINTS, ROW_POINTS + 1};
    logic [31:0] left[$];
    logic [31:0] right[$];
    int row = 0;
    exact_frames = 1;
    power_up();
    write_configuration(configuration);

    // every length on both sides, against other lengths
    for (int round = 1; round <= 3; round++) begin
      note($sformatf("length round %0d", round));
      left_valid_percent = (round == 2) ? 60 : 100;
      right_valid_percent = (round == 3) ? 70 : 100;
      for (int i = 0; i < 7; i++) begin
        int left_count = lengths[i];
        int right_count = lengths[(i + 2 * round) % 7];
        row_maker::make_scene(random, left_count, right_count, 1, 30, 20, left, right);
        push_pair(left, right, row % 6 == 0, row % 6 == 0, (round == 1) ? 0 : 12);
        row++;
      end
      wait_queued_below(300);
    end

    // rows of 300 beats and more, over the cap or the cap padded with null beats
    note("rows of 300 beats and more");
    row_maker::make_scene(random, 300, 310, 1, 30, 20, left, right);
    push_pair(left, right, 0, 0);
    row_maker::make_scene(random, ROW_POINTS, ROW_POINTS, 1, 30, 20, left, right);
    push_pair(left, right, 0, 0, 75);
    row_maker::make_scene(random, 40, 330, 1, 30, 20, left, right);
    push_pair(left, right, 0, 0);
    row_maker::make_scene(random, ROW_POINTS, ROW_POINTS, 1, 30, 20, left, right);
    push_pair(left, right, 0, 0);
    wait_queued_below(300);

    // rows made of null beats only
    for (int i = 0; i < 3; i++) begin
      left = {};
      right = {};
      push_pair(left, right, i == 0, i == 0, 40);
    end
    check_status("after rows over the cap");
    write_configuration(configuration, 1);
    check_status("after clear_status");
  endtask

  // The directed rows must advance the band as intended
  task automatic expect_advances(logic [31:0] left[$], logic [31:0] right[$], match_config_t configuration,
      int least, int most);
    int count = match_model::advances(left, right, configuration);
    if (count < least || count > most)
      fail($sformatf("bench: row of %0d left points advances %0d times, not %0d to %0d", left.size(), count,
                     least, most));
    else
      note($sformatf("row of %0d left and %0d right points advances the band %0d times", left.size(),
                     right.size(), count));
  endtask

  // Occluded left points advance the band, then one left point chooses between a right
  // point reached from slot -1, which scores 0, and the next one, reached from slot 0, which
  // scores 1 to 3 more, so a few units of error in slot -1 after an advance move the match
  task automatic make_occluded_advance_row(int window, ref logic [31:0] left[$], ref logic [31:0] right[$]);
    int advances = random.range(1, 10);
    int waiting = random.range(0, 4);
    int holding = random.range(0, 3);
    int margin = random.range(1, 3);
    int above = random.chance(30) ? random.range(20, 40) : random.range(0, 6);
    int gradient = random.range(100, 1900);
    int orientation = random.range(0, 63);
    int blind = orientation + 32;
    int column = 8 * (12 + 2 * advances);
    int shift = (margin == 2) ? random.range(0, 31) : random.range(32, 63);
    left = {};
    right = {};

    // right points passed by the advances, the two choices, points above the window
    for (int j = 0; j < advances; j++)
      right.push_back(make_point(random.range(1, 2047), 1, random.range(0, 63), 8 * (10 + 2 * j)));
    right.push_back(make_point(gradient, 0, orientation, column));
    right.push_back(make_point(random.chance(50) ? gradient + shift : gradient - shift, 0,
                               (margin == 1) ? orientation : orientation + 1, column + 8));
    for (int n = 0; n < above; n++)
      right.push_back(make_point(random.range(1, 2047), 1, random.range(0, 63), column + 8 * window + 48 + 24 * n));

    // occluded left points in the first window, one advance each, then held in place
    for (int n = 0; n <= waiting; n++)
      left.push_back(make_point(random.range(1, 2047), 0, blind, 8 * (10 + window) - (waiting - n)));
    for (int j = 0; j < advances; j++)
      left.push_back(make_point(random.range(1, 2047), 0, blind, 8 * (10 + 2 * j + window) + 4));
    for (int n = 0; n < holding; n++)
      left.push_back(make_point(random.range(1, 2047), 0, blind, column_of(left[left.size() - 1]) + 1));
    left.push_back(make_point(gradient, 0, orientation, column + 8 * window - 4));
    if (random.chance(50))
      left.push_back(make_point(random.range(1, 2047), 0, blind, column + 8 * window + 8));
  endtask

  task automatic test_advance();
    match_config_t narrow = make_config(0, 10, 4, 2047, 24);
    match_config_t wide = make_config(0, 100, 6, 2047, 12);
    logic [31:0] left[$];
    logic [31:0] right[$];
    exact_frames = 1;
    power_up();
    write_configuration(narrow);

    // an advance on every left point
    note("advance on every left point");
    for (int row = 0; row < 3; row++) begin
      int count = (row == 0) ? ROW_POINTS - 16 : random.range(40, ROW_POINTS - 16);
      right = {};
      left = {};
      for (int r = 0; r < count + 16; r++)
        right.push_back(row_maker::random_point(random, 100, 2047, 8 * r + 8));
      for (int i = 0; i < count; i++) begin
        logic [31:0] source = right[i + 5];
        int gradient = gradient_of(source) + random.range(-5, 0);
        int orientation = orientation_of(source) + random.range(0, 2);
        left.push_back(make_point(gradient, polarity_of(source), orientation, 8 * (i + 12) + 8));
      end
      expect_advances(left, right, narrow, left.size() - 1, left.size() - 1);
      push_pair(left, right, row == 0, row == 0);
    end

    // advances in bursts
    note("advances in bursts");
    for (int row = 0; row < 4; row++) begin
      int column = 64;
      int burst = 0;
      bit moving = 0;
      right = {};
      left = {};
      for (int r = 0; r < ROW_POINTS; r++)
        right.push_back(row_maker::random_point(random, 1, 2047, 8 * r + 4));
      for (int i = 0; i < ROW_POINTS - 8; i++) begin
        if (burst == 0) begin
          moving = !moving;
          burst = moving ? random.range(3, 15) : random.range(15, 35);
        end
        burst--;
        column += moving ? random.range(12, 20) : random.range(0, 1);
        if (column > 16383) column = 16383;
        left.push_back(row_maker::random_point(random, 1, 2000, column));
      end
      for (int i = 0; i < left.size(); i++) begin
        int j = column_of(left[i]) / 8 - 5;
        if (j >= 0 && j < right.size() && random.chance(70))
          right[j] = make_point(gradient_of(left[i]) + random.range(0, 8), polarity_of(left[i]),
                                orientation_of(left[i]), column_of(right[j]));
      end
      expect_advances(left, right, narrow, 20, left.size() - 20);
      push_pair(left, right, 0, 0);
    end

    // no advance at all
    wait_quiet();
    write_configuration(wide);
    note("no advance");
    for (int row = 0; row < 3; row++) begin
      int count = random.range(30, 90);
      right = {};
      left = {};
      for (int r = 0; r < count; r++)
        right.push_back(row_maker::random_point(random, 1, 2047, 1000 + 8 * r));
      for (int i = 0; i < count; i++) begin
        logic [31:0] source = right[random.range(0, count - 1)];
        left.push_back(make_point(gradient_of(source), polarity_of(source), orientation_of(source),
                                  1000 + 8 * i + random.range(0, 7)));
      end
      expect_advances(left, right, wide, 0, 0);
      push_pair(left, right, row == 0, row == 0);
    end

    // matches taken from slot -1 after advances, over a spread of penalties
    for (int frame = 0; frame < 6; frame++) begin
      int window = random.range(6, 60);
      match_config_t configuration = make_config(0, window, random.range(1, 16), random.range(64, 2047),
                                                 2 + 10 * frame + random.range(0, 11));
      wait_quiet();
      write_configuration(configuration);
      note($sformatf("matches from slot -1 after advances, %s", config_text(configuration)));
      for (int row = 0; row < 8; row++) begin
        make_occluded_advance_row(window, left, right);
        expect_advances(left, right, configuration, 1, 11);
        push_pair(left, right, row == 0, row == 0);
      end
    end

    // random windows, narrow and wide
    for (int frame = 0; frame < 3; frame++) begin
      int low = random.range(0, 2);
      int high = random.range(4, 24);
      int orientation = random.range(2, 10);
      int gradient = random.range(100, 2047);
      int penalty = random.range(4, 40);
      match_config_t configuration = make_config(low, high, orientation, gradient, penalty);
      wait_quiet();
      write_configuration(configuration);
      note($sformatf("random rows with %s", config_text(configuration)));
      for (int row = 0; row < 3; row++) begin
        make_random_scene(20, ROW_POINTS, 20, ROW_POINTS, 30, 20, left, right);
        push_pair(left, right, row == 0, row == 0);
      end
    end
  endtask

  // Two short rows go ahead on one stream while the other stream holds back the first row
  // of the pair, so its sweep cannot start. Pacing never holds the first 17 beats of a row,
  // so the left rows must go in without a pause, and the right rows may pause only for the
  // shadow-window reads, one cycle for each of at most B first points of a row.
  task automatic check_early_beats(bit left_ahead, bit frame_start);
    int counts[2] = '{10, 12};
    logic [31:0] left[2][$];
    logic [31:0] right[2][$];
    string port = left_ahead ? "s_left" : "s_right";
    longint held = left_ahead ? left_held : right_held;
    int allowed = 0;
    bit waiting = 1;
    for (int row = 0; row < 2; row++) begin
      logic [31:0] row_left[$];
      logic [31:0] row_right[$];
      make_matched_row(counts[row], row_left, row_right);
      left[row] = row_left;
      right[row] = row_right;
      push_row(left_ahead, left_ahead ? left[row] : right[row], frame_start && row == 0);
      if (!left_ahead)
        allowed += (counts[row] < BAND) ? counts[row] : BAND;
    end

    // both rows in while the other stream is idle
    for (int n = 0; n < 200 && waiting; n++) begin
      @(posedge core_clk);
      waiting = (left_ahead ? left_queue.size() : right_queue.size()) > 0;
    end
    held = (left_ahead ? left_held : right_held) - held;
    if (waiting)
      fail($sformatf("%s: rows of %0d and %0d beats not taken within 200 cycles while the other stream is idle, %0d beats left",
                     port, counts[0], counts[1], left_ahead ? left_queue.size() : right_queue.size()));
    else if (held > allowed)
      fail($sformatf("%s: rows of %0d and %0d beats held for %0d cycles while the other stream is idle, at most %0d allowed",
                     port, counts[0], counts[1], held, allowed));
    else
      note($sformatf("%s: rows of %0d and %0d beats taken ahead of the other stream, held %0d cycles (at most %0d)",
                     port, counts[0], counts[1], held, allowed));

    // the other stream completes the pairs
    for (int row = 0; row < 2; row++)
      push_row(!left_ahead, left_ahead ? right[row] : left[row], frame_start && row == 0);
  endtask

  // A row of 300 beats follows a row whose pair the other stream holds back. Pacing takes
  // beats 0 to 16 of the long row and holds beat 17 until the sweep of the row ahead has
  // begun, which waits for the other stream. Beats 17 on then go in one a cycle, each in the
  // first cycle that the sweep's lead of 16 allows, and the long row goes in whole.
  task automatic check_paced_beats(bit left_ahead);
    logic [31:0] ahead_left[$];
    logic [31:0] ahead_right[$];
    logic [31:0] long_left[$];
    logic [31:0] long_right[$];
    string port = left_ahead ? "s_left" : "s_right";
    longint earlier = left_ahead ? left_beats_taken : right_beats_taken;
    longint taken;
    stream_row ahead_row;
    stream_row long_row;
    int ahead_index;
    int holds;
    int lead_errors = 0;
    longint start;
    make_matched_row(40, ahead_left, ahead_right);
    make_long_row(long_left, long_right);
    push_row(left_ahead, left_ahead ? ahead_left : ahead_right, 0);
    push_row(left_ahead, left_ahead ? long_left : long_right, 0);

    // wait until the stream stops, then count the long row's beats taken
    wait_cycles(400);
    taken = (left_ahead ? left_beats_taken : right_beats_taken) - earlier - 40;
    if (taken != 17)
      fail($sformatf("%s: %0d beats of a 300-beat row taken behind a row pair that the other stream holds back, expected 17",
                     port, taken));
    else
      note($sformatf("%s: 17 beats of a 300-beat row taken behind a row pair not yet complete", port));

    // beats 0 to 16 follow the row ahead at once, on the right between the B shadow reads
    ahead_index = (left_ahead ? left_rows.rows_done : right_rows.rows_done) - 1;
    ahead_row = left_ahead ? left_rows.done[left_rows.done.size() - 1] : right_rows.done[right_rows.done.size() - 1];
    long_row = left_ahead ? left_rows.current : right_rows.current;
    if (taken == 17) begin
      holds = int'(long_row.beat_cycles[16] - ahead_row.last_cycle) - 17;
      if (holds != (left_ahead ? 0 : BAND))
        fail($sformatf("%s: beats 0 to 16 of a row taken with %0d cycles of hold after the row ahead, expected %0d",
                       port, holds, left_ahead ? 0 : BAND));
    end

    // the other stream completes both pairs
    push_row(!left_ahead, left_ahead ? ahead_right : ahead_left, 0);
    push_row(!left_ahead, left_ahead ? long_right : long_left, 0);
    if (taken != 17)
      return;
    for (int n = 0; n < 600 && long_row.beats < 17 + 40; n++)
      @(posedge core_clk);
    if (long_row.beats < 17 + 40) begin
      fail($sformatf("%s: %0d beats of a 300-beat row taken 600 cycles after the other stream resumed",
                     port, long_row.beats));
      return;
    end

    // one beat a cycle from the sweep's first step, while it injects the 40 left points
    start = first_step(ahead_index) + 2;
    for (int k = 0; k < 40 && lead_errors < 3; k++)
      if (long_row.beat_cycles[17 + k] != start + k) begin
        lead_errors++;
        fail($sformatf("%s: beat %0d of a row taken %0d cycles after the later TLAST of the pair ahead, expected %0d",
                       port, 17 + k, long_row.beat_cycles[17 + k] - pair_complete_cycles[ahead_index],
                       start + k - pair_complete_cycles[ahead_index]));
      end
    if (lead_errors == 0)
      note($sformatf("%s: beats 17 to 56 of a row taken %0d to %0d cycles after the later TLAST of the pair ahead",
                     port, start - pair_complete_cycles[ahead_index], start + 39 - pair_complete_cycles[ahead_index]));
  endtask

  // A matched row of ROW_POINTS points, padded to 300 beats with points that the block drops
  task automatic make_long_row(ref logic [31:0] left[$], ref logic [31:0] right[$]);
    make_matched_row(ROW_POINTS, left, right);
    for (int i = ROW_POINTS; i < 300; i++) begin
      int column = 60 * ROW_POINTS + 40 * (i - ROW_POINTS);
      right.push_back(row_maker::random_point(random, 1, 2047, column));
      left.push_back(row_maker::random_point(random, 1, 2047, column + 32));
    end
  endtask

  // With the match sink stalled, the backtrace of a fully matched row stops once the block
  // holds STALL_BEATS of its match beats, one offered at the port and the rest queued. The
  // long row two rows later then takes 16 + STALL_BEATS + 1 beats on each stream and both
  // TREADY stay low, until each beat that the sink takes lets one more beat in.
  task automatic check_stalled_sink(match_config_t configuration);
    logic [31:0] left[$];
    logic [31:0] right[$];
    match_beat_t predicted[$];
    longint earlier[2];
    longint taken[2];
    longint stopped[2];
    longint matches_before = matches_taken;
    int wanted = 16 + STALL_BEATS + 1;
    ready_mode = READY_COUNTED;
    sink_credit = 0;
    for (int row = 0; row < 2; row++) begin
      make_matched_row(ROW_POINTS, left, right);
      match_model::predict_row(left, right, configuration, 0, 0, predicted);
      if (predicted.size() != ROW_POINTS)
        fail($sformatf("bench: row of %0d points predicts %0d matches", ROW_POINTS, predicted.size()));
      push_pair(left, right, 0, 0);
    end
    earlier = '{left_beats_taken + left_queue.size(), right_beats_taken + right_queue.size()};
    make_long_row(left, right);
    push_pair(left, right, 0, 0);

    // both streams stop for good, with one match beat offered and none taken
    wait_cycles(1000);
    stopped = '{left_beats_taken, right_beats_taken};
    wait_cycles(500);
    taken = '{left_beats_taken - earlier[0], right_beats_taken - earlier[1]};
    if (left_beats_taken != stopped[0] || right_beats_taken != stopped[1])
      fail($sformatf("%0d and %0d beats taken in 500 cycles after the streams should have stopped behind a stalled sink",
                     left_beats_taken - stopped[0], right_beats_taken - stopped[1]));
    if (taken[0] != wanted || taken[1] != wanted)
      fail($sformatf("%0d and %0d beats of a 300-beat row taken behind two full rows and a stalled sink, expected %0d",
                     taken[0], taken[1], wanted));
    else
      note($sformatf("two full rows and %0d beats of a 300-beat row taken on each stream behind a stalled sink",
                     wanted));
    if (m_match_tvalid !== 1'b1 || matches_taken != matches_before)
      fail($sformatf("stalled sink: m_match_tvalid %b and %0d beats taken, expected one beat offered",
                     m_match_tvalid, matches_taken - matches_before));

    // each match beat that the sink takes lets one more beat in
    for (int step = 1; step <= 4; step++) begin
      sink_credit = 1;
      wait_cycles(200);
      taken = '{left_beats_taken - earlier[0], right_beats_taken - earlier[1]};
      if (taken[0] != wanted + step || taken[1] != wanted + step)
        fail($sformatf("%0d and %0d beats of the long row taken after the sink took %0d match beat(s), expected %0d",
                       taken[0], taken[1], step, wanted + step));
    end
    ready_mode = READY_ALWAYS;
  endtask

  task automatic test_backpressure();
    match_config_t configuration = make_config(1, 6, 4, 2047, 24);
    logic [31:0] left[$];
    logic [31:0] right[$];
    match_beat_t predicted[$];
    exact_frames = 1;
    power_up();
    write_configuration(configuration);

    // early beats against pacing, on each stream
    check_early_beats(1, 1);
    wait_quiet();
    check_early_beats(0, 0);
    wait_quiet();

    // beat 17 of a long row held back by pacing, on each stream, then by a stalled walk
    check_paced_beats(1);
    wait_quiet();
    check_paced_beats(0);
    wait_quiet();
    check_stalled_sink(configuration);
    wait_quiet();
    for (int row = 0; row < 12; row++) begin
      int count = (row % 4 == 3) ? random.range(1, ROW_POINTS - 1) : ROW_POINTS;
      make_matched_row(count, left, right);
      match_model::predict_row(left, right, configuration, 0, 0, predicted);
      if (predicted.size() != count)
        fail($sformatf("bench: row of %0d points predicts %0d matches", count, predicted.size()));
      push_pair(left, right, row % 4 == 0, row % 4 == 0);
    end
    while (work_pending()) begin
      case (random.range(0, 3))
        0: begin ready_mode = READY_RANDOM; ready_percent = 50; end
        1: begin ready_mode = READY_RANDOM; ready_percent = 15; end
        2: begin ready_mode = READY_STALLS; end
        default: begin ready_mode = READY_RANDOM; ready_percent = 90; end
      endcase
      if (ready_mode == READY_STALLS)
        note("match sink stalls in bursts");
      else
        note($sformatf("match sink ready %0d%% of cycles", ready_percent));
      wait_cycles(600);
    end
    ready_mode = READY_ALWAYS;
  endtask

  // Two overflowing rows whose last points go in one ring cycle apart. A capture at the
  // STATUS_EDGES-th ring_clk edge after a flag is set reads the old value and the next
  // capture reads the flag, so one capture sees the earlier flag and not the later one.
  task automatic check_status_latency(bit left_first);
    string first_name = "right";
    string second_name = "left";
    logic [31:0] left[$];
    logic [31:0] right[$];
    logic [RING_BITS-1:0] word;
    realtime edge_time;
    realtime capture_edge;
    realtime first_edge;
    realtime second_edge;
    if (left_first) begin
      first_name = "left";
      second_name = "right";
    end
    write_configuration(held_config, 1);

    // all but the first point beyond the cap in each row
    row_maker::make_scene(random, ROW_POINTS + 1, ROW_POINTS + 1, 0, 40, 10, left, right);
    push_pair(left, right, 0, 0);
    left_queue[left_queue.size() - 1].not_before = HELD_BACK;
    right_queue[right_queue.size() - 1].not_before = HELD_BACK;
    while (left_queue.size() > 1 || right_queue.size() > 1 || left_presented || right_presented)
      @(posedge core_clk);
    left_overflow_edge = 0.0;
    right_overflow_edge = 0.0;

    // release the first point beyond the cap just after a ring_clk edge, the second one a cycle later
    edge_time = next_ring_edge($realtime + 20.0);
    wait_until(edge_time + 5.0);
    @(posedge core_clk);
    if (left_first)
      left_queue[0].not_before = 0;
    else
      right_queue[0].not_before = 0;
    wait_until(edge_time + 105.0);
    @(posedge core_clk);
    if (left_first)
      right_queue[0].not_before = 0;
    else
      left_queue[0].not_before = 0;

    // capture at edge STATUS_EDGES + 1 of the first flag's and STATUS_EDGES of the second's
    capture_edge = edge_time + 100.0 * (STATUS_EDGES + 1);
    wait_until(capture_edge - 95.0);
    ring_read(word);
    first_edge = left_first ? left_overflow_edge : right_overflow_edge;
    second_edge = left_first ? right_overflow_edge : left_overflow_edge;
    if (first_edge < edge_time + 5.0 || first_edge > edge_time + 50.0 || second_edge < edge_time + 105.0 ||
        second_edge > edge_time + 150.0)
      fail($sformatf("bench: points beyond the cap taken %0.1f and %0.1f ns after ring_clk edge %0.1f, not in the planned cycles",
                     first_edge - edge_time, second_edge - edge_time, edge_time));
    if (word[41] !== left_first || word[42] !== !left_first)
      fail($sformatf("status latency: a capture %0d ring_clk edges after the %s overflow and %0d after the %s one read left_overflow %b right_overflow %b, expected %b %b",
                     STATUS_EDGES + 1, first_name, STATUS_EDGES, second_name, word[41], word[42], left_first, !left_first));
    else
      note($sformatf("status latency: the %s overflow read at ring_clk edge %0d after it was set, the %s one not yet at edge %0d",
                     first_name, STATUS_EDGES + 1, second_name, STATUS_EDGES));
    if (word[39:0] !== held_config || word[44:43] !== {model_update_dropped, 1'b0} || word[40] !== 1'b0)
      fail($sformatf("status latency: readback %s", status_text(word)));
    wait_quiet();
  endtask

  // A second update in each ring cycle after a taken one. It is dropped, and sets
  // update_dropped, from cycle DROP_FIRST to DROP_LAST; in cycle 1 the request has not
  // risen yet, so that update is taken and only loads the same value again.
  task automatic update_window_sweep(match_config_t value);
    logic [RING_BITS-1:0] first_word = {4'b0000, 1'b1, value};
    logic [RING_BITS-1:0] second_word = {1'b1, first_word[RING_BITS-1:1]};
    match_config_t second = second_word[39:0];
    logic [31:0] left[$];
    logic [31:0] right[$];
    for (int offset = 1; offset <= DROP_LAST + 2; offset++) begin
      bit dropped = (offset >= DROP_FIRST && offset <= DROP_LAST);
      match_config_t final_value = (dropped || offset == 1) ? value : second;
      string outcome = dropped ? "dropped" : "taken";
      int index;

      // the first update clears the flags, so that update_dropped starts at 0
      wait_quiet();
      ring_shift_in(first_word);
      ring_pulse_update(value, index);

      // one shift makes the second value differ, then the second update
      if (offset > 1) begin
        ring_shift = 1'b1;
        ring_sdi = 1'b1;
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_sdi = 1'b0;
        repeat (offset - 2) @(negedge ring_clk);
      end
      ring_update = 1'b1;
      if (!dropped && offset > 1) begin
        index = begin_pending(second);
        held_config = second;
      end
      @(negedge ring_clk);
      ring_update = 1'b0;
      #(SETTLE_NS);
      settle_pending(index);
      model_left_overflow = 0;
      model_right_overflow = 0;
      model_misaligned = 0;
      model_update_dropped = dropped;
      check_ring_word($sformatf("second update %0d ring cycle(s) after the first, %s", offset, outcome),
                      {dropped, 4'b0000, final_value});

      // a frame that tells the two values apart
      if (offset > 1) begin
        make_sensitive_row(40, final_value, (final_value == value) ? second : value, left, right);
        push_pair(left, right, 1, 1);
      end
    end
  endtask

  task automatic test_config();
    match_config_t first = make_config(1, 40, 8, 300, 12);
    match_config_t second = make_config(2, 70, 3, 150, 30);
    match_config_t third = make_config(0, 30, 5, 800, 8);
    match_config_t fourth = make_config(3, 90, 2, 100, 40);
    match_config_t fifth = make_config(1, 55, 6, 500, 18);
    match_config_t sixth = make_config(0, 60, 7, 900, 10);
    match_config_t seventh = sixth;
    match_config_t dropped;
    logic [31:0] left[$];
    logic [31:0] right[$];
    int index;
    int sixth_index;
    int long_serial;
    exact_frames = 1;
    power_up();
    check_ring_word("reset values after power-up", {5'b00000, RESET_CONFIG});

    // frame with the reset values, disparities across their whole window
    note("frame with the reset values");
    for (int row = 0; row < 3; row++) begin
      make_random_scene(10, 80, 10, 80, int'(RESET_CONFIG.disparity_max) + 4, 20, left, right);
      push_pair(left, right, row == 0, row == 0);
    end

    // two updates within one frame
    note("two updates within one frame");
    for (int row = 0; row < 3; row++) begin
      make_random_scene(10, 80, 10, 80, 60, 20, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    wait_frame_started();
    write_configuration(first);
    row_maker::make_scene(random, 60, 60, 0, 60, 20, left, right);
    push_pair(left, right, 0, 0);
    write_configuration(second);
    row_maker::make_scene(random, 60, 60, 0, 60, 20, left, right);
    push_pair(left, right, 0, 0);

    // three updates within one frame; the frame uses the second
    note("three updates within one frame");
    for (int row = 0; row < 2; row++) begin
      make_random_scene(10, 80, 10, 80, 60, 20, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    wait_frame_started();
    write_configuration(third);
    row_maker::make_scene(random, 60, 60, 0, 60, 20, left, right);
    push_pair(left, right, 0, 0);
    write_configuration(fourth);
    row_maker::make_scene(random, 60, 60, 0, 60, 20, left, right);
    push_pair(left, right, 0, 0);
    write_configuration(fifth);

    // the next frame uses the last one
    for (int row = 0; row < 3; row++) begin
      make_random_scene(10, 80, 10, 80, 60, 20, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    check_status("after five updates");

    // an update during a handshake is dropped: one shift makes its value differ
    note("update during a handshake");
    for (int row = 0; row < 2; row++) begin
      make_random_scene(10, 80, 10, 80, 60, 20, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    wait_frame_started();
    ring_shift_in({5'b00000, sixth});
    ring_pulse_update(sixth, index);
    sixth_index = index;
    ring_shift = 1'b1;
    ring_sdi = 1'b0;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    dropped = {1'b0, sixth[39:1]};
    model_update_dropped = 1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    #(SETTLE_NS);
    settle_pending(index);
    note($sformatf("dropped update would have set %s", config_text(dropped)));
    for (int row = 0; row < 3; row++) begin
      make_sensitive_row(40, sixth, dropped, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    check_status("after the dropped update");

    // penalty change right after a long row ends the frame
    note("penalty change at the frame boundary after a long row");
    seventh.penalty = 6'd45;
    ring_shift_in({5'b00000, seventh});
    for (int row = 0; row < 2; row++) begin
      make_random_scene(10, 80, 10, 80, 60, 20, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    make_sensitive_row(ROW_POINTS, sixth, seventh, left, right);
    push_pair(left, right, 0, 0);
    long_serial = pairs_pushed - 1;
    make_sensitive_row(120, sixth, seventh, left, right);
    push_pair(left, right, 1, 1);
    row_maker::make_scene(random, 50, 50, 0, 60, 20, left, right);
    push_pair(left, right, 0, 0);
    wait_frame_started_but_last();
    wait_pairs(long_serial + 1);
    @(negedge ring_clk);
    ring_pulse_update(seventh, index);
    pinned[long_serial] = sixth_index;
    pinned[long_serial + 1] = index;
    #(SETTLE_NS);
    settle_pending(index);
    wait_quiet();

    // flags and clear_status
    note("status flags and clear_status");
    row_maker::make_scene(random, ROW_POINTS + 4, ROW_POINTS + 14, 0, 60, 20, left, right);
    push_pair(left, right, 1, 1, 10);
    row_maker::make_scene(random, 40, 40, 0, 60, 20, left, right);
    push_pair(left, right, 0, 1);
    check_status("with every flag set");
    write_configuration(seventh, 1);
    check_status("after clear_status");
    for (int row = 0; row < 2; row++) begin
      make_sensitive_row(40, seventh, sixth, left, right);
      push_pair(left, right, row == 0, row == 0);
    end

    // status flags reach the ring after STATUS_EDGES ring_clk edges
    note("status flag latency");
    check_status_latency(1);
    check_status_latency(0);

    // an update in each ring cycle of another's handshake
    note("second update in each ring cycle of a handshake");
    update_window_sweep(make_config(2, 50, 5, 700, 16));

    // each reset against every ring bit away from its reset value. The capture at the
    // first acting edge after a ring reset reads the reset values and no flag, because
    // the status synchronizers still hold their reset value then.
    note("every configuration bit and status flag away from its reset value, then each reset");
    set_every_bit(~RESET_CONFIG);
    check_ring_word("every bit away from its reset value", {4'b1111, 1'b0, ~RESET_CONFIG});
    ring_reset_pulse();
    probe_ring_release($realtime, 0, "ring reset alone, every bit set", {5'b00000, RESET_CONFIG});
    check_ring_word("after a ring reset alone", {1'b0, 3'b111, 1'b0, RESET_CONFIG});
    set_every_bit(~RESET_CONFIG);
    core_reset_pulse();
    check_ring_word("after a core reset alone", {1'b1, 3'b000, 1'b0, ~RESET_CONFIG});
    set_every_bit(~RESET_CONFIG);
    both_resets_probed(0, "both resets, every bit set", {5'b00000, RESET_CONFIG});
    check_ring_word("after both resets", {5'b00000, RESET_CONFIG});
  endtask

  // The last row pushed starts a frame and must not start before the update
  task automatic wait_frame_started_but_last();
    while (frame_rows_started < frame_rows_pushed - 1)
      @(posedge core_clk);
  endtask

  task automatic test_frames();
    match_config_t configuration = make_config(0, 50, 6, 700, 20);
    int frame_lengths[8] = '{3, 1, 1, 5, 1, 2, 1, 3};
    logic [31:0] left[$];
    logic [31:0] right[$];
    exact_frames = 1;
    power_up();
    write_configuration(configuration);

    // rows before the first frame start use the reset values
    note("rows before the first frame start");
    for (int row = 0; row < 2; row++) begin
      make_random_scene(10, 60, 10, 60, int'(RESET_CONFIG.disparity_max) + 4, 20, left, right);
      push_pair(left, right, 0, 0);
    end

    // odd-length and one-row frames back to back
    note("odd-length and one-row frames back to back");
    foreach (frame_lengths[frame])
      for (int row = 0; row < frame_lengths[frame]; row++) begin
        make_random_scene(0, 100, 0, 100, 40, 20, left, right);
        push_pair(left, right, row == 0, row == 0);
      end
    for (int row = 0; row < 4; row++) begin
      row_maker::make_scene(random, ROW_POINTS, ROW_POINTS, 0, 40, 10, left, right);
      push_pair(left, right, 1, 1);
    end
    check_status("aligned frames");

    // frame start on one stream only, early and late
    note("misaligned frame starts");
    for (int row = 0; row < 6; row++) begin
      bit left_start = (row == 0) || (row == 4);
      bit right_start = (row == 0) || (row == 3) || (row == 5);
      make_random_scene(5, 60, 5, 60, 40, 20, left, right);
      push_pair(left, right, left_start, right_start);
    end
    check_status("misaligned frame starts");
    write_configuration(configuration, 1);

    // rows over the cap, the first one of 300 points
    note($sformatf("rows over %0d points", ROW_POINTS));
    row_maker::make_scene(random, 300, ROW_POINTS + 6, 0, 40, 10, left, right);
    push_pair(left, right, 1, 1, 5);
    check_status("left and right overflow");
    row_maker::make_scene(random, ROW_POINTS - 56, ROW_POINTS + 24, 0, 40, 10, left, right);
    push_pair(left, right, 0, 0);
    row_maker::make_scene(random, 40, 40, 0, 40, 10, left, right);
    push_pair(left, right, 0, 0);
    write_configuration(configuration, 1);
    check_status("after clear_status");
    row_maker::make_scene(random, ROW_POINTS + 1, 100, 0, 40, 10, left, right);
    push_pair(left, right, 1, 1);
    check_status("left overflow only");

    // a frame long enough for the row number to wrap
    note("frame of 2052 short rows");
    for (int row = 0; row < 2052; row++) begin
      if (row % 97 == 0 || row >= 2046)
        make_random_scene(1, 8, 1, 8, 40, 10, left, right);
      else begin
        left = {};
        right = {};
      end
      push_pair(left, right, row == 0, row == 0);
      wait_queued_below(40);
    end
  endtask

  // Mixes of single fields that a row's matches tell apart from all three
  // configurations, one bit each; none when the three are not told apart
  function automatic logic [29:0] separation(logic [31:0] left[$], logic [31:0] right[$], match_config_t choices[3]);
    match_beat_t unmixed[3][$];
    match_beat_t mixed[$];
    logic [29:0] separated = '0;
    int mix_index = 0;
    foreach (choices[a])
      match_model::predict_row(left, right, choices[a], 0, 1, unmixed[a]);
    if (same_beats(unmixed[0], unmixed[1], 1) || same_beats(unmixed[1], unmixed[2], 1) || same_beats(unmixed[0], unmixed[2], 1))
      return '0;
    foreach (choices[a])
      foreach (choices[b])
        if (a != b)
          for (int field = 0; field < 5; field++) begin
            match_config_t mix = choices[a];
            case (field)
              0: mix.disparity_min = choices[b].disparity_min;
              1: mix.disparity_max = choices[b].disparity_max;
              2: mix.orientation_tolerance = choices[b].orientation_tolerance;
              3: mix.gradient_tolerance = choices[b].gradient_tolerance;
              default: mix.penalty = choices[b].penalty;
            endcase
            match_model::predict_row(left, right, mix, 0, 1, mixed);
            if (!same_beats(mixed, unmixed[0], 1) && !same_beats(mixed, unmixed[1], 1) && !same_beats(mixed, unmixed[2], 1))
              separated[mix_index] = 1'b1;
            mix_index++;
          end
    return separated;
  endfunction

  task automatic feeder();
    int next = 0;
    while (feeder_running) begin
      wait_queued_below(8);
      if (!feeder_running)
        break;
      push_pair(probe_left[next], probe_right[next], 1, 1);
      next = (next + 1) % 3;
    end
  endtask

  // The core reset falls lead ns before ring_clk edge position, counted from an update
  // at edge 0, and a second update, one shift on, comes at edge 2. The ring sees the
  // core in reset CORE_READY_EDGES edges late, so its request rises at edge 1 unless
  // the reset fell before edge 1 - CORE_READY_EDGES. The second update is then taken;
  // otherwise the request waits for the core to leave reset and the update is dropped.
  // From position -6 on, the reset is still seen at edge 1 - CORE_READY_EDGES.
  task automatic core_reset_near_update(int position, realtime lead, match_config_t value);
    bit taken = (position <= 1 - CORE_READY_EDGES);
    logic [RING_BITS-1:0] first_word = {5'b00000, value};
    logic [RING_BITS-1:0] second_word = {1'b1, first_word[RING_BITS-1:1]};
    match_config_t second = second_word[39:0];
    match_config_t final_value = taken ? second : value;
    string outcome = taken ? "taken" : "dropped";
    string label = $sformatf("core reset %0.0f ns before edge %0d of an update, second update %s", lead, position,
                             outcome);
    logic [31:0] left[$];
    logic [31:0] right[$];
    realtime edge_time;
    bit released = 0;
    int errors;
    int index;

    if (model_update_dropped)
      write_configuration(held_config, 1);
    wait_quiet();
    ring_shift_in(first_word);

    // the reset, at least 800 ns ahead of the first update
    edge_time = next_ring_edge($realtime + 800.0);
    fork
      begin
        automatic realtime moment = edge_time + 100.0 * position - lead;
        wait_until(moment);
        core_reset_pulse_here();
        released = 1;
      end
    join_none

    // first update at edge 0, a shift at edge 1, the second update at edge 2
    wait_until(edge_time - 45.0);
    ring_update = 1'b1;
    index = begin_pending(value);
    held_config = value;
    wait_until(edge_time + 55.0);
    ring_update = 1'b0;
    ring_shift = 1'b1;
    ring_sdi = 1'b1;
    wait_until(edge_time + 155.0);
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
    ring_update = 1'b1;
    if (taken) begin
      index = begin_pending(second);
      held_config = second;
    end else begin
      model_update_dropped = 1;
    end
    wait_until(edge_time + 255.0);
    ring_update = 1'b0;

    while (!released)
      @(posedge core_clk);
    #(SETTLE_NS);
    settle_pending(pending_high);
    errors = error_count;
    check_ring_word(label, {!taken, 4'b0000, final_value});

    // write the ring again after a wrong readback, so that the next position starts clean
    if (error_count != errors)
      write_configuration(held_config, 1);

    // a frame that tells the two values apart
    make_sensitive_row(40, final_value, taken ? value : second, left, right);
    push_pair(left, right, 1, 1);
  endtask

  task automatic test_resets();
    match_config_t held_first = make_config(2, 45, 7, 500, 14);
    match_config_t held_second = make_config(1, 80, 3, 250, 33);
    match_config_t old_config = make_config(1, 40, 8, 300, 12);
    match_config_t new_config = make_config(3, 90, 2, 100, 40);
    match_config_t choices[3];
    match_config_t during[3];
    logic [29:0] separated;
    logic [31:0] left[$];
    logic [31:0] right[$];
    int index;
    exact_frames = 0;
    power_up();
    check_status("reset values after power-up");
    write_configuration(held_first);

    // core reset alone in mid-traffic
    note("core reset alone in mid-traffic");
    for (int row = 0; row < 6; row++) begin
      row_maker::make_scene(random, (row % 2 == 1) ? ROW_POINTS : random.range(20, 120), ROW_POINTS, 0, 40, 15,
                            left, right);
      push_pair(left, right, row == 0, row == 0 || row == 2);
    end
    wait_pairs(3);
    wait_partial_row();
    core_reset_pulse();
    note("first transfer offered in the first cycle after the core reset");
    for (int row = 0; row < 2; row++) begin
      make_sensitive_row(40, RESET_CONFIG, held_first, left, right, int'(RESET_CONFIG.disparity_max) + 4);
      push_pair(left, right, 0, 0);
    end
    #(SETTLE_NS);
    check_first_beats("core reset alone");
    for (int row = 0; row < 3; row++) begin
      make_random_scene(10, 100, 10, 100, 40, 15, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    check_status("after the core reset");

    // ring reset alone in mid-traffic, with a control at each edge from the release
    note("ring reset alone in mid-traffic");
    for (int row = 0; row < 8; row++) begin
      make_random_scene(60, ROW_POINTS, 60, ROW_POINTS, 40, 15, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    wait_frame_started();
    @(negedge ring_clk);
    ring_reset_pulse();
    probe_ring_release($realtime, 1, "ring reset alone", {1'b1, 44'd0});
    wait_frame_started();
    #(SETTLE_NS);
    for (int row = 0; row < 3; row++) begin
      make_random_scene(10, 100, 10, 100, 60, 15, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    check_status("after the ring reset");

    // both resets together
    note("both resets together in mid-traffic");
    write_configuration(held_second);
    for (int row = 0; row < 6; row++) begin
      row_maker::make_scene(random, random.range(60, ROW_POINTS), ROW_POINTS, 0, 40, 15, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    wait_pairs(2);
    wait_partial_row();
    both_resets_probed(1, "both resets", {1'b1, 44'd0});
    for (int row = 0; row < 3; row++) begin
      make_sensitive_row(40, RESET_CONFIG, held_second, left, right, int'(RESET_CONFIG.disparity_max) + 4);
      push_pair(left, right, row == 1, row == 1);
    end
    #(SETTLE_NS);
    check_first_beats("both resets");
    for (int row = 0; row < 2; row++) begin
      make_random_scene(10, 100, 10, 100, 60, 15, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    check_status("after both resets");

    // core reset during a handshake: the ring sends its held value again
    note("core reset during a handshake");
    for (int row = 0; row < 3; row++) begin
      make_random_scene(10, 100, 10, 100, 60, 15, left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    wait_frame_started();
    ring_shift_in({5'b00000, held_first});
    ring_pulse_update(held_first, index);
    repeat (2) @(negedge ring_clk);
    core_reset_pulse();
    #(SETTLE_NS);
    for (int row = 0; row < 3; row++) begin
      make_sensitive_row(40, held_first, RESET_CONFIG, left, right, int'(RESET_CONFIG.disparity_max) + 4);
      push_pair(left, right, row == 0, row == 0);
    end
    check_status("after a core reset during a handshake");

    // ring reset in each ring cycle of a handshake, one-row frames running
    note("ring reset in each ring cycle of a handshake");
    choices = '{old_config, new_config, RESET_CONFIG};
    separated = '0;
    for (int row = 0; row < 3; row++) begin
      int best = -1;
      logic [29:0] best_mask = '0;
      logic [31:0] candidate_left[$];
      logic [31:0] candidate_right[$];
      for (int attempt = 0; attempt < 40; attempt++) begin
        logic [29:0] mask;
        row_maker::make_scene(random, 24, 24, 0, 110, 25, candidate_left, candidate_right);
        mask = separation(candidate_left, candidate_right, choices);
        if (mask != '0 && $countones(mask | separated) > best) begin
          best = $countones(mask | separated);
          best_mask = mask;
          probe_left[row] = candidate_left;
          probe_right[row] = candidate_right;
        end
      end
      separated |= best_mask;
    end
    note($sformatf("the probe rows tell %0d of 30 single-field mixes from the three configurations",
                   $countones(separated)));
    open_choices = {};
    feeder_running = 1;
    fork
      feeder();
    join_none
    for (int offset = 0; offset < 12; offset++) begin
      int new_index;
      write_configuration(old_config);
      wait_cycles(150);
      ring_shift_in({5'b00000, new_config});
      ring_pulse_update(new_config, new_index);
      #(100.0 * offset + ((offset % 2 == 1) ? 20.0 : 70.0) - 50.0);
      ring_reset_pulse();
      note($sformatf("ring reset %0d ring cycle(s) into the handshake", offset));
      #(SETTLE_NS);
      wait_cycles(200);
    end

    // both resets in each ring cycle of a handshake from the reset values
    note("both resets in each ring cycle of a handshake");
    for (int offset = 0; offset < 12; offset++) begin
      int new_index;
      wait_cycles(150);
      ring_shift_in({5'b00000, new_config});
      ring_pulse_update(new_config, new_index);
      #(100.0 * offset + ((offset % 2 == 1) ? 45.0 : 95.0) - 50.0);
      both_resets_now();
      note($sformatf("both resets %0d ring cycle(s) into the handshake", offset));
      #(SETTLE_NS);
      wait_cycles(200);
    end
    feeder_running = 0;
    wait_quiet();
    begin
      int counts[3] = '{0, 0, 0};
      foreach (open_choices[i])
        foreach (choices[c])
          if (open_choices[i] == choices[c])
            counts[c]++;
      note($sformatf("frames that could take more than one value took the old one %0d times, the new %0d, the reset values %0d",
                     counts[0], counts[1], counts[2]));
    end
    check_status("after the handshake resets");

    // core reset in each ring cycle around an update
    note("core reset in each ring cycle around an update");
    for (int position = -6; position <= 9; position++)
      core_reset_near_update(position, (position % 2 == 0) ? 90.0 : 10.0,
                             (position % 2 == 0) ? held_first : held_second);
    core_reset_near_update(-2, 10.0, held_first);
    core_reset_near_update(-1, 90.0, held_second);

    // updates while the core is in reset: the last one wins
    note("updates while the core is in reset");
    @(posedge core_clk);
    #0.25;
    core_reset_assert();
    check_outputs_in_reset();
    repeat (5) @(negedge ring_clk);
    during[0] = make_config(0, 20, 9, 1000, 5);
    during[1] = make_config(2, 35, 1, 60, 50);
    during[2] = make_config(1, 75, 5, 450, 22);
    foreach (during[i]) begin
      ring_shift_in({5'b00000, during[i]});
      ring_pulse_update(during[i], index);
    end
    repeat (3) @(negedge ring_clk);
    for (int row = 0; row < 2; row++) begin
      make_random_scene(10, 60, 10, 60, 40, 15, left, right);
      push_pair(left, right, 0, 0);
    end
    @(posedge core_clk);
    #0.25;
    core_reset_release();
    #(SETTLE_NS);
    for (int row = 0; row < 3; row++) begin
      make_sensitive_row(40, during[2], during[1], left, right);
      push_pair(left, right, row == 0, row == 0);
    end
    check_status("after updates in core reset");
  endtask

  task automatic test_random();
    logic [31:0] left[$];
    logic [31:0] right[$];
    int resets = 0;
    exact_frames = 0;
    power_up();
    write_configuration(random_config());
    for (int episode = 0; episode < 400 && cycle < 60000; episode++) begin
      int action = random.range(0, 99);
      if (action < 50) begin
        int count = random.range(1, 4);
        for (int i = 0; i < count; i++) begin
          int left_count = random_length();
          int right_count = random.chance(70) ? left_count : random_length();
          bit start = random.chance(25);
          bit right_start = random.chance(6) ? !start : start;
          int disparity = random.range(5, 60);
          int clutter = random.range(0, 40);
          row_maker::make_scene(random, left_count, right_count, 0, disparity, clutter, left, right);
          if (random.chance(8) && left.size() > 4)
            for (int swap = 0; swap < 3; swap++) begin
              int a = random.range(0, left.size() - 1);
              int b = random.range(0, left.size() - 1);
              logic [31:0] point = left[a];
              left[a] = left[b];
              left[b] = point;
            end
          push_pair(left, right, start, right_start, random.chance(30) ? 8 : 0);
        end
      end else if (action < 58) begin
        left_valid_percent = random.chance(50) ? 100 : random.range(20, 95);
        right_valid_percent = random.chance(50) ? 100 : random.range(20, 95);
      end else if (action < 66) begin
        ready_mode = random.range(0, 2);
        ready_percent = random.range(20, 95);
      end else if (action < 76) begin
        note("configuration update");
        write_configuration(random_config(), 0, 0);
        if (random.chance(25)) begin
          note("second update during the handshake");
          ring_shift = 1'b1;
          ring_sdi = random.chance(50);
          @(negedge ring_clk);
          ring_shift = 1'b0;
          ring_update = 1'b1;
          model_update_dropped = 1;
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
      end else if (action < 80) begin
        wait_quiet();
      end else if (action < 82) begin
        note("clear_status");
        write_configuration(held_config, 1);
      end else if (action < 86 && resets < 4 && episode > 5) begin
        note("core reset");
        resets++;
        core_reset_pulse();
      end else if (action < 89 && resets < 4 && episode > 5) begin
        note("ring reset");
        resets++;
        @(negedge ring_clk);
        #(random.range(0, 99));
        ring_reset_pulse();
      end else if (action < 91 && resets < 4 && episode > 5) begin
        note("both resets");
        resets++;
        both_resets_pulse();
      end else begin
        wait_cycles(random.range(0, 600));
      end
      wait_queued_below(1200);
    end
    left_valid_percent = 100;
    right_valid_percent = 100;
    ready_mode = READY_ALWAYS;
    wait_quiet();
    #(SETTLE_NS);
    check_status("end of random traffic");
  endtask

  function automatic int random_length();
    int choice = random.range(0, 99);
    if (choice < 10) return random.range(0, 1);
    if (choice < 20) return random.range(BAND - 1, BAND + 1);
    if (choice < 30) return random.range(ROW_POINTS - 6, ROW_POINTS);
    if (choice < 33) return random.range(ROW_POINTS + 1, ROW_POINTS + 14);
    if (choice < 35) return random.range(300, 330);
    return random.range(2, 120);
  endfunction

  function automatic match_config_t random_config();
    int low = random.range(0, 6);
    int high = random.chance(5) ? random.range(0, 4) : random.range(6, 120);
    int orientation = random.range(0, 31);
    int gradient = random.chance(30) ? 2047 : random.range(0, 1200);
    int penalty = random.range(0, 63);
    return make_config(low, high, orientation, gradient, penalty);
  endfunction

  // ---------------------------------------------------------------------------
  // Case replay

  function automatic bit file_exists(string name);
    int handle = $fopen(name, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_words(string name);
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '1;
    $readmemh(name, case_words);
  endtask

  task automatic test_cases();
    string directory;
    int count;
    // a release built from a patched copy replays the cases of that copy
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases/points_128";
    if (!file_exists({directory, "/count.hex"}) || !file_exists({directory, "/band.hex"}) ||
        !file_exists({directory, "/points.hex"})) begin
      fail($sformatf("cannot open count.hex, band.hex or points.hex in %s", directory));
      return;
    end
    load_words({directory, "/band.hex"});
    if (case_words[0] != 64'(BAND)) begin
      fail($sformatf("cases were made for BAND %0d, the bench has %0d", case_words[0], BAND));
      return;
    end
    load_words({directory, "/points.hex"});
    if (case_words[0] != 64'(ROW_POINTS)) begin
      fail($sformatf("cases were made for rows of %0d points, the bench keeps %0d", case_words[0], ROW_POINTS));
      return;
    end
    load_words({directory, "/count.hex"});
    count = int'(case_words[0]);
    if (count <= 0 || count > 99) begin
      fail($sformatf("count.hex gives %0d cases", count));
      return;
    end
    exact_frames = 1;
    power_up();
    run_reset_frame(directory);
    for (int number = 0; number < count; number++)
      run_case(directory, number);
  endtask

  // Stimulus and expected beats of one case
  task automatic read_case(string input_name, string output_name, output bit ok,
      output match_config_t configuration, ref stream_beat_t left_beats[$],
      ref stream_beat_t right_beats[$], ref match_beat_t file_beats[$]);
    stream_beat_t beat;
    bit configured = 0;
    bit ended = 0;
    ok = 0;
    configuration = '0;
    left_beats = {};
    right_beats = {};
    file_beats = {};

    if (!file_exists(input_name) || !file_exists(output_name)) begin
      fail($sformatf("cannot open %s or %s", input_name, output_name));
      return;
    end

    // stimulus
    load_words(input_name);
    beat.not_before = 0;
    for (int i = 0; i < CASE_WORDS && !ended; i++) begin
      logic [63:0] word = case_words[i];
      case (word[63:56])
        8'h03: begin
          if (configured || i != 0)
            fail($sformatf("%s: configuration record at word %0d", input_name, i));
          configuration = word[39:0];
          configured = 1;
        end
        8'h01, 8'h02: begin
          beat.data = word[31:0];
          beat.last = word[32];
          beat.user = word[33];
          if (word[63:56] == 8'h01)
            left_beats.push_back(beat);
          else
            right_beats.push_back(beat);
        end
        8'hff: ended = 1;
        default: begin
          fail($sformatf("%s: word %0d has kind %h", input_name, i, word[63:56]));
          return;
        end
      endcase
    end
    if (!ended || !configured) begin
      fail($sformatf("%s: no end record or no configuration", input_name));
      return;
    end

    // expected beats
    load_words(output_name);
    ended = 0;
    for (int i = 0; i < CASE_WORDS && !ended; i++) begin
      logic [63:0] word = case_words[i];
      if (word[63:56] == 8'h04)
        file_beats.push_back(word[49:0]);
      else if (word[63:56] == 8'hff)
        ended = 1;
      else begin
        fail($sformatf("%s: word %0d has kind %h", output_name, i, word[63:56]));
        return;
      end
    end
    if (!ended) begin
      fail($sformatf("%s: no end record", output_name));
      return;
    end
    ok = 1;
  endtask

  // Queue a case and compare every match beat with the file
  task automatic replay_case(string label, stream_beat_t left_beats[$], stream_beat_t right_beats[$],
      match_beat_t file_beats[$]);
    case_mode = 1;
    case_label = label;
    case_expected = file_beats;
    case_beat = 0;
    foreach (left_beats[i])
      left_queue.push_back(left_beats[i]);
    foreach (right_beats[i])
      right_queue.push_back(right_beats[i]);
    wait_quiet();
    wait_cycles(300);
    if (case_beat != case_expected.size())
      fail($sformatf("%s: %0d of %0d beats received", label, case_beat, case_expected.size()));
    case_mode = 0;
    ready_mode = READY_ALWAYS;
    left_valid_percent = 100;
    right_valid_percent = 100;
  endtask

  task automatic run_case(string directory, int number);
    string input_name = $sformatf("%s/case_%02d.in.hex", directory, number);
    string output_name = $sformatf("%s/case_%02d.out.hex", directory, number);
    string label = $sformatf("case %0d", number);
    match_config_t configuration;
    stream_beat_t left_beats[$];
    stream_beat_t right_beats[$];
    match_beat_t model_beats[$];
    match_beat_t file_beats[$];
    bit ok;

    read_case(input_name, output_name, ok, configuration, left_beats, right_beats, file_beats);
    if (!ok)
      return;

    // the bench's own prediction against the file
    predict_case(configuration, left_beats, right_beats, model_beats);
    compare_case(label, model_beats, file_beats);

    // replay from reset
    note($sformatf("%s: %0d left and %0d right beats, %0d match beats, %s", label,
                   left_beats.size(), right_beats.size(), file_beats.size(), config_text(configuration)));
    both_resets_pulse();
    #(SETTLE_NS);
    write_configuration(configuration);
    left_valid_percent = (number % 2 == 1) ? 65 : 100;
    right_valid_percent = (number % 3 == 1) ? 55 : 100;
    ready_mode = (number % 3 == 2) ? READY_RANDOM : READY_ALWAYS;
    ready_percent = 60;
    replay_case(label, left_beats, right_beats, file_beats);
  endtask

  // A frame on the reset values straight after power-up, with the ring never written.
  // Its first row comes before the first start of frame, so it runs on the active
  // configuration's reset value and the rest on the pending one's. The file's
  // configuration record only names the reset values that the model used.
  task automatic run_reset_frame(string directory);
    string input_name = {directory, "/", RESET_FRAME, ".in.hex"};
    string output_name = {directory, "/", RESET_FRAME, ".out.hex"};
    string label = $sformatf("reset frame of release %s", RELEASE);
    match_config_t configuration;
    stream_beat_t left_beats[$];
    stream_beat_t right_beats[$];
    match_beat_t model_beats[$];
    match_beat_t file_beats[$];
    bit ok;

    read_case(input_name, output_name, ok, configuration, left_beats, right_beats, file_beats);
    if (!ok)
      return;
    if (configuration !== RESET_CONFIG) begin
      fail($sformatf("%s: the file was made on %s, the bench's reset values are %s", label,
                     config_text(configuration), config_text(RESET_CONFIG)));
      return;
    end

    // the bench's own prediction against the file
    predict_case(RESET_CONFIG, left_beats, right_beats, model_beats);
    compare_case(label, model_beats, file_beats);

    note($sformatf("%s: %0d left and %0d right beats, %0d match beats, %s, ring not written", label,
                   left_beats.size(), right_beats.size(), file_beats.size(), config_text(RESET_CONFIG)));
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    replay_case(label, left_beats, right_beats, file_beats);
    check_ring_word("after the reset frame", {5'b00000, RESET_CONFIG});
  endtask

  // Rows, pairs, frames and configuration as the block sees them, without timing
  task automatic predict_case(match_config_t configuration, stream_beat_t left_beats[$],
      stream_beat_t right_beats[$], ref match_beat_t beats[$]);
    row_assembler left_assembler = new();
    row_assembler right_assembler = new();
    match_config_t active = RESET_CONFIG;
    match_beat_t row_beats[$];
    int row = 2047;
    beats = {};
    foreach (left_beats[i])
      void'(left_assembler.accept(left_beats[i].data, left_beats[i].user, left_beats[i].last, 0));
    foreach (right_beats[i])
      void'(right_assembler.accept(right_beats[i].data, right_beats[i].user, right_beats[i].last, 0));
    while (left_assembler.done.size() > 0 && right_assembler.done.size() > 0) begin
      stream_row left = left_assembler.done.pop_front();
      stream_row right = right_assembler.done.pop_front();
      if (left.frame_start) begin
        active = configuration;
        row = 0;
      end else begin
        row = (row + 1) % 2048;
      end
      match_model::predict_row(left.points, right.points, active, row, left.frame_start, row_beats);
      foreach (row_beats[i])
        beats.push_back(row_beats[i]);
    end
  endtask

  function automatic void compare_case(string label, match_beat_t model_beats[$], match_beat_t file_beats[$]);
    int shown = 0;
    if (model_beats.size() != file_beats.size())
      fail($sformatf("%s: bench model gives %0d beats, the file %0d", label, model_beats.size(),
                     file_beats.size()));
    foreach (file_beats[i]) begin
      if (i >= model_beats.size())
        break;
      if (model_beats[i] !== file_beats[i]) begin
        fail($sformatf("%s beat %0d: file %s, bench model %s", label, i, beat_text(file_beats[i]),
                       beat_text(model_beats[i])));
        shown++;
        if (shown == 3)
          break;
      end
    end
    if (shown == 0 && model_beats.size() == file_beats.size())
      note($sformatf("%s: bench model agrees with the file on %0d beats", label, file_beats.size()));
  endfunction

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed));
    traffic_random = new(longint'(seed) + 1000);
    sink_random = new(longint'(seed) + 2000);
    current_frame = fixed_frame(0);
    history.push_back(RESET_CONFIG);
    $display("cringle_sm_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "back_to_back": test_back_to_back();
      "cases": test_cases();
      "lengths": test_lengths();
      "advance": test_advance();
      "backpressure": test_backpressure();
      "config": test_config();
      "frames": test_frames();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain, then watch for extra beats
    wait_quiet();
    wait_cycles(500);
    if (left_rows.current != null || right_rows.current != null || left_rows.done.size() > 0 ||
        right_rows.done.size() > 0)
      fail("bench: unpaired rows left at the end");
    note($sformatf("%0d rows checked, %0d with latency measured, worst %0d cycles", rows_checked,
                   latency_rows, worst_latency));
    finish_run();
  end

  // Time limit
  initial begin
    #(5.0e6);
    fail("time limit of 5 ms reached");
    finish_run();
  end

endmodule
