// Matrix state machine of the core. A matrix moves through idle, loading, factoring and
// finished. Setup copies from the ring are put in force only in idle, the status bits and the
// interrupt follow the end of each matrix, and the status goes back to the ring.
module core_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,

  // setup copy from the ring
  input  logic [3:0] setup_size,
  input  logic [7:0] setup_gap,
  input  logic [1:0] setup_irq_enable,
  input  logic       setup_new,
  output logic       setup_applied,
  input  logic [1:0] irq_clear,

  // status to the ring
  output logic       status_done,
  output logic       status_error,
  output logic       status_busy,
  output logic [5:0] status_fail_column,
  output logic [7:0] status_update_gap,
  output logic       core_ready,

  // streams
  input  logic       load_first,
  input  logic       load_done,
  input  logic       unload_done,
  output logic       load_enable,
  output logic       unload_enable,

  // setup in force
  output logic [3:0] size,
  output logic [7:0] issue_gap,

  // sequencer
  output logic       factor_start,
  input  logic       factor_end,
  input  logic       factor_error,
  input  logic [5:0] fail_column,
  input  logic [7:0] update_gap,

  output logic       irq
);

  typedef enum logic [1:0] {
    IDLE,
    LOADING,
    FACTORING,
    FINISHED
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       copy_waiting;
  logic       apply;
  logic [1:0] irq_enable;
  logic       loaded;
  logic       ended;
  logic       failed;
  logic       finish;
  logic       done_next;
  logic       error_next;

  // Setup in force, taken only in idle and never in the cycle of a first beat
  assign apply = (state == IDLE) && copy_waiting && !load_first;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_waiting <= 1'b0;
    end else begin
      copy_waiting <= setup_new || (copy_waiting && !apply);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      size <= 4'd8;
      issue_gap <= 8'h00;
      irq_enable <= 2'b00;
      core_ready <= 1'b0;
    end else if (apply) begin
      size <= setup_size;
      issue_gap <= setup_gap;
      irq_enable <= setup_irq_enable;
      core_ready <= 1'b1;
    end
  end

  assign setup_applied = core_ready && !copy_waiting;

  // Matrix state
  assign finish = (loaded || load_done) && (ended || factor_end);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (load_first) begin
          state_next = LOADING;
        end
      end
      LOADING: begin
        if (finish) begin
          state_next = FINISHED;
        end else if (load_done) begin
          state_next = FACTORING;
        end
      end
      FACTORING: begin
        if (finish) begin
          state_next = FINISHED;
        end
      end
      FINISHED: begin
        if (unload_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The last tile and the end of the factorization can arrive in either order, because a
  // failed pivot can end the factorization while tiles are still loading.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loaded <= 1'b0;
      ended <= 1'b0;
      failed <= 1'b0;
    end else if (state == IDLE) begin
      loaded <= 1'b0;
      ended <= 1'b0;
      failed <= 1'b0;
    end else begin
      if (load_done) begin
        loaded <= 1'b1;
      end
      if (factor_end) begin
        ended <= 1'b1;
        failed <= factor_error;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      factor_start <= 1'b0;
    end else begin
      factor_start <= load_first && (state == IDLE);
    end
  end

  assign load_enable = ((state == IDLE) && core_ready) || (state == LOADING);
  assign unload_enable = (state == FINISHED);
  assign status_busy = (state == LOADING) || (state == FACTORING);

  // Status. A bit set by the end of a factorization wins over an IRQ_CLEAR in the same cycle.
  always_comb begin
    done_next = status_done && !irq_clear[0];
    error_next = status_error && !irq_clear[1];
    if (load_first && state == IDLE) begin
      done_next = 1'b0;
      error_next = 1'b0;
    end
    if (status_busy && finish) begin
      error_next = factor_end ? factor_error : failed;
      done_next = !error_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
      irq <= 1'b0;
    end else begin
      status_done <= done_next;
      status_error <= error_next;
      irq <= (done_next && irq_enable[0]) || (error_next && irq_enable[1]);
    end
  end

  // Column of the failed pivot, 0 after a factorization without error
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_fail_column <= 6'd0;
      status_update_gap <= 8'hFF;
    end else if (factor_end && status_busy) begin
      status_fail_column <= factor_error ? fail_column : 6'd0;
      status_update_gap <= update_gap;
    end
  end

endmodule
