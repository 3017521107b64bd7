// Read row forwarding and lane-slot mux in front of the bank output register.
module tlt_bank_read_mux (
  input  logic         clk,
  input  logic         reset,
  input  logic         pass_valid,
  input  logic         pass_write,
  input  logic [15:0]  pass_lanes,
  input  logic [47:0]  pass_word,
  input  logic [255:0] sram_rdata,
  input  logic [3:0]   read_enable,
  input  logic         forward_enable,
  input  logic [255:0] pending_data,
  output logic [255:0] read_row,
  output logic [511:0] rsp_data
);

  logic [7:0]   lane_select [16];
  logic [511:0] slot_data;

  // LANE SELECTS
  // The word selects are decoded a cycle early, so the read cycle has only AND-OR gates.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      for (int w = 0; w < 8; w++) begin
        if (reset) begin
          lane_select[l][w] <= 1'b0;
        end else begin
          lane_select[l][w] <= pass_valid & ~pass_write & pass_lanes[l] & (pass_word[3*l +: 3] == 3'(w));
        end
      end
    end
  end

  // FORWARDED ROW
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      read_row[32*w +: 32] = (sram_rdata[32*w +: 32] & {32{read_enable[w / 2]}}) | (pending_data[32*w +: 32] & {32{forward_enable}});
    end
  end

  // LANE SLOTS
  always_comb begin
    slot_data = '0;
    for (int l = 0; l < 16; l++) begin
      for (int w = 0; w < 8; w++) begin
        slot_data[32*l +: 32] = slot_data[32*l +: 32] | (read_row[32*w +: 32] & {32{lane_select[l][w]}});
      end
    end
  end

  // OUTPUT REGISTER
  // Slots of lanes that are not read hold zero, so the top can OR the eight banks.
  always_ff @(posedge clk) begin
    rsp_data <= slot_data;
  end

endmodule
