`timescale 1ns / 1ps

// Four-state check of chol: no control output is unknown after reset
module chol_xcheck_tb;

  localparam real CORE_PERIOD = 12.0;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 17.337;
  localparam real DRIVE_DELAY = 3.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_IDLE_CYCLES = 4;
  localparam int BEATS_PER_TILE = 17;
  localparam int WAIT_LIMIT = 20000;
  localparam int REPORT_LIMIT = 10;

  logic        core_clk;
  logic        core_rst_n;
  logic [63:0] load_tdata;
  logic        load_tvalid;
  logic        load_tready;
  logic        load_tlast;
  logic [63:0] unload_tdata;
  logic        unload_tvalid;
  logic        unload_tready;
  logic        unload_tlast;
  logic        irq;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  chol dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .load_tdata     (load_tdata),
    .load_tvalid    (load_tvalid),
    .load_tready    (load_tready),
    .load_tlast     (load_tlast),
    .unload_tdata   (unload_tdata),
    .unload_tvalid  (unload_tvalid),
    .unload_tready  (unload_tready),
    .unload_tlast   (unload_tlast),
    .irq            (irq),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring clock starts off the core grid, so that no ring edge meets a core edge
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // misses
  localparam int OUTPUTS = 7;
  string output_names [OUTPUTS] = '{"load_tready", "unload_tvalid", "unload_tlast", "irq", "unload_tdata",
                                    "ring_out_valid", "ring_out_data"};

  int miss_count = 0;
  int unknown_samples [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0};
  real first_unknown [OUTPUTS];
  bit checking = 1'b0;

  function automatic void miss(input string message);
    miss_count++;
    if (miss_count <= REPORT_LIMIT) begin
      $display("MISS at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void unknown_output(input int index, input string value);
    if (unknown_samples[index] == 0) begin
      first_unknown[index] = $realtime;
      miss($sformatf("%s is %s", output_names[index], value));
    end else begin
      miss_count++;
    end
    unknown_samples[index]++;
  endfunction

  // Outputs are sampled at the falling edge of their clock, half a cycle away from any change
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(load_tready)) unknown_output(0, $sformatf("%b", load_tready));
      if ($isunknown(unload_tvalid)) unknown_output(1, $sformatf("%b", unload_tvalid));
      if ($isunknown(unload_tlast)) unknown_output(2, $sformatf("%b", unload_tlast));
      if ($isunknown(irq)) unknown_output(3, $sformatf("%b", irq));
      if (unload_tvalid === 1'b1 && $isunknown(unload_tdata)) begin
        unknown_output(4, $sformatf("%h with unload_tvalid", unload_tdata));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) unknown_output(5, $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        unknown_output(6, $sformatf("%h with ring_out_valid", ring_out_data));
      end
    end
  end

  // ring bytes that come back
  logic [7:0] returned [$];

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      returned.push_back(ring_out_data);
    end
  end

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] data,
                            output logic [7:0] read_data, output logic [7:0] response);
    logic [7:0] frame [4];
    int waited;

    frame = '{8'h00, command, data, 8'h00};
    returned.delete();
    for (int b = 0; b < 4; b++) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      ring_in_data = frame[b];
      ring_in_valid = 1'b1;
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;

    waited = 0;
    while (returned.size() < 4 && waited < 8) begin
      @(posedge ring_clk);
      waited++;
    end
    #(DRIVE_DELAY);
    if (returned.size() != 4) begin
      miss($sformatf("ring frame %h %h came back as %0d bytes", command, data, returned.size()));
      read_data = 8'hxx;
      response = 8'hxx;
    end else begin
      read_data = returned[2];
      response = returned[3];
    end
  endtask

  // Symmetric and diagonally dominant, so positive definite
  function automatic logic [15:0] entry(input int row, input int column);
    if (row == column) begin
      return 16'(20000 - 500 * row);
    end
    return 16'(300 * (row + column) - 1500);
  endfunction

  function automatic logic [63:0] load_beat(input int beat);
    int column;
    int half;
    logic [63:0] data;

    if (beat == 0) begin
      return 64'h0;
    end
    column = (beat - 1) / 2;
    half = (beat - 1) % 2;
    for (int q = 0; q < 4; q++) begin
      data[16*q +: 16] = entry(4 * half + q, column);
    end
    return data;
  endfunction

  // test
  logic [7:0] read_data;
  logic [7:0] response;
  int waited;
  int beat;
  int unload_beats;
  bit unload_ended;

  initial begin
    // all inputs unknown at first, with the mode pins functional
    {core_rst_n, ring_rst_n} = 2'bxx;
    {load_tdata, load_tvalid, load_tlast, unload_tready} = 'x;
    {ring_in_data, ring_in_valid} = 'x;
    scan_in = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    repeat (2) @(posedge core_clk);
    #(DRIVE_DELAY);

    // Both resets together, held until each has had its minimum length
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    load_tvalid = 1'b0;
    load_tlast = 1'b0;
    load_tdata = '0;
    unload_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    fork
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // ring idle after its reset, then one write and one read
    repeat (RING_IDLE_CYCLES) @(posedge ring_clk);
    ring_frame(8'h80, 8'h01, read_data, response);
    if (response !== 8'h01) miss($sformatf("SIZE write answered %h", response));
    ring_frame(8'h00, 8'h00, read_data, response);
    if (response !== 8'h01 || read_data !== 8'h01) begin
      miss($sformatf("SIZE read gave %h with response %h", read_data, response));
    end

    // T = 1 load
    waited = 0;
    while (load_tready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (load_tready !== 1'b1) miss($sformatf("no load_tready within %0d core cycles", WAIT_LIMIT));
    $display("load_tready at %0.3f ns", $realtime);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    beat = 0;
    while (beat < BEATS_PER_TILE) begin
      load_tdata = load_beat(beat);
      load_tlast = beat == BEATS_PER_TILE - 1;
      load_tvalid = 1'b1;
      @(posedge core_clk);
      if (load_tready === 1'b1) begin
        beat++;
      end else if (load_tready !== 1'b0) begin
        break;
      end
      #(DRIVE_DELAY);
    end
    #(DRIVE_DELAY);
    load_tvalid = 1'b0;
    load_tlast = 1'b0;
    load_tdata = '0;
    if (beat != BEATS_PER_TILE) miss($sformatf("load stopped after %0d beats", beat));
    $display("%0d load beats by %0.3f ns", beat, $realtime);

    // unload
    waited = 0;
    while (unload_tvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (unload_tvalid !== 1'b1) miss($sformatf("no unload_tvalid within %0d core cycles", WAIT_LIMIT));
    unload_tready = 1'b1;
    unload_beats = 0;
    unload_ended = 1'b0;
    for (int cycle = 0; cycle < 4 * BEATS_PER_TILE && !unload_ended; cycle++) begin
      @(posedge core_clk);
      if (unload_tvalid === 1'b1) begin
        unload_beats++;
        unload_ended = unload_tlast === 1'b1;
      end
    end
    #(DRIVE_DELAY);
    unload_tready = 1'b0;
    $display("%0d unload beats by %0.3f ns", unload_beats, $realtime);
    if (!unload_ended || unload_beats != BEATS_PER_TILE) begin
      miss($sformatf("unload gave %0d beats, last seen %0b", unload_beats, unload_ended));
    end

    repeat (20) @(posedge core_clk);
    checking = 1'b0;
    $display("output          unknown samples  first at (ns)");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("%-15s %15d  -", output_names[index], 0);
      end else begin
        $display("%-15s %15d  %0.3f", output_names[index], unknown_samples[index], first_unknown[index]);
      end
    end
    if (miss_count == 0) begin
      $display("XCHECK PASS chol: control outputs known from reset to the end of the exchange");
    end else begin
      $display("XCHECK FAIL chol: %0d misses", miss_count);
      $fatal(1);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(4.0 * WAIT_LIMIT * CORE_PERIOD);
    $display("XCHECK FAIL chol: watchdog at %0.3f ns", $realtime);
    $fatal(1);
  end

endmodule
