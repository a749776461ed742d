module chroma_l2 (
  input  logic               clk_level1,
  input  logic [2:0]         phase,
  input  logic [4:0]         word_valid,
  input  logic [1:0]         bayer,
  input  logic [23:0]        even_word,
  input  logic [23:0]        odd_word,
  output logic signed [11:0] base_cdr,
  output logic signed [11:0] base_cdb
);

  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    logic high;
    logic low;
    high = ~value[13] & (value[12] | value[11]);
    low = value[13] & ~(value[12] & value[11]);
    return high ? 12'sd2047 : (low ? -12'sd2048 : value[11:0]);
  endfunction

  // column select: level-2 column 2v is taken at phase 3, 2v+1 at phase 7
  logic half;
  logic green_even;

  assign half = phase[2];
  assign green_even = (half == ~(bayer[1] ^ bayer[0]));

  logic [11:0]        sample_color;
  logic [11:0]        sample_green;
  logic signed [12:0] difference;

  always_ff @(posedge clk_level1) begin
    sample_color <= green_even ? odd_word[12*half +: 12] : even_word[12*half +: 12];
    sample_green <= green_even ? even_word[12*half +: 12] : odd_word[12*half +: 12];
    difference <= $signed({1'b0, sample_color}) - $signed({1'b0, sample_green});
  end

  // differences of columns m-1, m, m+1, mirrored at both ends
  logic               shift;
  logic               first;
  logic               last;
  logic signed [12:0] difference_prev;
  logic signed [12:0] difference_mid;
  logic signed [12:0] difference_next;

  assign shift = ((phase == 3'd5) & (word_valid[1] | word_valid[2])) | ((phase == 3'd1) & word_valid[2]);
  assign first = (phase == 3'd1) & word_valid[2] & ~word_valid[3];
  assign last = (phase == 3'd5) & ~word_valid[1] & word_valid[2];

  always_ff @(posedge clk_level1) begin
    if (shift) begin
      difference_prev <= first ? difference : difference_mid;
      difference_mid <= difference_next;
      difference_next <= last ? difference_mid : difference;
    end
  end

  // own field (2d + 2) >> 2, other field (d(m-1) + d(m+1) + 2) >> 2
  logic signed [13:0] pair_sum;
  logic signed [13:0] own_round;
  logic signed [13:0] other_round;

  always_ff @(posedge clk_level1) begin
    pair_sum <= 14'(difference_prev) + 14'(difference_next);
    own_round <= 14'(difference_mid) + 14'sd1;
    other_round <= (pair_sum >>> 1) + 14'sd1;
  end

  // field of column m: red when its parity equals bayer bit 0
  logic               field_red;
  logic signed [11:0] own;
  logic signed [11:0] other;

  assign field_red = (~phase[2] == bayer[0]);
  assign own = saturate(own_round >>> 1);
  assign other = saturate(other_round >>> 1);

  always_ff @(posedge clk_level1) begin
    base_cdr <= field_red ? own : other;
    base_cdb <= field_red ? other : own;
  end

endmodule
