`timescale 1ns / 1ps

module sequencer_tb;

  localparam real PERIOD = 7.299;
  localparam int MAX_CYCLES = 65536;

  // cycles from a mid-cycle rise to the first RESET cycle
  localparam int EXPECTED_DELAY = `SETTLE_CYCLES + 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pwr_good = 1'b0;
  logic pyramid_enable = 1'b0;
  logic frame_start = 1'b0;
  logic output_start = 1'b0;
  logic output_frame = 1'b0;
  logic status_clear = 1'b0;
  logic pwr_good_rst_n;
  logic pwr_req;
  logic iso_n;
  logic iso;
  logic domain_clock_enable;
  logic domain_rst_n;
  logic cg_force;
  logic select_next;
  logic select_rst_n;
  logic pwr_fail;

  always #(PERIOD / 2.0) clk = ~clk;

  // the pin path as the top level builds it
  reset_sync u_pwr_good_sync (
    .clk(clk),
    .rst_n_in(pwr_good),
    .test_mode(1'b0),
    .rst_n_out(pwr_good_rst_n)
  );

  power_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .pwr_good_rst_n(pwr_good_rst_n),
    .test_mode(1'b0),
    .pyramid_enable(pyramid_enable),
    .frame_start(frame_start),
    .output_start(output_start),
    .output_frame(output_frame),
    .status_clear(status_clear),
    .pwr_req(pwr_req),
    .iso_n(iso_n),
    .iso(iso),
    .domain_clock_enable(domain_clock_enable),
    .domain_rst_n(domain_rst_n),
    .cg_force(cg_force),
    .select_next(select_next),
    .select_rst_n(select_rst_n),
    .pwr_fail(pwr_fail)
  );

  string state_names [7] = '{"OFF", "WAIT_GOOD", "RESET", "WARM", "READY", "ON", "SETTLE"};
  logic [31:0] vectors [1 + MAX_CYCLES];
  int errors = 0;

  function automatic string name_of(int code);
    return code < 7 ? state_names[code] : $sformatf("code %0d", code);
  endfunction

  initial begin
    string path;
    int cycles;
    int rise = -1;
    int measured = 0;
    logic [31:0] word;
    logic [6:0] outputs;
    int state;
    bit good_before = 1'b0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors");
      $finish;
    end
    $readmemh(path, vectors);
    cycles = int'(vectors[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $display("BENCH FAIL: %0d cycles in %s", cycles, path);
      $finish;
    end

    for (int k = 0; k < cycles; k++) begin
      word = vectors[1 + k];
      @(posedge clk);
      #(PERIOD * 0.2);
      {status_clear, output_frame, output_start, frame_start, pyramid_enable} = word[6:2];
      rst_n = word[0];
      #(PERIOD * 0.3);
      pwr_good = word[1];
      #(PERIOD * 0.3);

      // every cycle against the model
      outputs = {pwr_fail, select_next, cg_force, domain_rst_n, domain_clock_enable, iso, pwr_req};
      state = int'(u_sequencer.state);
      if (outputs !== word[14:8] || state != int'(word[18:16])) begin
        errors++;
        if (errors <= 20)
          $display("ERROR cycle %0d: state %s outputs %b, model %s %b", k, name_of(state), outputs,
                   name_of(int'(word[18:16])), word[14:8]);
      end

      // first RESET cycle after each rise that no fall or clear interrupts
      if (word[1] && !good_before)
        rise = k;
      if (!word[1] || !word[2])
        rise = -1;
      if (rise >= 0 && state == 2) begin
        $display("rise in cycle %0d: first RESET cycle %0d, %0d.5 periods after the rise", rise, k, k - rise - 1);
        if (k - rise != EXPECTED_DELAY) begin
          errors++;
          $display("ERROR first RESET cycle %0d cycles after the rise cycle, expected %0d", k - rise, EXPECTED_DELAY);
        end
        measured++;
        rise = -1;
      end
      good_before = word[1];
    end

    if (measured == 0) begin
      errors++;
      $display("ERROR no rise of pwr_good reached RESET");
    end
    $display("sequencer: settle wait %0d, %0d cycles, %0d power-ups measured, %0d errors", `SETTLE_CYCLES,
             cycles, measured, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
