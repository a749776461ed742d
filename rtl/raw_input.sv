module raw_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] raw_data,
  input  logic        raw_valid,
  input  logic        raw_sof,
  input  logic        raw_eol,
  input  logic [10:0] width,
  input  logic        settings_valid,
  input  logic        output_frame,
  input  logic        line_ready,
  input  logic        lines_complete,
  input  logic        frame_done,
  input  logic        status_clear,
  output logic        frame_accept,
  output logic        input_frame,
  output logic [11:0] pixel_data,
  output logic        line_start,
  output logic        frame_start,
  output logic        frame_abort,
  output logic [4:0]  flags
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    ABORTED,
    DONE
  } frame_state_t;

  typedef enum logic [1:0] {
    WAIT,
    LINE,
    GAPPED,
    DROP
  } line_state_t;

  logic [11:0] in_data;
  logic in_valid;
  logic in_sof;
  logic in_eol;
  frame_state_t frame_state;
  frame_state_t frame_next;
  line_state_t line_state;
  line_state_t line_next;
  logic [10:0] count;
  logic [10:0] count_next;
  logic at_last;
  logic open;
  logic deliver;
  logic start;
  logic receiving;
  logic raise_gap;
  logic raise_short;
  logic raise_long;
  logic raise_early;
  logic raise_extra;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eol <= 1'b0;
    end else begin
      in_valid <= raw_valid;
      in_sof <= raw_valid & raw_sof;
      in_eol <= raw_valid & raw_eol;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= raw_data;
  end

  // a frame that ends in this cycle no longer counts as open
  assign open = (frame_state == ACTIVE || frame_state == ABORTED) && !frame_done;
  assign frame_accept = in_sof & settings_valid & ~output_frame & ~open;
  assign at_last = count == width - 11'd1;

  // a line that has fewer than width pixels and no raw_eol yet
  assign receiving = line_state == LINE || line_state == GAPPED;

  always_comb begin
    frame_next = frame_state;
    line_next = line_state;
    count_next = count;
    deliver = 1'b0;
    start = 1'b0;
    raise_gap = 1'b0;
    raise_short = 1'b0;
    raise_long = 1'b0;
    raise_early = 1'b0;
    raise_extra = 1'b0;

    if (frame_done) begin
      frame_next = frame_state_t'(frame_state == ACTIVE ? DONE : IDLE);
    end

    if (frame_accept) begin
      frame_next = ACTIVE;
      deliver = 1'b1;
      start = 1'b1;
      count_next = 11'd1;
      line_next = line_state_t'(in_eol ? WAIT : LINE);
      raise_short = in_eol | receiving;
    end else if (in_sof) begin
      // early sof discards the new frame; a late one is dropped silently
      raise_early = open && frame_state == ACTIVE;
      raise_short = receiving;
      frame_next = frame_state_t'(open ? ABORTED : IDLE);
      line_next = WAIT;
    end else if (frame_state == IDLE || frame_state == ABORTED) begin
      line_next = WAIT;
    end else begin
      case (line_state)
        WAIT: begin
          if (in_valid) begin
            if (open && !lines_complete && line_ready) begin
              deliver = 1'b1;
              start = 1'b1;
              count_next = 11'd1;
              line_next = line_state_t'(in_eol ? WAIT : LINE);
              raise_short = in_eol;
            end else begin
              // a line that starts while the last one is still filled is dropped
              raise_extra = !open || lines_complete;
              line_next = line_state_t'(in_eol ? WAIT : DROP);
            end
          end
        end
        LINE: begin
          if (!in_valid) begin
            raise_gap = 1'b1;
            line_next = GAPPED;
          end else begin
            deliver = 1'b1;
            count_next = count + 11'd1;
            if (at_last) begin
              raise_long = ~in_eol;
              line_next = line_state_t'(in_eol ? WAIT : DROP);
            end else if (in_eol) begin
              raise_short = 1'b1;
              line_next = WAIT;
            end
          end
        end
        GAPPED: begin
          if (in_valid) begin
            count_next = count + 11'd1;
            if (in_eol) begin
              raise_short = ~at_last;
              line_next = WAIT;
            end else if (at_last) begin
              raise_long = 1'b1;
              line_next = DROP;
            end
          end
        end
        default: begin
          if (in_eol) begin
            line_next = WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= IDLE;
      line_state <= WAIT;
      count <= '0;
      line_start <= 1'b0;
      frame_start <= 1'b0;
      frame_abort <= 1'b0;
      flags <= '0;
    end else begin
      frame_state <= frame_next;
      line_state <= line_next;
      count <= count_next;
      line_start <= start;
      frame_start <= frame_accept;
      frame_abort <= raise_early;
      flags[0] <= (flags[0] & ~status_clear) | raise_gap;
      flags[1] <= (flags[1] & ~status_clear) | raise_short;
      flags[2] <= (flags[2] & ~status_clear) | raise_long;
      flags[3] <= (flags[3] & ~status_clear) | raise_early;
      flags[4] <= (flags[4] & ~status_clear) | raise_extra;
    end
  end

  // held between pixels, so a fill repeats the last accepted pixel
  always_ff @(posedge clk) begin
    if (deliver) begin
      pixel_data <= in_data;
    end
  end

  assign input_frame = frame_state == ACTIVE || frame_state == ABORTED;

endmodule
