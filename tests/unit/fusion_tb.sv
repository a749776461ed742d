`timescale 1ns/1ps

module fusion_tb;
  import demosaic_pkg::*;

  localparam int DEPTH = 65536;
  localparam real PERIOD = 7.299;

  logic clk = 1'b0;
  logic in_valid;
  logic [11:0] v;
  logic row_parity;
  logic col_parity;
  logic [1:0] bayer;
  logic signed [11:0] cdr;
  logic signed [11:0] cdb;
  logic out_valid;
  logic [35:0] rgb;

  logic [79:0] vectors [DEPTH];
  int count;
  int errors = 0;
  int checked = 0;

  fusion dut (
    .clk(clk),
    .in_valid(in_valid),
    .v(v),
    .row_parity(row_parity),
    .col_parity(col_parity),
    .bayer(bayer),
    .cdr(cdr),
    .cdb(cdb),
    .out_valid(out_valid),
    .rgb(rgb)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // vector word, most significant first: valid, v, row and column parity,
  // bayer, cdr, cdb, then the expected red, green and blue
  task automatic drive(input logic [79:0] word);
    in_valid = word[76];
    v = word[75:64];
    row_parity = word[63];
    col_parity = word[62];
    bayer = word[61:60];
    cdr = word[59:48];
    cdb = word[47:36];
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    v = 12'($urandom());
    row_parity = 1'b0;
    col_parity = 1'b0;
    bayer = 2'd0;
    cdr = 12'sd0;
    cdb = 12'sd0;
  endtask

  task automatic check(input int index);
    logic [79:0] word;
    word = vectors[index + 1];
    if (out_valid !== word[76]) begin
      errors++;
      if (errors <= 10) begin
        $display("vector %0d: out_valid %b, expected %b", index, out_valid, word[76]);
      end
    end else if (word[76]) begin
      checked++;
      if (rgb !== word[35:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d: rgb %0d %0d %0d, expected %0d %0d %0d (v %0d bayer %0d parity %b%b cdr %0d cdb %0d)",
                   index, rgb[35:24], rgb[23:12], rgb[11:0], word[35:24], word[23:12], word[11:0],
                   word[75:64], word[61:60], word[63], word[62], $signed(word[59:48]), $signed(word[47:36]));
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
    if (count < 1 || count >= DEPTH) begin
      $display("BENCH FAIL: %s holds %0d vectors", path, count);
      $finish;
    end

    // fusion has no reset: flush its pipeline with idle cycles
    drive_idle();
    repeat (2 * FUSION_LATENCY) @(posedge clk);
    #1;

    for (int cycle = 0; cycle < count + FUSION_LATENCY; cycle++) begin
      if (cycle < count) begin
        drive(vectors[cycle + 1]);
      end else begin
        drive_idle();
      end
      @(posedge clk);
      #1;
      if (cycle >= FUSION_LATENCY) begin
        check(cycle - FUSION_LATENCY);
      end else if (out_valid !== 1'b0) begin
        errors++;
        $display("cycle %0d: out_valid %b before the first vector arrived", cycle, out_valid);
      end
    end

    $display("fusion: %0d vectors, %0d valid results checked, %0d errors", count, checked, errors);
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
