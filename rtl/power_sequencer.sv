module power_sequencer
  import demosaic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_good_rst_n,
  input  logic test_mode,
  input  logic pyramid_enable,
  input  logic frame_start,
  input  logic output_start,
  input  logic output_frame,
  input  logic status_clear,
  output logic pwr_req,
  output logic iso_n,
  output logic iso,
  output logic domain_clock_enable,
  output logic domain_rst_n,
  output logic cg_force,
  output logic select_next,
  output logic select_rst_n,
  output logic pwr_fail
);

  typedef enum logic [2:0] {
    OFF,
    WAIT_GOOD,
    RESET,
    WARM,
    READY,
    ON,
    SETTLE
  } state_t;

  state_t state;
  state_t state_next;
  logic [10:0] count;
  logic pwr_good_seen;
  logic domain_ok;
  logic domain_up;
  logic request;
  logic clock_on;
  logic force_gates;
  logic powered;
  logic fail;
  logic reset_done;
  logic settle_done;
  logic fell_settling;
  logic arm;
  logic up_next;

  // a pwr_good fall clears the registers below at once
  assign select_rst_n = rst_n & pwr_good_rst_n;

  // the state machine sees pwr_good only through this synchronizer
  sync_2ff u_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pwr_good_rst_n),
    .q(pwr_good_seen)
  );

  assign powered = state == RESET || state == WARM || state == READY || state == ON;
  assign fail = powered && !pwr_good_seen;
  assign reset_done = count[3:0] == 4'(DOMAIN_RESET_CYCLES - 1);
  assign settle_done = count == 11'(SETTLE_CYCLES - 1);

  // The synchronizers show a fall two cycles late, so a fall seen in the
  // first two RESET cycles came during the wait and is no power failure.
  assign fell_settling = state == RESET && count[3:1] == 3'd0;

  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (pyramid_enable) begin
          state_next = WAIT_GOOD;
        end
      end
      WAIT_GOOD: begin
        if (!pyramid_enable) begin
          state_next = OFF;
        end else if (pwr_good_seen) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (!pyramid_enable) begin
          state_next = OFF;
        end else if (!pwr_good_seen) begin
          state_next = WAIT_GOOD;
        end else if (settle_done) begin
          state_next = RESET;
        end
      end
      RESET: begin
        if (!pyramid_enable) begin
          state_next = OFF;
        end else if (reset_done) begin
          state_next = WARM;
        end
      end
      WARM: begin
        if (!pyramid_enable) begin
          state_next = OFF;
        end else if (frame_start) begin
          state_next = READY;
        end
      end
      READY: begin
        if (!pyramid_enable) begin
          state_next = OFF;
        end else if (output_start) begin
          state_next = ON;
        end
      end
      ON: begin
        if (!pyramid_enable && (!output_frame || output_start)) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
    if (fail) begin
      state_next = state_t'(pyramid_enable ? WAIT_GOOD : OFF);
    end
  end

  assign arm = state == SETTLE && state_next == RESET;
  assign up_next = state_next == WARM || state_next == READY || state_next == ON;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      count <= '0;
      request <= 1'b0;
      clock_on <= 1'b0;
      force_gates <= 1'b0;
      pwr_fail <= 1'b0;
    end else begin
      state <= state_next;
      count <= state == RESET || (state == SETTLE && !settle_done) ? count + 11'd1 : 11'd0;
      request <= state_next != OFF;
      clock_on <= state_next == RESET || up_next;
      force_gates <= state_next == RESET;
      pwr_fail <= (pwr_fail & ~status_clear) | (fail & ~fell_settling);
    end
  end

  // domain_ok stays low after a fall until the next SETTLE to RESET step,
  // so a pulse shorter than the synchronizer delay cannot reopen the clamps
  always_ff @(posedge clk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      domain_ok <= 1'b0;
      domain_up <= 1'b0;
    end else begin
      domain_ok <= arm | (domain_ok & (state_next != OFF) & (state_next != WAIT_GOOD));
      domain_up <= up_next & domain_ok;
    end
  end

  assign select_next = state_next == ON && domain_ok;

  // test mode overrides
  assign pwr_req = request | test_mode;
  assign iso_n = domain_up | test_mode;
  assign iso = ~iso_n;
  assign domain_clock_enable = clock_on | test_mode;
  assign cg_force = force_gates | test_mode;
  assign domain_rst_n = test_mode ? rst_n : domain_up;

endmodule
