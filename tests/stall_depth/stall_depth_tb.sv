// Stalled-sink depth testbench

module stall_depth_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Match beats held with the sink stalled, and the pacing lead
  localparam int HELD_BEATS = 9;
  localparam int LEAD = 16;
  localparam int THIRD_ROW_BEATS = LEAD + 1 + HELD_BEATS;

  localparam int ROWS = 4;
  localparam int STEPS = 4;
  localparam int QUIET_CYCLES = 1000;
  localparam longint CYCLE_LIMIT = 40000;
  localparam longint PERIOD_PS = 11111;

  typedef struct packed {
    logic        user;
    logic        last;
    logic [31:0] data;
  } beat_t;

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
  logic        m_match_tready = 1'b0;
  logic        m_match_tuser;
  logic        m_match_tlast;
  logic        ring_sdo;
  logic [8:0]  scan_out;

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
    .ring_sdi       (1'b0),
    .ring_sdo       (ring_sdo),
    .ring_shift     (1'b0),
    .ring_capture   (1'b0),
    .ring_update    (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  int points = 256;
  int errors = 0;
  longint cycle = 0;
  longint last_transfer = 0;
  beat_t left_queue[$];
  beat_t right_queue[$];
  logic [47:0] received[$];
  bit left_fire;
  bit right_fire;
  bit match_fire;
  bit sink_open = 0;
  int sink_credit = 0;
  int left_rows = 0;
  int right_rows = 0;
  int left_beats = 0;
  int right_beats = 0;
  int matches_taken = 0;
  int match_rows = 0;

  function automatic void fail(string message);
    errors++;
    $display("stall_depth: ERROR: %s", message);
  endfunction

  // Clocks
  initial forever begin
    #((PERIOD_PS - PERIOD_PS / 2) * 1ps);
    core_clk = 1'b1;
    #((PERIOD_PS / 2) * 1ps);
    core_clk = 1'b0;
  end

  initial forever begin
    #50.0;
    ring_clk = ~ring_clk;
  end

  // Sample at the falling edge, where every port has settled
  always @(negedge core_clk) begin
    left_fire = core_rst_n && s_left_tvalid && s_left_tready;
    right_fire = core_rst_n && s_right_tvalid && s_right_tready;
    match_fire = core_rst_n && m_match_tvalid && m_match_tready;
  end

  // Count the transfers at the rising edge, then drive the next beats
  always @(posedge core_clk) begin
    cycle++;
    if (left_fire || right_fire || match_fire)
      last_transfer = cycle;
    if (left_fire) begin
      left_rows += left_queue[0].last;
      left_beats = left_queue[0].last ? 0 : left_beats + 1;
      void'(left_queue.pop_front());
    end
    if (right_fire) begin
      right_rows += right_queue[0].last;
      right_beats = right_queue[0].last ? 0 : right_beats + 1;
      void'(right_queue.pop_front());
    end
    if (match_fire) begin
      matches_taken++;
      if (sink_credit > 0)
        sink_credit--;
      receive(m_match_tdata, m_match_tuser, m_match_tlast);
    end
    left_fire = 0;
    right_fire = 0;
    match_fire = 0;

    #1;
    s_left_tvalid = left_queue.size() > 0;
    {s_left_tuser, s_left_tlast, s_left_tdata} = (left_queue.size() > 0) ? left_queue[0] : '0;
    s_right_tvalid = right_queue.size() > 0;
    {s_right_tuser, s_right_tlast, s_right_tdata} = (right_queue.size() > 0) ? right_queue[0] : '0;
    m_match_tready = sink_open || sink_credit > 0;
  end

  // Every left point has one right point 4 pixels left of it, and the reset configuration
  // pairs no other: within the window the orientations differ by 8 or more, or the polarity.
  function automatic logic [31:0] row_point(int index, bit left);
    logic [13:0] column = 14'(60 * index + (left ? 32 : 0));
    logic [5:0] orientation = 6'(8 * index);
    logic polarity = index[3];
    return {11'd1000, polarity, orientation, column};
  endfunction

  task automatic queue_rows();
    for (int row = 0; row < ROWS; row++)
      for (int index = 0; index < points; index++) begin
        left_queue.push_back({row == 0 && index == 0, index == points - 1, row_point(index, 1)});
        right_queue.push_back({row == 0 && index == 0, index == points - 1, row_point(index, 0)});
      end
  endtask

  // Each row's beats, by descending left column, each a match at 4 pixels of cost 0
  task automatic receive(logic [47:0] data, logic user, logic last);
    int index = points - 1 - received.size();
    logic [47:0] expected = {11'(match_rows), 14'(60 * index + 32), 12'd32, 10'd0, 1'b1};
    if (data !== expected || user !== (match_rows == 0 && received.size() == 0) || last !== (index == 0))
      fail($sformatf("row %0d beat %0d: %h user %b last %b, expected %h", match_rows, received.size(), data,
                     user, last, expected));
    received.push_back(data);
    if (last || received.size() == points) begin
      match_rows++;
      received = {};
    end
  endtask

  task automatic wait_quiet();
    while (cycle - last_transfer < QUIET_CYCLES && cycle < CYCLE_LIMIT)
      @(posedge core_clk);
    if (cycle >= CYCLE_LIMIT)
      fail($sformatf("transfers still going on after %0d cycles", CYCLE_LIMIT));
  endtask

  initial begin
    void'($value$plusargs("points=%d", points));
    $display("stall_depth: rows of %0d points, match sink stalled", points);

    // Both resets, then the ring's handshake of its reset values
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #300;
    ring_rst_n = 1'b1;
    #200;
    core_rst_n = 1'b1;
    #2500;

    // Offer full rows with the sink stalled until both streams stop
    queue_rows();
    wait_quiet();
    $display("stall_depth: streams stopped at cycle %0d: %0d rows and %0d beats on the left, %0d rows and %0d beats on the right, m_match_tvalid %b, %0d match beats taken",
             last_transfer, left_rows, left_beats, right_rows, right_beats, m_match_tvalid, matches_taken);
    if (left_rows != 2 || right_rows != 2 || left_beats != THIRD_ROW_BEATS || right_beats != THIRD_ROW_BEATS)
      fail($sformatf("expected 2 rows and %0d beats of the third on each stream, %0d match beats held",
                     THIRD_ROW_BEATS, HELD_BEATS));
    if (m_match_tvalid !== 1'b1 || matches_taken != 0)
      fail("expected one match beat offered and none taken");

    // Each beat that the sink takes lets one more beat in on each stream
    for (int step = 1; step <= STEPS; step++) begin
      sink_credit = 1;
      repeat (200) @(posedge core_clk);
      $display("stall_depth: %0d match beat(s) taken, %0d and %0d beats of the third row", step, left_beats,
               right_beats);
      if (left_beats != THIRD_ROW_BEATS + step || right_beats != THIRD_ROW_BEATS + step)
        fail($sformatf("expected %0d beats of the third row", THIRD_ROW_BEATS + step));
    end

    // Open the sink: every row goes in and every match comes out
    sink_open = 1;
    wait_quiet();
    if (left_rows != ROWS || right_rows != ROWS || match_rows != ROWS)
      fail($sformatf("with the sink open: %0d and %0d rows taken, %0d rows of matches, expected %0d", left_rows,
                     right_rows, match_rows, ROWS));
    $display("stall_depth: %0d rows of %0d matches each with the sink open", match_rows, points);

    if (errors == 0)
      $display("stall_depth: PASS, %0d match beats held, %0d beats of the third row taken", HELD_BEATS, THIRD_ROW_BEATS);
    else
      $error("stall_depth: FAIL, %0d error(s)", errors);
    $finish;
  end

endmodule
