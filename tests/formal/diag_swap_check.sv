// Formal check that the last two priorities of the factor sequencer's job (diag_unit, job_of: the
// pivot sum before the held sum when neither has an earlier claim) never compete: in no reachable
// state are the arguments from which the next job is formed such that both are due and every
// earlier rule is passed over. Where this holds, a copy of diag_unit that takes the two in the
// other order forms the same job in every reachable state.
module diag_swap_check (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       test_mode,
  input logic       clear,
  input logic       step_issued,
  input logic [2:0] job,
  input logic [2:0] factor_phase,
  input logic [2:0] factor_step,
  input logic [2:0] dot_kind,
  input logic [3:0] roots_next,
  input logic [3:0] started_next,
  input logic [3:0] next_row,
  input logic       chain_pending,
  input logic       held_valid,
  input logic       held_arrives,
  input logic       pivot_pending,
  input logic       chain_valid,
  input logic       chain_arrives,
  input logic       hold_pending,
  input logic       diagonal_pending,
  input logic [7:0] written_next,
  input logic       issued_active,
  input logic [2:0] issued_kind,
  input logic       issued_chain,
  input logic       issued_pivot,
  input logic       issued_chain_written,
  input logic       issued_late,
  input logic [3:0] issued_row,
  input logic       issued_hold,
  input logic       issued_hold_written,
  input logic       issued_diagonal
);
  localparam logic [2:0] C_STEP = 3'd2;
  localparam logic [2:0] JOB_NONE = 3'd0;
  localparam logic [2:0] JOB_CHAIN = 3'd1;

  function automatic logic competing(input logic active, input logic [2:0] kind, input logic chain,
                                     input logic held, input logic pivot,
                                     input logic chain_written, input logic late,
                                     input logic rows_done, input logic hold,
                                     input logic hold_written, input logic diagonal);
    return active && kind == JOB_NONE && !(chain && held)
           && !(pivot && !chain && (chain_written || late)) && rows_done
           && !(hold && hold_written) && !diagonal && pivot && !chain && hold;
  endfunction

  logic idle_active;
  logic idle_competing;
  logic issued_competing;

  assign idle_active = factor_phase == C_STEP && roots_next > {1'b0, factor_step}
                       && (factor_step == 3'd0 || started_next >= {1'b0, factor_step});
  assign idle_competing = competing(idle_active, dot_kind, chain_pending, held_valid || held_arrives,
                                    pivot_pending, chain_valid || chain_arrives,
                                    factor_step >= 3'd3, next_row[3], hold_pending,
                                    written_next[factor_step + 3'd1] && written_next[factor_step + 3'd2],
                                    diagonal_pending);
  assign issued_competing = competing(issued_active, issued_kind, issued_chain,
                                      held_arrives || (held_valid && job != JOB_CHAIN),
                                      issued_pivot, issued_chain_written, issued_late,
                                      issued_row[3], issued_hold, issued_hold_written,
                                      issued_diagonal);

  // The environment: reset in the first cycle, functional mode
  logic initial_cycle = 1'b1;
  always @(posedge core_clk) initial_cycle <= 1'b0;
  always @* begin
    if (initial_cycle) assume (!core_rst_n);
    assume (!test_mode);
  end

  always @(posedge core_clk) begin
    if (core_rst_n && !initial_cycle && !clear)
      last_priorities_never_compete: assert (!(step_issued ? issued_competing : idle_competing));
  end
endmodule

bind diag_unit diag_swap_check u_swap_check (
  .core_clk, .core_rst_n, .test_mode, .clear, .step_issued, .job,
  .factor_phase(3'(factor_phase)), .factor_step, .dot_kind, .roots_next, .started_next, .next_row,
  .chain_pending, .held_valid, .held_arrives, .pivot_pending, .chain_valid, .chain_arrives,
  .hold_pending, .diagonal_pending, .written_next, .issued_active, .issued_kind, .issued_chain,
  .issued_pivot, .issued_chain_written, .issued_late, .issued_row, .issued_hold,
  .issued_hold_written, .issued_diagonal
);
