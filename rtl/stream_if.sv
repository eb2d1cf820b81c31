// AXI4-Stream load and unload of the packed lower tiles. A load pairs the two beats of a tile
// column into one write of all four banks on bank port 0 and sends the header exponent to the
// exponent flops. The unload reads whole columns ahead into a two-word buffer and splits each
// into two beats, with the header beat taken from the exponent read port. The beats leave through
// a register slice with a one-beat skid register, so unload_tready reaches only that slice.
module stream_if (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // load stream
  input  logic [63:0]  load_tdata,
  input  logic         load_tvalid,
  output logic         load_tready,
  input  logic         load_tlast,    // not used, the size alone ends a load

  // unload stream
  output logic [63:0]  unload_tdata,
  output logic         unload_tvalid,
  input  logic         unload_tready,
  output logic         unload_tlast,

  // core control
  input  logic [3:0]   size,
  input  logic         load_enable,
  input  logic         unload_enable,
  output logic         load_first,
  output logic         load_done,
  output logic         unload_done,
  output logic [5:0]   tiles_loaded,

  // bank port 0
  output logic         bank_req,
  output logic         bank_we,
  output logic [8:0]   bank_addr,
  output logic [3:0]   bank_mask,
  output logic [127:0] bank_wdata,
  input  logic         bank_gnt,
  input  logic [127:0] bank_rdata,
  input  logic         bank_rvalid,

  // tile exponents
  output logic         exp_write,
  output logic [5:0]   exp_write_tile,
  output logic [7:0]   exp_write_value,
  output logic [5:0]   exp_read_tile,
  input  logic [7:0]   exp_read_value
);

  typedef enum logic [1:0] {
    LOAD_WAIT,
    LOAD_BEATS,
    LOAD_END
  } load_state_t;

  typedef enum logic [1:0] {
    UNLOAD_WAIT,
    UNLOAD_RUN,
    UNLOAD_END
  } unload_state_t;

  // Packed index i(i+1)/2 + j of tile (i,j)
  function automatic logic [5:0] packed_index(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] base;
    case (row)
      3'd0: base = 6'd0;
      3'd1: base = 6'd1;
      3'd2: base = 6'd3;
      3'd3: base = 6'd6;
      3'd4: base = 6'd10;
      3'd5: base = 6'd15;
      3'd6: base = 6'd21;
      default: base = 6'd28;
    endcase
    return base + {3'd0, column};
  endfunction

  logic [2:0]    last_row;

  load_state_t   load_state;
  load_state_t   load_state_next;
  logic          beat;
  logic          beat_header;
  logic          beat_low;
  logic          beat_high;
  logic          load_tile_last;
  logic [2:0]    load_tile_row;
  logic [2:0]    load_column;
  logic [2:0]    load_tile_column;
  logic          load_header;
  logic          load_half;
  logic          load_header_next;
  logic          load_half_next;
  logic [63:0]   low_data;
  logic          write_valid;
  logic          write_valid_next;
  logic [8:0]    write_addr;
  logic [127:0]  write_data;
  logic          write_tile_end;
  logic          write_matrix_end;
  logic          write_grant;
  logic          tile_written;
  logic          matrix_written;

  unload_state_t unload_state;
  logic          read_more;
  logic [2:0]    read_tile_row;
  logic [2:0]    read_tile_column;
  logic [2:0]    read_column;
  logic [1:0]    read_credits;
  logic          read_req;
  logic          read_grant;
  logic [127:0]  buffer_word [2];
  logic          buffer_write_ptr;
  logic          buffer_read_ptr;
  logic [1:0]    buffer_count;
  logic          head_available;
  logic [127:0]  head_word;
  logic          pop;
  logic          out_more;
  logic [2:0]    out_tile_row;
  logic [2:0]    out_tile_column;
  logic [2:0]    out_column;
  logic          out_header;
  logic          out_half;
  logic          out_take;
  logic          out_load;
  logic          out_tile_last;
  logic          out_last;
  logic [63:0]   out_data;
  logic          unload_take;
  logic          skid_valid;
  logic          skid_last;
  logic [63:0]   skid_data;

  // A size of 8 has 0 in its low bits, which also gives the last row 7
  assign last_row = size[2:0] - 3'd1;

  // Load beats
  assign beat = load_tvalid && load_tready;
  assign beat_header = beat && load_header;
  assign beat_low = beat && !load_header && !load_half;
  assign beat_high = beat && !load_header && load_half;
  assign load_first = beat && (load_state == LOAD_WAIT);
  assign load_tile_last = (load_tile_row == last_row) && (load_tile_column == last_row);

  always_comb begin
    load_state_next = load_state;
    case (load_state)
      LOAD_WAIT: begin
        if (beat) begin
          load_state_next = LOAD_BEATS;
        end
      end
      LOAD_BEATS: begin
        if (beat_high && load_column == 3'd7 && load_tile_last) begin
          load_state_next = LOAD_END;
        end
      end
      default: begin
        if (!load_enable) begin
          load_state_next = LOAD_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_state <= LOAD_WAIT;
    end else begin
      load_state <= load_state_next;
    end
  end

  // Beat position
  always_comb begin
    load_header_next = load_header;
    load_half_next = load_half;
    if (beat_header) begin
      load_header_next = 1'b0;
    end
    if (beat_low) begin
      load_half_next = 1'b1;
    end
    if (beat_high) begin
      load_half_next = 1'b0;
      load_header_next = (load_column == 3'd7);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_header <= 1'b1;
      load_half <= 1'b0;
      load_column <= 3'd0;
      load_tile_row <= 3'd0;
      load_tile_column <= 3'd0;
    end else begin
      load_header <= load_header_next;
      load_half <= load_half_next;
      if (beat_high) begin
        load_column <= load_column + 3'd1;
        if (load_column == 3'd7) begin
          if (load_tile_last) begin
            load_tile_row <= 3'd0;
            load_tile_column <= 3'd0;
          end else if (load_tile_row == last_row) begin
            load_tile_row <= load_tile_column + 3'd1;
            load_tile_column <= load_tile_column + 3'd1;
          end else begin
            load_tile_row <= load_tile_row + 3'd1;
          end
        end
      end
    end
  end

  // Header exponent
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      exp_write <= 1'b0;
      exp_write_tile <= 6'd0;
      exp_write_value <= 8'h00;
    end else begin
      exp_write <= beat_header;
      if (beat_header) begin
        exp_write_tile <= packed_index(load_tile_row, load_tile_column);
        exp_write_value <= load_tdata[7:0];
      end
    end
  end

  // Column write of both beats
  always_ff @(posedge core_clk) begin
    if (beat_low) begin
      low_data <= load_tdata;
    end
  end

  assign write_grant = write_valid && bank_gnt;
  assign write_valid_next = beat_high || (write_valid && !bank_gnt);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      write_tile_end <= 1'b0;
      write_matrix_end <= 1'b0;
      write_addr <= 9'd0;
    end else begin
      write_valid <= write_valid_next;
      if (beat_high) begin
        write_addr <= {packed_index(load_tile_row, load_tile_column), load_column};
        write_tile_end <= (load_column == 3'd7);
        write_matrix_end <= (load_column == 3'd7) && load_tile_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_high) begin
      write_data <= {load_tdata, low_data};
    end
  end

  // The ready for the next cycle leaves room for a second column beat only when the pending
  // write has gone, so a refused write never loses a beat.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_tready <= 1'b0;
    end else begin
      load_tready <= load_enable
                     && (load_state_next != LOAD_END)
                     && !(!load_header_next && load_half_next && write_valid_next);
    end
  end

  // A tile counts as loaded one cycle after its last write has reached the bank pins, so a read
  // that follows the count never meets the write in the macro.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tile_written <= 1'b0;
      matrix_written <= 1'b0;
      tiles_loaded <= 6'd0;
      load_done <= 1'b0;
    end else begin
      tile_written <= write_grant && write_tile_end;
      matrix_written <= write_grant && write_matrix_end;
      load_done <= matrix_written;
      if (load_first) begin
        tiles_loaded <= 6'd0;
      end else if (tile_written) begin
        tiles_loaded <= tiles_loaded + 6'd1;
      end
    end
  end

  // Unload sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unload_state <= UNLOAD_WAIT;
    end else begin
      case (unload_state)
        UNLOAD_WAIT: begin
          if (unload_enable) begin
            unload_state <= UNLOAD_RUN;
          end
        end
        UNLOAD_RUN: begin
          if (unload_tvalid && unload_tready && unload_tlast) begin
            unload_state <= UNLOAD_END;
          end
        end
        default: begin
          if (!unload_enable) begin
            unload_state <= UNLOAD_WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unload_done <= 1'b0;
    end else begin
      unload_done <= unload_tvalid && unload_tready && unload_tlast;
    end
  end

  // Column reads ahead of the stream, at most two words reserved in the buffer
  assign read_req = read_more && (read_credits != 2'd0);
  assign read_grant = read_req && bank_gnt && !write_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_more <= 1'b0;
      read_tile_row <= 3'd0;
      read_tile_column <= 3'd0;
      read_column <= 3'd0;
    end else if (unload_state == UNLOAD_WAIT) begin
      read_more <= unload_enable;
      read_tile_row <= 3'd0;
      read_tile_column <= 3'd0;
      read_column <= 3'd0;
    end else if (read_grant) begin
      read_column <= read_column + 3'd1;
      if (read_column == 3'd7) begin
        if (read_tile_row == last_row && read_tile_column == last_row) begin
          read_more <= 1'b0;
        end else if (read_tile_row == last_row) begin
          read_tile_row <= read_tile_column + 3'd1;
          read_tile_column <= read_tile_column + 3'd1;
        end else begin
          read_tile_row <= read_tile_row + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_credits <= 2'd2;
    end else begin
      read_credits <= read_credits - {1'b0, read_grant} + {1'b0, pop};
    end
  end

  // Bank port 0, a load write and an unload read never overlap
  assign bank_req = write_valid || read_req;
  assign bank_we = write_valid;
  assign bank_addr = write_valid ? write_addr : {packed_index(read_tile_row, read_tile_column), read_column};
  assign bank_mask = 4'b1111;
  assign bank_wdata = write_data;

  // Read buffer
  always_ff @(posedge core_clk) begin
    if (bank_rvalid) begin
      buffer_word[buffer_write_ptr] <= bank_rdata;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (bank_rvalid) begin
        buffer_write_ptr <= !buffer_write_ptr;
      end
      if (pop) begin
        buffer_read_ptr <= !buffer_read_ptr;
      end
      buffer_count <= buffer_count + {1'b0, bank_rvalid} - {1'b0, pop};
    end
  end

  // A word that arrives while the buffer is empty goes straight to the output
  assign head_available = (buffer_count != 2'd0) || bank_rvalid;
  assign head_word = (buffer_count != 2'd0) ? buffer_word[buffer_read_ptr] : bank_rdata;

  // Output beat
  assign out_tile_last = (out_tile_row == last_row) && (out_tile_column == last_row);
  assign out_take = !skid_valid;
  // A header waits for the first word of its tile too, so the tile leaves without a gap
  assign out_load = out_take && out_more && head_available;
  assign pop = out_load && !out_header && out_half;
  assign out_last = !out_header && out_half && (out_column == 3'd7) && out_tile_last;
  assign exp_read_tile = packed_index(out_tile_row, out_tile_column);

  always_comb begin
    if (out_header) begin
      out_data = {56'd0, exp_read_value};
    end else if (out_half) begin
      out_data = head_word[127:64];
    end else begin
      out_data = head_word[63:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_more <= 1'b0;
      out_tile_row <= 3'd0;
      out_tile_column <= 3'd0;
      out_column <= 3'd0;
      out_header <= 1'b1;
      out_half <= 1'b0;
    end else if (unload_state == UNLOAD_WAIT) begin
      out_more <= unload_enable;
      out_tile_row <= 3'd0;
      out_tile_column <= 3'd0;
      out_column <= 3'd0;
      out_header <= 1'b1;
      out_half <= 1'b0;
    end else if (out_load) begin
      if (out_header) begin
        out_header <= 1'b0;
      end else if (!out_half) begin
        out_half <= 1'b1;
      end else begin
        out_half <= 1'b0;
        out_column <= out_column + 3'd1;
        if (out_column == 3'd7) begin
          out_header <= 1'b1;
          if (out_tile_last) begin
            out_more <= 1'b0;
          end else if (out_tile_row == last_row) begin
            out_tile_row <= out_tile_column + 3'd1;
            out_tile_column <= out_tile_column + 3'd1;
          end else begin
            out_tile_row <= out_tile_row + 3'd1;
          end
        end
      end
    end
  end

  // Unload register slice
  // unload_tready arrives half a cycle late, so we keep it out of the sequencing above, which sees
  // only whether the skid register is empty.
  assign unload_take = !unload_tvalid || unload_tready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || out_load) && !unload_take;
      if (out_load) begin
        skid_last <= out_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_load) begin
      skid_data <= out_data;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unload_tvalid <= 1'b0;
      unload_tlast <= 1'b0;
    end else if (unload_take) begin
      unload_tvalid <= skid_valid || out_load;
      unload_tlast <= skid_valid ? skid_last : out_load && out_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (unload_take) begin
      if (skid_valid) begin
        unload_tdata <= skid_data;
      end else if (out_load) begin
        unload_tdata <= out_data;
      end
    end
  end

endmodule
