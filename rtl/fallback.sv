module fallback
  import demosaic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [107:0] win,
  input  logic        row_parity, col_parity,
  input  logic [1:0]  bayer,
  output logic        out_valid,
  output logic [35:0] rgb
);

  // window rows: 0 is c-1, 1 is c, 2 is c+1
  logic [11:0] sample [3][3];

  for (genvar i = 0; i < 3; i++) begin : g_row
    for (genvar j = 0; j < 3; j++) begin : g_column
      assign sample[i][j] = win[12*(3*i+j) +: 12];
    end
  end

  // site decode
  logic green;
  logic site_red;
  logic site_blue;
  logic red_row;

  assign green = row_parity ^ col_parity ^ bayer[1] ^ bayer[0];
  assign site_red = ~green & (col_parity == bayer[0]);
  assign site_blue = ~green & (col_parity != bayer[0]);
  assign red_row = (col_parity != bayer[0]);

  // neighbor means
  logic [13:0] cross_sum;
  logic [13:0] diagonal_sum;
  logic [12:0] vertical_sum;
  logic [12:0] horizontal_sum;
  logic [11:0] cross_mean;
  logic [11:0] diagonal_mean;
  logic [11:0] vertical_mean;
  logic [11:0] horizontal_mean;

  assign cross_sum = sample[0][1] + sample[2][1] + sample[1][0] + sample[1][2] + 14'd2;
  assign diagonal_sum = sample[0][0] + sample[0][2] + sample[2][0] + sample[2][2] + 14'd2;
  assign vertical_sum = sample[0][1] + sample[2][1] + 13'd1;
  assign horizontal_sum = sample[1][0] + sample[1][2] + 13'd1;
  assign cross_mean = cross_sum[13:2];
  assign diagonal_mean = diagonal_sum[13:2];
  assign vertical_mean = vertical_sum[12:1];
  assign horizontal_mean = horizontal_sum[12:1];

  // channel select
  logic [11:0] red;
  logic [11:0] green_value;
  logic [11:0] blue;

  always_comb begin
    if (site_red) begin
      red = sample[1][1];
      green_value = cross_mean;
      blue = diagonal_mean;
    end else if (site_blue) begin
      red = diagonal_mean;
      green_value = cross_mean;
      blue = sample[1][1];
    end else if (red_row) begin
      red = horizontal_mean;
      green_value = sample[1][1];
      blue = vertical_mean;
    end else begin
      red = vertical_mean;
      green_value = sample[1][1];
      blue = horizontal_mean;
    end
  end

  // stage 0 computes the pixel, the rest is delay
  logic [35:0] pixel [0:FALLBACK_LATENCY];
  logic [FALLBACK_LATENCY:0] valid;

  always_ff @(posedge clk) begin
    pixel[0] <= {red, green_value, blue};
  end

  for (genvar index = 1; index <= FALLBACK_LATENCY; index++) begin : g_delay
    always_ff @(posedge clk) begin
      pixel[index] <= pixel[index-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[FALLBACK_LATENCY-1:0], in_valid};
    end
  end

  assign out_valid = valid[FALLBACK_LATENCY];
  assign rgb = pixel[FALLBACK_LATENCY];

endmodule
