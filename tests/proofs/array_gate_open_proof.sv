// Band array open clock gate proof

`include "proof_defines.svh"
`include "row_points.svh"

// Inputs of an odd cell, and those that it reads from the pair above
typedef struct packed {
  logic        step_valid;
  logic        step_first;
  logic        step_advance;
  logic [5:0]  penalty;
  logic        pair_valid;
  logic [5:0]  score;
  logic [15:0] lower_new_penalty;
  logic [15:0] lower_match_penalty;
  logic [15:0] lower_occlusion_penalty;
  logic [15:0] lower_skip_penalty;
  logic        lower_match_wins;
  logic        lower_occlusion_wins;
  logic [15:0] lower_previous;
  logic        upper_valid;
  logic [15:0] upper_value;
} odd_cell_inputs;

typedef struct packed {
  logic [15:0] new_penalty;
  logic [15:0] match_penalty;
  logic [15:0] occlusion_penalty;
  logic [15:0] skip_penalty;
  logic        match_wins;
  logic        occlusion_wins;
} upper_cell_inputs;

module array_gate_open_proof #(
  parameter int BAND = `BAND,
  localparam int POINT_BITS = $clog2(`ROW_POINTS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               step_valid,
  input  logic               step_first,
  input  logic               step_last,
  input  logic               step_advance,
  input  logic [5:0]         step_penalty,
  input  logic [POINT_BITS-1:0] step_index,
  input  logic               step_half,
  input  logic [10:0]        step_left_gradient,
  input  logic [5:0]         step_left_orientation,
  input  logic [BAND-1:0]    step_pair_valid,
  input  logic [BAND*11-1:0] step_right_gradient,
  input  logic [BAND*6-1:0]  step_right_orientation,
  input  odd_cell_inputs     relevance_inputs,
  input  upper_cell_inputs [1:0] relevance_upper
);

  localparam int PAIRS = (BAND + 1) / 2;

  typedef struct packed {
    logic                pointer_write;
    logic [POINT_BITS:0] pointer_address;
    logic [63:0]         pointer_data;
    logic                row_written;
  } array_outputs;

  array_outputs original;
  array_outputs mutant;

  // Original and mutant on the same inputs
  band_array #(
    .BAND (BAND)
    `ROW_POINTS_PARAMETER
  ) u_original (
    .clk, .rst_n, .scan_en, .step_valid, .step_first, .step_last, .step_advance, .step_penalty,
    .step_index, .step_half, .step_left_gradient, .step_left_orientation, .step_pair_valid,
    .step_right_gradient, .step_right_orientation,
    .pointer_write   (original.pointer_write),
    .pointer_address (original.pointer_address),
    .pointer_data    (original.pointer_data),
    .row_written     (original.row_written)
  );

  band_array_mutant #(
    .BAND (BAND)
    `ROW_POINTS_PARAMETER
  ) u_mutant (
    .clk, .rst_n, .scan_en, .step_valid, .step_first, .step_last, .step_advance, .step_penalty,
    .step_index, .step_half, .step_left_gradient, .step_left_orientation, .step_pair_valid,
    .step_right_gradient, .step_right_orientation,
    .pointer_write   (mutant.pointer_write),
    .pointer_address (mutant.pointer_address),
    .pointer_data    (mutant.pointer_data),
    .row_written     (mutant.row_written)
  );

  // Start both in reset, in functional mode
  logic first_cycle = 1'b1;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle)
      assume (!rst_n);
    assume (!scan_en);
  end

  // Tie the freed pair scores between the copies
  for (genvar k = 0; k < BAND; k++) begin : score_tie
    always_comb
      assume (u_original.scorer[k].u_pair_scorer.next_score == u_mutant.scorer[k].u_pair_scorer.next_score);
  end

  // Compare the cells' values and the step valid bits, equal at power-up
  `include "state_compare.svh"

  // The pointer macros take the address and data only with a write
  always_comb begin
    same_write: assert (original.pointer_write == mutant.pointer_write);
    same_row_written: assert (original.row_written == mutant.row_written);
    if (original.pointer_write) begin
      same_pointer_address: assert (original.pointer_address == mutant.pointer_address);
      same_pointer_data: assert (original.pointer_data == mutant.pointer_data);
    end
  end

  // The registers that load on every edge of the gated clock are equal in each cycle
  // in which a step reads them. A step at slot pair m opened the gate on every edge
  // since it entered the array, so both copies loaded the same values on its way.
  wire [PAIRS-1:0] stage_valid = u_original.stage_valid;

  for (genvar m = 0; m < PAIRS; m++) begin : stage
    always_comb begin
      if (stage_valid[m]) begin
        same_stage_first: assert (u_original.stage_first[m] == u_mutant.stage_first[m]);
        same_stage_last: assert (u_original.stage_last[m] == u_mutant.stage_last[m]);
        same_stage_advance: assert (u_original.stage_advance[m] == u_mutant.stage_advance[m]);
        same_stage_half: assert (u_original.stage_half[m] == u_mutant.stage_half[m]);
        same_stage_penalty: assert (u_original.stage_penalty[m] == u_mutant.stage_penalty[m]);
        same_stage_index: assert (u_original.stage_index[m] == u_mutant.stage_index[m]);
      end
    end
  end

  always_comb begin
    if (stage_valid[0]) begin
      same_score_valid: assert (u_original.score_valid == u_mutant.score_valid);
      same_score: assert (u_original.score == u_mutant.score);
      same_score_penalty: assert (u_original.score_penalty == u_mutant.score_penalty);
    end
  end

  for (genvar k = 0; k < BAND; k++) begin : slot
    for (genvar j = 1; j <= k / 2; j++) begin : skew
      always_comb begin
        if (stage_valid[j]) begin
          same_valid_stage: assert (u_original.u_slot_skew.slot[k].stage[j].valid_stage
                                    == u_mutant.u_slot_skew.slot[k].stage[j].valid_stage);
          same_score_stage: assert (u_original.u_slot_skew.slot[k].stage[j].score_stage
                                    == u_mutant.u_slot_skew.slot[k].stage[j].score_stage);
        end
      end
    end

    if (k % 2 == 0 && k > 0) begin : summed
      always_comb begin
        if (stage_valid[k / 2])
          same_summed: assert (u_original.u_slot_skew.slot[k].even_slot.summed.score_penalty
                               == u_mutant.u_slot_skew.slot[k].even_slot.summed.score_penalty);
      end
    end

    for (genvar j = 1; j <= PAIRS - 1 - k / 2; j++) begin : deskew
      always_comb begin
        if (stage_valid[k / 2 + j])
          same_code_stage: assert (u_original.u_pointer_deskew.slot[k].stage[j].code_stage
                                   == u_mutant.u_pointer_deskew.slot[k].stage[j].code_stage);
      end
    end
  end

`ifndef SKIP_INVARIANTS
  // Tie the cells' cut outputs. A cell's outputs are a function of its inputs and its
  // value, so the two copies' cells agree whenever they read the same. The constant
  // inputs are left out.
  `define EVEN_CELL(copy) copy.pair[m].u_even_cell
  `define EVEN_INPUTS(copy) {`EVEN_CELL(copy).step_valid, `EVEN_CELL(copy).step_first, \
    `EVEN_CELL(copy).step_advance, `EVEN_CELL(copy).penalty, `EVEN_CELL(copy).pair_valid, \
    `EVEN_CELL(copy).score, `EVEN_CELL(copy).score_penalty, `EVEN_CELL(copy).lower_value, \
    `EVEN_CELL(copy).lower_previous, `EVEN_CELL(copy).upper_value, `EVEN_CELL(copy).value}
  `define EVEN_OUTPUTS(copy) {`EVEN_CELL(copy).new_value, `EVEN_CELL(copy).code, \
    `EVEN_CELL(copy).new_penalty, `EVEN_CELL(copy).match_penalty, `EVEN_CELL(copy).occlusion_penalty, \
    `EVEN_CELL(copy).skip_penalty, `EVEN_CELL(copy).match_wins, `EVEN_CELL(copy).occlusion_wins}
  `define ODD_CELL(copy) copy.pair[m].odd.u_odd_cell
  `define ODD_INPUTS(copy) {`ODD_CELL(copy).step_valid, `ODD_CELL(copy).step_first, \
    `ODD_CELL(copy).step_advance, `ODD_CELL(copy).penalty, `ODD_CELL(copy).pair_valid, \
    `ODD_CELL(copy).score, `ODD_CELL(copy).lower_new_penalty, `ODD_CELL(copy).lower_match_penalty, \
    `ODD_CELL(copy).lower_occlusion_penalty, `ODD_CELL(copy).lower_skip_penalty, \
    `ODD_CELL(copy).lower_match_wins, `ODD_CELL(copy).lower_occlusion_wins, \
    `ODD_CELL(copy).lower_previous, `ODD_CELL(copy).upper_valid, `ODD_CELL(copy).upper_value, \
    `ODD_CELL(copy).value}
  `define ODD_UPPER(copy) {`ODD_CELL(copy).upper_new_penalty, `ODD_CELL(copy).upper_match_penalty, \
    `ODD_CELL(copy).upper_occlusion_penalty, `ODD_CELL(copy).upper_skip_penalty, \
    `ODD_CELL(copy).upper_match_wins, `ODD_CELL(copy).upper_occlusion_wins}
  `define ODD_OUTPUTS(copy) {`ODD_CELL(copy).new_value, `ODD_CELL(copy).code}

  for (genvar m = 0; m < PAIRS; m++) begin : cell_tie
    always_comb begin
      if (`EVEN_INPUTS(u_original) == `EVEN_INPUTS(u_mutant))
        assume (`EVEN_OUTPUTS(u_original) == `EVEN_OUTPUTS(u_mutant));
    end

    // An odd cell reads the pair above only with upper_new, as checked below
    if (2 * m + 1 < BAND) begin : odd
      always_comb begin
        if (`ODD_INPUTS(u_original) == `ODD_INPUTS(u_mutant)
            && (!`ODD_CELL(u_original).odd_candidates.upper_new
                || `ODD_UPPER(u_original) == `ODD_UPPER(u_mutant)))
          assume (`ODD_OUTPUTS(u_original) == `ODD_OUTPUTS(u_mutant));
      end
    end
  end

  // Check that an odd cell's outputs do not depend on the pair above without upper_new,
  // on two odd cells that differ only in those inputs and have the same free value
  for (genvar copy = 0; copy < 2; copy++) begin : relevance
    band_cell #(
      .EVEN (1'b0)
    ) u_odd_cell (
      .clk,
      .step_valid              (relevance_inputs.step_valid),
      .step_first              (relevance_inputs.step_first),
      .step_advance            (relevance_inputs.step_advance),
      .penalty                 (relevance_inputs.penalty),
      .pair_valid              (relevance_inputs.pair_valid),
      .score                   (relevance_inputs.score),
      .score_penalty           (7'd0),
      .lower_value             (16'hFFFF),
      .lower_new_penalty       (relevance_inputs.lower_new_penalty),
      .lower_match_penalty     (relevance_inputs.lower_match_penalty),
      .lower_occlusion_penalty (relevance_inputs.lower_occlusion_penalty),
      .lower_skip_penalty      (relevance_inputs.lower_skip_penalty),
      .lower_match_wins        (relevance_inputs.lower_match_wins),
      .lower_occlusion_wins    (relevance_inputs.lower_occlusion_wins),
      .lower_previous          (relevance_inputs.lower_previous),
      .upper_valid             (relevance_inputs.upper_valid),
      .upper_value             (relevance_inputs.upper_value),
      .upper_new_penalty       (relevance_upper[copy].new_penalty),
      .upper_match_penalty     (relevance_upper[copy].match_penalty),
      .upper_occlusion_penalty (relevance_upper[copy].occlusion_penalty),
      .upper_skip_penalty      (relevance_upper[copy].skip_penalty),
      .upper_match_wins        (relevance_upper[copy].match_wins),
      .upper_occlusion_wins    (relevance_upper[copy].occlusion_wins),
      .value                   (),
      .value_previous          (),
      .new_penalty             (),
      .match_penalty           (),
      .occlusion_penalty       (),
      .skip_penalty            (),
      .match_wins              (),
      .occlusion_wins          (),
      .code                    ()
    );
  end

  always_comb begin
    assume (relevance[0].u_odd_cell.value == relevance[1].u_odd_cell.value);
    if (!relevance[0].u_odd_cell.odd_candidates.upper_new)
      upper_read_with_upper_new: assert (relevance[0].u_odd_cell.new_value == relevance[1].u_odd_cell.new_value
                                         && relevance[0].u_odd_cell.code == relevance[1].u_odd_cell.code);
  end
`endif

endmodule
