module line_store_l2 (
  input  logic        clk,
  input  logic        clk_level1,
  input  logic        rst_n,
  input  logic [2:0]  phase,
  input  logic [7:0]  word,
  input  logic [4:0]  word_valid,
  input  logic        column_first,
  input  logic        frame_start,
  input  logic [2:0]  line_row,
  input  logic [23:0] level2_word,
  output logic [23:0] even_word,
  output logic [23:0] odd_word,
  output logic        base_present
);

  // written-this-frame flags, committed when the next line starts
  logic [1:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 2'b00;
    end else if (column_first) begin
      if (frame_start) begin
        written <= 2'b00;
      end else if (line_row[2:1] == 2'b11) begin
        written[line_row[0]] <= 1'b1;
      end
    end
  end

  assign base_present = written[0] & written[1];

  // slots: read word w at phase 5 of word w, write word w at phase 7 of word w+2
  logic read;
  logic write;

  assign read = (phase == 3'd5) & word_valid[0];
  assign write = (phase == 3'd7) & word_valid[2] & (line_row[2:1] == 2'b11);

  logic [1:0]  enable;
  logic [1:0]  write_enable;
  logic [7:0]  address [2];
  logic [31:0] read_data [2];
  logic [31:0] held [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk_level1 or negedge rst_n) begin
      if (!rst_n) begin
        enable[slot] <= 1'b0;
        write_enable[slot] <= 1'b0;
      end else begin
        enable[slot] <= read | (write & (line_row[0] == slot[0]));
        write_enable[slot] <= write & (line_row[0] == slot[0]);
      end
    end

    always_ff @(posedge clk_level1) begin
      address[slot] <= write ? word - 8'd2 : word;
      held[slot] <= read_data[slot];
    end

    sram_256x32 u_line (
      .clk(clk_level1),
      .enable(enable[slot]),
      .write(write_enable[slot]),
      .addr(address[slot]),
      .wdata({8'd0, level2_word}),
      .rdata(read_data[slot])
    );
  end

  assign even_word = held[0][23:0] & {24{written[0]}};
  assign odd_word = held[1][23:0] & {24{written[1]}};

endmodule
