// Tile memory bank partition with its SRAMs, render queue, write merge and transposer.
module tlt_bank #(
  parameter int NUM_BUFFERS = 2
) (
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         cmp_valid,
  input  logic         cmp_write,
  input  logic         cmp_rmw,
  input  logic [7:0]   cmp_row,
  input  logic [15:0]  cmp_lanes,
  input  logic [47:0]  cmp_word,
  input  logic [511:0] cmp_wdata,
  input  logic [63:0]  cmp_be,
  input  logic         rnd_valid,
  input  logic [7:0]   rnd_row,
  input  logic [255:0] rnd_wdata,
  input  logic [31:0]  rnd_be,
  output logic         rnd_afull,
  output logic         rnd_pending,
  output logic         ret_valid,
  output logic [4:0]   ret_region,
  input  logic         sw_flush,
  input  logic         sw_start,
  input  logic         sw_slot,
  output logic         sw_idle,
  output logic [511:0] rsp_data
);

  logic         reset_n;
  logic         reset;

  logic         pass_valid;
  logic         pass_write;
  logic         pass_rmw;
  logic [7:0]   pass_row;
  logic [15:0]  pass_lanes;
  logic [47:0]  pass_word;
  logic [511:0] pass_wdata;
  logic [63:0]  pass_be;
  logic         pass_hit;

  logic [255:0] store_data;
  logic [31:0]  store_be;
  logic [3:0]   store_quarters;

  logic         head_valid;
  logic [7:0]   head_row;
  logic [255:0] head_data;
  logic [31:0]  head_be;
  logic         head_partial;
  logic [3:0]   head_quarters;
  logic         render_waiting_next;
  logic         pop;

  logic         pending_valid;
  logic         pending_valid_next;
  logic [7:0]   pending_row;
  logic [255:0] pending_data;
  logic         writeback_due;
  logic         writeback_due_next;
  logic [7:0]   writeback_row;
  logic [3:0]   writeback_quarters;
  logic [255:0] writeback_data;
  logic         fill_busy;

  logic         flush;
  logic         start;
  logic         slot;

  logic         transpose_busy;
  logic         transpose_busy_next;
  logic         transpose_read;
  logic         transpose_write;
  logic [7:0]   transpose_address;
  logic [255:0] transpose_data;

  logic         grant_writeback;
  logic         grant_transpose;
  logic         grant_pending_writeback;
  logic         grant_render_merge;
  logic         grant_render_write;
  logic         grant_render_read;

  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [7:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;
  logic [3:0]   read_enable;
  logic         forward_enable;
  logic [255:0] read_row;

  // RESET
  always_ff @(posedge gpu_clk) begin
    reset_n <= gpu_rst_n;
  end

  assign reset = ~reset_n;

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = 8'd0;

  // COMPUTE INPUT
  tlt_bank_compute_in u_compute_in (
    .clk        (gpu_clk),
    .reset      (reset),
    .cmp_valid  (cmp_valid),
    .cmp_write  (cmp_write),
    .cmp_rmw    (cmp_rmw),
    .cmp_row    (cmp_row),
    .cmp_lanes  (cmp_lanes),
    .cmp_word   (cmp_word),
    .cmp_wdata  (cmp_wdata),
    .cmp_be     (cmp_be),
    .pass_valid (pass_valid),
    .pass_write (pass_write),
    .pass_rmw   (pass_rmw),
    .pass_row   (pass_row),
    .pass_lanes (pass_lanes),
    .pass_word  (pass_word),
    .pass_wdata (pass_wdata),
    .pass_be    (pass_be)
  );

  tlt_bank_store_xbar u_store_xbar (
    .lanes        (pass_lanes),
    .word         (pass_word),
    .wdata        (pass_wdata),
    .be           (pass_be),
    .row_data     (store_data),
    .row_be       (store_be),
    .row_quarters (store_quarters)
  );

  // RENDER QUEUE
  tlt_bank_render_queue u_render_queue (
    .clk           (gpu_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .rnd_valid     (rnd_valid),
    .rnd_row       (rnd_row),
    .rnd_wdata     (rnd_wdata),
    .rnd_be        (rnd_be),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_row      (head_row),
    .head_data     (head_data),
    .head_be       (head_be),
    .head_partial  (head_partial),
    .head_quarters (head_quarters),
    .waiting_next  (render_waiting_next),
    .rnd_afull     (rnd_afull),
    .rnd_pending   (rnd_pending),
    .ret_valid     (ret_valid),
    .ret_region    (ret_region)
  );

  // SWITCH CONTROL
  tlt_bank_switch_ctrl u_switch_ctrl (
    .clk                 (gpu_clk),
    .reset               (reset),
    .sw_flush            (sw_flush),
    .sw_start            (sw_start),
    .sw_slot             (sw_slot),
    .transpose_busy_next (transpose_busy_next),
    .pending_valid_next  (pending_valid_next),
    .writeback_due_next  (writeback_due_next),
    .render_waiting_next (render_waiting_next),
    .flush               (flush),
    .start               (start),
    .slot                (slot),
    .sw_idle             (sw_idle)
  );

  // ARBITER
  tlt_bank_arbiter u_arbiter (
    .pass_valid              (pass_valid),
    .writeback_due           (writeback_due),
    .transpose_busy          (transpose_busy),
    .fill_busy               (fill_busy),
    .flush                   (flush),
    .pending_valid           (pending_valid),
    .pending_row             (pending_row),
    .head_valid              (head_valid),
    .head_row                (head_row),
    .head_partial            (head_partial),
    .grant_writeback         (grant_writeback),
    .grant_transpose         (grant_transpose),
    .grant_pending_writeback (grant_pending_writeback),
    .grant_render_merge      (grant_render_merge),
    .grant_render_write      (grant_render_write),
    .grant_render_read       (grant_render_read),
    .pop                     (pop)
  );

  // WRITE MERGE
  tlt_bank_write_merge u_write_merge (
    .clk                     (gpu_clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .pass_valid              (pass_valid),
    .pass_write              (pass_write),
    .pass_rmw                (pass_rmw),
    .pass_row                (pass_row),
    .store_data              (store_data),
    .store_be                (store_be),
    .store_quarters          (store_quarters),
    .head_row                (head_row),
    .head_data               (head_data),
    .head_be                 (head_be),
    .grant_pending_writeback (grant_pending_writeback),
    .grant_render_merge      (grant_render_merge),
    .grant_render_read       (grant_render_read),
    .sram_rdata              (sram_rdata),
    .read_enable             (read_enable),
    .pass_hit                (pass_hit),
    .pending_valid           (pending_valid),
    .pending_valid_next      (pending_valid_next),
    .pending_row             (pending_row),
    .pending_data            (pending_data),
    .writeback_due           (writeback_due),
    .writeback_due_next      (writeback_due_next),
    .writeback_row           (writeback_row),
    .writeback_quarters      (writeback_quarters),
    .writeback_data          (writeback_data),
    .fill_busy               (fill_busy)
  );

  // TRANSPOSER
  tlt_bank_transposer #(
    .NUM_BUFFERS (NUM_BUFFERS)
  ) u_transposer (
    .clk           (gpu_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start         (start),
    .slot          (slot),
    .grant         (grant_transpose),
    .read_row      (read_row),
    .busy          (transpose_busy),
    .busy_next     (transpose_busy_next),
    .read_request  (transpose_read),
    .write_request (transpose_write),
    .address       (transpose_address),
    .write_data    (transpose_data)
  );

  // SRAM SELECT
  tlt_bank_sram_select u_sram_select (
    .clk                     (gpu_clk),
    .reset                   (reset),
    .pass_valid              (pass_valid),
    .pass_write              (pass_write),
    .pass_rmw                (pass_rmw),
    .pass_row                (pass_row),
    .pass_lanes              (pass_lanes),
    .pass_word               (pass_word),
    .pass_hit                (pass_hit),
    .store_data              (store_data),
    .store_quarters          (store_quarters),
    .grant_writeback         (grant_writeback),
    .writeback_row           (writeback_row),
    .writeback_quarters      (writeback_quarters),
    .writeback_data          (writeback_data),
    .grant_transpose         (grant_transpose),
    .transpose_read          (transpose_read),
    .transpose_write         (transpose_write),
    .transpose_address       (transpose_address),
    .transpose_data          (transpose_data),
    .grant_pending_writeback (grant_pending_writeback),
    .pending_row             (pending_row),
    .pending_data            (pending_data),
    .grant_render_write      (grant_render_write),
    .grant_render_read       (grant_render_read),
    .head_row                (head_row),
    .head_data               (head_data),
    .head_quarters           (head_quarters),
    .sram_ce                 (sram_ce),
    .sram_we                 (sram_we),
    .sram_addr               (sram_addr),
    .sram_wdata              (sram_wdata),
    .read_enable             (read_enable),
    .forward_enable          (forward_enable)
  );

  // SRAM MACROS
  tlt_sram_256x64 u_sram_0 (
    .clk   (gpu_clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr),
    .wdata (sram_wdata[63:0]),
    .rdata (sram_rdata[63:0])
  );

  tlt_sram_256x64 u_sram_1 (
    .clk   (gpu_clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:64]),
    .rdata (sram_rdata[127:64])
  );

  tlt_sram_256x64 u_sram_2 (
    .clk   (gpu_clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr),
    .wdata (sram_wdata[191:128]),
    .rdata (sram_rdata[191:128])
  );

  tlt_sram_256x64 u_sram_3 (
    .clk   (gpu_clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr),
    .wdata (sram_wdata[255:192]),
    .rdata (sram_rdata[255:192])
  );

  // READ MUX AND OUTPUT REGISTER
  tlt_bank_read_mux u_read_mux (
    .clk            (gpu_clk),
    .reset          (reset),
    .pass_valid     (pass_valid),
    .pass_write     (pass_write),
    .pass_lanes     (pass_lanes),
    .pass_word      (pass_word),
    .sram_rdata     (sram_rdata),
    .read_enable    (read_enable),
    .forward_enable (forward_enable),
    .pending_data   (pending_data),
    .read_row       (read_row),
    .rsp_data       (rsp_data)
  );

endmodule
