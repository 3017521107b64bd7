// A bank netlist that still instances the withdrawn 256x128 macro, which check_withdrawn.sh must refuse.
module tlt_bank (gpu_clk, ce, we, addr, wdata, rdata);
  input gpu_clk;
  input [1:0] ce;
  input [1:0] we;
  input [7:0] addr;
  input [255:0] wdata;
  output [255:0] rdata;

  fakeram_256x128 u_sram_0 (.clk(gpu_clk), .ce_in(ce[0]), .we_in(we[0]), .addr_in(addr),
                            .wd_in(wdata[127:0]), .rd_out(rdata[127:0]));
  fakeram_256x128 u_sram_1 (.clk(gpu_clk), .ce_in(ce[1]), .we_in(we[1]), .addr_in(addr),
                            .wd_in(wdata[255:128]), .rd_out(rdata[255:128]));
endmodule
