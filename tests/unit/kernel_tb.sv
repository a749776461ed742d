`timescale 1ns/1ps

module kernel_tb;
  import demosaic_pkg::*;

  parameter int EDGE_DIRECTIONS = 4;

  localparam int DEPTH = 65536;
  localparam real PERIOD = 7.299;

  logic clk = 1'b0;
  logic in_valid;
  logic [179:0] win;
  logic row_parity;
  logic col_parity;
  logic [1:0] bayer;
  logic signed [11:0] base_cdr;
  logic signed [11:0] base_cdb;
  logic base_valid;
  logic [3:0] gain;
  logic out_valid;
  logic signed [11:0] cdr;
  logic signed [11:0] cdb;

  logic [239:0] vectors [DEPTH];
  int count;
  int errors = 0;
  int checked = 0;

  edge_kernel #(
    .EDGE_DIRECTIONS(EDGE_DIRECTIONS)
  ) dut (
    .clk(clk),
    .in_valid(in_valid),
    .win(win),
    .row_parity(row_parity),
    .col_parity(col_parity),
    .bayer(bayer),
    .base_cdr(base_cdr),
    .base_cdb(base_cdb),
    .base_valid(base_valid),
    .gain(gain),
    .out_valid(out_valid),
    .cdr(cdr),
    .cdb(cdb)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // vector word, most significant first: valid, win, row and column parity,
  // bayer, base_cdr, base_cdb, base_valid, gain, then the expected cdr and cdb
  task automatic drive(input logic [239:0] word);
    in_valid = word[237];
    win = word[236:57];
    row_parity = word[56];
    col_parity = word[55];
    bayer = word[54:53];
    base_cdr = word[52:41];
    base_cdb = word[40:29];
    base_valid = word[28];
    gain = word[27:24];
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    win = {6{$urandom()}};
    row_parity = 1'b0;
    col_parity = 1'b0;
    bayer = 2'd0;
    base_cdr = 12'sd0;
    base_cdb = 12'sd0;
    base_valid = 1'b0;
    gain = 4'd0;
  endtask

  task automatic check(input int index);
    logic [239:0] word;
    logic signed [11:0] expected_cdr;
    logic signed [11:0] expected_cdb;
    word = vectors[index + 1];
    expected_cdr = word[23:12];
    expected_cdb = word[11:0];
    if (out_valid !== word[237]) begin
      errors++;
      if (errors <= 10) begin
        $display("vector %0d: out_valid %b, expected %b", index, out_valid, word[237]);
      end
    end else if (word[237]) begin
      checked++;
      if (cdr !== expected_cdr || cdb !== expected_cdb) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d: cdr %0d cdb %0d, expected %0d %0d (bayer %0d parity %b%b base %0d %0d valid %b gain %0d)",
                   index, cdr, cdb, expected_cdr, expected_cdb, word[54:53], word[56], word[55],
                   $signed(word[52:41]), $signed(word[40:29]), word[28], word[27:24]);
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
    if (int'(vectors[0][39:32]) != EDGE_DIRECTIONS || count < 1 || count >= DEPTH) begin
      $display("BENCH FAIL: %s holds %0d vectors for %0d directions, bench built for %0d",
               path, count, vectors[0][39:32], EDGE_DIRECTIONS);
      $finish;
    end

    // the kernel has no reset: flush its pipeline with idle cycles
    drive_idle();
    repeat (2 * KERNEL_LATENCY) @(posedge clk);
    #1;

    for (int cycle = 0; cycle < count + KERNEL_LATENCY; cycle++) begin
      if (cycle < count) begin
        drive(vectors[cycle + 1]);
      end else begin
        drive_idle();
      end
      @(posedge clk);
      #1;
      if (cycle >= KERNEL_LATENCY) begin
        check(cycle - KERNEL_LATENCY);
      end else if (out_valid !== 1'b0) begin
        errors++;
        $display("cycle %0d: out_valid %b before the first vector arrived", cycle, out_valid);
      end
    end

    $display("kernel, %0d directions: %0d vectors, %0d valid results checked, %0d errors",
             EDGE_DIRECTIONS, count, checked, errors);
    if (errors == 0 && checked > 0) begin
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
