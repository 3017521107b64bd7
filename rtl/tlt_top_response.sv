// Response crossbar: per-slot OR chains across the banks and the load-data output register.
module tlt_top_response (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         is_pass,
  input  logic         is_load,
  input  logic [15:0]  is_lanes,
  input  logic [5:0]   is_tag,
  input  logic [511:0] rsp_data [8],
  output logic         in_flight,
  output logic         cmp_rvalid,
  output logic [15:0]  cmp_rlanes,
  output logic [5:0]   cmp_rtag,
  output logic [511:0] cmp_rdata
);

  logic [2:0]   pass_delay;    // edges 3, 4 and 5 of the load table
  logic [2:0]   load_delay;
  logic [15:0]  lanes_delay [3];
  logic [5:0]   tag_delay [3];
  logic [511:0] merged;
  logic [15:0]  beat_lanes;

  // PASS DELAY LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_delay <= 3'd0;
      load_delay <= 3'd0;
      for (int stage = 0; stage < 3; stage++) begin
        lanes_delay[stage] <= 16'd0;
        tag_delay[stage] <= 6'd0;
      end
    end else begin
      pass_delay <= {pass_delay[1:0], is_pass};
      load_delay <= {load_delay[1:0], is_load};
      lanes_delay[0] <= is_lanes;
      tag_delay[0] <= is_tag;
      for (int stage = 1; stage < 3; stage++) begin
        lanes_delay[stage] <= lanes_delay[stage-1];
        tag_delay[stage] <= tag_delay[stage-1];
      end
    end
  end

  // A pass counts as in flight until the bank has registered it, which puts its macro access
  // ahead of any transposer access that a switch can start after it.
  assign in_flight = is_pass | pass_delay[0];

  // OR CHAINS
  // Bank b sits in column b mod 4, and lane l's slice in column l / 4. Each slot
  // is ORed along the spine from the west end and from the east end toward its
  // lane's slice, so that one 32-bit bundle a lane crosses any cut. The stage
  // wires are kept: synthesis would otherwise merge each slot into one wide OR of
  // the eight banks, and 2,048 wires would cross the middle of the spine.
  for (genvar lane = 0; lane < 16; lane++) begin : gen_slot
    localparam int COLUMN = lane / 4;
    (* keep *) logic [31:0] column_data [4];   // the column's south and north bank
    (* keep *) logic [31:0] chain [4];         // west chain up to the slice, east chain beyond it

    for (genvar column = 0; column < 4; column++) begin : gen_column
      assign column_data[column] = rsp_data[column][32*lane +: 32] | rsp_data[column+4][32*lane +: 32];

      if (column == 0) begin : gen_west_end
        assign chain[column] = column_data[column];
      end else if (column <= COLUMN) begin : gen_west
        assign chain[column] = chain[column-1] | column_data[column];
      end else if (column == 3) begin : gen_east_end
        assign chain[column] = column_data[column];
      end else begin : gen_east
        assign chain[column] = chain[column+1] | column_data[column];
      end
    end

    if (COLUMN == 3) begin : gen_slice_end
      assign merged[32*lane +: 32] = chain[3];
    end else begin : gen_meet
      assign merged[32*lane +: 32] = chain[COLUMN] | chain[COLUMN+1];
    end
  end

  // LOAD-DATA OUTPUT REGISTER
  // cmp_rvalid alone takes the synchronized reset, so that it is low from the first edge of a
  // reset. Lanes, tag and data have no reset and follow the delay line, so that a reset falling near
  // an edge can never split a beat that cmp_rvalid carries. They are 0 from the third edge.
  assign beat_lanes = load_delay[2] ? lanes_delay[2] : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_rvalid <= 1'b0;
    end else begin
      cmp_rvalid <= load_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    cmp_rlanes <= beat_lanes;
    cmp_rtag <= load_delay[2] ? tag_delay[2] : 6'd0;
  end

  for (genvar lane = 0; lane < 16; lane++) begin : gen_data
    always_ff @(posedge clk) begin
      cmp_rdata[32*lane +: 32] <= merged[32*lane +: 32] & {32{beat_lanes[lane]}};
    end
  end

  // One pass per beat: a slot outside the beat must be zero in every bank.
  for (genvar lane = 0; lane < 16; lane++) begin : gen_beat_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !beat_lanes[lane] |-> merged[32*lane +: 32] == 32'd0);
  end

endmodule
