module pyramid_builder (
  input  logic        clk_level1,
  input  logic        clk_level2,
  input  logic [11:0] top_row,
  input  logic [11:0] bottom_row,
  output logic [11:0] level1_sample,
  input  logic [11:0] upper_new,
  input  logic [11:0] upper_old,
  input  logic [11:0] lower_new,
  input  logic [11:0] lower_old,
  input  logic        hold_even,
  output logic [23:0] level2_word
);

  // The level-1 stream is held back 11 cycles so that its corrected
  // differences meet the level-0 window exactly; a 12-bit sample is the
  // narrowest point of that path.
  localparam int LEVEL1_DELAY = 11;

  // level 1: vertical pair sums, then the pair two columns back
  logic [12:0] column_sum;
  logic [12:0] column_sum_1;
  logic [12:0] column_sum_2;
  logic [13:0] quad_sum;
  logic [11:0] level1_delay [LEVEL1_DELAY+1];

  assign quad_sum = {1'b0, column_sum} + {1'b0, column_sum_2};

  always_ff @(posedge clk_level1) begin
    column_sum <= {1'b0, top_row} + {1'b0, bottom_row} + 13'd1;
    column_sum_1 <= column_sum;
    column_sum_2 <= column_sum_1;
    level1_delay[0] <= quad_sum[13:2];
  end

  for (genvar stage = 1; stage <= LEVEL1_DELAY; stage++) begin : g_level1_delay
    always_ff @(posedge clk_level1) begin
      level1_delay[stage] <= level1_delay[stage-1];
    end
  end

  assign level1_sample = level1_delay[LEVEL1_DELAY];

  // level 2 from the stored row r-2 and the forming row r
  logic [12:0] new_sum;
  logic [12:0] old_sum;
  logic [13:0] level2_sum;
  logic [11:0] level2_sample;
  logic [11:0] level2_even;

  assign level2_sum = {1'b0, new_sum} + {1'b0, old_sum};

  always_ff @(posedge clk_level2) begin
    new_sum <= {1'b0, upper_new} + {1'b0, lower_new} + 13'd1;
    old_sum <= {1'b0, upper_old} + {1'b0, lower_old} + 13'd1;
    level2_sample <= level2_sum[13:2];
    if (hold_even) begin
      level2_even <= level2_sample;
    end
  end

  assign level2_word = {level2_sample, level2_even};

endmodule
