package demosaic_pkg;

  // pipeline depths, counted in pclk edges
  localparam int KERNEL_LATENCY = 10;
  localparam int FUSION_LATENCY = 3;
  localparam int FALLBACK_LATENCY = 4;
  localparam int PYR_LATENCY = 48;
  localparam int OUTPUT_DELAY = 53;

  // ring register fields
  localparam int RING_BITS = 48;
  localparam logic [10:0] WIDTH_RESET = 11'd1920;
  localparam logic [10:0] HEIGHT_RESET = 11'd1080;
  localparam logic [3:0] GAIN_RESET = 4'd4;

  // power domain reset length
  localparam int DOMAIN_RESET_CYCLES = 16;

  // VDD_PYR settling after pwr_good, counted from the synchronized rise
  localparam int SETTLE_CYCLES = 1093;

  // read-only ring field at bits 47:45
  localparam logic [2:0] REVISION = 3'd2;

  typedef struct packed {
    logic [3:0] gain_l0;
    logic [3:0] gain_l1;
    logic pyramid_enable;
    logic [1:0] bayer;
    logic [10:0] height;
    logic [10:0] width;
  } config_t;

  // framing error flags, in ring status order
  typedef struct packed {
    logic bad_size;
    logic long_frame;
    logic early_sof;
    logic long_line;
    logic short_line;
    logic gap;
  } frame_flags_t;

endpackage
