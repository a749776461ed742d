module pyramid
  import demosaic_pkg::*;
#(
  parameter int EDGE_DIRECTIONS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_force,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic [1:0]  cfg_bayer,
  input  logic [10:0] cfg_width,
  input  logic [3:0]  cfg_gain_l1,
  input  logic [3:0]  cfg_gain_l0,
  input  logic        col_valid,
  input  logic        col_sof,
  input  logic        col_first,
  input  logic        col_last,
  input  logic [10:0] col_x,
  input  logic [10:0] col_y,
  input  logic [59:0] col_rows,
  output logic [35:0] rgb,
  output logic        idle
);

  // column input register
  logic [35:0] window_rows;
  logic [11:0] bottom_row;
  logic        column_valid;
  logic        column_first;
  logic        frame_start;
  logic [2:0]  row_phase;

  always_ff @(posedge clk) begin
    window_rows <= col_rows[35:0];
    bottom_row <= col_rows[59:48];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      frame_start <= 1'b0;
      row_phase <= 3'd0;
    end else begin
      column_valid <= col_valid;
      column_first <= col_valid & col_first;
      frame_start <= col_valid & col_first & col_sof;
      row_phase <= col_y[2:0];
    end
  end

  // line position: equals the cycle count from the first column on the ports, from 2 on
  logic [10:0] position;
  logic [2:0]  phase;
  logic [7:0]  word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '1;
    end else if (column_first) begin
      position <= 11'd2;
    end else if (position != '1) begin
      position <= position + 11'd1;
    end
  end

  assign phase = position[2:0];
  assign word = position[10:3];

  // word_valid[a] is set while word - a is a word of the line
  logic [7:0] last_word;
  logic [4:0] word_valid;

  always_ff @(posedge clk) begin
    last_word <= cfg_width[10:3] - 8'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 5'd0;
    end else if (column_first) begin
      word_valid <= 5'd1;
    end else if (phase == 3'd7) begin
      word_valid <= {word_valid[3:0], word_valid[0] & (word != last_word)};
    end
  end

  // line state
  logic [2:0] line_row;
  logic       line_start;
  logic       late_start;
  logic       level1_run;
  logic       level1_start;
  logic       level1_end;

  assign level1_start = column_first & row_phase[1];
  assign level1_end = (phase == 3'd7) & ~word_valid[3] & word_valid[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_row <= 3'd0;
      line_start <= 1'b0;
      late_start <= 1'b0;
      level1_run <= 1'b0;
    end else begin
      if (column_first) begin
        line_row <= row_phase;
      end
      line_start <= column_first;
      late_start <= (position == 11'd30);
      if (level1_start) begin
        level1_run <= 1'b1;
      end else if (level1_end) begin
        level1_run <= 1'b0;
      end
    end
  end

  // clock gates of the level-1 and level-2 work
  logic clk_level1;
  logic clk_level2;

  clock_gate u_gate_level1 (
    .clk(clk),
    .enable(level1_run | level1_start | cg_force),
    .test_enable(scan_en),
    .gclk(clk_level1)
  );

  clock_gate u_gate_level2 (
    .clk(clk),
    .enable((level1_run & line_row[2]) | cg_force),
    .test_enable(scan_en),
    .gclk(clk_level2)
  );

  // formation
  logic [11:0] level1_sample;
  logic [11:0] upper_new;
  logic [11:0] upper_old;
  logic [11:0] lower_new;
  logic [11:0] lower_old;
  logic [23:0] level2_word;

  pyramid_builder u_builder (
    .clk_level1(clk_level1),
    .clk_level2(clk_level2),
    .top_row(window_rows[35:24]),
    .bottom_row(bottom_row),
    .level1_sample(level1_sample),
    .upper_new(upper_new),
    .upper_old(upper_old),
    .lower_new(lower_new),
    .lower_old(lower_old),
    .hold_even(phase == 3'd7),
    .level2_word(level2_word)
  );

  // stores
  logic [47:0]        line_word;
  logic [47:0]        upper_word;
  logic [47:0]        middle_word;
  logic               upper_present;
  logic               level1_valid;
  logic signed [11:0] level1_cdr;
  logic signed [11:0] level1_cdb;
  logic [23:0]        computed;
  logic [47:0]        stored_even;
  logic [47:0]        stored_odd;
  logic               stored_valid;
  logic               computed_valid;
  logic [23:0]        level2_even;
  logic [23:0]        level2_odd;
  logic               base_present;

  line_store_l1 u_store_l1 (
    .clk(clk),
    .clk_level1(clk_level1),
    .rst_n(rst_n),
    .phase(phase),
    .word(word),
    .word_valid(word_valid),
    .column_first(column_first),
    .frame_start(frame_start),
    .line_start(line_start),
    .late_start(late_start),
    .line_row(line_row),
    .line_word(line_word),
    .upper_word(upper_word),
    .middle_word(middle_word),
    .upper_present(upper_present),
    .cd_valid(level1_valid),
    .cdr(level1_cdr),
    .cdb(level1_cdb),
    .computed(computed),
    .stored_even(stored_even),
    .stored_odd(stored_odd),
    .stored_valid(stored_valid),
    .computed_valid(computed_valid)
  );

  line_store_l2 u_store_l2 (
    .clk(clk),
    .clk_level1(clk_level1),
    .rst_n(rst_n),
    .phase(phase),
    .word(word),
    .word_valid(word_valid),
    .column_first(column_first),
    .frame_start(frame_start),
    .line_row(line_row),
    .level2_word(level2_word),
    .even_word(level2_even),
    .odd_word(level2_odd),
    .base_present(base_present)
  );

  // level-2 chroma
  logic signed [11:0] base_cdr;
  logic signed [11:0] base_cdb;

  chroma_l2 u_chroma (
    .clk_level1(clk_level1),
    .phase(phase),
    .word_valid(word_valid),
    .bayer(cfg_bayer),
    .even_word(level2_even),
    .odd_word(level2_odd),
    .base_cdr(base_cdr),
    .base_cdb(base_cdb)
  );

  // corrections
  correct_l1 #(
    .EDGE_DIRECTIONS(EDGE_DIRECTIONS)
  ) u_correct_l1 (
    .clk_level1(clk_level1),
    .rst_n(rst_n),
    .phase(phase),
    .word_valid(word_valid),
    .level1_sample(level1_sample),
    .upper_word(upper_word),
    .middle_word(middle_word),
    .upper_present(upper_present),
    .row_parity(line_row[0]),
    .bayer(cfg_bayer),
    .gain(cfg_gain_l1),
    .base_cdr(base_cdr),
    .base_cdb(base_cdb),
    .base_valid(base_present),
    .line_word(line_word),
    .upper_new(upper_new),
    .upper_old(upper_old),
    .lower_new(lower_new),
    .lower_old(lower_old),
    .out_valid(level1_valid),
    .cdr(level1_cdr),
    .cdb(level1_cdb)
  );

  logic               fusion_valid;
  logic [11:0]        fusion_sample;
  logic               fusion_row_parity;
  logic               fusion_col_parity;
  logic signed [11:0] fusion_cdr;
  logic signed [11:0] fusion_cdb;

  correct_l0 #(
    .EDGE_DIRECTIONS(EDGE_DIRECTIONS)
  ) u_correct_l0 (
    .clk(clk),
    .rst_n(rst_n),
    .window_rows(window_rows),
    .phase(phase),
    .word_valid(word_valid),
    .late_start(late_start),
    .line_row(line_row),
    .computed(computed),
    .stored_even(stored_even),
    .stored_odd(stored_odd),
    .stored_valid(stored_valid),
    .computed_valid(computed_valid),
    .bayer(cfg_bayer),
    .gain(cfg_gain_l0),
    .out_valid(fusion_valid),
    .sample(fusion_sample),
    .row_parity(fusion_row_parity),
    .col_parity(fusion_col_parity),
    .cdr(fusion_cdr),
    .cdb(fusion_cdb)
  );

  fusion u_fusion (
    .clk(clk),
    .in_valid(fusion_valid),
    .v(fusion_sample),
    .row_parity(fusion_row_parity),
    .col_parity(fusion_col_parity),
    .bayer(cfg_bayer),
    .cdr(fusion_cdr),
    .cdb(fusion_cdb),
    .out_valid(),
    .rgb(rgb)
  );

  // idle once the last column has left the pipeline
  logic [5:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 6'd0;
      idle <= 1'b1;
    end else begin
      if (column_valid) begin
        drain <= 6'(PYR_LATENCY);
      end else if (drain != 6'd0) begin
        drain <= drain - 6'd1;
      end
      idle <= ~column_valid & (drain == 6'd0);
    end
  end

  assign scan_out = 5'd0;

endmodule
