// Bank input register for the compute pass of the cycle.
module tlt_bank_compute_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         cmp_valid,
  input  logic         cmp_write,
  input  logic         cmp_rmw,
  input  logic [7:0]   cmp_row,
  input  logic [15:0]  cmp_lanes,
  input  logic [47:0]  cmp_word,
  input  logic [511:0] cmp_wdata,
  input  logic [63:0]  cmp_be,
  output logic         pass_valid,
  output logic         pass_write,
  output logic         pass_rmw,
  output logic [7:0]   pass_row,
  output logic [15:0]  pass_lanes,
  output logic [47:0]  pass_word,
  output logic [511:0] pass_wdata,
  output logic [63:0]  pass_be
);

  // PASS CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
      pass_write <= 1'b0;
      pass_rmw <= 1'b0;
    end else begin
      pass_valid <= cmp_valid;
      pass_write <= cmp_write;
      pass_rmw <= cmp_rmw;
    end
  end

  // ROW, LANES AND STORE DATA
  always_ff @(posedge clk) begin
    pass_row <= cmp_row;
    pass_lanes <= cmp_lanes;
    pass_word <= cmp_word;
    pass_wdata <= cmp_wdata;
    pass_be <= cmp_be;
  end

endmodule
