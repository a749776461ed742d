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
  localparam int DROPOUT_CYCLES = 400;
  localparam real SETTLE_NS = 8000.0;
  localparam int SETTLE_DROPOUT_CYCLES = 50;
  localparam int RESTORE_ROW = 24;
  localparam int MAX_REPORTS = 5;
  localparam real TIME_LIMIT_NS = 3.0e6;

  localparam int ST_PWR_FAIL = 40;
  localparam int ST_PYRAMID_ACTIVE = 41;
  localparam int ST_PWR_REQ = 42;
  localparam int ST_PYRAMID_IDLE = 43;

  // output frame sources
  localparam int SRC_PYRAMID = 0;
  localparam int SRC_FALLBACK = 1;
  localparam int SRC_SWITCH = 2;

  localparam int MODEL_FRAMES = 8;
  localparam int MODEL_WORDS = MODEL_FRAMES * 128 * 32;

  // every input is unknown until POWER_ON
  logic        pclk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic [11:0] raw_data;
  logic        raw_valid;
  logic        raw_sof;
  logic        raw_eol;
  wire  [35:0] rgb_data;
  wire         rgb_valid;
  wire         rgb_sof;
  wire         rgb_eol;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  wire         ring_out;
  wire         pwr_req;
  logic        pwr_good;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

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
  int bayer = 0;
  int gain_l1 = 4;
  int gain_l0 = 4;
  int errors = 0;
  string first_error = "";
  bit stop_at_error = 1'b0;
  string sought_error = "";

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

  longint pclk_edges = 0;

  always @(posedge pclk)
    pclk_edges++;

  // each kind of error is reported up to MAX_REPORTS times and counted
  string error_kinds [$];
  int error_counts [$];

  function automatic void fail(string message, string kind = "");
    int index;
    if (kind == "")
      kind = message;
    index = 0;
    while (index < error_kinds.size() && error_kinds[index] != kind)
      index++;
    if (index == error_kinds.size()) begin
      error_kinds.push_back(kind);
      error_counts.push_back(0);
    end
    if (error_counts[index] < MAX_REPORTS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    error_counts[index]++;
    if (errors == 0)
      first_error = message;
    errors++;
    if (stop_at_error && (sought_error == "" || contains(message, sought_error))) begin
      $display("FOURSTATE FAIL: stopped at the error sought: %s", message);
      $finish;
    end
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // regulator: pwr_good follows pwr_req, changing between pclk edges. It
  // rises only while good_allowed is set and no dropout is in progress.
  int request_cycles = 0;
  int release_cycles = 0;
  bit good_allowed = 1'b1;
  bit dropout = 1'b0;

  always @(posedge pclk) begin
    if (pwr_good !== 1'bx) begin
      request_cycles = pwr_req === 1'b1 && good_allowed && !dropout ? request_cycles + 1 : 0;
      release_cycles = pwr_req === 1'b1 ? 0 : release_cycles + 1;
      if (request_cycles == REGULATOR_RISE)
        #(PCLK_PERIOD * 0.37) pwr_good = 1'b1;
      if (release_cycles == REGULATOR_FALL)
        #(PCLK_PERIOD * 0.37) pwr_good = 1'b0;
    end
  end

  // model frames
  logic [15:0] frame_config [6];
  logic [11:0] raw_memory [MODEL_WORDS];
  logic [35:0] pyramid_memory [MODEL_WORDS];
  logic [35:0] fallback_memory [MODEL_WORDS];
  bit model_frames = 1'b0;
  int model_frame_count = 0;

  task automatic load_frames();
    string directory;
    int last;
    if (!$value$plusargs("frames=%s", directory)) begin
      fail("no +frames= directory for the model frames");
      return;
    end
    frame_config[5] = 'x;
    $readmemh({directory, "/frames.cfg.hex"}, frame_config);
    if ((^frame_config[5]) === 1'bx) begin
      fail($sformatf("no frame configuration in %s", directory));
      return;
    end
    width = int'(frame_config[0]);
    height = int'(frame_config[1]);
    bayer = int'(frame_config[2]);
    gain_l1 = int'(frame_config[3]);
    gain_l0 = int'(frame_config[4]);
    model_frame_count = int'(frame_config[5]);
    if (model_frame_count * width * height > MODEL_WORDS) begin
      fail($sformatf("%0d model frames of %0d x %0d do not fit the bench", model_frame_count, width, height));
      return;
    end
    last = model_frame_count * width * height - 1;
    $readmemh({directory, "/frames.raw.hex"}, raw_memory, 0, last);
    $readmemh({directory, "/frames.pyr.hex"}, pyramid_memory, 0, last);
    $readmemh({directory, "/frames.fb.hex"}, fallback_memory, 0, last);
    if ((^{raw_memory[last], pyramid_memory[last], fallback_memory[last]}) === 1'bx) begin
      fail($sformatf("model images in %s are incomplete", directory));
      return;
    end
    model_frames = 1'b1;
  endtask

  // expected source of each output frame, and the pclk edge after a pwr_good fall
  int frame_source [$];
  longint fall_edge = 64'h7fff_ffff_ffff_ffff;

  // output checks
  bit forced = 1'b0;
  int force_count = 0;
  bit check_pclk = 1'b0;
  bit check_ring = 1'b0;
  int pixel_count = 0;
  int line_count = 0;
  bit frame_open = 1'b0;
  int frames_out = 0;
  int pyramid_frames = 0;
  int fallback_frames = 0;
  int switched_frames = 0;
  int frame_mismatches = 0;
  int frame_pyramid_pixels = 0;
  int frame_fallback_pixels = 0;
  longint pclk_checks = 0;
  longint ring_checks = 0;
  longint clamp_checks = 0;
  longint pixels_checked = 0;
  longint pixels_compared = 0;
  int scan_unknown [8];
  realtime scan_unknown_last [8];

  // the one pixel that the output register may take while a pwr_good fall closes the clamps
  function automatic bit free_pixel();
    return frame_open && frames_out - 1 < frame_source.size() && frame_source[frames_out - 1] == SRC_SWITCH
           && pclk_edges == fall_edge;
  endfunction

  // an unknown bit makes the reduction x. $isunknown is not used because Icarus 13 returned 1
  // for known values in this bench
  always @(negedge pclk) begin
    if (check_pclk) begin
      pclk_checks++;
      if ((^{rgb_valid, rgb_sof, rgb_eol}) === 1'bx)
        fail($sformatf("framing outputs unknown: valid %b sof %b eol %b", rgb_valid, rgb_sof, rgb_eol),
             "framing outputs unknown");
      if ((^pwr_req) === 1'bx)
        fail($sformatf("pwr_req unknown: %b", pwr_req), "pwr_req unknown");
      // scan_out shows the last register of its chain and is defined only in test mode, so it is
      // counted here and judged by the scan shift simulation
      if ((^scan_out) === 1'bx) begin
        for (int i = 0; i < 8; i++)
          if ((^scan_out[i]) === 1'bx) begin
            scan_unknown[i]++;
            scan_unknown_last[i] = $realtime;
          end
      end
      if (rgb_valid === 1'b0 && rgb_data !== 36'd0)
        fail($sformatf("rgb_data is %h while rgb_valid is low", rgb_data), "rgb_data while rgb_valid is low");
      if (rgb_valid === 1'b1) begin
        pixels_checked++;
        if ((^rgb_data) === 1'bx && !free_pixel())
          fail($sformatf("pixel %0d of line %0d has unknown bits: %h", pixel_count, line_count, rgb_data),
               "pixel with unknown bits");
      end
      if ((^{rgb_valid, rgb_sof, rgb_eol}) !== 1'bx)
        check_framing();
      if (forced) begin
        clamp_checks++;
        check_clamps();
        record_off_outputs();
      end
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring) begin
      ring_checks++;
      if ((^ring_out) === 1'bx)
        fail($sformatf("ring_out unknown: %b", ring_out), "ring_out unknown");
    end
  end

  // every output bit while VDD_PYR is off, for the off-state timing model
  localparam int OUTPUT_BITS = 49;
  logic [OUTPUT_BITS-1:0] off_first;
  bit [OUTPUT_BITS-1:0] off_varies = '0;
  bit off_seen = 1'b0;
  wire [OUTPUT_BITS-1:0] outputs = {scan_out, pwr_req, ring_out, rgb_eol, rgb_sof, rgb_valid, rgb_data};

  function automatic string output_name(int bit_index);
    if (bit_index < 36)
      return $sformatf("rgb_data[%0d]", bit_index);
    if (bit_index >= 41)
      return $sformatf("scan_out[%0d]", bit_index - 41);
    case (bit_index)
      36: return "rgb_valid";
      37: return "rgb_sof";
      38: return "rgb_eol";
      39: return "ring_out";
      default: return "pwr_req";
    endcase
  endfunction

  function automatic void record_off_outputs();
    if (!off_seen)
      off_first = outputs;
    off_seen = 1'b1;
    for (int i = 0; i < OUTPUT_BITS; i++)
      if (outputs[i] !== off_first[i])
        off_varies[i] = 1'b1;
  endfunction

  function automatic string show_rgb(logic [35:0] value);
    return $sformatf("(%0d,%0d,%0d)", value[35:24], value[23:12], value[11:0]);
  endfunction

  function automatic void check_pixel();
    int frame;
    int offset;
    int source;
    string source_name;
    logic [35:0] expected;
    frame = frames_out - 1;
    if (frame >= frame_source.size() || frame >= model_frame_count) begin
      if (pixel_count == 0 && line_count == 0)
        fail($sformatf("output frame %0d was not expected", frames_out));
      return;
    end
    offset = (frame * height + line_count) * width + pixel_count;
    source = frame_source[frame];

    // a pwr_good fall: pyramid up to the last edge before it, one edge free, fallback after
    if (source == SRC_SWITCH) begin
      if (pclk_edges == fall_edge) begin
        $display("output frame %0d pixel (%0d,%0d) at the pwr_good fall, not judged: %s, pyramid model %s, fallback model %s",
                 frames_out, line_count, pixel_count, show_rgb(rgb_data), show_rgb(pyramid_memory[offset]),
                 show_rgb(fallback_memory[offset]));
        return;
      end
      source = pclk_edges < fall_edge ? SRC_PYRAMID : SRC_FALLBACK;
    end

    pixels_compared++;
    if (source == SRC_PYRAMID) begin
      expected = pyramid_memory[offset];
      source_name = "pyramid";
      frame_pyramid_pixels++;
    end else begin
      expected = fallback_memory[offset];
      source_name = "fallback";
      frame_fallback_pixels++;
    end
    if (rgb_data !== expected) begin
      frame_mismatches++;
      fail($sformatf("output frame %0d pixel (%0d,%0d): %s, %s model %s", frames_out, line_count, pixel_count,
                     show_rgb(rgb_data), source_name, show_rgb(expected)),
           "pixel differs from the model");
    end
  endfunction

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
      frame_mismatches = 0;
      frame_pyramid_pixels = 0;
      frame_fallback_pixels = 0;
    end else if (!frame_open) begin
      fail("pixel outside an output frame");
    end

    if (model_frames && frame_open)
      check_pixel();

    pixel_count++;
    if (rgb_eol) begin
      if (pixel_count != width)
        fail($sformatf("line %0d has %0d pixels", line_count, pixel_count));
      pixel_count = 0;
      line_count++;
      if (line_count == height) begin
        frame_open = 1'b0;
        report_frame();
      end
    end else if (pixel_count >= width) begin
      fail($sformatf("line %0d has no rgb_eol at pixel %0d", line_count, pixel_count - 1));
    end
  endfunction

  function automatic void report_frame();
    string source;
    if (!model_frames) begin
      $display("output frame %0d: %0d x %0d at %0.1f us", frames_out, width, height, $realtime / 1000.0);
      return;
    end
    if (frame_pyramid_pixels != 0 && frame_fallback_pixels != 0) begin
      source = $sformatf("%0d pixels from the pyramid and %0d from the fallback", frame_pyramid_pixels,
                         frame_fallback_pixels);
      switched_frames++;
    end else if (frame_pyramid_pixels != 0) begin
      source = "from the pyramid";
      pyramid_frames++;
    end else begin
      source = "from the fallback";
      fallback_frames++;
    end
    $display("output frame %0d: %0d x %0d %s at %0.1f us, %0d pixels differ from the model", frames_out, width,
             height, source, $realtime / 1000.0, frame_mismatches);
  endfunction

  // register ring
  function automatic logic [47:0] config_word(bit pyramid_enable);
    logic [47:0] word;
    word = '0;
    word[10:0] = 11'(width);
    word[21:11] = 11'(height);
    word[23:22] = 2'(bayer);
    word[24] = pyramid_enable;
    word[28:25] = 4'(gain_l1);
    word[32:29] = 4'(gain_l0);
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
    word = config_word(pyramid_enable);
    ring_write(word);
    repeat (40) @(posedge ring_clk);
    ring_read(word, readback);
    $display("ring: width %0d height %0d pyramid_enable %0d written, status %b at %0.1f us",
             width, height, pyramid_enable, readback[47:33], $realtime / 1000.0);
  endtask

  task automatic expect_status(int bit_index, bit value, string what);
    logic [47:0] readback;
    ring_read(config_word(enable_written), readback);
    if (readback[bit_index] !== value)
      fail($sformatf("%s: status bit %0d is %b", what, bit_index, readback[bit_index]));
    $display("ring: status %b at %0.1f us (%s)", readback[47:33], $realtime / 1000.0, what);
  endtask

  // video input
  int frames_in = 0;

  function automatic logic [11:0] raw_pixel(int y, int x);
    if (model_frames)
      return raw_memory[(frames_in % model_frame_count * height + y) * width + x];
    return 12'((x * 37 + y * 101 + frames_in * 211) & 12'hfff);
  endfunction

  task automatic send_frame(int source = SRC_FALLBACK);
    frame_source.push_back(source);
    for (int y = 0; y < height; y++) begin
      for (int t = 0; t < line_time; t++) begin
        @(posedge pclk);
        #(INPUT_SKEW);
        if (t < width) begin
          raw_valid = 1'b1;
          raw_data = raw_pixel(y, t);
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
`ifdef GATE_LEVEL
    scan_in = '0;
`else
    scan_in = 'x;
`endif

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
`ifdef GATE_LEVEL
  // domain_force, domain_release, domain_scramble, domain_check_forced and check_clamps, generated from the netlist
  `include "domain.vh"

  string forced_list = $sformatf("%0d output pins of the %0d cells under u_pyramid/", DOMAIN_PINS, DOMAIN_CELLS);
  string scrambled_list = $sformatf("%0d flip-flops and latches and %0d SRAMs under u_pyramid/", DOMAIN_STATE,
                                    DOMAIN_MEMORIES);
  string kept_list = "";
`else
  // u_pyramid's outputs are forced at the clamp cell inputs, their only loads, because Icarus
  // cannot force a variable that drives an output port
  bit domain_off = 1'b0;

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

  task automatic domain_force();
    domain_off = 1'b1;
  endtask

  task automatic domain_release();
    domain_off = 1'b0;
  endtask

  task automatic domain_scramble();
    for (int i = 0; i < 256; i++) begin
      dut.u_pyramid.u_store_l1.g_level1[0].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
      dut.u_pyramid.u_store_l1.g_level1[1].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
      dut.u_pyramid.u_store_l1.g_difference[0].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
      dut.u_pyramid.u_store_l1.g_difference[1].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
      dut.u_pyramid.u_store_l2.g_slot[0].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
      dut.u_pyramid.u_store_l2.g_slot[1].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
    end
    dut.u_pyramid.u_store_l1.g_level1[0].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_pyramid.u_store_l1.g_level1[1].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_pyramid.u_store_l1.g_difference[0].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_pyramid.u_store_l1.g_difference[1].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_pyramid.u_store_l2.g_slot[0].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_pyramid.u_store_l2.g_slot[1].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
  endtask

  // the forced pins as the clamp cells see them
  wire [41:0] clamp_inputs;

  for (genvar i = 0; i < 36; i++) begin : read_rgb
    assign clamp_inputs[i] = dut.u_iso_clamp.clamp_rgb[i].u_cell.A;
  end

  for (genvar i = 0; i < 5; i++) begin : read_scan
    assign clamp_inputs[36 + i] = dut.u_iso_clamp.clamp_scan[i].u_cell.A;
  end

  assign clamp_inputs[41] = dut.u_iso_clamp.clamp_idle.A;

  task automatic domain_check_forced();
    int kept = 0;
    for (int i = 0; i < 42; i++)
      if (clamp_inputs[i] !== 1'bx)
        kept++;
    if (kept != 0)
      fail($sformatf("%0d of the 42 forced clamp inputs are not unknown", kept));
  endtask

  task automatic check_clamps();
    if (dut.u_iso_clamp.rgb !== '0 || dut.u_iso_clamp.scan_out !== '0 || dut.u_iso_clamp.idle !== 1'b1)
      fail($sformatf("clamp outputs while VDD_PYR is off: rgb %h scan %b idle %b", dut.u_iso_clamp.rgb,
                     dut.u_iso_clamp.scan_out, dut.u_iso_clamp.idle),
           "clamp outputs not at their clamp values");
  endtask

  string forced_list = "u_pyramid outputs rgb, idle and scan_out";
  string scrambled_list = "the words and read registers of the six SRAMs under u_pyramid";
  string kept_list = "registers inside u_pyramid, which keep their values over an off period";

  wire sequencer_clock_on = dut.u_power_sequencer.clock_on;
  wire sequencer_domain_up = dut.u_power_sequencer.domain_up;
`endif

  task automatic force_domain();
    domain_force();
    forced = 1'b1;
    force_count++;
    $display("VDD_PYR off: domain forced to x at %0.3f us", $realtime / 1000.0);

    // after the forced reset and clock nets have reached the cells, so that no reset masks the change
    #(0.001);
    domain_scramble();
    domain_check_forced();
  endtask

  task automatic release_domain();
    domain_release();
    forced = 1'b0;
    $display("VDD_PYR on: domain released at %0.3f us", $realtime / 1000.0);
  endtask

  // VDD_PYR settling: with settle_wait set, the domain stays unknown for SETTLE_NS after each pwr_good
  // rise, and the sequencer must keep the domain clock stopped and its reset asserted until then
  bit settle_wait = 1'b0;
  bit settling = 1'b0;
  realtime rise_time = 0.0;
  int settled_count = 0;
  int unsettled_count = 0;

  task automatic wait_settled();
    rise_time = $realtime;
    settling = 1'b1;
    if (sequencer_clock_on !== 1'b0)
      sequencer_step("domain clock running");
    if (sequencer_domain_up !== 1'b0)
      sequencer_step("domain out of reset");
    fork
      #(SETTLE_NS);
      @(negedge pwr_req or negedge pwr_good);
    join_any
    disable fork;
    settling = 1'b0;
    if (pwr_req === 1'b1 && pwr_good === 1'b1) begin
      settled_count++;
    end else begin
      unsettled_count++;
      $display("VDD_PYR off again %0.3f us after the pwr_good rise, before it settled", ($realtime - rise_time) / 1000.0);
    end
  endtask

  function automatic void sequencer_step(string what);
    if (!settle_wait)
      return;
    if (settling)
      fail($sformatf("%s %0.3f us after the pwr_good rise, while VDD_PYR settles", what, ($realtime - rise_time) / 1000.0),
           {what, " while VDD_PYR settles"});
    else
      $display("%s %0.3f us after the pwr_good rise", what, ($realtime - rise_time) / 1000.0);
  endfunction

  always @(posedge sequencer_clock_on)
    sequencer_step("domain clock started");

  always @(posedge sequencer_domain_up)
    sequencer_step("domain out of reset");

  // the domain is unpowered until the first pwr_good and from every fall of
  // pwr_req or pwr_good, whichever comes first
  initial begin
    #(POWER_ON / 2.0);
    force_domain();
    forever begin
      @(posedge pwr_good);
      if (settle_wait)
        wait_settled();
      if (pwr_req === 1'b1 && pwr_good === 1'b1) begin
        release_domain();
        @(negedge pwr_req or negedge pwr_good);
        force_domain();
      end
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

  // pwr_good falls in mid-line of output row 8 while the pyramid is on, and returns DROPOUT_CYCLES later
  task automatic regulator_dropout();
    repeat (10 * line_time + 53 + 50) @(posedge pclk);
    #(PCLK_PERIOD * 0.41);
    fall_edge = pclk_edges + 1;
    dropout = 1'b1;
    pwr_good = 1'b0;
    $display("regulator: pwr_good falls at %0.3f us with the pyramid on", $realtime / 1000.0);
    repeat (DROPOUT_CYCLES) @(posedge pclk);
    dropout = 1'b0;
  endtask

  // pwr_good falls halfway through the first settle wait, so the wait must start again at the next rise
  task automatic settle_dropout();
    wait (settling);
    #(SETTLE_NS / 2.0);
    @(posedge pclk);
    #(PCLK_PERIOD * 0.41);
    dropout = 1'b1;
    pwr_good = 1'b0;
    $display("regulator: pwr_good falls at %0.3f us while VDD_PYR settles", $realtime / 1000.0);
    repeat (SETTLE_DROPOUT_CYCLES) @(posedge pclk);
    dropout = 1'b0;
  endtask

  task automatic run_offon();
    load_frames();
    if (!model_frames)
      return;
    line_time = width + 32;
    power_on_reset();
    fork
      configure(1'b1);
      if (settle_wait)
        settle_dropout();
    join
    wait (pwr_good === 1'b1 && !forced);
    if (settle_wait)
      expect_status(ST_PWR_FAIL, 1'b0, "after a pwr_good fall while VDD_PYR settled");
    repeat (40) @(posedge pclk);

    // a sequencer with a settle wait keeps the domain in reset for about 8 us after pwr_good
    while (sequencer_domain_up !== 1'b1)
      @(posedge pclk);

    // pwr_good falls while the pyramid is on, with VDD_PYR unknown from the same instant
    fork
      regulator_dropout();
      send_frame(SRC_SWITCH);
    join
    if (forced)
      fail("pwr_good did not return after the dropout");
    expect_status(ST_PWR_FAIL, 1'b1, "after the pwr_good fall");

    // on again: the clear written in the frame is applied once its output has ended
    fork
      begin
        repeat (line_time) @(posedge pclk);
        ring_write(config_word(1'b0));
      end
      send_frame(SRC_PYRAMID);
    join
    if (!forced)
      fail("pwr_req did not fall after pyramid_enable was cleared");
    expect_status(ST_PWR_REQ, 1'b0, "domain off");
    expect_status(ST_PYRAMID_IDLE, 1'b1, "domain off");
    expect_status(ST_PYRAMID_ACTIVE, 1'b0, "domain off");

    // off for a whole frame: the regulator holds pwr_good low until late in the next one
    good_allowed = 1'b0;
    fork
      begin
        repeat (line_time) @(posedge pclk);
        ring_write(config_word(1'b1));
      end
      send_frame(SRC_FALLBACK);
    join
    if (!forced)
      fail("the domain was powered while the regulator held pwr_good low");

    // restore in mid-frame: that frame stays on the fallback, the next one is the pyramid's
    fork
      begin
        repeat (RESTORE_ROW * line_time + 77) @(posedge pclk);
        good_allowed = 1'b1;
      end
      send_frame(SRC_FALLBACK);
    join
    if (forced)
      fail("pwr_good did not return after pyramid_enable was set");
    send_frame(SRC_PYRAMID);
    wait_output(frames_in);
    expect_status(ST_PYRAMID_ACTIVE, 1'b1, "after restore");

    if (frames_out != frames_in)
      fail($sformatf("%0d output frames for %0d input frames", frames_out, frames_in));
    if (pyramid_frames != 2 || fallback_frames != 2 || switched_frames != 1)
      fail($sformatf("%0d pyramid, %0d fallback and %0d switched frames, expected 2, 2 and 1",
                     pyramid_frames, fallback_frames, switched_frames));
    if (settle_wait && (settled_count != 3 || unsettled_count != 1))
      fail($sformatf("VDD_PYR settled %0d times and fell %0d times while settling, 3 and 1 expected", settled_count,
                     unsettled_count));
  endtask

  initial begin
    // a fault run ends at its first error, or at the first that contains the text given
    stop_at_error = $test$plusargs("stop_at_error");
    void'($value$plusargs("stop_at_error=%s", sought_error));
    for (int i = 0; i < 8; i++)
      scan_unknown[i] = 0;
    if (!$value$plusargs("mode=%s", mode))
      mode = "reset";
    if (mode == "reset")
      run_reset();
    else if (mode == "offon")
      run_offon();
    else if (mode == "offon_settle") begin
      settle_wait = 1'b1;
      run_offon();
    end
    else
      fail($sformatf("unknown mode %s", mode));

    $display("checked %0d pclk cycles, %0d ring_clk cycles, %0d clamp cycles and %0d pixels (%0d against the model)",
             pclk_checks, ring_checks, clamp_checks, pixels_checked, pixels_compared);
    $display("frames: %0d in, %0d out (%0d pyramid, %0d fallback, %0d switched at a pwr_good fall)",
             frames_in, frames_out, pyramid_frames, fallback_frames, switched_frames);
    $display("forced to x while VDD_PYR was off (%0d off periods): %s", force_count, forced_list);
    $display("set to x at each power-off: %s", scrambled_list);
    if (kept_list != "")
      $display("not forced: %s", kept_list);
    for (int i = 0; i < 8; i++)
      if (scan_unknown[i] != 0)
        $display("scan_out[%0d] unknown at %0d pclk checks, the last at %0.3f us", i, scan_unknown[i],
                 scan_unknown_last[i] / 1000.0);
    if (off_seen)
      for (int i = 0; i < OUTPUT_BITS; i++) begin
        if (off_varies[i])
          $display("off-state output %s varies", output_name(i));
        else
          $display("off-state output %s %b", output_name(i), off_first[i]);
      end
    for (int i = 0; i < error_kinds.size(); i++)
      $display("errors: %0d x %s", error_counts[i], error_kinds[i]);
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
