module line_store_l1 (
  input  logic               clk,
  input  logic               clk_level1,
  input  logic               rst_n,
  input  logic [2:0]         phase,
  input  logic [7:0]         word,
  input  logic [4:0]         word_valid,
  input  logic               column_first,
  input  logic               frame_start,
  input  logic               line_start,
  input  logic               late_start,
  input  logic [2:0]         line_row,
  input  logic [47:0]        line_word,
  output logic [47:0]        upper_word,
  output logic [47:0]        middle_word,
  output logic               upper_present,
  input  logic               cd_valid,
  input  logic signed [11:0] cdr,
  input  logic signed [11:0] cdb,
  output logic [23:0]        computed,
  output logic [47:0]        stored_even,
  output logic [47:0]        stored_odd,
  output logic               stored_valid,
  output logic               computed_valid
);

  // written-this-frame flags, committed when the next line starts
  logic [1:0] written;
  logic       cd_written;
  logic       line_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 2'b00;
      cd_written <= 1'b0;
    end else if (column_first) begin
      if (frame_start) begin
        written <= 2'b00;
        cd_written <= 1'b0;
      end else if (line_row[1]) begin
        written[line_row[0]] <= 1'b1;
        cd_written <= line_valid;
      end
    end
  end

  // level-1 row 0 has no row of the other phase, so its differences do not count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (line_start) begin
      line_valid <= line_row[1] & written[~line_row[0]];
    end
  end

  // level-0 side copies, taken before the first stored read of the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
      computed_valid <= 1'b0;
    end else if (late_start) begin
      stored_valid <= cd_written;
      computed_valid <= line_valid;
    end
  end

  // level-1 lines: read word w at phase 3 of word w+1, write at phase 5 of word w+2
  logic level1_read;
  logic level1_write;

  assign level1_read = (phase == 3'd3) & word_valid[1];
  assign level1_write = (phase == 3'd5) & word_valid[2] & line_row[1];

  logic [1:0]  level1_enable;
  logic [1:0]  level1_write_enable;
  logic [7:0]  level1_address [2];
  logic [47:0] level1_read_data [2];
  logic [47:0] level1_held [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_level1
    always_ff @(posedge clk_level1 or negedge rst_n) begin
      if (!rst_n) begin
        level1_enable[slot] <= 1'b0;
        level1_write_enable[slot] <= 1'b0;
      end else begin
        level1_enable[slot] <= level1_read | (level1_write & (line_row[0] == slot[0]));
        level1_write_enable[slot] <= level1_write & (line_row[0] == slot[0]);
      end
    end

    always_ff @(posedge clk_level1) begin
      level1_address[slot] <= level1_write ? word - 8'd2 : word - 8'd1;
      level1_held[slot] <= level1_read_data[slot];
    end

    sram_256x48 u_line (
      .clk(clk_level1),
      .enable(level1_enable[slot]),
      .write(level1_write_enable[slot]),
      .addr(level1_address[slot]),
      .wdata(line_word),
      .rdata(level1_read_data[slot])
    );
  end

  // row r-2 sits in slot r mod 2, row r-1 in the other
  logic [47:0] slot_same;
  logic [47:0] slot_other;

  assign slot_same = line_row[0] ? level1_held[1] : level1_held[0];
  assign slot_other = line_row[0] ? level1_held[0] : level1_held[1];
  assign upper_present = written[line_row[0]];
  assign upper_word = slot_same & {48{written[line_row[0]]}};
  assign middle_word = slot_other & {48{written[~line_row[0]]}};

  // computed differences: pair 2p+1 in bits 47:24 over pair 2p
  logic [23:0] computed_even;

  always_ff @(posedge clk_level1) begin
    if (cd_valid) begin
      computed <= {cdr, cdb};
    end
    if (cd_valid & phase[0]) begin
      computed_even <= computed;
    end
  end

  // difference line: pairs 2q in memory 0, 2q+1 in memory 1, both at address q
  logic [1:0] cd_read;
  logic [1:0] cd_write;

  assign cd_read[0] = (phase == 3'd4) & word_valid[3];
  assign cd_read[1] = (phase == 3'd0) & word_valid[4];
  assign cd_write[0] = (phase == 3'd1) & word_valid[4] & line_row[1];
  assign cd_write[1] = (phase == 3'd5) & word_valid[4] & line_row[1];

  logic [1:0]  cd_enable;
  logic [1:0]  cd_write_enable;
  logic [7:0]  cd_address [2];
  logic [47:0] cd_read_data [2];
  logic [47:0] cd_held [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_difference
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cd_enable[bank] <= 1'b0;
        cd_write_enable[bank] <= 1'b0;
      end else begin
        cd_enable[bank] <= cd_read[bank] | cd_write[bank];
        cd_write_enable[bank] <= cd_write[bank];
      end
    end

    always_ff @(posedge clk) begin
      cd_held[bank] <= cd_read_data[bank];
    end

    sram_256x48 u_line (
      .clk(clk),
      .enable(cd_enable[bank]),
      .write(cd_write_enable[bank]),
      .addr(cd_address[bank]),
      .wdata({computed, computed_even}),
      .rdata(cd_read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    cd_address[0] <= cd_read[0] ? word - 8'd3 : word - 8'd4;
    cd_address[1] <= word - 8'd4;
  end

  assign stored_even = cd_held[0] & {48{stored_valid}};
  assign stored_odd = cd_held[1] & {48{stored_valid}};

endmodule
