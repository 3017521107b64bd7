// Layout switch inputs and the idle flag of a bank.
module tlt_bank_switch_ctrl (
  input  logic clk,
  input  logic reset,
  input  logic sw_flush,
  input  logic sw_start,
  input  logic sw_slot,
  input  logic transpose_busy_next,
  input  logic pending_valid_next,
  input  logic writeback_due_next,
  input  logic render_waiting_next,
  output logic flush,
  output logic start,
  output logic slot,
  output logic sw_idle
);

  // SWITCH INPUTS
  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= 1'b0;
      start <= 1'b0;
      slot <= 1'b0;
    end else begin
      flush <= sw_flush;
      start <= sw_start;
      slot <= sw_slot;
    end
  end

  // IDLE FLAG
  always_ff @(posedge clk) begin
    if (reset) begin
      sw_idle <= 1'b1;
    end else begin
      sw_idle <= ~transpose_busy_next & ~pending_valid_next & ~writeback_due_next & ~render_waiting_next;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !start || sw_idle);

endmodule
