// Register ring frame handling. Every byte is forwarded one cycle after it arrives. The hop
// count is decremented, and a frame that arrives with hop count 0 gets its register access,
// read data and response in this node.
module ring_frame (
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  // ring
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,

  // register access
  output logic       access,
  output logic       access_write,
  output logic [6:0] access_address,
  output logic [7:0] write_data,
  input  logic [7:0] read_data,
  input  logic       access_error
);

  localparam logic [7:0] RESPONSE_DONE = 8'h01;
  localparam logic [7:0] RESPONSE_ERROR = 8'h02;

  logic [1:0] byte_index;
  logic       for_node;
  logic [7:0] command;
  logic       error;
  logic [7:0] out_next;

  // Frame position
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 2'd0;
    end else if (ring_in_valid) begin
      byte_index <= byte_index + 2'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for_node <= 1'b0;
      command <= 8'h00;
      error <= 1'b0;
    end else if (ring_in_valid) begin
      case (byte_index)
        2'd0: for_node <= (ring_in_data == 8'h00);
        2'd1: command <= ring_in_data;
        2'd2: error <= access_error;
        default: ;
      endcase
    end
  end

  // Register access at the data byte
  assign access_write = command[7];
  assign access_address = command[6:0];
  assign write_data = ring_in_data;
  assign access = ring_in_valid && (byte_index == 2'd2) && for_node;

  // Forwarded byte
  always_comb begin
    out_next = ring_in_data;
    case (byte_index)
      2'd0: out_next = ring_in_data - 8'd1;
      2'd2: begin
        if (for_node && !access_write && !access_error) begin
          out_next = read_data;
        end
      end
      2'd3: begin
        if (for_node) begin
          out_next = error ? RESPONSE_ERROR : RESPONSE_DONE;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_next;
      end
    end
  end

endmodule
