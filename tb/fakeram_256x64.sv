// Simulation model of the 256x64 SRAM macro: registered inputs, read before write, X when not enabled.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] mem [0:255];

  // The kit's own model ORs write data into the word; the macro replaces it.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int row = 0; row < 256; row++)
          mem[row] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0)
      rd_out <= 'x;
    else begin
      for (int row = 0; row < 256; row++)
        mem[row] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
