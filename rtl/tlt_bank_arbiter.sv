// Arbiter that gives each SRAM cycle of a bank to one source.
module tlt_bank_arbiter (
  input  logic       pass_valid,
  input  logic       writeback_due,
  input  logic       transpose_busy,
  input  logic       fill_busy,
  input  logic       flush,
  input  logic       pending_valid,
  input  logic [7:0] pending_row,
  input  logic       head_valid,
  input  logic [7:0] head_row,
  input  logic       head_partial,
  output logic       grant_writeback,
  output logic       grant_transpose,
  output logic       grant_pending_writeback,
  output logic       grant_render_merge,
  output logic       grant_render_write,
  output logic       grant_render_read,
  output logic       pop
);

  logic render_cycle;
  logic render_work;
  logic head_hit;

  // COMPUTE AND TRANSPOSER
  assign grant_writeback = writeback_due & ~pass_valid;
  assign grant_transpose = transpose_busy & ~pass_valid & ~writeback_due;

  // RENDER
  // A render cycle carries no compute pass, no write-back and no transposer access. While
  // the pending row is being filled, the queue head is that row's write and must wait.
  // Under a flush the queue keeps draining, but every filled row is written back before
  // the next render write starts, so no row stays pending.
  assign render_cycle = ~pass_valid & ~writeback_due & ~transpose_busy & ~fill_busy;
  assign head_hit = head_valid & pending_valid & (head_row == pending_row);
  assign render_work = render_cycle & head_valid & ~(flush & pending_valid);

  assign grant_pending_writeback = render_cycle & pending_valid & (flush | ~head_hit);
  assign grant_render_merge = render_work & head_hit;
  assign grant_render_write = render_work & ~pending_valid & ~head_partial;
  assign grant_render_read = render_work & ~pending_valid & head_partial;

  assign pop = grant_render_merge | grant_render_write | fill_busy;

endmodule
