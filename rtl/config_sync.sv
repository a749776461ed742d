module config_sync
  import demosaic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [33:0] transfer,
  input  logic        ring_ready,
  output logic        ack,
  output logic        reload,
  input  logic        input_frame,
  input  logic        output_frame,
  input  logic        frame_accept,
  output config_t     settings,
  output logic        settings_valid,
  output logic        status_clear,
  output logic        bad_size
);

  logic request_seen;
  logic ready_seen;
  logic ready_last;
  logic [33:0] pending;
  logic pending_valid;
  logic transfer_ok;
  logic capture;
  logic complete;
  logic confirm;
  logic accepted;
  logic apply;
  config_t received;
  config_t limited;
  logic size_error;

  // crossings from ring_clk
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  sync_2ff u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_ready),
    .q(ready_seen)
  );

  assign capture = request_seen & ~ack;
  assign complete = ~request_seen & ack;

  // The ring reset clears request and ready together, but the two
  // synchronizers can see the falls one edge apart. A completion is therefore
  // accepted only if ready is still seen in the cycle after it.
  assign accepted = confirm & ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      reload <= 1'b1;
      ready_last <= 1'b0;
      transfer_ok <= 1'b0;
      confirm <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (capture) begin
        ack <= 1'b1;
      end else if (complete) begin
        ack <= 1'b0;
      end
      if (ready_seen & ~ready_last) begin
        reload <= 1'b1;
      end else if (capture) begin
        reload <= 1'b0;
      end
      ready_last <= ready_seen;
      // a transfer that saw the ring reset is dropped
      if (capture) begin
        transfer_ok <= ready_seen;
      end else if (!ready_seen) begin
        transfer_ok <= 1'b0;
      end
      confirm <= complete & transfer_ok & ready_seen;
      if (confirm) begin
        pending_valid <= accepted;
      end else if (capture | apply) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // stable under the synchronized request
  always_ff @(posedge clk) begin
    if (capture) begin
      pending <= transfer;
    end
  end

  // size limits
  assign received = config_t'(pending[32:0]);

  function automatic logic [10:0] limit(input logic [10:0] value, input logic [10:0] low, input logic [10:0] high);
    logic [10:0] rounded;
    rounded = {value[10:3], 3'b000};
    if (rounded < low) begin
      return low;
    end
    if (rounded > high) begin
      return high;
    end
    return rounded;
  endfunction

  always_comb begin
    limited = received;
    limited.width = limit(received.width, 11'd64, 11'd1920);
    limited.height = limit(received.height, 11'd16, 11'd1080);
  end

  assign size_error = (limited.width != received.width) | (limited.height != received.height);

  // application
  assign apply = pending_valid & (frame_accept | (~input_frame & ~output_frame));
  assign status_clear = accepted & pending[33];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= {GAIN_RESET, GAIN_RESET, 1'b0, 2'd0, HEIGHT_RESET, WIDTH_RESET};
      settings_valid <= 1'b0;
      bad_size <= 1'b0;
    end else begin
      if (apply) begin
        settings <= limited;
        settings_valid <= 1'b1;
      end
      bad_size <= (bad_size & ~status_clear) | (accepted & size_error);
    end
  end

endmodule
