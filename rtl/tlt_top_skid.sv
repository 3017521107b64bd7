// Port input register with one skid entry, so that ready comes from a flop.
module tlt_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             stop,       // ready low in the next cycle
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic             empty
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             main_free;
  logic             spare_load;
  logic             spare_valid_next;
  logic             main_enable;
  logic             spare_enable;
  logic             main_clock;
  logic             spare_clock;

  assign accept = in_valid & in_ready;
  assign main_free = !out_valid | out_take;
  assign spare_load = accept & !main_free;
  assign spare_valid_next = spare_load | (spare_valid & !main_free);
  assign empty = !out_valid & !spare_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= !main_free | spare_valid | accept;
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next & !stop;
    end
  end

  // DATA
  // The gate enables leave out in_valid, because a gate's clock arrives ahead of its
  // flops' and a port-driven enable misses setup. An entry that is free may load
  // idle port data, which nothing reads while its valid bit is low. Ready is only
  // high while the skid entry is empty.
  assign main_enable = (main_free & (spare_valid | in_ready)) | !rst_n;
  assign spare_enable = (in_ready & !main_free) | !rst_n;

  tlt_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  tlt_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_enable),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge main_clock) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

endmodule
