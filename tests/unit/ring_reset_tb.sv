`timescale 1ns / 1ps

module ring_reset_tb;

  localparam real PCLK_PERIOD = 7.299;
  // high phase on the 1 ps grid, so that the period stays exactly 7.299 ns
  localparam real PCLK_HIGH = 3.649;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 11.547;
  localparam real RING_SKEW = 10.0;
  localparam real RING_RESET_LENGTH = 3 * RING_PERIOD;
  localparam real BOTH_RESET_LENGTH = 200.0;
  localparam real RELEASE_GAP = 17.31;
  localparam int PHASES = 73;
  localparam real FIRST_OFFSET = 2.0;
  localparam real OFFSET_STEP = 0.1;
  localparam int TIMEOUT_RING_CYCLES = 60;
  localparam int MAX_ERROR_LINES = 20;
  localparam real WATCHDOG = 20.0e6;

  // ring bits 32:0 after ring_rst_n
  localparam logic [32:0] RESET_SETTINGS = {4'd4, 4'd4, 1'b0, 2'd0, 11'd1080, 11'd1920};

  logic pclk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic pclk_rst_n;
  logic ring_clk_rst_n;
  logic ring_out;
  logic ring_request;
  logic [33:0] ring_transfer;
  logic ring_ready;
  logic ready_late;
  logic config_ack;
  logic config_reload;
  logic [32:0] settings;
  logic settings_valid;
  logic status_clear;
  logic bad_size;

  real ready_delay = 0.0;

  // clocks
  always begin
    #(PCLK_HIGH) pclk = 1'b1;
    #(PCLK_PERIOD - PCLK_HIGH) pclk = 1'b0;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // resets as at the top level
  reset_sync u_rst_sync (
    .clk(pclk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(pclk_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(1'b0),
    .rst_n_out(ring_clk_rst_n)
  );

  register_ring u_register_ring (
    .clk(ring_clk),
    .rst_n(ring_clk_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .status(10'd0),
    .ack(config_ack),
    .reload(config_reload),
    .request(ring_request),
    .transfer(ring_transfer),
    .ready(ring_ready)
  );

  // The ring reset clears request and ready at the same instant. Ready is
  // delayed here so that a pclk edge can fall between the two arrivals, as
  // skew between the two reset paths allows on silicon.
  always @(ring_ready) ready_late <= #(ready_delay) ring_ready;

  config_sync u_config_sync (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .request(ring_request),
    .transfer(ring_transfer),
    .ring_ready(ready_late),
    .ack(config_ack),
    .reload(config_reload),
    .input_frame(1'b0),
    .output_frame(1'b0),
    .frame_accept(1'b0),
    .settings(settings),
    .settings_valid(settings_valid),
    .status_clear(status_clear),
    .bad_size(bad_size)
  );

  // pclk side observations
  bit watching = 1'b0;
  int clear_pulses;
  bit bad_size_seen;
  bit foreign_seen;
  logic [32:0] foreign_settings;

  always @(posedge pclk) begin
    if (watching) begin
      if (status_clear !== 1'b0)
        clear_pulses++;
      if (bad_size !== 1'b0)
        bad_size_seen = 1'b1;
      if (settings_valid === 1'b1 && settings !== RESET_SETTINGS && !foreign_seen) begin
        foreign_seen = 1'b1;
        foreign_settings = settings;
      end
    end
  end

  task automatic start_watch();
    clear_pulses = 0;
    bad_size_seen = 1'b0;
    foreign_seen = 1'b0;
    watching = 1'b1;
  endtask

  // errors
  int errors = 0;
  int iteration_errors = 0;
  int out_of_phase = 0;
  string where;

  function automatic void fail(string text);
    errors++;
    iteration_errors++;
    if (errors <= MAX_ERROR_LINES)
      $display("ERROR %s: %s", where, text);
  endfunction

  initial begin
    #(WATCHDOG);
    $display("ERROR watchdog at %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // ring master
  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic logic [47:0] ring_word(logic [10:0] width);
    // status_clear, gain_l0 2, gain_l1 6, pyramid_enable, bayer GRBG, height 480
    return {14'd0, 1'b1, 4'd2, 4'd6, 1'b1, 2'd1, 11'd480, width};
  endfunction

  task automatic ring_write(logic [47:0] word);
    for (int i = 0; i < 48; i++) begin
      @(posedge ring_clk);
      #(RING_SKEW);
      ring_shift = 1'b1;
      ring_in = word[i];
    end
    @(posedge ring_clk);
    #(RING_SKEW);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    #(RING_SKEW);
    ring_update = 1'b0;
  endtask

  // handshake and reload
  task automatic await_ack(logic level, string what);
    fork
      wait (config_ack === level);
      wait_ring(TIMEOUT_RING_CYCLES);
    join_any
    disable fork;
    if (config_ack !== level)
      fail($sformatf("%s: ack not %0d within %0d ring cycles", what, level, TIMEOUT_RING_CYCLES));
  endtask

  task automatic await_transfer(string what);
    await_ack(1'b1, what);
    await_ack(1'b0, what);
    repeat (6) @(posedge pclk);
  endtask

  task automatic both_resets();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(BOTH_RESET_LENGTH);
    ring_rst_n = 1'b1;
    #(RELEASE_GAP);
    rst_n = 1'b1;

    fork
      wait (settings_valid === 1'b1);
      wait_ring(TIMEOUT_RING_CYCLES);
    join_any
    disable fork;
    if (settings_valid !== 1'b1)
      fail($sformatf("no configuration applied within %0d ring cycles of both resets", TIMEOUT_RING_CYCLES));
    else if (settings !== RESET_SETTINGS)
      fail($sformatf("reload after both resets applied %h, expected %h", settings, RESET_SETTINGS));
  endtask

  // uncut transfer, to show that the written word reaches the settings
  task automatic reference(logic [10:0] width);
    logic [32:0] expected;
    bit size_error;

    where = $sformatf("ready delay %.1f ns, reference transfer, width %0d", ready_delay, width);
    expected = ring_word({width[10:3], 3'b000});
    size_error = width[2:0] != 3'b000;
    both_resets();
    start_watch();
    ring_write(ring_word(width));
    await_transfer("transfer");
    watching = 1'b0;

    if (settings_valid !== 1'b1 || settings !== expected)
      fail($sformatf("settings %h (valid %b), expected %h", settings, settings_valid, expected));
    if (clear_pulses != 1)
      fail($sformatf("status_clear high in %0d cycles, expected 1", clear_pulses));
    if (bad_size !== size_error)
      fail($sformatf("bad_size %b, expected %b", bad_size, size_error));
  endtask

  // transfer cut by a ring reset at offset ns after the rise of ack
  task automatic cut(int phase, logic [10:0] width);
    real offset;

    offset = FIRST_OFFSET + phase * OFFSET_STEP;
    where = $sformatf("ready delay %.1f ns, phase %0d (%.1f ns after ack), width %0d", ready_delay, phase, offset,
                      width);
    both_resets();
    start_watch();
    ring_write(ring_word(width));
    await_ack(1'b1, "transfer");
    #(offset);

    if (ring_request !== 1'b1) begin
      out_of_phase++;
      fail("bench error: request already low when the ring reset fell");
    end
    ring_rst_n = 1'b0;
    #(RING_RESET_LENGTH);
    if (config_ack !== 1'b0)
      fail("ack still high at the release of ring_rst_n");
    ring_rst_n = 1'b1;

    await_transfer("reload after the ring reset");
    watching = 1'b0;

    if (clear_pulses != 0)
      fail($sformatf("status_clear high in %0d cycles from the cut transfer", clear_pulses));
    if (bad_size_seen)
      fail("bad_size set by the cut transfer");
    if (foreign_seen)
      fail($sformatf("cut transfer applied: settings %h, width %0d", foreign_settings, foreign_settings[10:0]));
    if (settings_valid !== 1'b1 || settings !== RESET_SETTINGS)
      fail($sformatf("after the reload settings %h (valid %b), expected the reset values %h", settings,
                     settings_valid, RESET_SETTINGS));
  endtask

  // sweep
  initial begin
    real delays [3];
    int failed;
    int reference_errors;
    string span;

    delays = '{0.0, 0.5, 2.0};
    foreach (delays[d]) begin
      ready_delay = delays[d];
      iteration_errors = 0;
      reference(11'd640);
      reference(11'd644);
      reference_errors = iteration_errors;

      failed = 0;
      out_of_phase = 0;
      span = "";
      for (int phase = 0; phase < PHASES; phase++) begin
        iteration_errors = 0;
        cut(phase, 11'd640);
        cut(phase, 11'd644);
        if (iteration_errors != 0) begin
          failed++;
          span = {span, $sformatf(" %.1f", FIRST_OFFSET + phase * OFFSET_STEP)};
        end
      end
      $display("ready delay %.1f ns: %0d phases run, %0d failed, %0d out of phase, %0d reference errors", ready_delay,
               PHASES, failed, out_of_phase, reference_errors);
      if (failed != 0)
        $display("  failing offsets from the ack rise (ns):%s", span);
    end

    $display("ring reset: %0d errors, %0.0f ns simulated", errors, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
