module edge_kernel
  import demosaic_pkg::*;
#(
  parameter int EDGE_DIRECTIONS = 4
) (
  input  logic               clk,
  input  logic               in_valid,
  input  logic [179:0]       win,
  input  logic               row_parity,
  input  logic               col_parity,
  input  logic [1:0]         bayer,
  input  logic signed [11:0] base_cdr,
  input  logic signed [11:0] base_cdb,
  input  logic               base_valid,
  input  logic [3:0]         gain,
  output logic               out_valid,
  output logic signed [11:0] cdr,
  output logic signed [11:0] cdb
);

  // stage k is written k edges after the sampling edge, and compare level k is stage k
  localparam int LEVELS = (EDGE_DIRECTIONS > 4) ? 3 : ((EDGE_DIRECTIONS > 2) ? 2 : 1);
  localparam int BLEND_STAGE = LEVELS + 1;

  typedef struct packed {
    logic valid;
    logic swap;
    logic [3:0] gain;
    logic signed [11:0] base_same;
    logic signed [11:0] base_cross;
  } control_t;

  typedef struct packed {
    logic valid;
    logic swap;
    logic signed [11:0] same_field;
    logic signed [11:0] cross_field;
  } blend_t;

  typedef struct packed {
    logic valid;
    logic signed [11:0] cdr;
    logic signed [11:0] cdb;
  } output_t;

  function automatic logic [11:0] distance(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] forward;
    logic [11:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[12] ? backward : forward[11:0];
  endfunction

  // four differences of 4095 round to 2048, the one result that needs saturation
  function automatic logic signed [11:0] halve(input logic signed [15:0] total);
    logic over;
    over = total[14] & ~total[15];
    return {total[15], total[13:3] | {11{over}}};
  endfunction

  // the blend lies between base and local, so 15 bits hold the sum and no saturation is needed
  function automatic logic signed [11:0] blend(input logic signed [11:0] local_value, input logic signed [11:0] base, input logic [3:0] weight);
    logic [3:0] rest;
    logic signed [14:0] local_wide;
    logic signed [14:0] base_wide;
    logic signed [14:0] local_high;
    logic signed [14:0] local_middle;
    logic signed [14:0] local_low;
    logic signed [14:0] base_high;
    logic signed [14:0] base_middle;
    logic signed [14:0] base_low;
    logic signed [14:0] total;
    rest = 4'd8 - weight;
    local_wide = {{3{local_value[11]}}, local_value};
    base_wide = {{3{base[11]}}, base};
    local_high = weight[3] ? (local_wide <<< 3) : (weight[2] ? (local_wide <<< 2) : 15'sd0);
    local_middle = weight[1] ? (local_wide <<< 1) : 15'sd0;
    local_low = weight[0] ? local_wide : 15'sd0;
    base_high = rest[3] ? (base_wide <<< 3) : (rest[2] ? (base_wide <<< 2) : 15'sd0);
    base_middle = rest[1] ? (base_wide <<< 1) : 15'sd0;
    base_low = rest[0] ? base_wide : 15'sd0;
    total = local_high + local_middle + local_low + base_high + base_middle + base_low + 15'sd4;
    return total[14:3];
  endfunction

  // window rows: 0 is T-2, 1 is T-1, 2 is T
  logic [11:0] sample [3][5];

  for (genvar i = 0; i < 3; i++) begin : g_row
    for (genvar j = 0; j < 5; j++) begin : g_column
      assign sample[i][j] = win[12*(5*i+j) +: 12];
    end
  end

  // site decode
  logic target_green;
  logic field_red;

  assign target_green = row_parity ^ col_parity ^ bayer[1] ^ bayer[0];
  assign field_red = (col_parity == bayer[0]);

  // stage 0: gradient terms and signed column-pair differences
  logic [11:0] term [12];
  logic signed [12:0] lower [5];
  logic signed [12:0] upper [5];
  control_t [LEVELS:0] control;

  always_ff @(posedge clk) begin
    term[0] <= distance(sample[2][0], sample[2][4]);
    term[1] <= distance(sample[1][1], sample[1][3]);
    term[2] <= distance(sample[2][1], sample[0][1]);
    term[3] <= distance(sample[2][3], sample[0][3]);
    term[4] <= distance(sample[2][0], sample[0][2]);
    term[5] <= distance(sample[2][2], sample[0][4]);
    term[6] <= distance(sample[2][4], sample[0][2]);
    term[7] <= distance(sample[2][2], sample[0][0]);
    term[8] <= distance(sample[2][2], sample[2][0]);
    term[9] <= distance(sample[1][2], sample[1][0]);
    term[10] <= distance(sample[2][2], sample[2][4]);
    term[11] <= distance(sample[1][2], sample[1][4]);
  end

  // Inverting both operands turns a - b into b - a, so the green sample is
  // always subtracted without a second adder.
  for (genvar j = 0; j < 5; j++) begin : g_pair
    logic [12:0] invert;
    logic [12:0] target_row;
    logic [12:0] middle_row;
    logic [12:0] top_row;

    assign invert = {13{target_green ^ j[0]}};
    assign target_row = {1'b0, sample[2][j]} ^ invert;
    assign middle_row = {1'b0, sample[1][j]} ^ invert;
    assign top_row = {1'b0, sample[0][j]} ^ invert;

    always_ff @(posedge clk) begin
      lower[j] <= target_row - middle_row;
      upper[j] <= top_row - middle_row;
    end
  end

  always_ff @(posedge clk) begin
    control[0].valid <= in_valid;
    control[0].swap <= ~field_red;
    // without a base, full gain returns the local difference
    control[0].gain <= (~base_valid || gain[3]) ? 4'd8 : gain;
    control[0].base_same <= field_red ? base_cdr : base_cdb;
    control[0].base_cross <= field_red ? base_cdb : base_cdr;
  end

  for (genvar stage = 1; stage <= LEVELS; stage++) begin : g_control
    always_ff @(posedge clk) begin
      control[stage] <= control[stage-1];
    end
  end

  // direction leaves
  logic signed [15:0] low [5];
  logic signed [15:0] up [5];

  for (genvar j = 0; j < 5; j++) begin : g_widen
    assign low[j] = {{3{lower[j][12]}}, lower[j]};
    assign up[j] = {{3{upper[j][12]}}, upper[j]};
  end

  logic [11:0] leaf_first [EDGE_DIRECTIONS];
  logic [11:0] leaf_second [EDGE_DIRECTIONS];
  logic signed [15:0] leaf_same_sum [EDGE_DIRECTIONS];
  logic signed [15:0] leaf_cross_sum [EDGE_DIRECTIONS];

  for (genvar n = 0; n < EDGE_DIRECTIONS; n++) begin : g_direction
    case (n)
      0: begin : g_horizontal
        assign leaf_first[n] = term[0];
        assign leaf_second[n] = term[1];
        assign leaf_same_sum[n] = (low[2] <<< 2) + 16'sd4;
        assign leaf_cross_sum[n] = (low[1] <<< 1) + (low[3] <<< 1) + 16'sd4;
      end
      1: begin : g_vertical
        assign leaf_first[n] = term[2];
        assign leaf_second[n] = term[3];
        assign leaf_same_sum[n] = (low[2] <<< 1) + (up[2] <<< 1) + 16'sd4;
        assign leaf_cross_sum[n] = low[1] + up[1] + low[3] + up[3] + 16'sd4;
      end
      2: begin : g_rising
        assign leaf_first[n] = term[4];
        assign leaf_second[n] = term[5];
        assign leaf_same_sum[n] = low[2] + (low[2] <<< 1) + up[4] + 16'sd4;
        assign leaf_cross_sum[n] = (low[1] <<< 1) + (up[3] <<< 1) + 16'sd4;
      end
      3: begin : g_falling
        assign leaf_first[n] = term[6];
        assign leaf_second[n] = term[7];
        assign leaf_same_sum[n] = low[2] + (low[2] <<< 1) + up[0] + 16'sd4;
        assign leaf_cross_sum[n] = (low[3] <<< 1) + (up[1] <<< 1) + 16'sd4;
      end
      4: begin : g_west
        assign leaf_first[n] = term[8];
        assign leaf_second[n] = term[9];
        assign leaf_same_sum[n] = low[2] + (low[2] <<< 1) + low[0] + 16'sd4;
        assign leaf_cross_sum[n] = (low[1] <<< 2) + 16'sd4;
      end
      5: begin : g_east
        assign leaf_first[n] = term[10];
        assign leaf_second[n] = term[11];
        assign leaf_same_sum[n] = low[2] + (low[2] <<< 1) + low[4] + 16'sd4;
        assign leaf_cross_sum[n] = (low[3] <<< 2) + 16'sd4;
      end
      6: begin : g_north_west
        assign leaf_first[n] = term[2];
        assign leaf_second[n] = term[9];
        assign leaf_same_sum[n] = (low[2] <<< 1) + (up[2] <<< 1) + 16'sd4;
        assign leaf_cross_sum[n] = (low[1] <<< 1) + (up[1] <<< 1) + 16'sd4;
      end
      default: begin : g_north_east
        assign leaf_first[n] = term[3];
        assign leaf_second[n] = term[11];
        assign leaf_same_sum[n] = (low[2] <<< 1) + (up[2] <<< 1) + 16'sd4;
        assign leaf_cross_sum[n] = (low[3] <<< 1) + (up[3] <<< 1) + 16'sd4;
      end
    endcase
  end

  // argmin tree, lower direction wins a tie
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = (EDGE_DIRECTIONS + (1 << level) - 1) >> level;
    localparam int INPUTS = (EDGE_DIRECTIONS + (1 << (level - 1)) - 1) >> (level - 1);

    logic [12:0] gradient [NODES];
    logic signed [11:0] same_field [NODES];
    logic signed [11:0] cross_field [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      localparam int LEFT = 2 * node;
      localparam int RIGHT = 2 * node + 1;

      if (level == 1 && RIGHT < INPUTS) begin : g_leaf_pair
        // the first compare works on the four terms, so it needs no gradient adder ahead of it
        logic signed [13:0] margin;
        logic left_wins;

        assign margin = {2'b00, leaf_first[RIGHT]} + {2'b00, leaf_second[RIGHT]} - {2'b00, leaf_first[LEFT]} - {2'b00, leaf_second[LEFT]};
        assign left_wins = ~margin[13];

        always_ff @(posedge clk) begin
          gradient[node] <= left_wins ? {1'b0, leaf_first[LEFT]} + {1'b0, leaf_second[LEFT]} : {1'b0, leaf_first[RIGHT]} + {1'b0, leaf_second[RIGHT]};
          same_field[node] <= left_wins ? halve(leaf_same_sum[LEFT]) : halve(leaf_same_sum[RIGHT]);
          cross_field[node] <= left_wins ? halve(leaf_cross_sum[LEFT]) : halve(leaf_cross_sum[RIGHT]);
        end
      end else if (level == 1) begin : g_leaf_single
        always_ff @(posedge clk) begin
          gradient[node] <= {1'b0, leaf_first[LEFT]} + {1'b0, leaf_second[LEFT]};
          same_field[node] <= halve(leaf_same_sum[LEFT]);
          cross_field[node] <= halve(leaf_cross_sum[LEFT]);
        end
      end else if (RIGHT < INPUTS) begin : g_pair
        logic left_wins;

        assign left_wins = (g_level[level-1].gradient[LEFT] <= g_level[level-1].gradient[RIGHT]);

        always_ff @(posedge clk) begin
          gradient[node] <= left_wins ? g_level[level-1].gradient[LEFT] : g_level[level-1].gradient[RIGHT];
          same_field[node] <= left_wins ? g_level[level-1].same_field[LEFT] : g_level[level-1].same_field[RIGHT];
          cross_field[node] <= left_wins ? g_level[level-1].cross_field[LEFT] : g_level[level-1].cross_field[RIGHT];
        end
      end else begin : g_single
        always_ff @(posedge clk) begin
          gradient[node] <= g_level[level-1].gradient[LEFT];
          same_field[node] <= g_level[level-1].same_field[LEFT];
          cross_field[node] <= g_level[level-1].cross_field[LEFT];
        end
      end
    end
  end

  // gain blend and output delay
  blend_t blended;
  output_t [KERNEL_LATENCY:BLEND_STAGE+1] delay;

  always_ff @(posedge clk) begin
    blended.valid <= control[LEVELS].valid;
    blended.swap <= control[LEVELS].swap;
    blended.same_field <= blend(g_level[LEVELS].same_field[0], control[LEVELS].base_same, control[LEVELS].gain);
    blended.cross_field <= blend(g_level[LEVELS].cross_field[0], control[LEVELS].base_cross, control[LEVELS].gain);
  end

  always_ff @(posedge clk) begin
    delay[BLEND_STAGE+1].valid <= blended.valid;
    delay[BLEND_STAGE+1].cdr <= blended.swap ? blended.cross_field : blended.same_field;
    delay[BLEND_STAGE+1].cdb <= blended.swap ? blended.same_field : blended.cross_field;
  end

  for (genvar stage = BLEND_STAGE + 2; stage <= KERNEL_LATENCY; stage++) begin : g_delay
    always_ff @(posedge clk) begin
      delay[stage] <= delay[stage-1];
    end
  end

  assign out_valid = delay[KERNEL_LATENCY].valid;
  assign cdr = delay[KERNEL_LATENCY].cdr;
  assign cdb = delay[KERNEL_LATENCY].cdb;

endmodule
