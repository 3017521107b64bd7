// Flags a bank's share of a store pass that writes part of a 64-bit quarter.
module tlt_top_quarter_check (
  input  logic [15:0] lanes,
  input  logic [47:0] word,
  input  logic [63:0] be,
  output logic        partial
);

  logic [15:0] lane_full;     // the lane writes its whole word
  logic [15:0] lane_partial;  // the lane writes some bytes of its word
  logic [7:0]  covered;       // some lane writes the whole word
  logic [3:0]  half_covered;

  // LANE BYTE ENABLES
  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    assign lane_full[lane] = be[4*lane +: 4] == 4'hF;
    assign lane_partial[lane] = !lane_full[lane] & (be[4*lane +: 4] != 4'd0);
  end

  // WORD COVERAGE
  always_comb begin
    covered = 8'd0;
    for (int lane = 0; lane < 16; lane++) begin
      if (lanes[lane] && lane_full[lane]) begin
        covered[word[3*lane +: 3]] = 1'b1;
      end
    end
  end

  // QUARTERS
  // A quarter is partial when a lane writes part of a word, or when only one of
  // its two words is written. A word split between two lanes counts as partial,
  // which costs a read-modify-write but never a wrong write.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : gen_quarter
    assign half_covered[quarter] = covered[2*quarter] ^ covered[2*quarter+1];
  end

  assign partial = ((lanes & lane_partial) != 16'd0) | (half_covered != 4'd0);

endmodule
