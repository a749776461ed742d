module fusion
  import demosaic_pkg::*;
(
  input  logic               clk,
  input  logic               in_valid,
  input  logic [11:0]        v,
  input  logic               row_parity, col_parity,
  input  logic [1:0]         bayer,
  input  logic signed [11:0] cdr, cdb,
  output logic               out_valid,
  output logic [35:0]        rgb
);

  typedef struct packed {
    logic valid;
    logic [35:0] rgb;
  } pixel_t;

  function automatic logic [11:0] clip12(input logic signed [14:0] value);
    if (value[14]) begin
      return 12'd0;
    end
    if (value[13] | value[12]) begin
      return 12'd4095;
    end
    return value[11:0];
  endfunction

  // site decode
  logic green;
  logic site_red;
  logic site_blue;

  assign green = row_parity ^ col_parity ^ bayer[1] ^ bayer[0];
  assign site_red = ~green & (col_parity == bayer[0]);
  assign site_blue = ~green & (col_parity != bayer[0]);

  // Each channel is v plus or minus twice the differences, which makes it one
  // three-input sum. The site's own channel comes out as v.
  logic signed [14:0] value;
  logic signed [14:0] red_term;
  logic signed [14:0] blue_term;
  logic signed [14:0] red_sum;
  logic signed [14:0] green_sum;
  logic signed [14:0] blue_sum;

  assign value = {3'b000, v};
  assign red_term = {{2{cdr[11]}}, cdr, 1'b0};
  assign blue_term = {{2{cdb[11]}}, cdb, 1'b0};
  assign red_sum = value + (site_red ? 15'sd0 : red_term) - (site_blue ? blue_term : 15'sd0);
  assign green_sum = value - (site_red ? red_term : 15'sd0) - (site_blue ? blue_term : 15'sd0);
  assign blue_sum = value + (site_blue ? 15'sd0 : blue_term) - (site_red ? red_term : 15'sd0);

  // stage 0 computes the pixel, the rest is delay
  pixel_t [FUSION_LATENCY:0] stage;

  always_ff @(posedge clk) begin
    stage[0].valid <= in_valid;
    stage[0].rgb <= {clip12(red_sum), clip12(green_sum), clip12(blue_sum)};
  end

  for (genvar index = 1; index <= FUSION_LATENCY; index++) begin : g_delay
    always_ff @(posedge clk) begin
      stage[index] <= stage[index-1];
    end
  end

  assign out_valid = stage[FUSION_LATENCY].valid;
  assign rgb = stage[FUSION_LATENCY].rgb;

endmodule
