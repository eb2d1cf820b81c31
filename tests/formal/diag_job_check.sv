// Formal check of the factor sequencer's registered job in diag_unit against the priority rules on
// the current state (diag_unit, factor sequencer). The job register is formed from the state that
// the sequencer takes at each edge; this property states the rules once more, on the state as it
// is, and is bound into diag_unit for the proof that tests/formal/run.sh runs.
module diag_job_check (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       test_mode,
  input logic [2:0] job,
  input logic [2:0] factor_phase,
  input logic [2:0] factor_step,
  input logic [2:0] dot_kind,
  input logic [3:0] root_count,
  input logic [3:0] inverse_started,
  input logic [3:0] next_row,
  input logic       chain_pending,
  input logic       held_valid,
  input logic       pivot_pending,
  input logic       chain_valid,
  input logic       hold_pending,
  input logic       diagonal_pending,
  input logic [7:0] written
);
  localparam logic [2:0] C_STEP = 3'd2;
  localparam logic [2:0] JOB_NONE = 3'd0;
  localparam logic [2:0] JOB_CHAIN = 3'd1;
  localparam logic [2:0] JOB_DIAG = 3'd2;
  localparam logic [2:0] JOB_PIVOT = 3'd3;
  localparam logic [2:0] JOB_ROWS = 3'd4;
  localparam logic [2:0] JOB_HOLD = 3'd5;

  logic [2:0] job_rule;

  // A sum that has started runs to its last term; otherwise the first of: the chain scale once
  // the held sum is in, the pivot sum once the chain scale is issued (or from step 3 on), the next
  // row, the held sum once both of its column entries are written, the diagonal, the pivot sum,
  // the held sum.
  always_comb begin
    job_rule = JOB_NONE;
    if (factor_phase == C_STEP && root_count > {1'b0, factor_step}
        && (factor_step == 3'd0 || inverse_started >= {1'b0, factor_step})) begin
      if (dot_kind != JOB_NONE) job_rule = dot_kind;
      else if (chain_pending && held_valid) job_rule = JOB_CHAIN;
      else if (pivot_pending && !chain_pending && (chain_valid || factor_step >= 3'd3)) job_rule = JOB_PIVOT;
      else if (!next_row[3]) job_rule = JOB_ROWS;
      else if (hold_pending && written[factor_step + 3'd1] && written[factor_step + 3'd2]) job_rule = JOB_HOLD;
      else if (diagonal_pending) job_rule = JOB_DIAG;
      else if (pivot_pending && !chain_pending) job_rule = JOB_PIVOT;
      else if (hold_pending) job_rule = JOB_HOLD;
    end
  end

  // The environment: reset in the first cycle, functional mode
  logic initial_cycle = 1'b1;
  always @(posedge core_clk) initial_cycle <= 1'b0;
  always @* begin
    if (initial_cycle) assume (!core_rst_n);
    assume (!test_mode);
  end

  always @(posedge core_clk) begin
    if (core_rst_n && !initial_cycle) job_matches_rules: assert (job == job_rule);
  end
endmodule

bind diag_unit diag_job_check u_job_check (
  .core_clk, .core_rst_n, .test_mode, .job, .factor_phase(3'(factor_phase)), .factor_step, .dot_kind, .root_count,
  .inverse_started, .next_row, .chain_pending, .held_valid, .pivot_pending, .chain_valid,
  .hold_pending, .diagonal_pending, .written
);
