// Store crossbar that places each lane's word and byte enables in the bank row.
module tlt_bank_store_xbar (
  input  logic [15:0]  lanes,
  input  logic [47:0]  word,
  input  logic [511:0] wdata,
  input  logic [63:0]  be,
  output logic [255:0] row_data,
  output logic [31:0]  row_be,
  output logic [3:0]   row_quarters
);

  logic [15:0] lane_at_word [8];
  logic [15:0] byte_hit [32];
  logic [15:0] byte_winner [32];

  // LANE WORD DECODE
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      for (int l = 0; l < 16; l++) begin
        lane_at_word[w][l] = lanes[l] & (word[3*l +: 3] == 3'(w));
      end
    end
  end

  // BYTE PRIORITY
  // Lanes of one pass may store to the same byte, and the highest-numbered lane wins it.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      for (int l = 0; l < 16; l++) begin
        byte_hit[p][l] = lane_at_word[p / 4][l] & be[4*l + p % 4];
      end
      for (int l = 0; l < 16; l++) begin
        byte_winner[p][l] = byte_hit[p][l] & ~|(byte_hit[p] >> (l + 1));
      end
    end
  end

  // ROW BYTES
  always_comb begin
    row_data = '0;
    for (int p = 0; p < 32; p++) begin
      row_be[p] = |byte_hit[p];
      for (int l = 0; l < 16; l++) begin
        row_data[8*p +: 8] = row_data[8*p +: 8] | ({8{byte_winner[p][l]}} & wdata[32*l + 8*(p % 4) +: 8]);
      end
    end
    for (int q = 0; q < 4; q++) begin
      row_quarters[q] = |row_be[8*q +: 8];
    end
  end

endmodule
