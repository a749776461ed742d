module line_scheduler
  import demosaic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] width,
  input  logic [10:0] height,
  input  logic        line_start,
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic [11:0] pixel_data,
  output logic        line_ready,
  output logic        lines_complete,
  output logic        frame_done,
  output logic        line_valid,
  output logic [10:0] line_x,
  output logic [10:0] line_y,
  output logic [11:0] line_data,
  output logic        line_first,
  output logic        line_last,
  output logic        line_top,
  output logic        line_write,
  output logic        next_column_read,
  output logic        next_write,
  output logic [4:0]  row_live,
  output logic [9:0]  row_slot,
  output logic        fallback_active,
  output logic [10:0] fallback_count,
  output logic [5:0]  fallback_slot,
  output logic        fallback_row_parity,
  output logic        window_valid,
  output logic        window_col_parity,
  output logic        fallback_enable,
  output logic        frame_valid,
  output logic        frame_sof,
  output logic        frame_eol,
  output logic        output_start,
  output logic        output_frame
);

  // edges from the start of a line to fallback count 0; the store needs five
  // more edges from count x to the window of column x
  localparam int FALLBACK_LEAD = OUTPUT_DELAY - FALLBACK_LATENCY - 9;
  localparam int STAGES = FALLBACK_LATENCY + 1;

  logic [10:0] width_last;
  logic [10:0] y_next;
  logic timer_mode;
  logic timer_start;
  logic start;
  logic zero_line;
  logic [11:0] line_timer;
  logic [11:0] period;
  logic [11:0] least_period;
  logic next_1;
  logic next_2;
  logic next_3;
  logic next_bottom;
  logic next_below;
  logic [1:0] base;
  logic delay_active;
  logic [5:0] delay;
  logic fallback_begin;
  logic fallback_end;
  logic fallback_top;
  logic fallback_bottom;
  logic [3:0] window_flags;
  logic [4*STAGES-1:0] framing;
  logic [3:0] output_flags;
  logic [3:0] start_flags;
  logic line_continues;

  assign width_last = width - 11'd1;
  assign line_first = line_valid & (line_x == 11'd0);
  assign line_last = line_valid & (line_x == width_last);
  assign line_ready = ~line_valid | (line_x >= width - 11'd2);
  assign lines_complete = timer_mode;

  // line timer. A timed line starts no earlier than width + 32 cycles after
  // the line before, since the first line of a frame is not measured and
  // the period can still hold a narrower frame's value.
  assign timer_start = (timer_mode | frame_abort) & (line_timer >= period) & (line_timer >= least_period)
                     & (~line_valid | line_last);
  assign start = line_start | timer_start;
  assign y_next = frame_start ? 11'd0 : line_y + 11'd1;

  always_ff @(posedge clk) begin
    least_period <= {1'b0, width} + 12'd31;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_timer <= '1;
      period <= '1;
      timer_mode <= 1'b0;
    end else begin
      if (start) begin
        line_timer <= '0;
      end else if (line_timer != '1) begin
        line_timer <= line_timer + 12'd1;
      end
      if (line_start & ~frame_start) begin
        period <= line_timer;
      end
      if (frame_start) begin
        timer_mode <= 1'b0;
      end else if (frame_abort | (start & (y_next == height - 11'd1))) begin
        timer_mode <= 1'b1;
      end else if (timer_start & (y_next == height + 11'd1)) begin
        timer_mode <= 1'b0;
      end
    end
  end

  // row sources of the next line, mirrored at the top and bottom
  assign next_1 = y_next == 11'd1;
  assign next_2 = y_next == 11'd2;
  assign next_3 = y_next == 11'd3;
  assign next_bottom = y_next == height;
  assign next_below = y_next == height + 11'd1;
  assign base = y_next[1:0];

  // L0 accesses at the next edge, for the store's registered memory strobes
  assign line_continues = ~start & line_valid & ~line_last;
  assign next_column_read = line_continues & (line_x[1:0] == 2'd0);
  assign next_write = line_continues & (line_x[1:0] == 2'd2) & line_write;

  // internal line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_x <= '0;
      line_y <= '0;
      zero_line <= 1'b0;
      line_top <= 1'b0;
      line_write <= 1'b0;
      row_live <= '0;
      row_slot <= '0;
      frame_done <= 1'b0;
    end else begin
      if (start) begin
        line_valid <= 1'b1;
        line_x <= '0;
        line_y <= y_next;
        zero_line <= timer_start;
        line_top <= frame_start;
        line_write <= y_next < height;
        row_live <= {~(next_bottom | next_below), 1'b0, next_1, 1'b0, next_2};
        row_slot[1:0] <= next_3 ? 2'd1 : base;
        row_slot[3:2] <= next_2 ? 2'd1 : base + 2'd1;
        row_slot[5:4] <= base + 2'd2;
        row_slot[7:6] <= next_below ? 2'd2 : base + 2'd3;
        row_slot[9:8] <= next_bottom ? 2'd2 : base;
      end else if (line_valid) begin
        line_x <= line_x + 11'd1;
        if (line_last) begin
          line_valid <= 1'b0;
        end
      end
      frame_done <= line_last & (line_y == height - 11'd1);
    end
  end

  always_ff @(posedge clk) begin
    line_data <= (start ? timer_start : zero_line) ? 12'd0 : pixel_data;
  end

  // fallback line, FALLBACK_LEAD edges behind the internal line
  assign fallback_begin = delay_active & (delay == 6'(FALLBACK_LEAD - 1));
  assign fallback_end = fallback_count == width + 11'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_active <= 1'b0;
      delay <= '0;
      fallback_active <= 1'b0;
      fallback_count <= '0;
      fallback_slot <= '0;
      fallback_row_parity <= 1'b0;
      fallback_top <= 1'b0;
      fallback_bottom <= 1'b0;
    end else begin
      if (start) begin
        delay_active <= |y_next[10:1];
        delay <= '0;
      end else if (delay_active) begin
        delay <= delay + 6'd1;
        if (fallback_begin) begin
          delay_active <= 1'b0;
        end
      end
      if (fallback_begin) begin
        fallback_active <= 1'b1;
        fallback_count <= '0;
        fallback_slot <= row_slot[7:2];
        fallback_row_parity <= line_y[0];
        fallback_top <= line_y == 11'd2;
        fallback_bottom <= line_y == height + 11'd1;
      end else if (fallback_active) begin
        fallback_count <= fallback_count + 11'd1;
        if (fallback_end) begin
          fallback_active <= 1'b0;
        end
      end
    end
  end

  // output framing: valid, sof, eol, end of frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_col_parity <= 1'b0;
      window_flags <= '0;
      framing <= '0;
      output_frame <= 1'b0;
    end else begin
      window_col_parity <= fallback_count[0];
      window_flags[0] <= fallback_active & (fallback_count >= 11'd4);
      window_flags[1] <= fallback_active & fallback_top & (fallback_count == 11'd4);
      window_flags[2] <= fallback_active & fallback_end;
      window_flags[3] <= fallback_active & fallback_bottom & fallback_end;
      framing <= {framing[4*STAGES-5:0], window_flags};
      if (output_flags[1]) begin
        output_frame <= 1'b1;
      end else if (output_flags[3]) begin
        output_frame <= 1'b0;
      end
    end
  end

  assign output_flags = framing[4*STAGES-1 -: 4];
  assign frame_valid = output_flags[0];
  assign frame_sof = output_flags[1];
  assign frame_eol = output_flags[2];
  assign start_flags = framing[4*STAGES-5 -: 4];
  assign output_start = start_flags[0] & start_flags[1];

  assign window_valid = window_flags[0];
  assign fallback_enable = fallback_active | window_valid | (|framing[4*STAGES-5:0]);

endmodule
