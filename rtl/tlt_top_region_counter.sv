// Outstanding render writes of one region.
module tlt_top_region_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       increment,
  input  logic [3:0] decrement,
  output logic       busy,
  output logic       busy_next
);

  logic [5:0] count;
  logic [5:0] count_next;

  assign count_next = count + {5'd0, increment} - {2'd0, decrement};
  assign busy_next = count_next != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 6'd0;
      busy <= 1'b0;
    end else begin
      count <= count_next;
      busy <= busy_next;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) {1'b0, count} + {6'd0, increment} >= {3'd0, decrement});
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count != 6'd63 || !increment || decrement != 4'd0);

endmodule
