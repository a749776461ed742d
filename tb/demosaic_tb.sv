`timescale 1ns/1ps

// release 2.0 unless the design description defines them for the bench
`ifndef REVISION
`define REVISION 2
`endif
`ifndef SETTLE_CYCLES
`define SETTLE_CYCLES 1093
`endif

module demosaic_tb;

  localparam int D = 53;
  localparam int OUT_SHIFT = D + 2;
  localparam int RAW_WORDS = 65536;
  localparam int RGB_WORDS = 65536;
  localparam int INDEX_WORDS = 1024;
  localparam int RECORD_WORDS = 16;
  localparam int CONTEXTS = 64;
  localparam int POWER_DELAY = 40;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 14.142136;

  // ring field 47:45, and the cycles that the sequencer waits after the
  // synchronized pwr_good rise before the domain reset
  localparam logic [2:0] REVISION = 3'(`REVISION);
  localparam int SETTLE_CYCLES = `SETTLE_CYCLES;

  // inputs change this long after their clock edge, so that a clock derived
  // inside the block never samples them in the edge's own time step
  localparam real INPUT_SKEW = 1.0;
  localparam real RING_SKEW = 5.0;

  localparam logic [47:0] RING_RESET_WORD = 48'(1920) | (48'(1080) << 11) | (48'(4) << 25)
                                          | (48'(4) << 29) | (48'(1) << 43) | (48'(REVISION) << 45);

  // output frame sources
  localparam int SRC_PYR = 0;
  localparam int SRC_FB = 1;
  localparam int SRC_SWITCH = 2;
  localparam int SRC_ANY = 3;
  localparam int SRC_NONE = 4;

  // error kinds of the frame index
  localparam int ERR_GAP = 1;
  localparam int ERR_SHORT = 2;
  localparam int ERR_GAP_SHORT = 3;
  localparam int ERR_LONG_LINE = 4;
  localparam int ERR_LONG_FRAME = 5;
  localparam int ERR_EARLY_SOF = 6;
  localparam int ERR_SOF_IN_LINE = 7;
  localparam int ERR_LATE_LINE = 8;
  localparam int ERR_SOF_IN_GAP = 9;
  localparam int ERR_OPEN_LAST_LINE = 10;

  // status bits of the ring register
  localparam int ST_FLAGS = 34;
  localparam int ST_PWR_FAIL = 40;
  localparam int ST_PYR_ACTIVE = 41;
  localparam int ST_PWR_REQ = 42;
  localparam int ST_PYR_IDLE = 43;
  localparam int ST_BUSY = 44;

  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic [11:0] raw_data = '0;
  logic        raw_valid = 1'b0;
  logic        raw_sof = 1'b0;
  logic        raw_eol = 1'b0;
  logic [35:0] rgb_data;
  logic        rgb_valid;
  logic        rgb_sof;
  logic        rgb_eol;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        pwr_req;
  logic        pwr_good;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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

  string test_name;
  real period_ns = 7.299;
  real pclk_high;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int errors = 0;
  int max_reports = 20;
  bit checking = 1'b0;

  logic [11:0] raw_mem [RAW_WORDS];
  logic [36:0] pyr_mem [RGB_WORDS];
  logic [36:0] fb_mem [RGB_WORDS];
  logic [31:0] index_mem [INDEX_WORDS];

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.299;
    // whole picoseconds, so that the two halves add up to the period
    pclk_high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(pclk_high) pclk = 1'b1;
      #(period_ns - pclk_high) pclk = 1'b0;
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

  always @(posedge pclk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= max_reports)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == max_reports)
      $display("ERROR further errors not shown");
  endfunction

  task automatic finish_test();
    if (active_row)
      fail($sformatf("output row %0d of frame context %0d still open at the end", row_number, row_context));
    if (rows.size() != 0)
      fail($sformatf("%0d expected output rows never appeared", rows.size()));
    for (int c = 0; c < context_count; c++)
      if (!context_done[c] && context_mode[c] != SRC_NONE)
        fail($sformatf("output frame context %0d (record %0d) incomplete", c, context_record[c]));
    $display("%s: %0d cycles, %0d output frames, %0d errors", test_name, cycle, context_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // frame index

  function automatic int field(int frame, int word);
    return int'(index_mem[1 + RECORD_WORDS * frame + word]);
  endfunction

  function automatic int frame_width(int frame);
    return field(frame, 3);
  endfunction

  function automatic int frame_height(int frame);
    return field(frame, 4);
  endfunction

  function automatic logic [47:0] config_word(int frame, bit enable, bit clear = 1'b0);
    logic [47:0] word;
    int ring_size;
    ring_size = field(frame, 15);
    word = '0;
    word[10:0] = 11'(ring_size & 16'hffff);
    word[21:11] = 11'(ring_size >>> 16);
    word[23:22] = 2'(field(frame, 5));
    word[24] = enable;
    word[28:25] = 4'(field(frame, 6));
    word[32:29] = 4'(field(frame, 7));
    word[33] = clear;
    return word;
  endfunction

  // input beats

  typedef struct {
    longint at;
    logic [14:0] beat;
  } beat_t;

  beat_t beats [$];

  always @(posedge pclk) begin
    logic [14:0] beat;
    beat = '0;
    if (beats.size() != 0 && beats[0].at < cycle) begin
      fail($sformatf("input beat for cycle %0d was scheduled too late", beats[0].at));
      void'(beats.pop_front());
    end
    if (beats.size() != 0 && beats[0].at == cycle) begin
      beat = beats[0].beat;
      void'(beats.pop_front());
    end
    #(INPUT_SKEW);
    {raw_valid, raw_sof, raw_eol, raw_data} = beat;
  end

  function automatic void put_beat(longint at, bit sof, bit eol, logic [11:0] data);
    beat_t item;
    if (beats.size() != 0 && beats[beats.size() - 1].at >= at)
      fail($sformatf("input beats out of order at cycle %0d", at));
    item.at = at;
    item.beat = {1'b1, sof, eol, data};
    beats.push_back(item);
  endfunction

  // expected output rows

  typedef struct {
    longint due;
    int context_id;
    int row;
  } row_t;

  row_t rows [$];

  int context_count = 0;
  int context_record [CONTEXTS];
  int context_mode [CONTEXTS];
  bit context_done [CONTEXTS];
  longint context_fall [CONTEXTS];
  longint context_input_start [CONTEXTS];
  int context_line_time [CONTEXTS];

  function automatic void expect_row(longint due, int context_id, int row);
    row_t item;
    int place;
    item.due = due;
    item.context_id = context_id;
    item.row = row;
    place = rows.size();
    while (place > 0 && rows[place - 1].due > due)
      place--;
    rows.insert(place, item);
  endfunction

  // figures from the workload frame
  int figure_context = -1;
  longint worst_latency = 0;
  real worst_rate = 1.0e9;

  // output monitor

  bit active_row = 1'b0;
  int row_context;
  int row_number;
  int row_column;
  int row_width;
  longint row_first;
  int pwr_req_expect = -1;

  function automatic string show_rgb(logic [35:0] value);
    return $sformatf("(%0d,%0d,%0d)", value[35:24], value[23:12], value[11:0]);
  endfunction

  function automatic void check_pixel(int c, int row, int column, logic [35:0] value);
    int frame;
    int offset;
    logic [36:0] pyr_word;
    logic [36:0] fb_word;
    bit pyr_match;
    bit fb_match;
    int mode;
    frame = context_record[c];
    offset = row * frame_width(frame) + column;
    pyr_word = field(frame, 1) >= 0 ? pyr_mem[field(frame, 1) + offset] : 37'h0;
    fb_word = field(frame, 2) >= 0 ? fb_mem[field(frame, 2) + offset] : 37'h0;
    pyr_match = field(frame, 1) >= 0 && (pyr_word[36] || pyr_word[35:0] == value);
    fb_match = field(frame, 2) >= 0 && (fb_word[36] || fb_word[35:0] == value);
    mode = context_mode[c];

    // a pwr_good fall: pyramid up to the last edge before it, one edge free, fallback after
    if (mode == SRC_SWITCH) begin
      if (cycle <= context_fall[c])
        mode = SRC_PYR;
      else if (cycle == context_fall[c] + 1)
        mode = SRC_ANY;
      else
        mode = SRC_FB;
    end

    case (mode)
      SRC_PYR: begin
        if (field(frame, 1) < 0)
          fail($sformatf("record %0d has no pyramid image", frame));
        else if (!pyr_match)
          fail($sformatf("frame %0d (record %0d) pixel (%0d,%0d): got %s, pyramid model %s, fallback would be %s",
                         c, frame, row, column, show_rgb(value), show_rgb(pyr_word[35:0]),
                         field(frame, 2) >= 0 ? show_rgb(fb_word[35:0]) : "unknown"));
      end
      SRC_FB: begin
        if (field(frame, 2) < 0)
          fail($sformatf("record %0d has no fallback image", frame));
        else if (!fb_match)
          fail($sformatf("frame %0d (record %0d) pixel (%0d,%0d): got %s, fallback model %s, pyramid would be %s",
                         c, frame, row, column, show_rgb(value), show_rgb(fb_word[35:0]),
                         field(frame, 1) >= 0 ? show_rgb(pyr_word[35:0]) : "unknown"));
      end
      default: ;
    endcase
  endfunction

  always @(posedge pclk) begin
    if (checking) begin
      if (!rst_n) begin
        if (rgb_valid || rgb_sof || rgb_eol || rgb_data != '0)
          fail($sformatf("outputs not low during rst_n: valid %b sof %b eol %b data %h",
                         rgb_valid, rgb_sof, rgb_eol, rgb_data));
        if (pwr_req !== 1'b0)
          fail("pwr_req not low during rst_n");
      end else begin
        if (pwr_req_expect >= 0 && pwr_req !== pwr_req_expect[0])
          fail($sformatf("pwr_req is %b, expected %0d", pwr_req, pwr_req_expect));

        if (!active_row && rows.size() != 0 && rows[0].due < cycle) begin
          fail($sformatf("output row %0d of frame context %0d expected at cycle %0d did not start",
                         rows[0].row, rows[0].context_id, rows[0].due));
          void'(rows.pop_front());
        end
        if (rows.size() != 0 && rows[0].due == cycle) begin
          if (active_row)
            fail($sformatf("output row %0d of frame context %0d due while row %0d still open",
                           rows[0].row, rows[0].context_id, row_number));
          active_row = 1'b1;
          row_context = rows[0].context_id;
          row_number = rows[0].row;
          row_column = 0;
          row_width = frame_width(context_record[row_context]);
          row_first = cycle;
          void'(rows.pop_front());
        end

        if (active_row) begin
          if (rgb_valid !== 1'b1 || rgb_sof !== (row_number == 0 && row_column == 0)
              || rgb_eol !== (row_column == row_width - 1))
            fail($sformatf("framing of frame %0d row %0d column %0d: valid %b sof %b eol %b",
                           row_context, row_number, row_column, rgb_valid, rgb_sof, rgb_eol));
          else
            check_pixel(row_context, row_number, row_column, rgb_data);
          row_column++;
          if (row_column == row_width) begin
            active_row = 1'b0;
            if (row_context == figure_context) begin
              longint latency;
              real rate;
              latency = row_first - (context_input_start[row_context]
                                     + longint'(row_number) * context_line_time[row_context]) - 2;
              rate = real'(row_width) / real'(cycle - row_first + 1);
              if (latency > worst_latency)
                worst_latency = latency;
              if (rate < worst_rate)
                worst_rate = rate;
            end
            if (row_number == frame_height(context_record[row_context]) - 1)
              context_done[row_context] = 1'b1;
          end
        end else if (rgb_valid || rgb_sof || rgb_eol || rgb_data != '0) begin
          fail($sformatf("unexpected output: valid %b sof %b eol %b data %h",
                         rgb_valid, rgb_sof, rgb_eol, rgb_data));
        end
      end
    end
  end

  // power regulator: pwr_good follows pwr_req after POWER_DELAY cycles,
  // gated by the scenario's hold and forced fall. With good_kept set the
  // regulator keeps VDD_PYR up after the request drops.
  logic [POWER_DELAY-1:0] request_history = '0;
  logic good_allowed = 1'b1;
  logic good_forced_low = 1'b0;
  logic good_kept = 1'b0;

  always @(posedge pclk)
    request_history <= {request_history[POWER_DELAY-2:0], pwr_req === 1'b1};

  assign pwr_good = (request_history[POWER_DELAY-1] | good_kept) & good_allowed & ~good_forced_low;

  // waiting

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge pclk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_pwr_req(bit value, int ring_cycles, string what);
    int waited;
    waited = 0;
    while (pwr_req !== value && waited < ring_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    if (pwr_req !== value)
      fail($sformatf("%s: pwr_req did not go to %0d within %0d ring cycles", what, value, ring_cycles));
  endtask

  // register ring

  int ring_updates = 0;

  task automatic ring_shift_word(input logic [47:0] word_in, output logic [47:0] word_out,
                                 input int update_at = -1);
    for (int i = 0; i < 48; i++) begin
      @(posedge ring_clk);
      if (i > 0)
        word_out[i - 1] = ring_out;
      #(RING_SKEW);
      ring_shift = 1'b1;
      ring_in = word_in[i];
      ring_update = (i == update_at);
    end
    @(posedge ring_clk);
    word_out[47] = ring_out;
    #(RING_SKEW);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic ring_pulse_update();
    @(posedge ring_clk);
    #(RING_SKEW);
    ring_update = 1'b1;
    @(posedge ring_clk);
    #(RING_SKEW);
    ring_update = 1'b0;
    ring_updates++;
  endtask

  task automatic ring_write(logic [47:0] word);
    logic [47:0] unused;
    ring_shift_word(word, unused);
    ring_pulse_update();
  endtask

  // write, update and read back what the update captured
  task automatic ring_access(input logic [47:0] word, output logic [47:0] readback);
    ring_write(word);
    ring_shift_word(word, readback);
  endtask

  function automatic void check_config_readback(logic [47:0] readback, logic [47:0] written, string what,
                                                 bit with_size = 1'b1);
    logic [32:0] care;
    care = with_size ? {33{1'b1}} : {{11{1'b1}}, 22'b0};
    if ((readback[32:0] & care) != (written[32:0] & care))
      fail($sformatf("%s: configuration read back %h, written %h", what, readback[32:0], written[32:0]));
    if (readback[33] !== 1'b0)
      fail($sformatf("%s: status_clear reads back 1", what));
    if (readback[47:45] !== REVISION)
      fail($sformatf("%s: revision reads %b, expected %b", what, readback[47:45], REVISION));
  endfunction

  function automatic void check_flags(logic [47:0] readback, int expected, int care, string what);
    if (((int'(readback[39:34]) ^ expected) & care) != 0)
      fail($sformatf("%s: flags (bad_size..gap) %b, expected %b under mask %b", what, readback[39:34],
                     6'(expected), 6'(care)));
  endfunction

  function automatic void check_status_bit(logic [47:0] readback, int bit_index, bit value, string what);
    if (readback[bit_index] !== value)
      fail($sformatf("%s: status bit %0d is %b, expected %b", what, bit_index, readback[bit_index], value));
  endfunction

  // the block's measured line time, kept across frames; its line timer
  // saturates at 4,095, so 4,096 cycles at most
  localparam int LINE_TIMER_SPAN = 4096;
  longint measured_line = LINE_TIMER_SPAN;

  // frame timing of the last scheduled frame
  longint frame_sof;
  longint frame_next;
  longint frame_out_end;
  int last_context;

  // resets

  // the reset flushes every stimulus and expectation of the pclk side
  function automatic void flush_video();
    beats.delete();
    rows.delete();
    if (active_row)
      context_done[row_context] = 1'b1;
    active_row = 1'b0;
    for (int c = 0; c < context_count; c++)
      context_done[c] = 1'b1;
  endfunction

  // rst_n low over exactly `edges` rising edges of pclk. A frame given here
  // is presented for the first edge after the release.
  task automatic pulse_rst_n(int edges, int frame = -1, int line_time = 0);
    longint start;
    @(posedge pclk);
    start = cycle;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    flush_video();
    measured_line = LINE_TIMER_SPAN;
    #(INPUT_SKEW);
    if (rgb_valid || rgb_sof || rgb_eol || rgb_data != '0 || pwr_req !== 1'b0)
      fail("rst_n not asserted at once: outputs or pwr_req still high before the next edge");
    frame_next = start + edges;
    if (frame >= 0)
      last_context = put_frame(frame, SRC_NONE, start + edges, line_time);
    repeat (edges) @(posedge pclk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_rst_n(int edges, bit shift_during);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.37);
    ring_rst_n = 1'b0;
    ring_updates = 0;
    #(INPUT_SKEW);
    if (ring_out !== RING_RESET_WORD[0])
      fail("ring_rst_n not asserted at once: ring_out differs from the reset value before the next edge");
    if (shift_during) begin
      ring_shift = 1'b1;
      ring_in = 1'b1;
    end
    repeat (edges) @(posedge ring_clk);
    #(RING_PERIOD * 0.37);
    ring_rst_n = 1'b1;
  endtask

  // both resets fall together and each stays low for its minimum
  task automatic pulse_both_resets(real offset_ns);
    #(offset_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_updates = 0;
    flush_video();
    measured_line = LINE_TIMER_SPAN;
    fork
      begin
        #(3.0 * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(3.0 * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4.0 * RING_PERIOD);
    @(posedge pclk);
    checking = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    #(RING_PERIOD * 0.41);
    ring_rst_n = 1'b1;
    wait_ring(4);
  endtask

  // frames


  function automatic int new_context(int frame, int mode, longint start, int line_time);
    int c;
    c = context_count++;
    context_record[c] = frame;
    context_mode[c] = mode;
    context_done[c] = 1'b0;
    context_fall[c] = 64'h7fff_ffff_ffff_0000;
    context_input_start[c] = start;
    context_line_time[c] = line_time;
    return c;
  endfunction

  function automatic void put_line(longint at, int frame, int row, int first, int count, bit sof, bit eol_last);
    int base;
    base = field(frame, 0) + row * frame_width(frame);
    for (int x = 0; x < count; x++)
      put_beat(at + x, sof && x == 0, eol_last && x == count - 1, raw_mem[base + first + x]);
  endfunction

  // a discarded frame: its own sof and `lines` full lines from row `row` of the record
  function automatic longint put_discarded(longint at, int frame, int row, int lines, int line_time);
    int width;
    width = frame_width(frame);
    for (int i = 0; i < lines; i++)
      put_line(at + i * line_time, frame, (row + i) % frame_height(frame), 0, width, i == 0, 1'b1);
    return at + (lines - 1) * line_time + width - 1;
  endfunction

  // schedules one frame with its error from the index; returns the output context or -1
  function automatic int put_frame(int frame, int mode, longint start, int line_time);
    int width;
    int height;
    int kind;
    int error_line;
    int position;
    int length;
    int length2;
    int c;
    longint at;
    longint last;
    longint sof_at;
    int received;
    longint spacing;
    longint line_at [$];

    width = frame_width(frame);
    height = frame_height(frame);
    kind = field(frame, 8);
    error_line = field(frame, 9);
    position = field(frame, 10);
    length = field(frame, 11);
    length2 = field(frame, 12);
    c = mode == SRC_NONE ? -1 : new_context(frame, mode, start, line_time);
    frame_sof = start;
    sof_at = -1;
    received = height;

    for (int y = 0; y < height; y++) begin
      at = start + longint'(y) * line_time;
      if (y == error_line && kind == ERR_GAP) begin
        put_line(at, frame, y, 0, position, y == 0, 1'b0);
        put_line(at + position + length, frame, y, position, width - position, 1'b0, 1'b1);
        last = at + width + length - 1;
      end else if (y == error_line && kind == ERR_GAP_SHORT) begin
        put_line(at, frame, y, 0, position, y == 0, 1'b0);
        put_line(at + position + length, frame, y, position, length2, 1'b0, 1'b1);
        last = at + position + length + length2 - 1;
      end else if (y == error_line && kind == ERR_SHORT) begin
        put_line(at, frame, y, 0, position + 1, y == 0, 1'b1);
        last = at + position;
      end else if (y == error_line && kind == ERR_LONG_LINE) begin
        put_line(at, frame, y, 0, width, y == 0, 1'b0);
        for (int x = 0; x < length; x++)
          put_beat(at + width + x, 1'b0, x == length - 1, 12'h5a5);
        last = at + width + length - 1;
      end else if (y == error_line && kind == ERR_EARLY_SOF) begin
        sof_at = at;
        received = y;
        last = put_discarded(at, frame, y, length, line_time);
        break;
      end else if (y == error_line && kind == ERR_SOF_IN_LINE) begin
        put_line(at, frame, y, 0, position, y == 0, 1'b0);
        sof_at = at + position;
        received = y + 1;
        last = put_discarded(sof_at, frame, y, length, line_time);
        break;
      end else if (y == error_line && kind == ERR_SOF_IN_GAP) begin
        put_line(at, frame, y, 0, position, y == 0, 1'b0);
        put_line(at + position + length, frame, y, position, length2, 1'b0, 1'b0);
        sof_at = at + position + length + length2;
        received = y + 1;
        last = put_discarded(sof_at, frame, y, 1, line_time);
        break;
      end else if (y == error_line && kind == ERR_OPEN_LAST_LINE) begin
        // no raw_eol: the next frame's raw_sof ends this line
        put_line(at, frame, y, 0, position, y == 0, 1'b0);
        put_line(at + position + length, frame, y, position, length2, 1'b0, 1'b0);
        last = at + position + length + length2 - 1;
      end else begin
        put_line(at, frame, y, 0, width, y == 0, 1'b1);
        last = at + width - 1;
      end
    end

    if (kind == ERR_LONG_FRAME)
      for (int i = 0; i < length; i++) begin
        at = start + longint'(height + i) * line_time;
        put_line(at, frame, i, 0, width, 1'b0, 1'b1);
        last = at + width - 1;
      end

    // internal lines: the received ones at their input time, then the missing
    // lines and the two below the frame on the line timer. The first timed
    // line waits for an early raw_sof, and none starts less than width + 32
    // cycles after the line before.
    if (received >= 2)
      measured_line = line_time < LINE_TIMER_SPAN ? line_time : LINE_TIMER_SPAN;
    spacing = measured_line > width + 32 ? measured_line : width + 32;
    for (int y = 0; y < received; y++)
      line_at.push_back(start + longint'(y) * line_time);
    for (int y = received; y < height + 2; y++) begin
      at = line_at[y - 1] + spacing;
      if (y == received && sof_at > at)
        at = sof_at;
      line_at.push_back(at);
    end

    // every output row leaves D after its internal line c + 2
    if (c >= 0)
      for (int row = 0; row < height; row++)
        expect_row(line_at[row + 2] + OUT_SHIFT, c, row);

    frame_next = last + 3 * line_time;
    frame_out_end = line_at[height + 1] + OUT_SHIFT + width - 1;

    // a line after the output frame has ended, with no raw_sof before it
    if (kind == ERR_LATE_LINE) begin
      at = frame_out_end + 10;
      put_line(at, frame, 0, 0, width, 1'b0, 1'b1);
      frame_next = at + width - 1 + 3 * line_time;
    end
    return c;
  endfunction

  // a frame at the earliest legal start after the previous one

  task automatic send(int frame, int mode, int line_time, longint start = 0);
    if (start == 0)
      start = frame_next > cycle + 4 ? frame_next : cycle + 4;
    last_context = put_frame(frame, mode, start, line_time);
  endtask

  task automatic wait_output_end(int extra = 8);
    wait_until(frame_out_end + extra);
  endtask

  function automatic int line_time_of(int frame);
    return frame_width(frame) + 32;
  endfunction

  // configuration at idle, then power up through the regulator
  task automatic configure(int frame, bit enable);
    ring_write(config_word(frame, enable));
    if (enable)
      wait_pwr_req(1'b1, 60, "power-up");
    else
      wait_ring(20);
  endtask

  task automatic power_up_settle();
    wait_cycles(POWER_DELAY + SETTLE_CYCLES + 60);
  endtask

  // tests

  task automatic test_workload();
    logic [47:0] readback;
    int line_time;
    line_time = 2000;
    watchdog_cycles = 60000;
    configure(0, 1'b1);
    power_up_settle();
    send(0, SRC_PYR, line_time);
    figure_context = last_context;
    wait_output_end();
    $display("FIGURE pixels_per_cycle %0.3f", worst_rate);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency != 2 * line_time + D)
      fail($sformatf("latency %0d cycles, specification gives two line times plus %0d", worst_latency, D));
    ring_access(config_word(0, 1'b1), readback);
    check_config_readback(readback, config_word(0, 1'b1), "workload");
    check_status_bit(readback, ST_PYR_ACTIVE, 1'b1, "workload");
    check_status_bit(readback, ST_PWR_REQ, 1'b1, "workload");
    check_flags(readback, 0, 6'h3f, "workload");
  endtask

  task automatic test_pyramid();
    int count;
    watchdog_cycles = 90000;
    count = int'(index_mem[0]);
    configure(0, 1'b1);
    power_up_settle();
    for (int f = 0; f < count; f++) begin
      send(f, SRC_PYR, line_time_of(f));
      if (f + 1 < count) begin
        wait_until(frame_sof + 100);
        ring_write(config_word(f + 1, 1'b1));
      end
    end
    wait_output_end();
  endtask

  task automatic test_fallback();
    int count;
    watchdog_cycles = 40000;
    count = int'(index_mem[0]);
    configure(0, 1'b0);
    for (int f = 0; f < count; f++) begin
      send(f, SRC_FB, line_time_of(f));
      if (f + 1 < count) begin
        wait_until(frame_sof + 100);
        ring_write(config_word(f + 1, 1'b0));
      end
    end
    wait_output_end();
    if (pwr_req !== 1'b0)
      fail("pwr_req high with pyramid_enable 0");
  endtask

  // a configuration written during a frame is applied once that frame's
  // output has ended (idle) and at the latest at the next raw_sof
  task automatic check_pwr_req_change(longint hold_until, longint by, bit value, string what);
    wait_until(hold_until);
    if (pwr_req !== !value)
      fail($sformatf("%s: pwr_req changed before the output frame ended", what));
    wait_until(by);
    if (pwr_req !== value)
      fail($sformatf("%s: pwr_req is %b at the raw_sof, expected %b", what, pwr_req, value));
  endtask

  task automatic test_power();
    localparam int LINE = 160;
    localparam int FRAMES = 12;
    localparam bit [FRAMES-1:0] ENABLE = 12'b1110_1101_1011;
    localparam int SOURCE [FRAMES] = '{SRC_PYR, SRC_PYR, SRC_FB, SRC_FB, SRC_PYR, SRC_FB,
                                       SRC_FB, SRC_PYR, SRC_FB, SRC_FB, SRC_FB, SRC_PYR};
    longint sof;
    longint previous_end;
    watchdog_cycles = 50000;

    configure(0, 1'b1);
    power_up_settle();
    for (int f = 0; f < FRAMES; f++) begin
      previous_end = frame_out_end;

      // F3 starts later by the settle wait, so that its power-up can
      // still open the clamps just before its output frame
      send(f, SOURCE[f], LINE, f == 3 ? frame_next + SETTLE_CYCLES : 0);
      sof = frame_sof;
      if (f > 0 && ENABLE[f] != ENABLE[f - 1])
        check_pwr_req_change(previous_end, sof, ENABLE[f], $sformatf("pyramid_enable %0d before F%0d", ENABLE[f], f));

      // after a power-down the regulator holds pwr_good low until a chosen point
      if (!ENABLE[f])
        good_allowed = 1'b0;

      // F3: clamps open within D cycles before its output frame starts
      if (f == 3) begin
        wait_until(sof + 2 * LINE + OUT_SHIFT - D - 10 - SETTLE_CYCLES);
        #(period_ns * 0.37);
        good_allowed = 1'b1;
      end

      // F6: power restored in mid-frame
      if (f == 6) begin
        wait_until(sof + 8 * LINE + 77);
        #(period_ns * 0.61);
        good_allowed = 1'b1;
      end

      // F10: power restored 10 cycles before its raw_sof
      if (f == 10) begin
        wait_until(sof - 10);
        #(period_ns * 0.23);
        good_allowed = 1'b1;
      end

      if (f + 1 < FRAMES) begin
        wait_until(sof + 200);
        ring_write(config_word(f + 1, ENABLE[f + 1]));
      end
    end
    wait_output_end(40);

    // power-down with the input stopped
    ring_write(config_word(FRAMES - 1, 1'b0));
    wait_pwr_req(1'b0, 40, "power-down with the input stopped");
  endtask

  task automatic check_pwr_fail(bit value, string what, int frame = 0);
    logic [47:0] readback;
    ring_access(config_word(frame, 1'b1), readback);
    check_status_bit(readback, ST_PWR_FAIL, value, what);
    check_status_bit(readback, ST_PWR_REQ, 1'b1, what);
  endtask

  task automatic test_power_fail();
    localparam int LINE = 160;
    logic [47:0] readback;
    longint fall_at;
    watchdog_cycles = 40000;
    for (int f = 0; f < 5; f++)
      if (field(f, 5) != field(0, 5))
        fail("bench: power_fail records must share one bayer value");

    configure(0, 1'b1);
    power_up_settle();
    pwr_req_expect = 1;
    send(0, SRC_PYR, LINE);

    // long fall in mid-line of output row 6
    send(1, SRC_SWITCH, LINE);
    fall_at = frame_sof + 8 * LINE + OUT_SHIFT + 50;
    wait_until(fall_at);
    #(period_ns * 0.41);
    good_forced_low = 1'b1;
    context_fall[last_context] = cycle;
    wait_cycles(400);
    #(period_ns * 0.13);
    good_forced_low = 1'b0;
    send(2, SRC_PYR, LINE);
    wait_cycles(300);
    check_pwr_fail(1'b1, "after the long fall");

    // status_clear at the next frame boundary
    ring_write(config_word(0, 1'b1, 1'b1));
    wait_until(frame_out_end + 60);
    check_pwr_fail(1'b0, "after status_clear");

    // 5 ns pulse in mid-line of output row 9
    send(3, SRC_SWITCH, LINE);
    fall_at = frame_sof + 11 * LINE + OUT_SHIFT + 70;
    wait_until(fall_at);
    #(period_ns * 0.23);
    good_forced_low = 1'b1;
    context_fall[last_context] = cycle;
    #(5.0);
    good_forced_low = 1'b0;
    send(4, SRC_PYR, LINE);
    wait_cycles(300);
    check_pwr_fail(1'b1, "after the 5 ns pulse");
    wait_output_end(40);

    // a fall after power-down leaves pwr_fail clear
    ring_write(config_word(0, 1'b1, 1'b1));
    wait_ring(20);
    pwr_req_expect = -1;
    ring_write(config_word(0, 1'b0));
    wait_pwr_req(1'b0, 40, "power-down");
    wait_cycles(POWER_DELAY + 20);
    ring_access(config_word(0, 1'b0), readback);
    check_status_bit(readback, ST_PWR_FAIL, 1'b0, "pwr_good fall in OFF");
    check_status_bit(readback, ST_PWR_REQ, 1'b0, "pwr_good fall in OFF");
  endtask

  task automatic test_reset();
    localparam int LINE = 160;
    logic [47:0] readback;
    logic [47:0] expected;
    logic [47:0] reset_word;
    logic [47:0] word;
    logic [47:0] unused;
    watchdog_cycles = 45000;

    // F0 with two extra lines raises long_frame
    configure(0, 1'b1);
    power_up_settle();
    send(0, SRC_PYR, LINE);
    wait_output_end(20);
    ring_access(config_word(0, 1'b1), readback);
    check_flags(readback, field(0, 13), field(0, 14), "long frame before rst_n");

    // rst_n alone after an odd number of updates, in mid-frame, and a raw_sof
    // in the first cycle after it, which is ignored
    send(1, SRC_PYR, LINE);
    wait_until(frame_sof + 300);
    ring_write(config_word(2, 1'b1));
    if (ring_updates % 2 != 1)
      fail($sformatf("bench: %0d ring updates, expected an odd count", ring_updates));
    wait_until(frame_sof + 9 * LINE + 30);
    pulse_rst_n(5, 2, LINE);
    wait_pwr_req(1'b1, 80, "reload after rst_n");
    wait_until(frame_next);
    ring_access(config_word(2, 1'b1), readback);
    check_config_readback(readback, config_word(2, 1'b1), "after rst_n");
    check_flags(readback, 0, 6'h3f, "after rst_n");
    send(3, SRC_PYR, LINE);

    // rst_n alone after an even number of updates
    send(4, SRC_PYR, LINE);
    wait_until(frame_sof + 300);
    ring_write(config_word(1, 1'b1));
    ring_write(config_word(5, 1'b1));
    if (ring_updates % 2 != 0)
      fail($sformatf("bench: %0d ring updates, expected an even count", ring_updates));
    wait_until(frame_sof + 12 * LINE + 90);
    pulse_rst_n(4);
    frame_next += 3 * LINE;
    wait_pwr_req(1'b1, 80, "reload after the second rst_n");
    power_up_settle();
    send(5, SRC_PYR, LINE);

    // ring_rst_n alone in mid-frame: video keeps its applied configuration.
    // ring_shift is held high from the reset on and must act from the third edge.
    send(6, SRC_PYR, LINE);

    // ring_out is set high first, and the reset must clear it before the next edge
    wait_until(frame_sof + 2 * LINE);
    ring_shift_word(~RING_RESET_WORD, unused);
    wait_until(frame_sof + 6 * LINE);
    pulse_ring_rst_n(4, 1'b1);
    word = config_word(7, 1'b1);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(RING_SKEW);
    ring_in = word[0];
    for (int i = 0; i < 48; i++) begin
      @(posedge ring_clk);
      reset_word[i] = ring_out;
      #(RING_SKEW);
      ring_in = i < 47 ? word[i + 1] : 1'b0;
      if (i == 47)
        ring_shift = 1'b0;
    end
    if (reset_word !== RING_RESET_WORD)
      fail($sformatf("ring register after ring_rst_n reads %h, reset value %h", reset_word, RING_RESET_WORD));

    // the reload of the reset values is applied once the output frame has ended
    pwr_req_expect = 1;
    wait_until(frame_out_end);
    pwr_req_expect = -1;
    wait_cycles(24);
    if (pwr_req !== 1'b0)
      fail("pwr_req still high after the ring reset values were applied at idle");
    frame_next = frame_out_end + LINE;
    configure(7, 1'b1);
    power_up_settle();
    send(7, SRC_PYR, LINE);
    wait_output_end();
    expected = config_word(7, 1'b1);
    ring_access(expected, readback);
    check_config_readback(readback, expected, "after ring_rst_n");
  endtask

  // pclk side must apply the ring configuration after a reset
  task automatic test_reset_sweep();
    localparam int LINE = 96;
    logic [47:0] readback;
    logic [47:0] word;
    watchdog_cycles = 60000;

    // traffic from a random configuration, then both resets at their minimum
    word = config_word(0, 1'b1);
    word[23:22] = 2'($urandom_range(0, 3));
    word[28:25] = 4'($urandom_range(0, 15));
    ring_write(word);
    wait_pwr_req(1'b1, 60, "random start");
    power_up_settle();
    send(0, SRC_ANY, LINE);
    wait_until(frame_sof + $urandom_range(3, 14) * LINE + $urandom_range(0, LINE - 1));
    pulse_both_resets(period_ns * 0.3);
    wait_ring(3);
    ring_shift_word(config_word(0, 1'b0), readback);
    if (readback !== RING_RESET_WORD)
      fail($sformatf("ring register after both resets reads %h, reset value %h", readback, RING_RESET_WORD));
    if (pwr_req !== 1'b0)
      fail("pwr_req high after both resets");
    frame_next = 0;
    configure(0, 1'b0);
    send(0, SRC_FB, LINE);
    wait_output_end();

    // rst_n alone in each pclk cycle of a transfer
    configure(1, 1'b1);
    for (int k = 0; k < 64; k++) begin
      ring_pulse_update();
      wait_cycles(k);
      pulse_rst_n(3);
      wait_pwr_req(1'b1, 60, $sformatf("rst_n %0d cycles into a transfer", k));
    end
    ring_write(config_word(1, 1'b0));
    wait_cycles(20);
    pulse_rst_n(3);
    wait_ring(60);
    if (pwr_req !== 1'b0)
      fail("rst_n during the transfer of pyramid_enable 0: pwr_req high");

    // ring_rst_n alone, then both, at points spread over a transfer
    for (int both = 0; both < 2; both++)
      for (int k = 0; k < 12; k++) begin
        ring_write(config_word(1, 1'b1));
        wait_pwr_req(1'b1, 60, "transfer before the ring reset");
        ring_pulse_update();
        #(k * 37.1 + $urandom_range(0, 7));
        if (both)
          pulse_both_resets(0.0);
        else begin
          #0.3;
          ring_rst_n = 1'b0;
          ring_updates = 0;
          #(3.0 * RING_PERIOD);
          ring_rst_n = 1'b1;
        end
        wait_pwr_req(1'b0, 60, $sformatf("reset %0d at step %0d of a transfer", both, k));
        wait_ring(20);
        if (pwr_req !== 1'b0)
          fail($sformatf("reset %0d at step %0d: a discarded transfer was applied", both, k));
      end

    // video after the sweep
    frame_next = 0;
    configure(2, 1'b0);
    send(2, SRC_FB, LINE);
    wait_output_end();
    ring_access(config_word(2, 1'b0), readback);
    check_config_readback(readback, config_word(2, 1'b0), "after the sweep");
    check_status_bit(readback, ST_BUSY, 1'b0, "after the sweep");
  endtask

  task automatic test_ring();
    localparam int LINE = 160;
    logic [47:0] readback;
    logic [47:0] word;
    logic [47:0] unused;
    watchdog_cycles = 30000;

    ring_shift_word(config_word(0, 1'b1), readback);
    if (readback !== RING_RESET_WORD)
      fail($sformatf("ring register after reset reads %h, reset value %h", readback, RING_RESET_WORD));
    configure(0, 1'b1);
    power_up_settle();

    // F1's configuration written during F0, with reserved bits set and an update under a shift
    send(0, SRC_PYR, LINE);
    wait_until(frame_sof + 100);
    word = config_word(1, 1'b1);
    word[47:45] = 3'b111;
    ring_shift_word(word, unused, 10);
    ring_pulse_update();
    ring_shift_word(word, readback);
    check_config_readback(readback, word, "write during F0");
    check_status_bit(readback, ST_PWR_REQ, 1'b1, "write during F0");

    // bits 47:45 shift through like any bit, and every update reloads the revision
    word = config_word(1, 1'b1);
    word[47:45] = ~REVISION;
    ring_shift_word(word, unused);
    ring_shift_word(word, readback);
    if (readback[47:45] !== ~REVISION)
      fail($sformatf("bits 47:45 shifted through as %b, shifted in %b", readback[47:45], ~REVISION));
    ring_pulse_update();
    word[47:45] = 3'b000;
    ring_shift_word(word, readback);
    check_config_readback(readback, word, "revision after a write of its inverse");
    ring_pulse_update();
    ring_shift_word(word, readback);
    check_config_readback(readback, word, "revision after a write of 0");

    // F2's size is out of range and gain_l1 above 8
    send(1, SRC_PYR, LINE);
    wait_until(frame_sof + 100);
    ring_access(config_word(2, 1'b1), readback);
    check_config_readback(readback, config_word(2, 1'b1), "bad size", 1'b0);
    send(2, SRC_PYR, LINE);
    wait_until(frame_sof + 100);
    ring_access(config_word(3, 1'b1), readback);
    check_flags(readback, field(2, 13), field(2, 14), "bad size");

    // F3 changes the frame size at its raw_sof
    send(3, SRC_PYR, line_time_of(3));
    wait_output_end(20);
    ring_access(config_word(3, 1'b1, 1'b1), readback);
    check_flags(readback, field(2, 13), field(2, 14), "before status_clear");
    wait_ring(20);
    ring_access(config_word(3, 1'b1), readback);
    check_config_readback(readback, config_word(3, 1'b1), "after status_clear");
    check_flags(readback, 0, 6'h3f, "after status_clear");
    check_status_bit(readback, ST_PWR_FAIL, 1'b0, "quiet");
    check_status_bit(readback, ST_PYR_ACTIVE, 1'b1, "quiet");
    check_status_bit(readback, ST_PWR_REQ, 1'b1, "quiet");
    check_status_bit(readback, ST_PYR_IDLE, 1'b1, "quiet");
    check_status_bit(readback, ST_BUSY, 1'b0, "quiet");

    // an update under a shift is ignored, so pwr_req stays high although
    // bit 24 of the ring register is 0 at that edge
    pwr_req_expect = 1;
    ring_shift_word(config_word(3, 1'b0), unused, 10);
    wait_ring(30);
    pwr_req_expect = -1;
    ring_access(config_word(3, 1'b1), readback);
    check_config_readback(readback, config_word(3, 1'b1), "update under a shift");
    check_flags(readback, 0, 6'h3f, "update under a shift");
  endtask

  function automatic bit has_pyramid(int frame);
    return field(frame, 1) >= 0;
  endfunction

  // zero_lines: a narrow frame at width + 32 cycles a line, then wide ones at
  // width + 40, so that the wide frames' missing lines find the narrow
  // frame's line time still measured
  function automatic int framing_line_time(int frame);
    if (test_name != "zero_lines")
      return 176;
    return frame == 0 ? frame_width(frame) + 32 : frame_width(frame) + 40;
  endfunction

  task automatic test_framing();
    int count;
    logic [47:0] readback;
    watchdog_cycles = 70000;
    count = int'(index_mem[0]);
    configure(0, has_pyramid(0));
    for (int f = 0; f < count; f++) begin
      send(f, has_pyramid(f) ? SRC_PYR : SRC_FB, framing_line_time(f));

      // a second raw_sof after the fill but before the output frame ends is discarded too
      if (field(f, 8) == ERR_EARLY_SOF)
        void'(put_discarded(frame_sof + longint'(frame_height(f)) * framing_line_time(f) + 10, f, 0, 1,
                            framing_line_time(f)));
      wait_output_end(20);

      // flags of this frame, cleared by the same access
      if (f + 1 < count)
        ring_access(config_word(f + 1, has_pyramid(f + 1), 1'b1), readback);
      else
        ring_access(config_word(f, has_pyramid(f), 1'b1), readback);
      check_flags(readback, field(f, 13), field(f, 14), $sformatf("record %0d", f));
      if (f + 1 < count && has_pyramid(f + 1) && !has_pyramid(f)) begin
        wait_pwr_req(1'b1, 60, "power-up for the pyramid frames");
        power_up_settle();
      end
      wait_ring(20);
      frame_next = cycle + 4;
    end
  endtask

  task automatic check_power_off(int frame, string what);
    logic [47:0] readback;
    ring_access(config_word(frame, 1'b0), readback);
    check_status_bit(readback, ST_PWR_REQ, 1'b0, what);
    check_status_bit(readback, ST_PYR_ACTIVE, 1'b0, what);
    check_status_bit(readback, ST_PYR_IDLE, 1'b1, what);
    check_status_bit(readback, ST_PWR_FAIL, 1'b0, what);
  endtask

  task automatic test_power_kept();
    localparam int LINE = 160;
    longint rise_at;
    watchdog_cycles = 50000;

    configure(0, 1'b1);
    power_up_settle();
    good_kept = 1'b1;

    // power-down at the end of a pyramid frame while the regulator keeps VDD_PYR good
    send(0, SRC_PYR, LINE);
    wait_until(frame_sof + 100);
    ring_write(config_word(1, 1'b0));
    check_pwr_req_change(frame_out_end, frame_out_end + 8, 1'b0, "power-down with VDD_PYR kept");
    check_power_off(1, "OFF with VDD_PYR kept");

    // power-up with pwr_good already high; the next frame is the first on the pyramid
    ring_write(config_word(1, 1'b1));
    wait_pwr_req(1'b1, 40, "power-up with VDD_PYR kept");
    wait_cycles(SETTLE_CYCLES + 60);
    send(1, SRC_PYR, LINE);
    wait_until(frame_sof + 100);
    ring_write(config_word(2, 1'b0));
    check_pwr_req_change(frame_out_end, frame_out_end + 8, 1'b0, "second power-down");

    // the regulator now removes VDD_PYR and holds pwr_good low after the next request
    good_kept = 1'b0;
    wait_cycles(POWER_DELAY + 20);
    good_allowed = 1'b0;
    ring_write(config_word(2, 1'b1));
    wait_pwr_req(1'b1, 40, "request with pwr_good held low");

    // pwr_good rises inside a line, then falls for 200 cycles in WARM
    send(2, SRC_FB, LINE);
    rise_at = frame_sof + 3 * LINE + 70;
    wait_until(rise_at);
    #(period_ns * 0.47);
    good_allowed = 1'b1;
    wait_until(frame_sof + 9 * LINE + 40 + SETTLE_CYCLES);
    #(period_ns * 0.29);
    good_forced_low = 1'b1;
    wait_cycles(200);
    #(period_ns * 0.52);
    good_forced_low = 1'b0;
    ring_write(config_word(3, 1'b1));
    wait_cycles(SETTLE_CYCLES);

    send(3, SRC_PYR, LINE);
    wait_until(frame_sof + 300);
    check_pwr_fail(1'b1, "after the fall in WARM", 4);
    ring_write(config_word(4, 1'b1, 1'b1));
    wait_until(frame_out_end + 60);
    check_pwr_fail(1'b0, "status_clear after the fall in WARM", 4);

    // a 20 ns fall during the domain reset, which starts inside a line. The
    // fall comes 11 cycles after the settle wait that follows the rise, so
    // that it lands in RESET for any synchronization of 2 to 10 edges.
    ring_write(config_word(4, 1'b0));
    wait_pwr_req(1'b0, 40, "power-down before the domain reset case");
    wait_cycles(POWER_DELAY + 20);
    good_allowed = 1'b0;
    ring_write(config_word(4, 1'b1));
    wait_pwr_req(1'b1, 40, "request before the domain reset case");
    send(4, SRC_FB, LINE);
    rise_at = frame_sof + 5 * LINE + 90;
    wait_until(rise_at);
    #(period_ns * 0.47);
    good_allowed = 1'b1;
    wait_until(rise_at + SETTLE_CYCLES + 11);
    #(period_ns * 0.31);
    good_forced_low = 1'b1;
    #(20.0);
    good_forced_low = 1'b0;
    ring_write(config_word(5, 1'b1));
    wait_cycles(SETTLE_CYCLES);

    send(5, SRC_PYR, LINE);
    wait_until(frame_sof + 300);
    check_pwr_fail(1'b1, "after the fall in RESET", 5);
    wait_output_end(40);
  endtask

  // pwr_good from the regulator, at chosen points inside a pclk cycle. A rise
  // lies inside the cycle that its edge starts, so that the sequencer's own
  // RESET follows in the cycle SETTLE_CYCLES + 5 edges later.
  task automatic good_rise();
    @(posedge pclk);
    #(period_ns * 0.47);
    good_allowed = 1'b1;
    good_forced_low = 1'b0;
  endtask

  // a fall in the cycle `edges` edges after the rise's, held for `length` cycles
  task automatic good_fall_after_rise(int edges, int length);
    repeat (edges - 1) @(posedge pclk);
    @(posedge pclk);
    #(period_ns * 0.3);
    good_forced_low = 1'b1;
    wait_cycles(length);
  endtask

  task automatic check_settle_status(bit fail_value, string what);
    logic [47:0] readback;
    ring_access(config_word(0, 1'b1), readback);
    check_status_bit(readback, ST_PWR_FAIL, fail_value, what);
    check_status_bit(readback, ST_PWR_REQ, 1'b1, what);
    check_status_bit(readback, ST_PYR_ACTIVE, 1'b0, what);
    check_status_bit(readback, ST_PYR_IDLE, 1'b1, what);
  endtask

  task automatic test_settle();
    localparam int LINE = 96;
    logic [47:0] readback;
    longint rise_at;
    watchdog_cycles = 40000 + 6 * SETTLE_CYCLES;
    for (int f = 1; f < 4; f++)
      if (field(f, 5) != field(0, 5) || frame_width(f) != frame_width(0) || frame_height(f) != frame_height(0))
        fail("bench: settle records must share one configuration");

    // power-up with pwr_good held low by the regulator
    good_allowed = 1'b0;
    configure(0, 1'b1);
    wait_cycles(POWER_DELAY + 10);
    pwr_req_expect = 1;

    // F0's raw_sof arrives before the earliest release of the clamps, 16
    // cycles after the first RESET cycle, so F0 comes from the fallback
    good_rise();
    rise_at = cycle;
    send(0, SRC_FB, LINE, rise_at + SETTLE_CYCLES + 12);
    if (SETTLE_CYCLES > 0)
      check_settle_status(1'b0, "inside the settle wait");

    // the power-up completes: F1 comes from the pyramid
    send(1, SRC_SWITCH, LINE);
    wait_until(frame_sof + 2 * LINE + OUT_SHIFT + 10);
    ring_access(config_word(0, 1'b1), readback);
    check_status_bit(readback, ST_PYR_ACTIVE, 1'b1, "after the power-up");
    check_status_bit(readback, ST_PWR_FAIL, 1'b0, "after the power-up");

    // a fall in mid-line of input row 11, and pyramid_enable 0 applied at the
    // end of the output frame. pwr_good then rises in OFF, which sets nothing
    // and leaves the clamps closed.
    wait_until(frame_sof + 11 * LINE + 30);
    #(period_ns * 0.3);
    good_forced_low = 1'b1;
    context_fall[last_context] = cycle;
    pwr_req_expect = -1;
    ring_write(config_word(0, 1'b0));
    wait_output_end();
    wait_pwr_req(1'b0, 40, "power-down after the fall in mid-line");
    good_rise();
    wait_cycles(10);
    ring_access(config_word(0, 1'b0, 1'b1), readback);
    check_status_bit(readback, ST_PWR_FAIL, 1'b1, "OFF after a fall in mid-line");
    check_status_bit(readback, ST_PYR_ACTIVE, 1'b0, "OFF after a fall in mid-line");
    check_status_bit(readback, ST_PYR_IDLE, 1'b1, "OFF after a fall in mid-line");
    check_status_bit(readback, ST_PWR_REQ, 1'b0, "OFF after a fall in mid-line");
    wait_ring(20);
    check_power_off(0, "status_clear in OFF");

    // up again with pwr_good held low
    good_allowed = 1'b0;
    wait_cycles(POWER_DELAY + 10);
    ring_write(config_word(0, 1'b1));
    wait_pwr_req(1'b1, 40, "power-up for the fall cases");
    wait_cycles(POWER_DELAY + 10);
    pwr_req_expect = 1;

    // a fall in the middle of the wait, then one that the sequencer sees in
    // the last wait cycle: neither sets pwr_fail, and the wait restarts at
    // each rise, so no RESET is reached
    if (SETTLE_CYCLES > 0) begin
      good_rise();
      good_fall_after_rise(SETTLE_CYCLES / 2, 20);
    end
    good_rise();
    good_fall_after_rise(SETTLE_CYCLES + 2, 20);
    check_settle_status(1'b0, "fall seen in the last wait cycle");

    // With the wait, a fall at the pin in the wait's last cycle is seen in
    // the first two RESET cycles and still sets no pwr_fail. One cycle later
    // it falls in the first RESET cycle, which sets pwr_fail.
    if (SETTLE_CYCLES > 0) begin
      good_rise();
      good_fall_after_rise(SETTLE_CYCLES + 4, 20);
      check_settle_status(1'b0, "fall at the pin in the last wait cycle");
    end
    good_rise();
    good_fall_after_rise(SETTLE_CYCLES + (SETTLE_CYCLES > 0 ? 5 : 3), 20);
    ring_access(config_word(0, 1'b1, 1'b1), readback);
    check_status_bit(readback, ST_PWR_FAIL, 1'b1, "fall in the first RESET cycle");
    wait_ring(20);
    check_settle_status(1'b0, "after status_clear");

    // pyramid_enable cleared inside the wait goes to OFF and drops pwr_req
    // before the wait ends. Release 1.1 has no wait, so there it is cleared
    // while pwr_good is still low.
    pwr_req_expect = -1;
    if (SETTLE_CYCLES > 0) begin
      good_rise();
      rise_at = cycle;
      ring_write(config_word(0, 1'b0));
      wait_pwr_req(1'b0, 40, "pyramid_enable cleared in the wait");
      if (cycle >= rise_at + SETTLE_CYCLES + 4)
        fail($sformatf("pyramid_enable cleared in the wait: pwr_req fell %0d cycles after the rise, after the wait",
                       cycle - rise_at));
    end else begin
      ring_write(config_word(0, 1'b0));
      wait_pwr_req(1'b0, 40, "pyramid_enable cleared in WAIT_GOOD");
      good_rise();
    end
    wait_cycles(SETTLE_CYCLES + 40);
    check_power_off(0, "pyramid_enable cleared in the wait");
    send(2, SRC_FB, LINE);
    wait_output_end();

    // last power-up: F3's raw_sof arrives after the latest release of the
    // clamps, three cycles of synchronizer margin after the earliest
    good_allowed = 1'b0;
    ring_write(config_word(0, 1'b1));
    wait_pwr_req(1'b1, 40, "last power-up");
    wait_cycles(POWER_DELAY + 10);
    pwr_req_expect = 1;
    good_rise();
    rise_at = cycle;
    send(3, SRC_PYR, LINE, rise_at + SETTLE_CYCLES + 24);
    wait_output_end();
    ring_access(config_word(0, 1'b1), readback);
    check_config_readback(readback, config_word(0, 1'b1), "after the last power-up");
    check_status_bit(readback, ST_PYR_ACTIVE, 1'b1, "after the last power-up");
    check_status_bit(readback, ST_PWR_FAIL, 1'b0, "after the last power-up");
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("reports=%d", max_reports));
    $readmemh({"tests/cases/", test_name, ".idx.hex"}, index_mem);
    $readmemh({"tests/cases/", test_name, ".raw.hex"}, raw_mem);
    $readmemh({"tests/cases/", test_name, ".pyr.hex"}, pyr_mem);
    $readmemh({"tests/cases/", test_name, ".fb.hex"}, fb_mem);
    $display("%s: %0d frames, pclk %0.3f ns", test_name, index_mem[0], period_ns);

    start_up();
    case (test_name)
      "workload": test_workload();
      "pyramid": test_pyramid();
      "fallback": test_fallback();
      "power": test_power();
      "power_fail": test_power_fail();
      "power_kept": test_power_kept();
      "settle": test_settle();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "ring": test_ring();
      "framing": test_framing();
      "zero_lines": test_framing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
