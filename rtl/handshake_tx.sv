// Sending side of a four-phase request and acknowledge crossing. Each side also shows a ready
// level. A side that has been reset drops its ready, and the two sides agree again before the
// next transfer, so that neither a request nor an acknowledge left over from before a reset is
// taken for a new one.
module handshake_tx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // sender
  input  logic             send,
  input  logic             start,
  input  logic [WIDTH-1:0] value,
  output logic             load,
  output logic             idle,
  output logic             resend,

  // crossing
  output logic [WIDTH-1:0] data,
  output logic             req,
  output logic             sender_ready,
  input  logic             ack_async,
  input  logic             receiver_ready_async
);

  logic ack;
  logic receiver_ready;
  logic abort;

  sync_bit u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack_async),
    .sync_out (ack)
  );

  // Resets high, so that only a real low from the receiver counts
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (receiver_ready_async),
    .sync_out (receiver_ready)
  );

  // After our reset we stay not ready until the receiver has shown that it saw this. It clears
  // its acknowledge at that point, so an acknowledge of a request cut by our reset can no
  // longer arrive once we start again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sender_ready <= 1'b0;
    end else if (!receiver_ready) begin
      sender_ready <= 1'b1;
    end
  end

  // Handshake phases
  assign idle = sender_ready && !req && !ack;
  assign load = idle && receiver_ready && (start || resend);

  // A receiver that was reset while our request was high waits for the request to fall, so
  // we withdraw it and send again.
  assign abort = req && !ack && !receiver_ready;

  // Transfer owed after a send pulse, our own reset or a reset of the receiver
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend <= 1'b1;
    end else begin
      resend <= (resend && !load) || send || abort || !receiver_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (load) begin
      req <= 1'b1;
    end else if (req && (ack || !receiver_ready)) begin
      req <= 1'b0;
    end
  end

  // Crossing data, no reset, held while the handshake is busy
  always_ff @(posedge clk) begin
    if (load) begin
      data <= value;
    end
  end

endmodule
