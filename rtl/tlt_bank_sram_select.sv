// Address, data and enable select for the four SRAM macros of a bank.
module tlt_bank_sram_select (
  input  logic         clk,
  input  logic         reset,
  input  logic         pass_valid,
  input  logic         pass_write,
  input  logic         pass_rmw,
  input  logic [7:0]   pass_row,
  input  logic [15:0]  pass_lanes,
  input  logic [47:0]  pass_word,
  input  logic         pass_hit,
  input  logic [255:0] store_data,
  input  logic [3:0]   store_quarters,
  input  logic         grant_writeback,
  input  logic [7:0]   writeback_row,
  input  logic [3:0]   writeback_quarters,
  input  logic [255:0] writeback_data,
  input  logic         grant_transpose,
  input  logic         transpose_read,
  input  logic         transpose_write,
  input  logic [7:0]   transpose_address,
  input  logic [255:0] transpose_data,
  input  logic         grant_pending_writeback,
  input  logic [7:0]   pending_row,
  input  logic [255:0] pending_data,
  input  logic         grant_render_write,
  input  logic         grant_render_read,
  input  logic [7:0]   head_row,
  input  logic [255:0] head_data,
  input  logic [3:0]   head_quarters,
  output logic [3:0]   sram_ce,
  output logic [3:0]   sram_we,
  output logic [7:0]   sram_addr,
  output logic [255:0] sram_wdata,
  output logic [3:0]   read_enable,
  output logic         forward_enable
);

  logic [3:0] load_quarters;
  logic       row_write;
  logic       row_read;
  logic       forward_next;

  // QUARTERS
  always_comb begin
    load_quarters = 4'd0;
    for (int l = 0; l < 16; l++) begin
      for (int q = 0; q < 4; q++) begin
        load_quarters[q] = load_quarters[q] | (pass_lanes[l] & (pass_word[3*l + 1 +: 2] == 2'(q)));
      end
    end
  end

  assign row_write = (grant_transpose & transpose_write) | grant_pending_writeback;
  assign row_read = (grant_transpose & transpose_read) | grant_render_read;

  // ENABLES
  always_comb begin
    sram_ce = 4'd0;
    sram_we = 4'd0;
    if (pass_valid) begin
      sram_ce = pass_write ? store_quarters : load_quarters;
      sram_we = (pass_write & ~pass_rmw) ? store_quarters : 4'd0;
    end else if (grant_writeback) begin
      sram_ce = writeback_quarters;
      sram_we = writeback_quarters;
    end else if (row_write) begin
      sram_ce = 4'hf;
      sram_we = 4'hf;
    end else if (row_read) begin
      sram_ce = 4'hf;
    end else if (grant_render_write) begin
      sram_ce = head_quarters;
      sram_we = head_quarters;
    end
  end

  // ADDRESS
  always_comb begin
    if (pass_valid) begin
      sram_addr = pass_row;
    end else if (grant_writeback) begin
      sram_addr = writeback_row;
    end else if (grant_transpose) begin
      sram_addr = transpose_address;
    end else if (grant_pending_writeback) begin
      sram_addr = pending_row;
    end else begin
      sram_addr = head_row;
    end
  end

  // WRITE DATA
  // The write-back select comes first because its data arrives latest, from the macros.
  always_comb begin
    if (grant_writeback) begin
      sram_wdata = writeback_data;
    end else if (pass_valid) begin
      sram_wdata = store_data;
    end else if (grant_transpose) begin
      sram_wdata = transpose_data;
    end else if (grant_pending_writeback) begin
      sram_wdata = pending_data;
    end else begin
      sram_wdata = head_data;
    end
  end

  // READ FLAGS
  // Read data is used only from macros that were read, because an idle macro drives
  // unknown data in simulation. A hit on the pending row takes the whole row from there.
  assign forward_next = pass_valid & (~pass_write | pass_rmw) & pass_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 4'd0;
      forward_enable <= 1'b0;
    end else begin
      read_enable <= sram_ce & ~sram_we & {4{~forward_next}};
      forward_enable <= forward_next;
    end
  end

endmodule
