module register_ring
  import demosaic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic [9:0]  status,
  input  logic        ack,
  input  logic        reload,
  output logic        request,
  output logic [33:0] transfer,
  output logic        ready
);

  logic [RING_BITS-1:0] shift_reg;
  config_t settings;
  logic clear_pending;
  logic changed;
  logic ack_seen;
  logic reload_seen;
  logic reload_last;
  logic [9:0] status_seen;
  logic busy;
  logic update;
  logic start;

  // crossings from pclk
  sync_2ff u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_seen)
  );

  sync_2ff u_reload_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(reload),
    .q(reload_seen)
  );

  for (genvar i = 0; i < 10; i++) begin : status_sync
    sync_2ff u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(status[i]),
      .q(status_seen[i])
    );
  end

  assign busy = changed | request | ack_seen;
  assign update = ring_update & ~ring_shift;
  assign start = changed & ~request & ~ack_seen;

  // ring register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_reg <= {REVISION, 1'b0, 1'b1, 9'd0, 1'b0, GAIN_RESET, GAIN_RESET, 1'b0, 2'd0, HEIGHT_RESET, WIDTH_RESET};
    end else if (ring_shift) begin
      shift_reg <= {ring_in, shift_reg[RING_BITS-1:1]};
    end else if (update) begin
      // status[9] travels inverted so that its reset value reads as idle
      shift_reg <= {REVISION, busy, ~status_seen[9], status_seen[8:0], 1'b0, shift_reg[32:0]};
    end
  end

  assign ring_out = shift_reg[0];

  // configuration and handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= {GAIN_RESET, GAIN_RESET, 1'b0, 2'd0, HEIGHT_RESET, WIDTH_RESET};
      clear_pending <= 1'b0;
      changed <= 1'b0;
      request <= 1'b0;
      reload_last <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (update) begin
        settings <= config_t'(shift_reg[32:0]);
      end
      clear_pending <= (clear_pending & ~start) | (update & shift_reg[33]);
      changed <= (changed & ~start) | update | (reload_seen & ~reload_last);
      if (start) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
      reload_last <= reload_seen;
      ready <= 1'b1;
    end
  end

  // held while request is high, so it has no reset
  always_ff @(posedge clk) begin
    if (start) begin
      transfer <= {clear_pending, settings};
    end
  end

endmodule
