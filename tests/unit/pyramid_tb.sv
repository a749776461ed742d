`timescale 1ns / 1ps

module pyramid_tb;
  import demosaic_pkg::*;

  parameter int EDGE_DIRECTIONS = 4;

  localparam int MAX_FRAMES = 32;
  localparam int MAX_COLUMNS = 1 << 18;
  localparam int RESET_CYCLES = DOMAIN_RESET_CYCLES;
  localparam int FRAME_GAP = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cg_force = 1'b1;
  logic [1:0]  cfg_bayer = 2'd0;
  logic [10:0] cfg_width = 11'd128;
  logic [3:0]  cfg_gain_l1 = 4'd4;
  logic [3:0]  cfg_gain_l0 = 4'd4;
  logic        col_valid = 1'b0;
  logic        col_sof = 1'b0;
  logic        col_first = 1'b0;
  logic        col_last = 1'b0;
  logic [10:0] col_x = 11'd0;
  logic [10:0] col_y = 11'd0;
  logic [59:0] col_rows = 60'd0;
  logic [35:0] rgb;
  logic        idle;
  logic [4:0]  scan_out;

  always #3.6495 clk = ~clk;

  pyramid #(
    .EDGE_DIRECTIONS(EDGE_DIRECTIONS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .cg_force(cg_force),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out),
    .cfg_bayer(cfg_bayer),
    .cfg_width(cfg_width),
    .cfg_gain_l1(cfg_gain_l1),
    .cfg_gain_l0(cfg_gain_l0),
    .col_valid(col_valid),
    .col_sof(col_sof),
    .col_first(col_first),
    .col_last(col_last),
    .col_x(col_x),
    .col_y(col_y),
    .col_rows(col_rows),
    .rgb(rgb),
    .idle(idle)
  );

  logic [31:0] frames [1+8*MAX_FRAMES];
  logic [59:0] columns [MAX_COLUMNS];
  logic [35:0] expected [MAX_COLUMNS];

  // expectations in flight, indexed by the checking cycle
  logic [35:0] expect_value [64];
  logic        expect_check [64];
  int          expect_column [64];

  int tick = 0;
  int errors = 0;
  int checked = 0;
  int reset_left = 0;

  // one cycle: inputs change and outputs are checked at the falling edge
  task automatic next_cycle();
    int slot;
    @(negedge clk);
    slot = tick % 64;
    if (expect_check[slot]) begin
      checked++;
      if (rgb !== expect_value[slot]) begin
        errors++;
        if (errors <= 20) begin
          $display("mismatch column %0d: rgb %09h expected %09h", expect_column[slot], rgb, expect_value[slot]);
        end
      end
    end
    expect_check[slot] = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        cg_force = 1'b0;
      end
    end
    tick++;
  endtask

  // sampled at the next rising edge n, rgb updated at edge n + PYR_LATENCY
  task automatic expect_rgb(input int index, input logic check);
    int slot;
    slot = (tick + PYR_LATENCY) % 64;
    expect_value[slot] = expected[index];
    expect_check[slot] = check;
    expect_column[slot] = index;
  endtask

  task automatic blank(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      next_cycle();
      col_valid = 1'b0;
      col_sof = 1'b0;
      col_first = 1'b0;
      col_last = 1'b0;
      col_x = 11'($urandom);
      col_rows = {$urandom, $urandom};
    end
  endtask

  initial begin
    string folder;
    int frame_count;
    int index;
    int width;
    int height;
    int reset_line;
    int blanking;
    logic check;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/pyramid/d4";
    end
    $readmemh({folder, "/frames.hex"}, frames);
    $readmemh({folder, "/columns.hex"}, columns);
    $readmemh({folder, "/expected.hex"}, expected);
    for (int i = 0; i < 64; i++) begin
      expect_check[i] = 1'b0;
    end
    frame_count = frames[0];

    // domain reset with the gates held open, as the sequencer applies it
    reset_left = RESET_CYCLES;
    blank(RESET_CYCLES + 20);

    index = 0;
    for (int f = 0; f < frame_count; f++) begin
      width = frames[1+8*f];
      height = frames[2+8*f];
      reset_line = frames[6+8*f];
      check = frames[7+8*f][0];
      blanking = frames[8+8*f];
      // configuration changes only once the previous frame has drained
      blank(FRAME_GAP);
      cfg_width = 11'(width);
      cfg_bayer = 2'(frames[3+8*f]);
      cfg_gain_l1 = 4'(frames[4+8*f]);
      cfg_gain_l0 = 4'(frames[5+8*f]);
      blank(1);
      if (idle !== 1'b1) begin
        errors++;
        $display("idle low before frame %0d", f);
      end
      for (int y = 0; y < height + 2; y++) begin
        for (int x = 0; x < width; x++) begin
          next_cycle();
          if (y == reset_line && x == width / 2) begin
            rst_n = 1'b0;
            cg_force = 1'b1;
            reset_left = RESET_CYCLES;
          end
          col_valid = 1'b1;
          col_sof = (x == 0) && (y == 0);
          col_first = (x == 0);
          col_last = (x == width - 1);
          col_x = 11'(x);
          col_y = 11'(y);
          col_rows = columns[index];
          expect_rgb(index, check && (y >= 2));
          index++;
          if (x == 2 && idle !== 1'b0 && rst_n) begin
            errors++;
            $display("idle high in line %0d of frame %0d", y, f);
          end
        end
        blank(blanking);
      end
      $display("frame %0d: %0dx%0d bayer %0d done, %0d checked, %0d errors", f, width, height, cfg_bayer, checked, errors);
    end
    blank(PYR_LATENCY + 8);

    if (errors == 0 && checked > 0) begin
      $display("checked %0d pixels", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0d checked pixels", errors, checked);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
