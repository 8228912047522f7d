// Backtrace clock enable proof

module backtrace_enable_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        row_push,
  input  logic [8:0]  row_left_count,
  input  logic [8:0]  row_right_count,
  input  logic [8:0]  row_band_start,
  input  logic [2:0]  row_sequence,
  input  logic        row_frame_start,
  input  logic        row_written,
  input  logic [63:0] pointer_data,
  input  logic [31:0] left_data,
  input  logic [31:0] right_data,
  input  logic        m_match_tready
);

  localparam int OUTPUT_BITS = 1 + 9 + 1 + 3 + 8 + 1 + 3 + 8 + 48 + 1 + 1 + 1 + 1 + 1 + 9;

  logic [OUTPUT_BITS-1:0] original_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  // Original and mutant on the same inputs
  backtrace u_original (
    .clk, .rst_n, .scan_en, .row_push, .row_left_count, .row_right_count, .row_band_start,
    .row_sequence, .row_frame_start, .row_written, .pointer_data, .left_data, .right_data,
    .m_match_tready,
    .pointer_read    (original_outputs[0]),
    .pointer_address (original_outputs[9:1]),
    .left_read       (original_outputs[10]),
    .left_sequence   (original_outputs[13:11]),
    .left_index      (original_outputs[21:14]),
    .right_read      (original_outputs[22]),
    .right_sequence  (original_outputs[25:23]),
    .right_index     (original_outputs[33:26]),
    .m_match_tdata   (original_outputs[81:34]),
    .m_match_tvalid  (original_outputs[82]),
    .m_match_tuser   (original_outputs[83]),
    .m_match_tlast   (original_outputs[84]),
    .row_done        (original_outputs[85]),
    .walking         (original_outputs[86]),
    .walked          (original_outputs[95:87])
  );

  backtrace_mutant u_mutant (
    .clk, .rst_n, .scan_en, .row_push, .row_left_count, .row_right_count, .row_band_start,
    .row_sequence, .row_frame_start, .row_written, .pointer_data, .left_data, .right_data,
    .m_match_tready,
    .pointer_read    (mutant_outputs[0]),
    .pointer_address (mutant_outputs[9:1]),
    .left_read       (mutant_outputs[10]),
    .left_sequence   (mutant_outputs[13:11]),
    .left_index      (mutant_outputs[21:14]),
    .right_read      (mutant_outputs[22]),
    .right_sequence  (mutant_outputs[25:23]),
    .right_index     (mutant_outputs[33:26]),
    .m_match_tdata   (mutant_outputs[81:34]),
    .m_match_tvalid  (mutant_outputs[82]),
    .m_match_tuser   (mutant_outputs[83]),
    .m_match_tlast   (mutant_outputs[84]),
    .row_done        (mutant_outputs[85]),
    .walking         (mutant_outputs[86]),
    .walked          (mutant_outputs[95:87])
  );

  // Start both in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle)
      assume (!rst_n);
  end

  // Take the backtrace's rule of at most four rows between push and walk
  always_comb begin
    if (rst_n)
      assume (!row_push || 3'(u_original.push_pointer - u_original.walk_pointer) != 3'd4);
  end

  // Compare every register and memory word, equal at power-up
  `include "state_compare.svh"

  always_comb begin
    same_outputs: assert (original_outputs == mutant_outputs);
  end

  // Count the words and beats in flight, and order the row pointers
  function automatic logic [3:0] beats(input logic [5:0] match, input logic [5:0] row_end);
    logic [3:0] count = '0;
    for (int stage = 0; stage < 6; stage++)
      count += 4'(match[stage] || row_end[stage]);
    return count;
  endfunction

`ifndef SKIP_INVARIANTS
  always_comb begin
    if (rst_n) begin
      words_counted: assert (4'(u_original.words_outstanding)
                             == 4'(u_original.pointer_read) + 4'(u_original.word_flight[0])
                                + 4'(u_original.word_flight[1]) + 4'(u_original.transport_valid)
                                + 4'(u_original.word_count));
      words_bounded: assert (u_original.words_outstanding <= 3'd5);
      beats_counted: assert (4'(u_original.beats_in_flight)
                             == beats(u_original.token_match, u_original.token_end));
      frame_start_on_beat: assert ((u_original.token_frame_start
                                    & ~(u_original.token_match | u_original.token_end)) == '0);
      queue_never_overflows: assert (!u_original.u_match_queue.entry_write || u_original.u_match_queue.entry_read
                                     || u_original.u_match_queue.occupancy != 4'd8);
      queue_credit: assert (5'(u_original.queue_occupancy) + 5'(u_original.beats_in_flight) <= 5'd8);
      rows_bounded: assert (3'(u_original.push_pointer - u_original.walk_pointer) <= 3'd4);
      fetch_between: assert (3'(u_original.fetch_pointer - u_original.walk_pointer)
                             <= 3'(u_original.push_pointer - u_original.walk_pointer));
    end
  end
`endif

endmodule
