`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = 4096;
  localparam realtime PERIOD = 50.0;
  localparam realtime RING_PHASE = 20.0;

  logic pclk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire pwr_req;
  wire ring_out;
  wire [35:0] rgb_data;
  wire rgb_valid;
  wire rgb_sof;
  wire rgb_eol;

  // shift mode, every reset and pwr_good released from the start
  demosaic dut (
    .pclk(pclk),
    .rst_n(1'b1),
    .raw_data(12'd0),
    .raw_valid(1'b0),
    .raw_sof(1'b0),
    .raw_eol(1'b0),
    .rgb_data(rgb_data),
    .rgb_valid(rgb_valid),
    .rgb_sof(rgb_sof),
    .rgb_eol(rgb_eol),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_out(ring_out),
    .pwr_req(pwr_req),
    .pwr_good(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) pclk = ~pclk;

  initial begin
    #(RING_PHASE);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // chain table from the trace and the flow's chain log
  int length [CHAINS];
  int clock_select [CHAINS];
  int invert [CHAINS];
  int cycles;
  int missing;

  initial begin
    int longest;
    int value;
    longest = 0;
    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        missing++;
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("clock%0d=%%d", chain), value));
      clock_select[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // every bit held at the end of the flush must come out again
    cycles = 2 * longest + 16;
    if (cycles > DEPTH)
      $fatal(1, "SCAN FAIL: chains of %0d flops exceed the bench depth", longest);
  end

  // shift and compare
  logic history [CHAINS][DEPTH];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    wire clock = clock_select[chain] == 1 ? ring_clk : pclk;
    logic [31:0] lfsr = 32'hace1_0000 ^ (32'h9e37_79b9 * (chain + 1));
    int cycle = 0;

    always @(negedge clock) begin
      if (cycle < cycles) begin
        if (cycle >= length[chain] && length[chain] > 0) begin
          logic expected;
          expected = history[chain][cycle - length[chain]] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b (bit %0d)", chain, cycle, scan_out[chain], expected, cycle - length[chain]);
          end
        end
        lfsr = {lfsr[30:0], 1'b0} ^ (lfsr[31] ? 32'h04c1_1db7 : 32'h0);
        history[chain][cycle] = lfsr[0];
        scan_in[chain] <= lfsr[0];
        cycle++;
      end else begin
        done[chain] = 1;
      end
    end
  end

  // pwr_req must stay high under test_mode
  int request_low = 0;
  int request_unknown = 0;

  initial begin
    #1;
    forever begin
      if (pwr_req !== 1'b1) begin
        if (request_low + request_unknown < 3)
          $display("pwr_req is %b at %0.1f ns", pwr_req, $realtime);
        if (pwr_req === 1'b0)
          request_low++;
        else
          request_unknown++;
      end
      @(pwr_req or negedge pclk);
    end
  end

  // result
  initial begin
    int failed;
    wait (cycles > 0);
    for (int chain = 0; chain < CHAINS; chain++)
      wait (done[chain] == 1);
    failed = missing;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d  no traced length", chain);
        continue;
      end
      $display("chain %0d  %-8s  length %4d  %4d bits checked  %0d mismatches  %0d unknown",
               chain, clock_select[chain] == 1 ? "ring_clk" : "pclk", length[chain], checked[chain],
               mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || checked[chain] < length[chain])
        failed++;
    end
    if (!$test$plusargs("trace=pass")) begin
      $display("trace    failed, see its errors");
      failed++;
    end
    if (request_low + request_unknown == 0) begin
      $display("pwr_req  high throughout the shift");
    end else begin
      $display("pwr_req  low at %0d and unknown at %0d checks", request_low, request_unknown);
      failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
