`timescale 1ns/1ps

module fallback_tb;
  import demosaic_pkg::*;

  localparam int DEPTH = 65536;
  localparam real PERIOD = 7.299;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid;
  logic [107:0] win;
  logic row_parity;
  logic col_parity;
  logic [1:0] bayer;
  logic out_valid;
  logic [35:0] rgb;

  logic [151:0] vectors [DEPTH];
  int count;
  int errors = 0;
  int checked = 0;
  int lost = 0;
  int reset_start;
  int reset_end;

  fallback dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .win(win),
    .row_parity(row_parity),
    .col_parity(col_parity),
    .bayer(bayer),
    .out_valid(out_valid),
    .rgb(rgb)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // vector word, most significant first: valid, win, row and column parity,
  // bayer, then the expected red, green and blue
  task automatic drive(input logic [151:0] word);
    in_valid = word[148];
    win = word[147:40];
    row_parity = word[39];
    col_parity = word[38];
    bayer = word[37:36];
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    win = {4{$urandom()}};
    row_parity = 1'b0;
    col_parity = 1'b0;
    bayer = 2'd0;
  endtask

  // Reset goes low just after edge reset_start and high just after edge
  // reset_end, so every vector from reset_start - latency + 1 to reset_end
  // must be dropped.
  task automatic check(input int index);
    logic [151:0] word;
    logic expected_valid;
    word = vectors[index + 1];
    expected_valid = word[148];
    if (index > reset_start - FALLBACK_LATENCY && index <= reset_end) begin
      if (expected_valid) begin
        lost++;
      end
      expected_valid = 1'b0;
    end
    if (out_valid !== expected_valid) begin
      errors++;
      if (errors <= 10) begin
        $display("vector %0d: out_valid %b, expected %b", index, out_valid, expected_valid);
      end
    end else if (expected_valid) begin
      checked++;
      if (rgb !== word[35:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d: rgb %0d %0d %0d, expected %0d %0d %0d (bayer %0d parity %b%b)",
                   index, rgb[35:24], rgb[23:12], rgb[11:0], word[35:24], word[23:12], word[11:0],
                   word[37:36], word[39], word[38]);
        end
      end
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors=FILE");
      $finish;
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    if (count < 4 * FALLBACK_LATENCY || count >= DEPTH) begin
      $display("BENCH FAIL: %s holds %0d vectors", path, count);
      $finish;
    end
    reset_start = count / 2;
    reset_end = reset_start + 3;

    // valid input during reset must not come out
    for (int cycle = 0; cycle < 5; cycle++) begin
      drive(vectors[1]);
      in_valid = 1'b1;
      @(posedge clk);
      #1;
      if (out_valid !== 1'b0) begin
        errors++;
        $display("reset cycle %0d: out_valid %b", cycle, out_valid);
      end
    end
    drive_idle();
    rst_n = 1'b1;

    for (int cycle = 0; cycle < count + FALLBACK_LATENCY; cycle++) begin
      if (cycle < count) begin
        drive(vectors[cycle + 1]);
      end else begin
        drive_idle();
      end
      @(posedge clk);
      #1;
      if (cycle >= FALLBACK_LATENCY) begin
        check(cycle - FALLBACK_LATENCY);
      end else if (out_valid !== 1'b0) begin
        errors++;
        $display("cycle %0d: out_valid %b before the first vector arrived", cycle, out_valid);
      end

      // reset in mid-traffic acts at once
      if (cycle == reset_start) begin
        rst_n = 1'b0;
        #1;
        if (out_valid !== 1'b0) begin
          errors++;
          $display("cycle %0d: out_valid %b with rst_n low", cycle, out_valid);
        end
      end
      if (cycle == reset_end) begin
        rst_n = 1'b1;
      end
    end

    $display("fallback: %0d vectors, %0d valid results checked, %0d dropped by the reset, %0d errors",
             count, checked, lost, errors);
    if (errors == 0 && checked > 0 && lost > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * (DEPTH + 1000));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
