// Scan shift testbench that drives a pattern through every chain of a placed netlist and records the scan outputs.
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 8
`endif
`ifndef SCAN_SHIFTS
`define SCAN_SHIFTS 1128
`endif

module tlt_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int SHIFTS = `SCAN_SHIFTS;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [SHIFTS];
  string             pattern_file;
  string             observed_file;
  int                observed;

  // Functional inputs stay unknown, so that any bit that reaches a scan output through the
  // functional path shows as X.
`ifdef SCAN_TOP
  tlt_top dut (
    .gpu_clk    (clk),
    .gpu_rst_n  (1'b1),
    .cfg_clk    (clk),
    .cfg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rnd_valid  (1'bx),
    .rnd_slot   (1'bx),
    .rnd_x      ('x),
    .rnd_y      ('x),
    .rnd_sample ('x),
    .rnd_wdata  ('x),
    .rnd_be     ('x),
    .rnd_ready  (),
    .cmp_valid  (1'bx),
    .cmp_write  (1'bx),
    .cmp_slot   (1'bx),
    .cmp_lanes  ('x),
    .cmp_x      ('x),
    .cmp_y      ('x),
    .cmp_sample ('x),
    .cmp_att    ('x),
    .cmp_wdata  ('x),
    .cmp_be     ('x),
    .cmp_tag    ('x),
    .cmp_ready  (),
    .cmp_rvalid (),
    .cmp_rlanes (),
    .cmp_rtag   (),
    .cmp_rdata  (),
    .cfg_req    (1'bx),
    .cfg_write  (1'bx),
    .cfg_addr   ('x),
    .cfg_wdata  ('x),
    .cfg_ack    (),
    .cfg_rdata  ()
  );
`else
  tlt_bank dut (
    .gpu_clk     (clk),
    .gpu_rst_n   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cmp_valid   (1'bx),
    .cmp_write   (1'bx),
    .cmp_rmw     (1'bx),
    .cmp_row     ('x),
    .cmp_lanes   ('x),
    .cmp_word    ('x),
    .cmp_wdata   ('x),
    .cmp_be      ('x),
    .rnd_valid   (1'bx),
    .rnd_row     ('x),
    .rnd_wdata   ('x),
    .rnd_be      ('x),
    .rnd_afull   (),
    .rnd_pending (),
    .ret_valid   (),
    .ret_region  (),
    .sw_flush    (1'bx),
    .sw_start    (1'bx),
    .sw_slot     (1'bx),
    .sw_idle     (),
    .rsp_data    ()
  );
`endif

  // SHIFT
  // Both clocks share one waveform at the shift rate of 100 MHz. Each chain has one domain, so
  // this says nothing about timing between them.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file))
      $fatal(1, "give +pattern=FILE and +observed=FILE");
    $readmemb(pattern_file, pattern);
    if ($isunknown(pattern[SHIFTS-1]))
      $fatal(1, "%s holds fewer than %0d shifts", pattern_file, SHIFTS);
    observed = $fopen(observed_file, "w");
    if (observed == 0)
      $fatal(1, "cannot write %s", observed_file);

    for (int shift = 0; shift < SHIFTS; shift++) begin
      scan_in = pattern[shift];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $fwrite(observed, "%b\n", scan_out);
    end

    $fwrite(observed, "end\n");
    $fclose(observed);
    $finish;
  end

endmodule
