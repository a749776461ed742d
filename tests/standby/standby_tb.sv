`timescale 1ns/1ps

// release 2.0 unless the design description defines them for the bench
`ifndef REVISION
`define REVISION 2
`endif
`ifndef SETTLE_CYCLES
`define SETTLE_CYCLES 1093
`endif

module standby_tb;

  localparam real PCLK_PERIOD = 7.299;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 14.142;
  localparam real POWER_ON = 20.0;
  localparam real INPUT_SKEW = 1.0;
  localparam real RING_SKEW = 5.0;
  localparam real SETTLE = 1.0;
  localparam int RESET_CYCLES = 3;
  localparam int LATENCY = 53;
  localparam int BLANK_LINES = 3;
  localparam int STALL_LINES = 14;
  localparam int LINE_TIME_LIMIT = 4095;
  localparam int REGULATOR_RISE = 24;
  localparam int REGULATOR_FALL = 4;

  // ring field 47:45, and the sequencer's wait after the synchronized pwr_good rise
  localparam logic [2:0] REVISION = 3'(`REVISION);
  localparam int SETTLE_CYCLES = `SETTLE_CYCLES;

  // the first frame after pwr_good rises must start after the clamps open, which
  // takes the settle wait, the synchronizer, the 16 domain reset cycles and margin
  localparam int DOMAIN_START_CYCLES = SETTLE_CYCLES + 60;
  localparam int DROPOUT_CYCLES = 1000;
  localparam int RESTART_FRAMES = 18;
  localparam int MAX_REPORTS = 5;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_LINES = 64;
  localparam real TIME_LIMIT_NS = 4.0e6;

  // the integration notes (Resets) give about ten ring_clk cycles from the release of rst_n to the
  // applied reload, so the sensor restarts after twice that
  localparam int RELOAD_RING_CYCLES = 20;

  localparam int ST_LONG_FRAME = 38;
  localparam int ST_EARLY_SOF = 37;
  localparam int ST_PWR_FAIL = 40;
  localparam int ST_PYRAMID_ACTIVE = 41;
  localparam int ST_PWR_REQ = 42;
  localparam int ST_PYRAMID_IDLE = 43;
  localparam int ST_CONFIG_BUSY = 44;

  localparam int SRC_PYRAMID = 0;
  localparam int SRC_FALLBACK = 1;

  localparam int MODEL_FRAMES = 8;
  localparam int MODEL_WORDS = MODEL_FRAMES * 128 * 32;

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
  int frame_time;
  int bayer;
  int gain_l1;
  int gain_l0;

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

  // errors
  int errors = 0;
  string first_error = "";
  bit stop_at_error = 1'b0;
  string sought_error = "";
  string error_kinds [$];
  int error_counts [$];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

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
      $display("ERROR %0.3f ns (pclk edge %0d): %s", $realtime, pclk_edges, message);
    error_counts[index]++;
    if (errors == 0)
      first_error = message;
    errors++;
    if (stop_at_error && (sought_error == "" || contains(message, sought_error))) begin
      $display("STANDBY FAIL: stopped at the error sought: %s", message);
      $finish;
    end
  endfunction

  // figures for the run summary
  string figures [$];

  function automatic void figure(string text);
    figures.push_back(text);
    $display("figure: %s", text);
  endfunction

  // model frames
  logic [15:0] frame_config [6];
  logic [11:0] raw_memory [MODEL_WORDS];
  logic [35:0] pyramid_memory [MODEL_WORDS];
  logic [35:0] fallback_memory [MODEL_WORDS];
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
    if (model_frame_count * width * height > MODEL_WORDS || height > MAX_LINES) begin
      fail($sformatf("%0d model frames of %0d x %0d do not fit the bench", model_frame_count, width, height));
      model_frame_count = 0;
      return;
    end
    last = model_frame_count * width * height - 1;
    $readmemh({directory, "/frames.raw.hex"}, raw_memory, 0, last);
    $readmemh({directory, "/frames.pyr.hex"}, pyramid_memory, 0, last);
    $readmemh({directory, "/frames.fb.hex"}, fallback_memory, 0, last);
    if ((^{raw_memory[last], pyramid_memory[last], fallback_memory[last]}) === 1'bx) begin
      fail($sformatf("model images in %s are incomplete", directory));
      model_frame_count = 0;
      return;
    end
    line_time = width + 32;
    frame_time = (height + BLANK_LINES) * line_time;
  endtask

  // regulator: pwr_good follows pwr_req between pclk edges while good_allowed is set
  int request_cycles = 0;
  int release_cycles = 0;
  bit good_allowed = 1'b1;

  always @(posedge pclk) begin
    if (pwr_good !== 1'bx) begin
      request_cycles = pwr_req === 1'b1 && good_allowed ? request_cycles + 1 : 0;
      release_cycles = pwr_req === 1'b1 ? 0 : release_cycles + 1;
      if (request_cycles == REGULATOR_RISE)
        #(PCLK_PERIOD * 0.37) pwr_good = 1'b1;
      if (release_cycles == REGULATOR_FALL)
        #(PCLK_PERIOD * 0.37) pwr_good = 1'b0;
    end
  end

  // VDD_PYR off: u_pyramid's outputs are forced unknown at the clamp cell inputs, their only
  // loads, and its SRAM words are scrambled. Registers inside u_pyramid keep their values.
  bit domain_off = 1'b0;
  int off_periods = 0;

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

  task automatic scramble_memories();
    for (int i = 0; i < 256; i++) begin
      dut.u_pyramid.u_store_l1.g_level1[0].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
      dut.u_pyramid.u_store_l1.g_level1[1].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
      dut.u_pyramid.u_store_l1.g_difference[0].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
      dut.u_pyramid.u_store_l1.g_difference[1].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
      dut.u_pyramid.u_store_l2.g_slot[0].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
      dut.u_pyramid.u_store_l2.g_slot[1].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 'x;
    end
  endtask

  // powered from each rise of pwr_good until pwr_req or pwr_good falls
  initial begin
    #(POWER_ON / 2.0);
    domain_off = 1'b1;
    forever begin
      @(posedge pwr_good);
      domain_off = 1'b0;
      $display("VDD_PYR on at %0.3f us", $realtime / 1000.0);
      @(negedge pwr_req or negedge pwr_good);
      domain_off = 1'b1;
      off_periods++;
      #(0.001);
      scramble_memories();
      $display("VDD_PYR off at %0.3f us", $realtime / 1000.0);
    end
  end

  function automatic bit clamps_closed();
    return dut.u_iso_clamp.rgb === '0 && dut.u_iso_clamp.scan_out === '0 && dut.u_iso_clamp.idle === 1'b1;
  endfunction

  function automatic string clamp_outputs();
    return $sformatf("rgb %h scan %b idle %b", dut.u_iso_clamp.rgb, dut.u_iso_clamp.scan_out, dut.u_iso_clamp.idle);
  endfunction

  // pwr_req watch
  longint request_fall_edge = -1;
  realtime request_fall_time = 0.0;
  bit hold_request = 1'b0;
  bit forbid_request = 1'b0;
  string request_reason = "";

  always @(pwr_req) begin
    if (pwr_req === 1'b0) begin
      request_fall_edge = pclk_edges;
      request_fall_time = $realtime;
    end
    if (hold_request && pwr_req !== 1'b1)
      fail($sformatf("pwr_req fell to %b %s", pwr_req, request_reason), "pwr_req fell while it must stay high");
    if (forbid_request && pwr_req !== 1'b0)
      fail($sformatf("pwr_req rose to %b %s", pwr_req, request_reason), "pwr_req rose while it must stay low");
  end

  // input frames and what their output must be
  longint sof_edge [MAX_FRAMES];
  int frame_model [MAX_FRAMES];
  int frame_source [MAX_FRAMES];
  int frame_rows [MAX_FRAMES];
  int frame_output [MAX_FRAMES];
  bit frame_discard [MAX_FRAMES];
  int frames_started = 0;

  function automatic logic [11:0] raw_pixel(int frame, int y, int x);
    if (y >= height)
      return 12'h800;
    return raw_memory[(frame_model[frame] * height + y) * width + x];
  endfunction

  task automatic send_line(int frame, int y);
    for (int t = 0; t < line_time; t++) begin
      @(posedge pclk);
      #(INPUT_SKEW);
      if (t < width) begin
        raw_valid = 1'b1;
        raw_data = raw_pixel(frame, y, t);
        raw_sof = (y == 0 && t == 0);
        raw_eol = (t == width - 1);
        if (y == 0 && t == 0)
          sof_edge[frame] = pclk_edges + 1;
      end else begin
        raw_valid = 1'b0;
        raw_data = 'x;
        raw_sof = 1'b0;
        raw_eol = 1'b0;
      end
    end
  endtask

  // lines below height stop the sensor in mid-frame, extra lines make a long frame
  task automatic send_frame(int source, int lines = -1, int extra_lines = 0, bit discard = 1'b0);
    int frame;
    frame = frames_started;
    if (frame == MAX_FRAMES) begin
      fail("too many input frames for the bench");
      return;
    end
    if (lines < 0)
      lines = height;
    frame_model[frame] = frame % model_frame_count;
    frame_source[frame] = source;
    frame_rows[frame] = lines == height ? height : lines - 2;
    frame_output[frame] = -1;
    frame_discard[frame] = discard;
    sof_edge[frame] = -1;
    frames_started++;
    for (int y = 0; y < lines + extra_lines; y++)
      send_line(frame, y);
    if (lines == height)
      repeat (BLANK_LINES * line_time) @(posedge pclk);
  endtask

  // output frames
  bit checking = 1'b0;
  bit frame_open = 1'b0;
  int frames_out = 0;
  int pixel_count = 0;
  int line_count = 0;
  int out_input [MAX_FRAMES];
  int out_lines [MAX_FRAMES];
  bit out_complete [MAX_FRAMES];
  bit out_cut [MAX_FRAMES];
  longint out_end_edge [MAX_FRAMES];
  longint out_line_edge [MAX_FRAMES][MAX_LINES];
  int out_mismatches [MAX_FRAMES];
  int out_compared [MAX_FRAMES];
  longint pixels_checked = 0;
  longint pixels_compared = 0;
  longint clamp_checks = 0;

  function automatic string show_rgb(logic [35:0] value);
    return $sformatf("(%0d,%0d,%0d)", value[35:24], value[23:12], value[11:0]);
  endfunction

  function automatic string source_name(int source);
    if (source == SRC_PYRAMID)
      return "pyramid";
    return "fallback";
  endfunction

  // the input frame whose raw_sof came two line times plus the latency before this edge
  function automatic int match_input();
    for (int i = 0; i < frames_started; i++)
      if (sof_edge[i] >= 0 && sof_edge[i] + 2 * line_time + LATENCY == pclk_edges)
        return i;
    return -1;
  endfunction

  function automatic void start_output_frame();
    int frame;
    int input_frame;
    frame = frames_out;
    frames_out++;
    frame_open = 1'b1;
    line_count = 0;
    input_frame = match_input();
    out_input[frame] = input_frame;
    out_lines[frame] = 0;
    out_complete[frame] = 1'b0;
    out_cut[frame] = 1'b0;
    out_mismatches[frame] = 0;
    out_compared[frame] = 0;
    if (input_frame < 0) begin
      fail($sformatf("output frame %0d starts at edge %0d, which is not %0d edges after any raw_sof", frame,
                     pclk_edges, 2 * line_time + LATENCY), "output frame start matches no raw_sof");
      return;
    end
    frame_output[input_frame] = frame;
    if (frame_discard[input_frame])
      fail($sformatf("input frame %0d (raw_sof at edge %0d) must be discarded, but output frame %0d is its own",
                     input_frame, sof_edge[input_frame], frame), "a discarded input frame has an output frame");
  endfunction

  function automatic void check_pixel();
    int frame;
    int input_frame;
    int offset;
    logic [35:0] expected;
    frame = frames_out - 1;
    input_frame = out_input[frame];
    if (input_frame < 0 || line_count >= frame_rows[input_frame])
      return;
    offset = (frame_model[input_frame] * height + line_count) * width + pixel_count;
    expected = frame_source[input_frame] == SRC_PYRAMID ? pyramid_memory[offset] : fallback_memory[offset];
    pixels_compared++;
    out_compared[frame]++;
    if (rgb_data !== expected) begin
      out_mismatches[frame]++;
      fail($sformatf("output frame %0d pixel (%0d,%0d): %s, %s model %s", frame, line_count, pixel_count,
                     show_rgb(rgb_data), source_name(frame_source[input_frame]), show_rgb(expected)),
           $sformatf("pixel differs from the %s model", source_name(frame_source[input_frame])));
    end
  endfunction

  function automatic void report_frame(int frame);
    int input_frame;
    string origin;
    string model;
    string ending;
    input_frame = out_input[frame];
    origin = "no input frame";
    model = "no";
    if (input_frame >= 0) begin
      origin = $sformatf("input frame %0d, raw_sof at edge %0d", input_frame, sof_edge[input_frame]);
      model = source_name(frame_source[input_frame]);
    end
    ending = "complete";
    if (out_cut[frame])
      ending = "cut by rst_n";
    $display("output frame %0d (%s): %0d lines, %0d pixels compared with the %s model, %0d differ, %s at %0.1f us",
             frame, origin, out_lines[frame], out_compared[frame], model, out_mismatches[frame], ending,
             $realtime / 1000.0);
  endfunction

  function automatic void check_framing();
    if (!rgb_valid) begin
      if (pixel_count != 0)
        fail($sformatf("rgb_valid fell after %0d pixels of line %0d", pixel_count, line_count));
      if (rgb_sof || rgb_eol)
        fail("rgb_sof or rgb_eol high while rgb_valid is low");
      if (rgb_data !== '0)
        fail($sformatf("rgb_data is %h while rgb_valid is low", rgb_data), "rgb_data while rgb_valid is low");
      pixel_count = 0;
      return;
    end

    pixels_checked++;
    if ((^rgb_data) === 1'bx)
      fail($sformatf("pixel %0d of line %0d has unknown bits: %h", pixel_count, line_count, rgb_data),
           "pixel with unknown bits");

    if (rgb_sof) begin
      if (frame_open || pixel_count != 0)
        fail($sformatf("rgb_sof at pixel %0d of line %0d of an open frame", pixel_count, line_count),
             "rgb_sof inside an open output frame");
      start_output_frame();
    end else if (!frame_open) begin
      fail("pixel outside an output frame");
      return;
    end

    if (pixel_count == 0 && line_count < MAX_LINES)
      out_line_edge[frames_out - 1][line_count] = pclk_edges;
    check_pixel();

    pixel_count++;
    if (rgb_eol) begin
      if (pixel_count != width)
        fail($sformatf("line %0d has %0d pixels", line_count, pixel_count));
      pixel_count = 0;
      line_count++;
      out_lines[frames_out - 1] = line_count;
      if (line_count == height) begin
        frame_open = 1'b0;
        out_complete[frames_out - 1] = 1'b1;
        out_end_edge[frames_out - 1] = pclk_edges;
        report_frame(frames_out - 1);
      end
    end else if (pixel_count >= width) begin
      fail($sformatf("line %0d has no rgb_eol at pixel %0d", line_count, pixel_count - 1));
    end
  endfunction

  always @(negedge pclk) begin
    if (checking) begin
      if ((^{rgb_valid, rgb_sof, rgb_eol}) === 1'bx)
        fail($sformatf("framing outputs unknown: valid %b sof %b eol %b", rgb_valid, rgb_sof, rgb_eol),
             "framing outputs unknown");
      if ((^pwr_req) === 1'bx)
        fail($sformatf("pwr_req unknown: %b", pwr_req), "pwr_req unknown");
      if (domain_off || rst_n === 1'b0 || pwr_req === 1'b0) begin
        clamp_checks++;
        if (!clamps_closed())
          fail($sformatf("clamps open while VDD_PYR is off, rst_n is low or pwr_req is low: %s", clamp_outputs()),
               "clamps open");
      end
      if (rst_n === 1'b0) begin
        if ({rgb_valid, rgb_sof, rgb_eol} !== 3'b000 || rgb_data !== '0)
          fail($sformatf("outputs during rst_n: valid %b sof %b eol %b data %h", rgb_valid, rgb_sof, rgb_eol,
                         rgb_data), "video outputs not low during rst_n");
        if (frame_open) begin
          frame_open = 1'b0;
          out_cut[frames_out - 1] = 1'b1;
          report_frame(frames_out - 1);
        end
        pixel_count = 0;
      end else if ((^{rgb_valid, rgb_sof, rgb_eol}) !== 1'bx) begin
        check_framing();
      end
    end
  end

  always @(negedge ring_clk)
    if (checking && (^ring_out) === 1'bx)
      fail($sformatf("ring_out unknown: %b", ring_out), "ring_out unknown");

  // register ring
  bit enable_written = 1'b0;
  longint update_edge = -1;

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

  task automatic ring_write(bit pyramid_enable);
    logic [47:0] unused;
    enable_written = pyramid_enable;
    ring_shift_word(config_word(pyramid_enable), unused);
    @(posedge ring_clk);
    #(RING_SKEW);
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_edge = pclk_edges;
    #(RING_SKEW);
    ring_update = 1'b0;
  endtask

  // the update writes the same configuration again and captures the status, which is shifted out
  task automatic ring_read(string when, output logic [47:0] readback);
    logic [47:0] word;
    word = config_word(enable_written);
    ring_write(enable_written);
    ring_shift_word(word, readback);
    if ((^readback) === 1'bx)
      fail($sformatf("%s: ring readback has unknown bits: %b", when, readback));
    if (readback[32:0] !== word[32:0])
      fail($sformatf("%s: ring readback %h, written %h", when, readback[32:0], word[32:0]));
    if (readback[47:45] !== REVISION)
      fail($sformatf("%s: revision reads %0d, expected %0d", when, readback[47:45], REVISION), "revision differs");
    $display("ring %s: flags %b pwr_fail %b pyramid_active %b pwr_req %b pyramid_idle %b config_busy %b at %0.1f us",
             when, readback[39:34], readback[ST_PWR_FAIL], readback[ST_PYRAMID_ACTIVE], readback[ST_PWR_REQ],
             readback[ST_PYRAMID_IDLE], readback[ST_CONFIG_BUSY], $realtime / 1000.0);
  endtask

  function automatic void expect_status(logic [47:0] readback, int index, bit value, string name, string when);
    if (readback[index] !== value)
      fail($sformatf("%s: %s (bit %0d) reads %b, expected %b", when, name, index, readback[index], value),
           $sformatf("%s reads %b", name, readback[index]));
  endfunction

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
    scan_in = '0;
    @(negedge pclk);
    checking = 1'b1;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        #(INPUT_SKEW);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #(RING_SKEW);
        ring_rst_n = 1'b1;
      end
    join
    repeat (100) @(posedge pclk);
  endtask

  // rst_n low for the minimum of three pclk cycles with pclk running
  task automatic pulse_reset(string when);
    realtime start;
    longint start_edge;
    @(posedge pclk);
    #(INPUT_SKEW);
    rst_n = 1'b0;
    start = $realtime;
    start_edge = pclk_edges;
    hold_request = 1'b0;
    #(SETTLE);
    if (pwr_req !== 1'b0)
      fail($sformatf("%s: pwr_req did not fall at once when rst_n was asserted, it is %b %0.3f ns later", when,
                     pwr_req, SETTLE));
    else
      figure($sformatf("%s: pwr_req fell %0.3f ns after rst_n was asserted, before the next pclk edge", when,
                       request_fall_time - start));
    if (!clamps_closed())
      fail($sformatf("%s: clamps not closed %0.3f ns after rst_n was asserted: %s", when, SETTLE, clamp_outputs()));
    repeat (RESET_CYCLES) @(posedge pclk);
    #(INPUT_SKEW);
    rst_n = 1'b1;
    $display("%s: rst_n low from edge %0d for %0d pclk cycles, released at %0.3f us", when, start_edge,
             pclk_edges - start_edge, $realtime / 1000.0);
  endtask

  // wait for the output frame of an input frame to end
  task automatic wait_output(int input_frame, int limit_cycles);
    repeat (limit_cycles) begin
      @(posedge pclk);
      if (frame_output[input_frame] >= 0 && out_complete[frame_output[input_frame]])
        return;
    end
    fail($sformatf("input frame %0d has no complete output frame %0d cycles later", input_frame, limit_cycles),
         "no output frame");
  endtask

  // normal start: pyramid requested, regulator answers, two frames on the pyramid
  task automatic start_on_pyramid(int extra_lines);
    logic [47:0] readback;
    ring_write(1'b1);
    wait (pwr_req === 1'b1);
    figure($sformatf("pyramid_enable = 1 while idle: pwr_req rose %0d pclk edges after the ring_update edge",
                     pclk_edges - update_edge));
    wait (pwr_good === 1'b1);
    repeat (DOMAIN_START_CYCLES) @(posedge pclk);
    send_frame(SRC_PYRAMID);
    send_frame(SRC_PYRAMID, -1, extra_lines);
    wait_output(frames_started - 1, frame_time);
    ring_read("after two frames", readback);
    expect_status(readback, ST_PYRAMID_ACTIVE, 1'b1, "pyramid_active", "after two frames");
    expect_status(readback, ST_PWR_REQ, 1'b1, "pwr_req", "after two frames");
    expect_status(readback, ST_LONG_FRAME, extra_lines > 0, "long_frame", "after two frames");
  endtask

  // the sensor stops after STALL_LINES lines and firmware writes pyramid_enable = 0
  int stalled_frame;

  task automatic stall_and_disable();
    logic [47:0] readback;
    longint written_edge;
    stalled_frame = frames_started;
    send_frame(SRC_PYRAMID, STALL_LINES);
    repeat (line_time) @(posedge pclk);
    ring_write(1'b0);
    written_edge = update_edge;
    request_reason = "after pyramid_enable = 0 was written with the input frame stopped";
    hold_request = 1'b1;
    repeat (frame_time + line_time) @(posedge pclk);
    ring_read("one frame time after pyramid_enable = 0", readback);
    expect_status(readback, ST_PWR_REQ, 1'b1, "pwr_req", "stalled frame, one frame time after the write");
    expect_status(readback, ST_CONFIG_BUSY, 1'b0, "config_busy", "stalled frame, one frame time after the write");
    expect_status(readback, ST_PYRAMID_ACTIVE, 1'b1, "pyramid_active", "stalled frame, one frame time after the write");
    expect_status(readback, ST_PWR_FAIL, 1'b0, "pwr_fail", "stalled frame, one frame time after the write");
    if (pwr_req !== 1'b1)
      fail($sformatf("pwr_req is %b one frame time after pyramid_enable = 0 with the input frame stopped", pwr_req));
    figure($sformatf("stalled frame: pwr_req still 1 at %0d pclk edges after the ring_update of pyramid_enable = 0 (frame time %0d)",
                     pclk_edges - written_edge, frame_time));
    if (frame_output[stalled_frame] < 0)
      fail("the stalled input frame has no output frame");
    else if (out_lines[frame_output[stalled_frame]] != STALL_LINES - 2 || !frame_open)
      fail($sformatf("stalled output frame holds %0d lines (open %b), expected %0d open",
                     out_lines[frame_output[stalled_frame]], frame_open, STALL_LINES - 2));
  endtask

  // after the reset: reload without any ring access, the sensor restarts, fallback video
  task automatic restart_after_reset(string when);
    logic [47:0] readback;
    int first;
    request_reason = "after rst_n, with pyramid_enable = 0 in the ring";
    forbid_request = 1'b1;
    repeat (RELOAD_RING_CYCLES) @(posedge ring_clk);
    first = frames_started;
    send_frame(SRC_FALLBACK);
    wait_output(first, frame_time);
    if (frame_output[first] < 0)
      fail($sformatf("%s: the first raw_sof %0d ring_clk cycles after the release was not accepted", when,
                     RELOAD_RING_CYCLES));
    ring_read(when, readback);
    expect_status(readback, ST_PWR_REQ, 1'b0, "pwr_req", when);
    expect_status(readback, ST_PYRAMID_ACTIVE, 1'b0, "pyramid_active", when);
    expect_status(readback, ST_PYRAMID_IDLE, 1'b1, "pyramid_idle", when);
    if (readback[40:34] !== '0)
      fail($sformatf("%s: sticky flags %b, expected cleared by rst_n", when, readback[40:34]));
    send_frame(SRC_FALLBACK);
    wait_output(first + 1, frame_time);
    ring_read($sformatf("%s, second frame", when), readback);
    expect_status(readback, ST_PYRAMID_ACTIVE, 1'b0, "pyramid_active", $sformatf("%s, second frame", when));
  endtask

  // a reset ends the stalled frame
  task automatic run_reset();
    logic [47:0] readback;
    start_on_pyramid(1);
    stall_and_disable();
    ring_read("stalled frame, before rst_n", readback);
    expect_status(readback, ST_LONG_FRAME, 1'b1, "long_frame", "stalled frame, before rst_n");
    pulse_reset("standby reset");
    restart_after_reset("after rst_n");

    // the pyramid returns only when it is enabled again
    forbid_request = 1'b0;
    ring_write(1'b1);
    wait (pwr_req === 1'b1);
    figure($sformatf("pyramid_enable = 1 again: pwr_req rose %0d pclk edges after the ring_update edge",
                     pclk_edges - update_edge));
    wait (pwr_good === 1'b1);
    repeat (DOMAIN_START_CYCLES) @(posedge pclk);
    send_frame(SRC_PYRAMID);
    wait_output(frames_started - 1, frame_time);
    ring_read("pyramid enabled again", readback);
    expect_status(readback, ST_PYRAMID_ACTIVE, 1'b1, "pyramid_active", "pyramid enabled again");
  endtask

  // the sensor restarts before any reset
  task automatic run_early();
    logic [47:0] readback;
    int first;
    int accepted;
    int stalled_output;
    int line_period;
    int next;
    start_on_pyramid(0);
    stall_and_disable();
    stalled_output = frame_output[stalled_frame];

    // the first restarted frame is an early start and is discarded whole
    hold_request = 1'b0;
    first = frames_started;
    send_frame(SRC_FALLBACK, -1, 0, 1'b1);
    accepted = -1;
    while (accepted < 0 && frames_started < first + RESTART_FRAMES) begin
      next = frames_started;
      send_frame(SRC_FALLBACK);
      if (frame_output[next] >= 0)
        accepted = next;
    end
    if (accepted < 0) begin
      fail($sformatf("no input frame accepted in %0d frames after the sensor restarted", RESTART_FRAMES));
      return;
    end
    wait_output(accepted, frame_time);

    // the stalled frame is completed with filled lines at the measured line time
    if (!out_complete[stalled_output]) begin
      fail($sformatf("the stalled output frame was not completed: %0d lines", out_lines[stalled_output]));
    end else begin
      line_period = out_line_edge[stalled_output][STALL_LINES - 1] - out_line_edge[stalled_output][STALL_LINES - 2];
      for (int y = STALL_LINES - 1; y < height; y++)
        if (out_line_edge[stalled_output][y] - out_line_edge[stalled_output][y - 1] != line_period)
          fail($sformatf("filled output line %0d starts %0d edges after line %0d, line %0d after %0d", y,
                         out_line_edge[stalled_output][y] - out_line_edge[stalled_output][y - 1], y - 1,
                         STALL_LINES - 1, line_period), "filled lines not at one line time");
      if (line_period < line_time || line_period > LINE_TIME_LIMIT)
        fail($sformatf("filled output lines are %0d edges apart, outside %0d to %0d", line_period, line_time,
                       LINE_TIME_LIMIT));
      figure($sformatf("early raw_sof at edge %0d: filled output line %0d started %0d edges later, lines %0d edges apart (sensor line time %0d)",
                       sof_edge[first], STALL_LINES - 2, out_line_edge[stalled_output][STALL_LINES - 2] - sof_edge[first],
                       line_period, line_time));
      figure($sformatf("stalled output frame ended at edge %0d, %0d edges after the early raw_sof",
                       out_end_edge[stalled_output], out_end_edge[stalled_output] - sof_edge[first]));
    end

    // the first raw_sof after the output frame ended is accepted, none before it
    for (int i = first; i < frames_started; i++) begin
      if (sof_edge[i] <= out_end_edge[stalled_output] && frame_output[i] >= 0)
        fail($sformatf("input frame %0d was accepted before the stalled output frame ended", i));
      if (sof_edge[i] > out_end_edge[stalled_output]) begin
        if (i != accepted)
          fail($sformatf("input frame %0d, the first raw_sof after the stalled output frame ended, was not accepted (frame %0d was)",
                         i, accepted));
        break;
      end
    end
    figure($sformatf("%0d input frames ignored after the restart, frame %0d accepted, raw_sof %0d edges after the stalled output frame ended",
                     accepted - first, accepted, sof_edge[accepted] - out_end_edge[stalled_output]));

    // pyramid_enable = 0 takes effect only after the stalled frame, and before the accepted frame's output
    if (pwr_req !== 1'b0 || request_fall_edge < 0)
      fail($sformatf("pwr_req is %b after the accepted frame", pwr_req));
    else begin
      if (out_complete[stalled_output] && request_fall_edge < out_end_edge[stalled_output])
        fail($sformatf("pwr_req fell at edge %0d, before the stalled output frame ended at edge %0d",
                       request_fall_edge, out_end_edge[stalled_output]));
      if (request_fall_edge > sof_edge[accepted] + 2 * line_time + LATENCY)
        fail($sformatf("pwr_req fell at edge %0d, after the output frame of the accepted raw_sof started",
                       request_fall_edge));
      figure($sformatf("pwr_req fell at edge %0d, %0d edges after the stalled output frame ended and %0d edges before the accepted raw_sof",
                       request_fall_edge, request_fall_edge - out_end_edge[stalled_output],
                       sof_edge[accepted] - request_fall_edge));
    end

    ring_read("after the restart", readback);
    expect_status(readback, ST_EARLY_SOF, 1'b1, "early_sof", "after the restart");
    expect_status(readback, ST_PWR_REQ, 1'b0, "pwr_req", "after the restart");
    expect_status(readback, ST_PYRAMID_ACTIVE, 1'b0, "pyramid_active", "after the restart");
    expect_status(readback, ST_CONFIG_BUSY, 1'b0, "config_busy", "after the restart");
  endtask

  // the regulator removes VDD_PYR while pwr_req is high
  task automatic run_dropout();
    logic [47:0] readback;
    longint dropout_edge;
    start_on_pyramid(0);
    stall_and_disable();

    good_allowed = 1'b0;
    @(posedge pclk);
    #(PCLK_PERIOD * 0.41);
    pwr_good = 1'b0;
    dropout_edge = pclk_edges;
    #(SETTLE);
    if (!clamps_closed())
      fail($sformatf("clamps not closed %0.3f ns after pwr_good fell: %s", SETTLE, clamp_outputs()));
    repeat (DROPOUT_CYCLES) @(posedge pclk);
    ring_read("after pwr_good fell", readback);
    expect_status(readback, ST_PWR_FAIL, 1'b1, "pwr_fail", "after pwr_good fell");
    expect_status(readback, ST_PWR_REQ, 1'b1, "pwr_req", "after pwr_good fell");
    expect_status(readback, ST_PYRAMID_ACTIVE, 1'b0, "pyramid_active", "after pwr_good fell");
    expect_status(readback, ST_PYRAMID_IDLE, 1'b1, "pyramid_idle", "after pwr_good fell");
    figure($sformatf("pwr_good removed: pwr_req still %b %0d pclk edges later, pwr_fail read as %b", pwr_req,
                     pclk_edges - dropout_edge, readback[ST_PWR_FAIL]));

    pulse_reset("reset after the dropout");
    restart_after_reset("after rst_n");
  endtask

  initial begin
    stop_at_error = $test$plusargs("stop_at_error");
    void'($value$plusargs("stop_at_error=%s", sought_error));
    if (!$value$plusargs("mode=%s", mode))
      mode = "reset";
    load_frames();
    if (model_frame_count > 0) begin
      power_on_reset();
      if (mode == "reset")
        run_reset();
      else if (mode == "early")
        run_early();
      else if (mode == "dropout")
        run_dropout();
      else
        fail($sformatf("unknown mode %s", mode));
    end
    checking = 1'b0;

    $display("mode %s: %0d input frames, %0d output frames, %0d pixels checked, %0d compared with the model, %0d clamp checks, %0d VDD_PYR off periods",
             mode, frames_started, frames_out, pixels_checked, pixels_compared, clamp_checks, off_periods);
    for (int i = 0; i < figures.size(); i++)
      $display("FIGURE %s", figures[i]);
    for (int i = 0; i < error_kinds.size(); i++)
      $display("errors: %0d x %s", error_counts[i], error_kinds[i]);
    if (errors == 0)
      $display("STANDBY PASS");
    else
      $display("STANDBY FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("STANDBY FAIL: time limit of %0.0f us reached", TIME_LIMIT_NS / 1000.0);
    $finish;
  end

endmodule
