`timescale 1ns / 1ps

// Scan shift through every chain of a stitched netlist, chol with -DLEVEL_CHOL, else mac_quad
module scan_shift_tb;

`ifdef LEVEL_CHOL
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam real SHIFT_PERIOD = 40.0;
  localparam int WALK_BITS = 16;
  localparam int FLUSH_BITS = 16;
  localparam int EXTRA_BITS = 64;
  localparam int REPORT_LIMIT = 4;
  localparam int MATCH_WINDOW = 64;
  localparam int MAX_CYCLES = 16384;

  logic              clock;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  // A net, so that a second driver on a scan output shows as X instead of stopping the compile
  wire  [CHAINS-1:0] scan_out;

  // Both clocks come from one generator, as a tester gives them in shift
`ifdef LEVEL_CHOL
  chol dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .load_tdata     ('0),
    .load_tvalid    (1'b0),
    .load_tready    (),
    .load_tlast     (1'b0),
    .unload_tdata   (),
    .unload_tvalid  (),
    .unload_tready  (1'b0),
    .unload_tlast   (),
    .irq            (),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  mac_quad dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .op_a       ('0),
    .op_b       ('0),
    .op_ctl     ('0),
    .rd_shift   ('0),
    .rd_ctl     ('0),
    .res_data   (),
    .res_valid  (),
    .res_mag    (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  initial begin
    clock = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clock = ~clock;
    end
  end

  // chain lengths from the chain report, one +lengthN=FLOPS each
  int lengths [CHAINS];
  int length;
  int longest;
  int pattern_bits;
  int cycles;

  // patterns and what came back, per chain
  bit   patterns [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // A walking one across the chains, a 0011 flush and a random stream of each chain's own seed
  task automatic make_patterns();
    logic [31:0] state;

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E3779B9 * (c + 1);
      for (int t = 0; t < pattern_bits; t++) begin
        if (t < WALK_BITS) begin
          patterns[c][t] = t == c;
        end else if (t < WALK_BITS + FLUSH_BITS) begin
          patterns[c][t] = t % 4 >= 2;
        end else begin
          state = xorshift(state);
          patterns[c][t] = state[31];
        end
      end
    end
  endtask

  // Icarus gives $isunknown of a variable-indexed word of a two-dimensional array as 1
  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // The diagnosis of a failing chain skips bits that came back unknown, so that a chain read through
  // a second driver still shows where its pattern went.

  // Bits of the pattern of chain source (inverted or not) that differ after delay cycles, -1 if none known
  function automatic int wrong_bits(input int chain, input int source, input int delay, input bit invert,
                                    input int count);
    int known;
    int wrong;

    known = 0;
    wrong = 0;
    for (int k = delay; k < delay + count && k < cycles; k++) begin
      if (!unknown(received[chain][k])) begin
        known++;
        if (received[chain][k] !== (patterns[source][k - delay] ^ invert)) wrong++;
      end
    end
    return known == 0 ? -1 : wrong;
  endfunction

  // Delay at which the first bits of a pattern come out, -1 if never
  function automatic int match_delay(input int chain, input int source, input bit invert);
    int known;
    bit found;

    for (int delay = 1; delay + MATCH_WINDOW <= cycles; delay++) begin
      known = 0;
      found = 1'b1;
      for (int k = 0; k < MATCH_WINDOW && found; k++) begin
        if (!unknown(received[chain][delay + k])) begin
          known++;
          found = received[chain][delay + k] === (patterns[source][k] ^ invert);
        end
      end
      if (found && known >= MATCH_WINDOW / 4) return delay;
    end
    return -1;
  endfunction

  int misses;
  int chain_misses;
  int chain_unknown;
  int delay;
  string polarity [2] = '{" after", ", inverted, after"};

  initial begin
    scan_en = 1'b1;
    scan_in = 'x;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length) || length < 1) begin
        $display("SCAN FAIL: no length for chain %0d", c);
        $fatal(1);
      end
      lengths[c] = length;
      if (lengths[c] > longest) longest = lengths[c];
    end
    pattern_bits = longest + EXTRA_BITS;
    cycles = longest + pattern_bits;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    make_patterns();
    $display("shifting %0d bits through %0d chains, %0d cycles of %0.1f ns", pattern_bits, CHAINS,
             cycles, SHIFT_PERIOD);

    // Inputs change and outputs are read at the falling edge, half a period from the shift edge
    for (int k = 0; k < cycles; k++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        received[c][k] = scan_out[c];
        scan_in[c] = k < pattern_bits ? patterns[c][k] : 1'b0;
      end
    end

    // Bit t of a chain's pattern comes out exactly its length after it went in
    misses = 0;
    $display("chain  flops  result");
    for (int c = 0; c < CHAINS; c++) begin
      chain_misses = 0;
      chain_unknown = 0;
      for (int k = lengths[c]; k < lengths[c] + pattern_bits; k++) begin
        if (received[c][k] !== patterns[c][k - lengths[c]]) begin
          chain_misses++;
          if (unknown(received[c][k])) chain_unknown++;
          if (chain_misses <= REPORT_LIMIT) begin
            $display("  chain %0d bit %0d came back as %b, expected %b", c, k - lengths[c],
                     received[c][k], patterns[c][k - lengths[c]]);
          end
        end
      end
      if (chain_misses == 0) begin
        $display("%5d  %5d  pass", c, lengths[c]);
        continue;
      end
      misses++;
      $display("%5d  %5d  FAIL, %0d of %0d bits wrong, %0d of them unknown", c, lengths[c], chain_misses,
               pattern_bits, chain_unknown);

      // what the chain returns instead
      for (int source = 0; source < CHAINS; source++) begin
        for (int invert = 0; invert < 2; invert++) begin
          delay = match_delay(c, source, invert);
          if (delay >= 0) begin
            $display("  chain %0d returns the pattern of chain %0d%s %0d cycles, %0d known bits wrong",
                     c, source, polarity[invert], delay, wrong_bits(c, source, delay, invert, pattern_bits));
          end
        end
      end
    end

    if (misses == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", misses, CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
