module iso_clamp (
  input  logic [35:0] pyramid_rgb,
  input  logic [4:0]  pyramid_scan_out,
  input  logic        pyramid_idle,
  input  logic        iso_n,
  input  logic        iso,
  output logic [35:0] rgb,
  output logic [4:0]  scan_out,
  output logic        idle
);

  // clamp to 0
  for (genvar i = 0; i < 36; i++) begin : clamp_rgb
    sg13g2_and2_1 u_cell (
      .A(pyramid_rgb[i]),
      .B(iso_n),
      .X(rgb[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : clamp_scan
    sg13g2_and2_1 u_cell (
      .A(pyramid_scan_out[i]),
      .B(iso_n),
      .X(scan_out[i])
    );
  end

  // clamp to 1
  sg13g2_or2_1 clamp_idle (
    .A(pyramid_idle),
    .B(iso),
    .X(idle)
  );

endmodule
