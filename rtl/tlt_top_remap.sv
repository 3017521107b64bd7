// One lane's remap from pixel coordinates to bank, row and word.
module tlt_top_remap (
  input  logic [4:0] x,
  input  logic [4:0] y,
  input  logic [1:0] sample,
  input  logic [2:0] attachment,
  input  logic       slot,
  input  logic [1:0] geometry,
  input  logic       planar,
  output logic [2:0] bank,
  output logic [7:0] row,      // {slot, row within slot}; row[7:3] is the region
  output logic [2:0] word
);

  logic [3:0] block;

  // BLOCK BY GEOMETRY
  always_comb begin
    case (geometry)
      2'd1:    block = {sample[0], y[3], x[4:3]};
      2'd2:    block = {sample[1:0], y[3], x[3]};
      default: block = {y[4:3], x[4:3]};
    endcase
  end

  // LAYOUT
  assign bank = x[2:0];
  assign row = planar ? {slot, block, attachment} : {slot, block, y[2:0]};
  assign word = planar ? y[2:0] : attachment;

endmodule
