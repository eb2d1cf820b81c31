// Receiving side of a four-phase request and acknowledge crossing
module handshake_rx (
  input  logic clk,
  input  logic rst_n,

  input  logic req_async,
  input  logic sender_ready_async,
  output logic ack,
  output logic receiver_ready,
  output logic valid
);

  logic request;
  logic sender_ready;

  sync_bit u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_async),
    .sync_out (request)
  );

  sync_bit u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (sender_ready_async),
    .sync_out (sender_ready)
  );

  // We take transfers again only after the request has been seen low with the sender ready. A
  // request that is still high after our reset may belong to a transfer that the sender already
  // counts as done and whose data it is about to change. A sender that was reset is not ready,
  // and we drop our ready and acknowledge until it is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiver_ready <= 1'b0;
    end else if (!sender_ready) begin
      receiver_ready <= 1'b0;
    end else if (!request) begin
      receiver_ready <= 1'b1;
    end
  end

  // The sender's data is stable in the cycle of valid
  assign valid = receiver_ready && request && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!sender_ready) begin
      ack <= 1'b0;
    end else if (valid) begin
      ack <= 1'b1;
    end else if (!request) begin
      ack <= 1'b0;
    end
  end

endmodule
