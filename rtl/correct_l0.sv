module correct_l0
  import demosaic_pkg::*;
#(
  parameter int EDGE_DIRECTIONS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [35:0]        window_rows,
  input  logic [2:0]         phase,
  input  logic [4:0]         word_valid,
  input  logic               late_start,
  input  logic [2:0]         line_row,
  input  logic [23:0]        computed,
  input  logic [47:0]        stored_even,
  input  logic [47:0]        stored_odd,
  input  logic               stored_valid,
  input  logic               computed_valid,
  input  logic [1:0]         bayer,
  input  logic [3:0]         gain,
  output logic               out_valid,
  output logic [11:0]        sample,
  output logic               row_parity,
  output logic               col_parity,
  output logic signed [11:0] cdr,
  output logic signed [11:0] cdb
);

  // Column z enters the window 32 cycles after it was on the ports, which
  // is when its base is ready, so 30 stages after the input register are a
  // plain delay.
  localparam int ROW_DELAY = 29;

  // the sample waits in step with the kernel
  localparam int SAMPLE_DELAY = KERNEL_LATENCY + 1;

  logic [35:0] row_delay [ROW_DELAY+1];

  always_ff @(posedge clk) begin
    row_delay[0] <= window_rows;
  end

  for (genvar stage = 1; stage <= ROW_DELAY; stage++) begin : g_row_delay
    always_ff @(posedge clk) begin
      row_delay[stage] <= row_delay[stage-1];
    end
  end

  // line control
  logic start_wait;
  logic start_first;
  logic start_second;
  logic end_first;
  logic end_second;
  logic end_last;
  logic window_valid;
  logic column_parity;

  assign end_first = (phase == 3'd7) & ~word_valid[3] & word_valid[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_wait <= 1'b0;
      start_first <= 1'b0;
      start_second <= 1'b0;
      end_second <= 1'b0;
      end_last <= 1'b0;
      window_valid <= 1'b0;
      row_parity <= 1'b0;
    end else begin
      start_wait <= late_start;
      start_first <= start_wait;
      start_second <= start_first;
      end_second <= end_first;
      end_last <= end_second;
      if (start_first) begin
        window_valid <= 1'b1;
      end else if (end_last) begin
        window_valid <= 1'b0;
      end
      if (late_start) begin
        row_parity <= line_row[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    column_parity <= start_first ? 1'b0 : ~column_parity;
  end

  // 3x5 window; the first columns are mirrored on the way out, the last on the way in
  logic [35:0] column [5];

  always_ff @(posedge clk) begin
    column[0] <= start_first ? row_delay[ROW_DELAY] : (start_second ? column[3] : column[1]);
    column[1] <= start_first ? column[4] : column[2];
    column[2] <= column[3];
    column[3] <= column[4];
    column[4] <= end_first ? column[3] : (end_second ? column[1] : row_delay[ROW_DELAY]);
  end

  logic [179:0] window;

  for (genvar i = 0; i < 3; i++) begin : g_window_row
    for (genvar j = 0; j < 5; j++) begin : g_window_column
      assign window[12*(5*i+j) +: 12] = column[j][12*i +: 12];
    end
  end

  // stored difference of level-1 column (t - 32) >> 1, taken at cycle t
  logic [47:0] stored_pair;
  logic [23:0] stored;

  assign stored_pair = phase[2] ? stored_odd : stored_even;

  always_ff @(posedge clk) begin
    stored <= stored_pair[24*phase[1] +: 24];
  end

  // base: mean of the stored and computed lines, or the one that counts
  logic [23:0]        operand_a;
  logic [23:0]        operand_b;
  logic signed [12:0] sum_cdr;
  logic signed [12:0] sum_cdb;
  logic signed [11:0] base_cdr;
  logic signed [11:0] base_cdb;
  logic               base_valid;

  assign operand_a = stored_valid ? stored : computed;
  assign operand_b = computed_valid ? computed : stored;
  assign sum_cdr = 13'(signed'(operand_a[23:12])) + 13'(signed'(operand_b[23:12])) + 13'sd1;
  assign sum_cdb = 13'(signed'(operand_a[11:0])) + 13'(signed'(operand_b[11:0])) + 13'sd1;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      base_cdr <= sum_cdr[12:1];
      base_cdb <= sum_cdb[12:1];
    end
  end

  assign base_valid = stored_valid | computed_valid;

  edge_kernel #(
    .EDGE_DIRECTIONS(EDGE_DIRECTIONS)
  ) u_kernel (
    .clk(clk),
    .in_valid(window_valid),
    .win(window),
    .row_parity(row_parity),
    .col_parity(column_parity),
    .bayer(bayer),
    .base_cdr(base_cdr),
    .base_cdb(base_cdb),
    .base_valid(base_valid),
    .gain(gain),
    .out_valid(out_valid),
    .cdr(cdr),
    .cdb(cdb)
  );

  // site sample for fusion
  logic [11:0] sample_delay [SAMPLE_DELAY];

  always_ff @(posedge clk) begin
    sample_delay[0] <= column[2][35:24];
  end

  for (genvar stage = 1; stage < SAMPLE_DELAY; stage++) begin : g_sample_delay
    always_ff @(posedge clk) begin
      sample_delay[stage] <= sample_delay[stage-1];
    end
  end

  assign sample = sample_delay[SAMPLE_DELAY-1];

  // the kernel spans an odd number of cycles
  assign col_parity = ~column_parity;

endmodule
