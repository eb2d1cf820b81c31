// Tile banks, panel buffers and tile exponents. Port 1 of every SRAM and, at MAC_COLS = 2, the B
// reads on panel port 0 follow the operand schedule. Bank port 0 is shared by fixed priority
// (write_back, diag_unit, stream_if), and a panel port 0 writer gets the port only in cycles
// without a B read on it. Grants are combinational from registered requests, so the SRAM pins see
// a short mux of registers.
module bank_ctrl
  import chol_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // operand and preload reads, bank port 1
  input  logic         bank_read,
  input  logic [8:0]   bank_read_addr,
  output logic [127:0] bank_read_data,

  // B reads, both ports of one panel buffer, or port 1 alone at MAC_COLS = 1
  input  logic         panel_read,
  input  logic         panel_read_buffer,
  input  logic [7:0]   panel_read_addr,
  output logic [MAC_COLS*32-1:0] panel_read_data,

  // bank port 0, write_back
  input  logic         wb_bank_req,
  input  logic [8:0]   wb_bank_addr,
  input  logic [127:0] wb_bank_wdata,
  output logic         wb_bank_gnt,

  // bank port 0, diag_unit
  input  logic         diag_bank_req,
  input  logic         diag_bank_we,
  input  logic [8:0]   diag_bank_addr,
  input  logic [3:0]   diag_bank_mask,
  input  logic [127:0] diag_bank_wdata,
  output logic         diag_bank_gnt,
  output logic         diag_bank_rvalid,

  // bank port 0, stream_if
  input  logic         stream_bank_req,
  input  logic         stream_bank_we,
  input  logic [8:0]   stream_bank_addr,
  input  logic [3:0]   stream_bank_mask,
  input  logic [127:0] stream_bank_wdata,
  output logic         stream_bank_gnt,
  output logic         stream_bank_rvalid,

  output logic [127:0] bank_rdata,

  // panel port 0 writers
  input  logic         wb_panel_req,
  input  logic         wb_panel_buffer,
  input  logic [7:0]   wb_panel_addr,
  input  logic [31:0]  wb_panel_wdata,
  output logic         wb_panel_gnt,
  input  logic         diag_panel_req,
  input  logic         diag_panel_buffer,
  input  logic [7:0]   diag_panel_addr,
  input  logic [31:0]  diag_panel_wdata,
  output logic         diag_panel_gnt,

  // tile exponents
  input  logic [5:0]   od_exp_tile,
  output logic [7:0]   od_exp_value,
  output logic [7:0]   w_exp0,
  output logic [7:0]   w_exp1,
  input  logic         wb_exp_we,
  input  logic [5:0]   wb_exp_tile,
  input  logic [7:0]   wb_exp_value,
  input  logic [2:0]   diag_step,
  input  logic         diag_last,
  input  logic         diag_done,
  input  logic [7:0]   diag_w_exp,
  input  logic         diag_exp_we,
  input  logic [7:0]   diag_exp_wdata,
  output logic [7:0]   diag_tile_exp,
  input  logic         stream_exp_we,
  input  logic [5:0]   stream_exp_tile,
  input  logic [7:0]   stream_exp_value,
  input  logic [5:0]   stream_exp_read_tile,
  output logic [7:0]   stream_exp_read_value
);

  // bank port 0 arbitration
  logic         port0_req;
  logic         port0_we;
  logic [8:0]   port0_addr;
  logic [3:0]   port0_mask;
  logic [127:0] port0_wdata;
  logic [1:0]   diag_read_q;
  logic [1:0]   stream_read_q;

  assign wb_bank_gnt = wb_bank_req;
  assign diag_bank_gnt = diag_bank_req && !wb_bank_req;
  assign stream_bank_gnt = stream_bank_req && !wb_bank_req && !diag_bank_req;
  assign port0_req = wb_bank_req || diag_bank_req || stream_bank_req;

  always_comb begin
    if (wb_bank_req) begin
      port0_we = 1'b1;
      port0_addr = wb_bank_addr;
      port0_mask = 4'hf;
      port0_wdata = wb_bank_wdata;
    end else if (diag_bank_req) begin
      port0_we = diag_bank_we;
      port0_addr = diag_bank_addr;
      port0_mask = diag_bank_mask;
      port0_wdata = diag_bank_wdata;
    end else begin
      port0_we = stream_bank_we;
      port0_addr = stream_bank_addr;
      port0_mask = stream_bank_mask;
      port0_wdata = stream_bank_wdata;
    end
  end

  // read data valid two cycles after the grant
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      diag_read_q <= 2'b00;
      stream_read_q <= 2'b00;
    end else begin
      diag_read_q <= {diag_read_q[0], diag_bank_gnt && !diag_bank_we};
      stream_read_q <= {stream_read_q[0], stream_bank_gnt && !stream_bank_we};
    end
  end

  assign diag_bank_rvalid = diag_read_q[1];
  assign stream_bank_rvalid = stream_read_q[1];

  // banks
  logic [3:0] bank_enable0;

  for (genvar b = 0; b < 4; b++) begin : g_bank_enable
    assign bank_enable0[b] = port0_req && (!port0_we || port0_mask[b]);
  end

  sram_bank u_bank0 (
    .clk     (core_clk),
    .enable0 (bank_enable0[0]),
    .write0  (port0_we),
    .addr0   (port0_addr),
    .wdata0  (port0_wdata[31:0]),
    .rdata0  (bank_rdata[31:0]),
    .enable1 (bank_read),
    .addr1   (bank_read_addr),
    .rdata1  (bank_read_data[31:0])
  );

  sram_bank u_bank1 (
    .clk     (core_clk),
    .enable0 (bank_enable0[1]),
    .write0  (port0_we),
    .addr0   (port0_addr),
    .wdata0  (port0_wdata[63:32]),
    .rdata0  (bank_rdata[63:32]),
    .enable1 (bank_read),
    .addr1   (bank_read_addr),
    .rdata1  (bank_read_data[63:32])
  );

  sram_bank u_bank2 (
    .clk     (core_clk),
    .enable0 (bank_enable0[2]),
    .write0  (port0_we),
    .addr0   (port0_addr),
    .wdata0  (port0_wdata[95:64]),
    .rdata0  (bank_rdata[95:64]),
    .enable1 (bank_read),
    .addr1   (bank_read_addr),
    .rdata1  (bank_read_data[95:64])
  );

  sram_bank u_bank3 (
    .clk     (core_clk),
    .enable0 (bank_enable0[3]),
    .write0  (port0_we),
    .addr0   (port0_addr),
    .wdata0  (port0_wdata[127:96]),
    .rdata0  (bank_rdata[127:96]),
    .enable1 (bank_read),
    .addr1   (bank_read_addr),
    .rdata1  (bank_read_data[127:96])
  );

  // panel port 0: a B read wins, then write_back, then diag_unit
  logic [1:0]  b_read;
  logic [1:0]  b_read0;
  logic [1:0]  wb_write;
  logic [1:0]  diag_write;
  logic [1:0]  panel_buffer_q;
  logic [1:0]  panel_enable0;
  logic [7:0]  panel_addr0 [2];
  logic [31:0] panel_wdata0 [2];
  logic [31:0] panel_data0 [2];
  logic [31:0] panel_data1 [2];

  assign b_read[0] = panel_read && !panel_read_buffer;
  assign b_read[1] = panel_read && panel_read_buffer;
  assign b_read0 = MAC_COLS == 2 ? b_read : 2'b00;
  assign wb_panel_gnt = wb_panel_req && !b_read0[wb_panel_buffer];
  assign diag_panel_gnt = diag_panel_req && !b_read0[diag_panel_buffer]
                          && !(wb_panel_req && wb_panel_buffer == diag_panel_buffer);

  for (genvar p = 0; p < 2; p++) begin : g_panel_port
    assign wb_write[p] = wb_panel_gnt && wb_panel_buffer == p;
    assign diag_write[p] = diag_panel_gnt && diag_panel_buffer == p;
    assign panel_enable0[p] = b_read0[p] || wb_write[p] || diag_write[p];
    assign panel_wdata0[p] = wb_write[p] ? wb_panel_wdata : diag_panel_wdata;

    always_comb begin
      if (b_read0[p]) begin
        panel_addr0[p] = panel_read_addr;
      end else if (wb_write[p]) begin
        panel_addr0[p] = wb_panel_addr;
      end else begin
        panel_addr0[p] = diag_panel_addr;
      end
    end
  end

  // Port 1 reads the odd word of the pair at MAC_COLS = 2, and the word itself at MAC_COLS = 1
  logic [7:0] panel_addr1;

  assign panel_addr1 = MAC_COLS == 2 ? {panel_read_addr[7:1], 1'b1} : panel_read_addr;

  sram_panel u_panel0 (
    .clk     (core_clk),
    .enable0 (panel_enable0[0]),
    .write0  (!b_read0[0]),
    .addr0   (panel_addr0[0]),
    .wdata0  (panel_wdata0[0]),
    .rdata0  (panel_data0[0]),
    .enable1 (b_read[0]),
    .addr1   (panel_addr1),
    .rdata1  (panel_data1[0])
  );

  sram_panel u_panel1 (
    .clk     (core_clk),
    .enable0 (panel_enable0[1]),
    .write0  (!b_read0[1]),
    .addr0   (panel_addr0[1]),
    .wdata0  (panel_wdata0[1]),
    .rdata0  (panel_data0[1]),
    .enable1 (b_read[1]),
    .addr1   (panel_addr1),
    .rdata1  (panel_data1[1])
  );

  // panel data follows its read by two cycles
  always_ff @(posedge core_clk) begin
    panel_buffer_q <= {panel_buffer_q[0], panel_read_buffer};
  end

  if (MAC_COLS == 2) begin : g_word_pair
    assign panel_read_data = panel_buffer_q[1] ? {panel_data1[1], panel_data0[1]}
                                               : {panel_data1[0], panel_data0[0]};
  end else begin : g_word
    assign panel_read_data = panel_buffer_q[1] ? panel_data1[1] : panel_data1[0];
  end

  // tile exponents
  logic [7:0] tile_exp [TILE_COUNT];
  logic [7:0] w_exp [2];

  // Writers never share a tile, so each flop takes the first writer that names it. Tile (k,k)
  // has packed index k(k+3)/2.
  for (genvar i = 0; i < TILES_MAX; i++) begin : g_exp_row
    for (genvar j = 0; j <= i; j++) begin : g_exp_column
      localparam int T = i * (i + 1) / 2 + j;

      logic diag_exp_write;

      if (i == j) begin : g_diag
        assign diag_exp_write = diag_exp_we && diag_step == 3'(j);
      end else begin : g_off_diag
        assign diag_exp_write = 1'b0;
      end

      always_ff @(posedge core_clk) begin
        if (wb_exp_we && wb_exp_tile == 6'(T)) begin
          tile_exp[T] <= wb_exp_value;
        end else if (diag_exp_write) begin
          tile_exp[T] <= diag_exp_wdata;
        end else if (stream_exp_we && stream_exp_tile == 6'(T)) begin
          tile_exp[T] <= stream_exp_value;
        end
      end
    end
  end

  always_comb begin
    case (diag_step)
      3'd0: diag_tile_exp = tile_exp[0];
      3'd1: diag_tile_exp = tile_exp[2];
      3'd2: diag_tile_exp = tile_exp[5];
      3'd3: diag_tile_exp = tile_exp[9];
      3'd4: diag_tile_exp = tile_exp[14];
      3'd5: diag_tile_exp = tile_exp[20];
      3'd6: diag_tile_exp = tile_exp[27];
      default: diag_tile_exp = tile_exp[35];
    endcase
  end

  assign od_exp_value = tile_exp[od_exp_tile];
  assign stream_exp_read_value = tile_exp[stream_exp_read_tile];

  // W exponent of the panel buffer of each step; the last step has no W
  always_ff @(posedge core_clk) begin
    if (diag_done && !diag_last) begin
      w_exp[diag_step[0]] <= diag_w_exp;
    end
  end

  assign w_exp0 = w_exp[0];
  assign w_exp1 = w_exp[1];

endmodule
