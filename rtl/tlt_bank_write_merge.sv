// Write-merge stage with the pending render row and the store hold register.
module tlt_bank_write_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         pass_valid,
  input  logic         pass_write,
  input  logic         pass_rmw,
  input  logic [7:0]   pass_row,
  input  logic [255:0] store_data,
  input  logic [31:0]  store_be,
  input  logic [3:0]   store_quarters,
  input  logic [7:0]   head_row,
  input  logic [255:0] head_data,
  input  logic [31:0]  head_be,
  input  logic         grant_pending_writeback,
  input  logic         grant_render_merge,
  input  logic         grant_render_read,
  input  logic [255:0] sram_rdata,
  input  logic [3:0]   read_enable,
  output logic         pass_hit,
  output logic         pending_valid,
  output logic         pending_valid_next,
  output logic [7:0]   pending_row,
  output logic [255:0] pending_data,
  output logic         writeback_due,
  output logic         writeback_due_next,
  output logic [7:0]   writeback_row,
  output logic [3:0]   writeback_quarters,
  output logic [255:0] writeback_data,
  output logic         fill_busy
);

  logic         store_pass;
  logic         rmw_pass;
  logic         store_hit;
  logic         writeback_hit;
  logic         writeback_store;
  logic         quarters_covered;

  logic         hold_enable;
  logic         hold_clock;
  logic [255:0] hold_data;
  logic [31:0]  take_store;
  logic [31:0]  take_read;
  logic [31:0]  take_pending;

  logic         pending_enable;
  logic         pending_clock;
  logic         head_layer;
  logic [255:0] pending_next;
  logic [255:0] fill_row;

  // PASS DECODE
  assign pass_hit = pending_valid & (pending_row == pass_row);
  assign store_pass = pass_valid & pass_write & ~pass_rmw;
  assign rmw_pass = pass_valid & pass_write & pass_rmw;
  assign store_hit = store_pass & pass_hit;

  // STORE HOLD
  assign hold_enable = rmw_pass | reset;

  tlt_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= store_data;
  end

  // WRITE-BACK
  // The byte selects of the merge are registered with the pass, so that a macro's read
  // data passes one AND-OR gate on its way back to the macro.
  assign writeback_due_next = rmw_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_due <= 1'b0;
      writeback_hit <= 1'b0;
      writeback_row <= 8'd0;
      writeback_quarters <= 4'd0;
      take_store <= 32'd0;
      take_read <= 32'd0;
      take_pending <= 32'd0;
    end else begin
      writeback_due <= rmw_pass;
      writeback_hit <= pass_hit;
      writeback_row <= pass_row;
      writeback_quarters <= store_quarters;
      for (int b = 0; b < 32; b++) begin
        take_store[b] <= rmw_pass & store_be[b];
        take_read[b] <= rmw_pass & ~pass_hit & store_quarters[b / 8] & ~store_be[b];
        take_pending[b] <= rmw_pass & pass_hit & ~store_be[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      writeback_data[8*b +: 8] = (hold_data[8*b +: 8] & {8{take_store[b]}}) | (sram_rdata[8*b +: 8] & {8{take_read[b]}}) | (pending_data[8*b +: 8] & {8{take_pending[b]}});
    end
  end

  // FILL
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      fill_row[32*w +: 32] = sram_rdata[32*w +: 32] & {32{read_enable[w / 2]}};
    end
  end

  assign writeback_store = writeback_due & writeback_hit;

  // PENDING ROW STATE
  always_comb begin
    pending_valid_next = pending_valid;
    if (grant_render_read) begin
      pending_valid_next = 1'b1;
    end else if (grant_pending_writeback) begin
      pending_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_row <= 8'd0;
      fill_busy <= 1'b0;
    end else begin
      pending_valid <= pending_valid_next;
      if (grant_render_read) begin
        pending_row <= head_row;
      end
      fill_busy <= grant_render_read;
    end
  end

  // PENDING ROW DATA
  // A fill takes the SRAM row under the render bytes. Compute store bytes land last,
  // because a store in the bank is newer than every render write it meets there.
  assign head_layer = fill_busy | grant_render_merge;
  assign pending_enable = fill_busy | grant_render_merge | store_hit | writeback_store | reset;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      if (store_hit & store_be[b]) begin
        pending_next[8*b +: 8] = store_data[8*b +: 8];
      end else if (writeback_store & take_store[b]) begin
        pending_next[8*b +: 8] = hold_data[8*b +: 8];
      end else if (head_layer & head_be[b]) begin
        pending_next[8*b +: 8] = head_data[8*b +: 8];
      end else if (fill_busy) begin
        pending_next[8*b +: 8] = fill_row[8*b +: 8];
      end else begin
        pending_next[8*b +: 8] = pending_data[8*b +: 8];
      end
    end
  end

  tlt_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_data <= pending_next;
  end

  // CHECKS
  always_comb begin
    quarters_covered = 1'b1;
    for (int q = 0; q < 4; q++) begin
      quarters_covered = quarters_covered & (~store_quarters[q] | &store_be[8*q +: 8]);
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(writeback_due && pass_valid));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !store_pass || quarters_covered);

endmodule
