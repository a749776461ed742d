module output_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select_rst_n,
  input  logic        select_next,
  input  logic [35:0] pyramid_rgb,
  input  logic [35:0] fallback_rgb,
  input  logic        frame_valid,
  input  logic        frame_sof,
  input  logic        frame_eol,
  output logic [35:0] rgb_data,
  output logic        rgb_valid,
  output logic        rgb_sof,
  output logic        rgb_eol,
  output logic        pyramid_active
);

  logic select_pyramid;
  logic [35:0] source_rgb;

  // a pwr_good fall clears the select through select_rst_n at once
  always_ff @(posedge clk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      select_pyramid <= 1'b0;
    end else begin
      select_pyramid <= select_next;
    end
  end

  assign source_rgb = select_pyramid ? pyramid_rgb : fallback_rgb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rgb_valid <= 1'b0;
      rgb_sof <= 1'b0;
      rgb_eol <= 1'b0;
      rgb_data <= '0;
    end else begin
      rgb_valid <= frame_valid;
      rgb_sof <= frame_valid & frame_sof;
      rgb_eol <= frame_valid & frame_eol;
      rgb_data <= frame_valid ? source_rgb : '0;
    end
  end

  assign pyramid_active = select_pyramid;

endmodule
