module correct_l1 #(
  parameter int EDGE_DIRECTIONS = 4
) (
  input  logic               clk_level1,
  input  logic               rst_n,
  input  logic [2:0]         phase,
  input  logic [4:0]         word_valid,
  input  logic [11:0]        level1_sample,
  input  logic [47:0]        upper_word,
  input  logic [47:0]        middle_word,
  input  logic               upper_present,
  input  logic               row_parity,
  input  logic [1:0]         bayer,
  input  logic [3:0]         gain,
  input  logic signed [11:0] base_cdr,
  input  logic signed [11:0] base_cdb,
  input  logic               base_valid,
  output logic [47:0]        line_word,
  output logic [11:0]        upper_new,
  output logic [11:0]        upper_old,
  output logic [11:0]        lower_new,
  output logic [11:0]        lower_old,
  output logic               out_valid,
  output logic signed [11:0] cdr,
  output logic signed [11:0] cdb
);

  // column slots: level-1 column 4w+i enters at word w+2, phase 0, 1, 4, 5
  logic       first_word;
  logic       flush_word;
  logic       shift;
  logic       target;
  logic       start_first;
  logic       start_second;
  logic       end_first;
  logic       end_second;
  logic [1:0] pixel;

  assign first_word = word_valid[2] & ~word_valid[3];
  assign flush_word = ~word_valid[2] & word_valid[3];
  assign shift = ~phase[1] & (word_valid[2] | (flush_word & ~phase[2]));
  assign target = shift & ~(first_word & ~phase[2]);
  assign start_first = first_word & (phase == 3'd4);
  assign start_second = first_word & (phase == 3'd5);
  assign end_first = flush_word & (phase == 3'd0);
  assign end_second = flush_word & (phase == 3'd1);
  assign pixel = {phase[2], phase[0]};

  // lane inputs: rows T-2, T-1 and the forming row T
  logic [11:0] lane_in [3];

  assign lane_in[0] = upper_present ? upper_word[12*pixel +: 12] : level1_sample;
  assign lane_in[1] = middle_word[12*pixel +: 12];
  assign lane_in[2] = level1_sample;

  // 3x5 window; the first columns are mirrored on the way out, the last on the way in
  logic [11:0] column [3][5];

  for (genvar i = 0; i < 3; i++) begin : g_lane
    always_ff @(posedge clk_level1) begin
      if (shift) begin
        column[i][0] <= start_first ? lane_in[i] : (start_second ? column[i][3] : column[i][1]);
        column[i][1] <= start_first ? column[i][4] : column[i][2];
        column[i][2] <= column[i][3];
        column[i][3] <= column[i][4];
        column[i][4] <= end_first ? column[i][3] : (end_second ? column[i][1] : lane_in[i]);
      end
    end
  end

  logic         kernel_valid;
  logic         column_parity;
  logic [179:0] window;

  always_ff @(posedge clk_level1 or negedge rst_n) begin
    if (!rst_n) begin
      kernel_valid <= 1'b0;
    end else begin
      kernel_valid <= target;
    end
  end

  always_ff @(posedge clk_level1) begin
    column_parity <= phase[0];
  end

  for (genvar i = 0; i < 3; i++) begin : g_window_row
    for (genvar j = 0; j < 5; j++) begin : g_window_column
      assign window[12*(5*i+j) +: 12] = column[i][j];
    end
  end

  edge_kernel #(
    .EDGE_DIRECTIONS(EDGE_DIRECTIONS)
  ) u_kernel (
    .clk(clk_level1),
    .in_valid(kernel_valid),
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

  // store and level-2 taps
  assign line_word = {column[2][4], column[2][3], column[2][2], column[2][1]};
  assign upper_new = column[0][4];
  assign upper_old = column[0][2];
  assign lower_new = column[2][4];
  assign lower_old = column[2][2];

endmodule
