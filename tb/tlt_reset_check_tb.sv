// Four-state check that no control output of tlt_top or of its banks is X once reset has acted.
module tlt_reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 6;
  localparam int IDLE_CYCLES = 64;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic gpu_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  always #0.4545 gpu_clk = !gpu_clk;
  always #2.0 cfg_clk = !cfg_clk;

  // PORTS
  // Valid and request are low, so every data input is left unknown.
  logic         rnd_ready;
  logic         cmp_ready;
  logic         cmp_rvalid;
  logic         cfg_ack;
  logic [72:0]  scan_out;

  tlt_top dut (
    .gpu_clk    (gpu_clk),
    .gpu_rst_n  (gpu_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out),
    .rnd_valid  (1'b0),
    .rnd_slot   (1'bx),
    .rnd_x      ('x),
    .rnd_y      ('x),
    .rnd_sample ('x),
    .rnd_wdata  ('x),
    .rnd_be     ('x),
    .rnd_ready  (rnd_ready),
    .cmp_valid  (1'b0),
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
    .cmp_ready  (cmp_ready),
    .cmp_rvalid (cmp_rvalid),
    .cmp_rlanes (),
    .cmp_rtag   (),
    .cmp_rdata  (),
    .cfg_req    (1'b0),
    .cfg_write  (1'bx),
    .cfg_addr   ('x),
    .cfg_wdata  ('x),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  ()
  );

  // BANK FLAGS
  // Order in each group: rnd_afull, rnd_pending, ret_valid, sw_idle.
  logic [3:0] bank_flags [8];

  assign bank_flags[0] = {dut.u_bank_0.rnd_afull, dut.u_bank_0.rnd_pending, dut.u_bank_0.ret_valid, dut.u_bank_0.sw_idle};
  assign bank_flags[1] = {dut.u_bank_1.rnd_afull, dut.u_bank_1.rnd_pending, dut.u_bank_1.ret_valid, dut.u_bank_1.sw_idle};
  assign bank_flags[2] = {dut.u_bank_2.rnd_afull, dut.u_bank_2.rnd_pending, dut.u_bank_2.ret_valid, dut.u_bank_2.sw_idle};
  assign bank_flags[3] = {dut.u_bank_3.rnd_afull, dut.u_bank_3.rnd_pending, dut.u_bank_3.ret_valid, dut.u_bank_3.sw_idle};
  assign bank_flags[4] = {dut.u_bank_4.rnd_afull, dut.u_bank_4.rnd_pending, dut.u_bank_4.ret_valid, dut.u_bank_4.sw_idle};
  assign bank_flags[5] = {dut.u_bank_5.rnd_afull, dut.u_bank_5.rnd_pending, dut.u_bank_5.ret_valid, dut.u_bank_5.sw_idle};
  assign bank_flags[6] = {dut.u_bank_6.rnd_afull, dut.u_bank_6.rnd_pending, dut.u_bank_6.ret_valid, dut.u_bank_6.sw_idle};
  assign bank_flags[7] = {dut.u_bank_7.rnd_afull, dut.u_bank_7.rnd_pending, dut.u_bank_7.ret_valid, dut.u_bank_7.sw_idle};

  // CHECKS
  // Each domain is checked on its own falling edge, from SETTLE_CYCLES after its reset is
  // asserted to the end of the run.
  bit gpu_armed = 1'b0;
  bit cfg_armed = 1'b0;
  int gpu_samples = 0;
  int cfg_samples = 0;
  int unknowns = 0;

  function automatic void flag(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $error("%s is %b at %t", name, value, $realtime);
    end
  endfunction

  always @(negedge gpu_clk) begin
    if (gpu_armed) begin
      gpu_samples++;
      flag("cmp_ready", cmp_ready);
      flag("rnd_ready", rnd_ready);
      flag("cmp_rvalid", cmp_rvalid);
      for (int bank = 0; bank < 8; bank++) begin
        flag($sformatf("u_bank_%0d.rnd_afull", bank), bank_flags[bank][3]);
        flag($sformatf("u_bank_%0d.rnd_pending", bank), bank_flags[bank][2]);
        flag($sformatf("u_bank_%0d.ret_valid", bank), bank_flags[bank][1]);
        flag($sformatf("u_bank_%0d.sw_idle", bank), bank_flags[bank][0]);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      cfg_samples++;
      flag("cfg_ack", cfg_ack);
    end
  end

  // SEQUENCE
  // Both resets are asserted together and released apart, the register port's first, so that
  // each release is seen while the other domain is still in reset or already running. The
  // design's assertions are held off until reset has acted, since before that they read its
  // registered reset as X.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $assertoff(0, dut);
    #1.0;
    gpu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge gpu_clk);
        gpu_armed = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge cfg_clk);
        cfg_armed = 1'b1;
      end
    join
    $asserton(0, dut);
    repeat (RESET_CYCLES) @(posedge gpu_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge gpu_clk);
    #0.2;
    gpu_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge gpu_clk);
    repeat (4) @(posedge cfg_clk);

    $display("reset check: %0d gpu_clk and %0d cfg_clk samples, %0d unknown control outputs", gpu_samples, cfg_samples, unknowns);
    if (unknowns != 0 || gpu_samples < RESET_CYCLES || cfg_samples < 4)
      $fatal(1, "reset check: control outputs unknown after reset");
    $display("reset check: run complete");
    $finish;
  end

endmodule
