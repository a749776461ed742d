`timescale 1ns/1ps

module fourstate_tb;

  localparam real PCLK_PERIOD = 7.299;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 14.142;
  localparam real POWER_ON = 20.0;
  localparam real INPUT_SKEW = 1.0;
  localparam real RING_SKEW = 5.0;
  localparam int RESET_CYCLES = 3;
  localparam int IDLE_CHECK_CYCLES = 300;
  localparam int REGULATOR_RISE = 24;
  localparam int REGULATOR_FALL = 4;
  localparam int MAX_REPORTS = 12;
  localparam real TIME_LIMIT_NS = 3.0e6;

  localparam int ST_PYRAMID_ACTIVE = 41;
  localparam int ST_PWR_REQ = 42;
  localparam int ST_PYRAMID_IDLE = 43;

  // every input is unknown until POWER_ON
  logic        pclk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic [11:0] raw_data;
  logic        raw_valid;
  logic        raw_sof;
  logic        raw_eol;
  logic [35:0] rgb_data;
  logic        rgb_valid;
  logic        rgb_sof;
  logic        rgb_eol;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_out;
  logic        pwr_req;
  logic        pwr_good;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  demosaic dut (
    .pclk(pclk),
    .rst_n(rst_n),
    .raw_data(raw_data),
    .raw_valid(raw_valid),
    .raw_sof(raw_sof),
    .raw_eol(raw_eol),
    .rgb_data(rgb_data),
    .rgb_valid(rgb_valid),
    .rgb_sof(rgb_sof),
    .rgb_eol(rgb_eol),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .pwr_req(pwr_req),
    .pwr_good(pwr_good),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string mode;
  int width;
  int height;
  int line_time;
  int errors = 0;
  string first_error = "";

  // clocks
  initial begin
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = 1'b1;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  function automatic void fail(string message);
    if (errors < MAX_REPORTS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  // regulator: pwr_good follows pwr_req, changing between pclk edges
  int request_cycles = 0;
  int release_cycles = 0;

  always @(posedge pclk) begin
    if (pwr_good !== 1'bx) begin
      request_cycles = pwr_req === 1'b1 ? request_cycles + 1 : 0;
      release_cycles = pwr_req === 1'b1 ? 0 : release_cycles + 1;
      if (request_cycles == REGULATOR_RISE)
        #(PCLK_PERIOD * 0.37) pwr_good = 1'b1;
      if (release_cycles == REGULATOR_FALL)
        #(PCLK_PERIOD * 0.37) pwr_good = 1'b0;
    end
  end

  // output checks
  bit check_pclk = 1'b0;
  bit check_ring = 1'b0;
  int pixel_count = 0;
  int line_count = 0;
  bit frame_open = 1'b0;
  int frames_out = 0;
  int pyramid_frames = 0;
  int fallback_frames = 0;
  bit frame_from_pyramid;
  longint pclk_checks = 0;
  longint ring_checks = 0;
  longint pixels_checked = 0;

  // an unknown bit makes the reduction x. $isunknown is not used because Icarus 13 returned 1
  // for known values in this bench
  always @(negedge pclk) begin
    if (check_pclk) begin
      pclk_checks++;
      if ((^{rgb_valid, rgb_sof, rgb_eol}) === 1'bx)
        fail($sformatf("framing outputs unknown: valid %b sof %b eol %b", rgb_valid, rgb_sof, rgb_eol));
      if ((^pwr_req) === 1'bx)
        fail($sformatf("pwr_req unknown: %b", pwr_req));
      if ((^scan_out) === 1'bx)
        fail($sformatf("scan_out unknown: %b", scan_out));
      if (rgb_valid === 1'b0 && rgb_data !== 36'd0)
        fail($sformatf("rgb_data is %h while rgb_valid is low", rgb_data));
      if (rgb_valid === 1'b1) begin
        pixels_checked++;
        if ((^rgb_data) === 1'bx)
          fail($sformatf("pixel %0d of line %0d has unknown bits: %h", pixel_count, line_count, rgb_data));
      end
      if ((^{rgb_valid, rgb_sof, rgb_eol}) !== 1'bx)
        check_framing();
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring) begin
      ring_checks++;
      if ((^ring_out) === 1'bx)
        fail($sformatf("ring_out unknown: %b", ring_out));
    end
  end

  function automatic void check_framing();
    if (!rgb_valid) begin
      if (pixel_count != 0)
        fail($sformatf("rgb_valid fell after %0d pixels of line %0d", pixel_count, line_count));
      if (rgb_sof || rgb_eol)
        fail("rgb_sof or rgb_eol high while rgb_valid is low");
      pixel_count = 0;
      return;
    end

    if (rgb_sof) begin
      if (frame_open || pixel_count != 0)
        fail($sformatf("rgb_sof at pixel %0d of line %0d of an open frame", pixel_count, line_count));
      frame_open = 1'b1;
      line_count = 0;
      frames_out++;
    end else if (!frame_open) begin
      fail("pixel outside an output frame");
    end

    // the select changes only at a frame start, so the second pixel shows the source
    if (line_count == 0 && pixel_count == 1)
      frame_from_pyramid = dut.pyramid_active;

    pixel_count++;
    if (rgb_eol) begin
      if (pixel_count != width)
        fail($sformatf("line %0d has %0d pixels", line_count, pixel_count));
      pixel_count = 0;
      line_count++;
      if (line_count == height) begin
        frame_open = 1'b0;
        if (frame_from_pyramid) begin
          pyramid_frames++;
          $display("output frame %0d: %0d x %0d from the pyramid at %0.1f us", frames_out, width, height,
                   $realtime / 1000.0);
        end else begin
          fallback_frames++;
          $display("output frame %0d: %0d x %0d from the fallback at %0.1f us", frames_out, width, height,
                   $realtime / 1000.0);
        end
      end
    end else if (pixel_count >= width) begin
      fail($sformatf("line %0d has no rgb_eol at pixel %0d", line_count, pixel_count - 1));
    end
  endfunction

  // register ring
  function automatic logic [47:0] config_word(int frame_width, int frame_height, bit pyramid_enable);
    logic [47:0] word;
    word = '0;
    word[10:0] = 11'(frame_width);
    word[21:11] = 11'(frame_height);
    word[24] = pyramid_enable;
    word[28:25] = 4'd4;
    word[32:29] = 4'd4;
    return word;
  endfunction

  task automatic ring_shift_word(input logic [47:0] word_in, output logic [47:0] word_out);
    for (int i = 0; i < 48; i++) begin
      @(posedge ring_clk);
      if (i > 0)
        word_out[i - 1] = ring_out;
      #(RING_SKEW);
      ring_shift = 1'b1;
      ring_in = word_in[i];
    end
    @(posedge ring_clk);
    word_out[47] = ring_out;
    #(RING_SKEW);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  bit enable_written = 1'b0;

  task automatic ring_write(logic [47:0] word);
    logic [47:0] unused;
    enable_written = word[24];
    ring_shift_word(word, unused);
    @(posedge ring_clk);
    #(RING_SKEW);
    ring_update = 1'b1;
    @(posedge ring_clk);
    #(RING_SKEW);
    ring_update = 1'b0;
  endtask

  // a second update captures the status, then the word is shifted out
  task automatic ring_read(input logic [47:0] word, output logic [47:0] readback);
    ring_write(word);
    ring_shift_word(word, readback);
    if ((^readback) === 1'bx)
      fail($sformatf("ring readback has unknown bits: %b", readback));
    if (readback[32:0] !== word[32:0])
      fail($sformatf("ring readback %h, written %h", readback[32:0], word[32:0]));
  endtask

  task automatic configure(bit pyramid_enable);
    logic [47:0] word;
    logic [47:0] readback;
    word = config_word(width, height, pyramid_enable);
    ring_write(word);
    repeat (40) @(posedge ring_clk);
    ring_read(word, readback);
    $display("ring: width %0d height %0d pyramid_enable %0d written, status %b at %0.1f us",
             width, height, pyramid_enable, readback[47:33], $realtime / 1000.0);
  endtask

  task automatic expect_status(int bit_index, bit value, string what);
    logic [47:0] word;
    logic [47:0] readback;
    word = config_word(width, height, enable_written);
    ring_read(word, readback);
    if (readback[bit_index] !== value)
      fail($sformatf("%s: status bit %0d is %b", what, bit_index, readback[bit_index]));
    $display("ring: status %b at %0.1f us (%s)", readback[47:33], $realtime / 1000.0, what);
  endtask

  // video input
  int frames_in = 0;

  task automatic send_frame();
    for (int y = 0; y < height; y++) begin
      for (int t = 0; t < line_time; t++) begin
        @(posedge pclk);
        #(INPUT_SKEW);
        if (t < width) begin
          raw_valid = 1'b1;
          raw_data = 12'((t * 37 + y * 101 + frames_in * 211) & 12'hfff);
          raw_sof = (y == 0 && t == 0);
          raw_eol = (t == width - 1);
        end else begin
          raw_valid = 1'b0;
          raw_data = 'x;
          raw_sof = 1'b0;
          raw_eol = 1'b0;
        end
      end
    end
    frames_in++;
    repeat (3 * line_time) @(posedge pclk);
  endtask

  task automatic wait_output(int frames);
    repeat (40 * line_time) begin
      @(posedge pclk);
      if (frames_out >= frames && !frame_open)
        return;
    end
    fail($sformatf("%0d output frames after %0d input frames", frames_out, frames_in));
  endtask

  // power-on and resets
  task automatic power_on_reset();
    #(POWER_ON);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pwr_good = 1'b0;
    raw_data = 'x;
    raw_valid = 1'b0;
    raw_sof = 1'b0;
    raw_eol = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;

    // both resets are asserted asynchronously, so every output register is defined from here
    @(negedge pclk);
    check_pclk = 1'b1;
    @(negedge ring_clk);
    check_ring = 1'b1;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        #(INPUT_SKEW);
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns, pclk domain out of reset two pclk edges later", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #(RING_SKEW);
        ring_rst_n = 1'b1;
        $display("ring_rst_n released at %0.3f ns, ring domain out of reset two ring_clk edges later", $realtime);
      end
    join

    repeat (IDLE_CHECK_CYCLES) @(posedge pclk);
    $display("idle after reset: %0d pclk and %0d ring_clk cycles checked", pclk_checks, ring_checks);
  endtask

  // power-off period
  // u_pyramid's outputs are forced at the clamp cell inputs, their only loads, because Icarus
  // cannot force a variable that drives an output port
  bit domain_off = 1'b0;
  bit forced = 1'b0;
  int force_count = 0;

  for (genvar i = 0; i < 36; i++) begin : force_rgb
    always @(domain_off)
      if (domain_off)
        force dut.u_iso_clamp.clamp_rgb[i].u_cell.A = 1'bx;
      else
        release dut.u_iso_clamp.clamp_rgb[i].u_cell.A;
  end

  for (genvar i = 0; i < 5; i++) begin : force_scan
    always @(domain_off)
      if (domain_off)
        force dut.u_iso_clamp.clamp_scan[i].u_cell.A = 1'bx;
      else
        release dut.u_iso_clamp.clamp_scan[i].u_cell.A;
  end

  always @(domain_off)
    if (domain_off)
      force dut.u_iso_clamp.clamp_idle.A = 1'bx;
    else
      release dut.u_iso_clamp.clamp_idle.A;

  task automatic force_domain();
    domain_off = 1'b1;
    forced = 1'b1;
    force_count++;
    $display("u_pyramid outputs forced to x at %0.1f us", $realtime / 1000.0);
  endtask

  task automatic release_domain();
    domain_off = 1'b0;
    forced = 1'b0;
    $display("u_pyramid outputs released at %0.1f us", $realtime / 1000.0);
  endtask

  // the domain is unpowered until the first pwr_good
  initial begin
    #(POWER_ON / 2.0);
    force_domain();
    forever begin
      @(posedge pwr_good);
      release_domain();
      @(negedge pwr_req);
      force_domain();
    end
  end

  // modes
  task automatic run_reset();
    width = 64;
    height = 16;
    line_time = 96;
    power_on_reset();
    configure(1'b0);
    repeat (2) send_frame();
    wait_output(2);
    if (frames_out != 2)
      fail($sformatf("%0d output frames, 2 expected", frames_out));
  endtask

  task automatic run_offon();
    width = 128;
    height = 32;
    line_time = 160;
    power_on_reset();
    configure(1'b1);
    wait (pwr_good === 1'b1);
    repeat (40) @(posedge pclk);

    // powered
    repeat (2) send_frame();
    wait_output(2);
    expect_status(ST_PYRAMID_ACTIVE, 1'b1, "pyramid on");
    if (pyramid_frames == 0)
      fail("no pyramid frame before the power-off");

    // off: the clear is applied at the next raw_sof
    fork
      begin
        repeat (line_time) @(posedge pclk);
        ring_write(config_word(width, height, 1'b0));
      end
      send_frame();
    join
    send_frame();
    if (!forced)
      fail("pwr_req did not fall after pyramid_enable was cleared");
    expect_status(ST_PWR_REQ, 1'b0, "domain off");
    expect_status(ST_PYRAMID_IDLE, 1'b1, "domain off");
    expect_status(ST_PYRAMID_ACTIVE, 1'b0, "domain off");
    fork
      begin
        repeat (line_time) @(posedge pclk);
        ring_write(config_word(width, height, 1'b1));
      end
      send_frame();
    join
    begin
      int fallback_before_restore;
      fallback_before_restore = fallback_frames;

      // restore: pwr_good returns, the domain is reset and the clamps open before the next raw_sof
      send_frame();
      send_frame();
      wait_output(frames_in);
      if (forced)
        fail("pwr_good did not return after pyramid_enable was set");
      if (fallback_before_restore == 0)
        fail("no fallback frame while the domain was off");
    end
    expect_status(ST_PYRAMID_ACTIVE, 1'b1, "after restore");
    if (pyramid_frames < 2)
      fail("no pyramid frame after the restore");
    if (frames_out != frames_in)
      fail($sformatf("%0d output frames for %0d input frames", frames_out, frames_in));
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "reset";
    if (mode == "reset")
      run_reset();
    else if (mode == "offon")
      run_offon();
    else
      fail($sformatf("unknown mode %s", mode));

    $display("checked %0d pclk cycles, %0d ring_clk cycles and %0d pixels, %0d frames in, %0d out (%0d pyramid, %0d fallback)",
             pclk_checks, ring_checks, pixels_checked, frames_in, frames_out, pyramid_frames, fallback_frames);
    $display("forced to x while VDD_PYR was off: u_pyramid outputs rgb, idle and scan_out (%0d off periods)", force_count);
    $display("not forced: registers and SRAM words inside u_pyramid, which keep their values over an off period");
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("FOURSTATE FAIL: time limit of %0.0f us reached", TIME_LIMIT_NS / 1000.0);
    $finish;
  end

endmodule
