// Compute remap stage: sixteen lane remappers, the remap register and the barrier wait.
module tlt_top_compute_remap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_take,
  input  logic         in_write,
  input  logic         in_slot,
  input  logic [15:0]  in_lanes,
  input  logic [79:0]  in_x,
  input  logic [79:0]  in_y,
  input  logic [31:0]  in_sample,
  input  logic [47:0]  in_attachment,
  input  logic [511:0] in_wdata,
  input  logic [63:0]  in_be,
  input  logic [5:0]   in_tag,
  input  logic [3:0]   geometry,
  input  logic [1:0]   planar,
  input  logic [31:0]  region_busy,
  input  logic [31:0]  region_busy_next,  // region_busy at the next edge
  input  logic         issue,        // a pass issues in this cycle
  input  logic [15:0]  pass_lanes,   // lanes of that pass, zero when nothing issues
  output logic         in_partial,   // the input register holds a store that needs a read-modify-write
  output logic         rm_valid,
  output logic         rm_first,     // no pass of the access has issued yet
  output logic         rm_write,
  output logic [5:0]   rm_tag,
  output logic [15:0]  rm_pending,
  output logic [47:0]  rm_bank,
  output logic [127:0] rm_row,
  output logic [47:0]  rm_word,
  output logic [511:0] rm_wdata,
  output logic [63:0]  rm_be,
  output logic [7:0]   rm_partial,   // per bank, for an access that issues in one pass
  output logic [119:0] rm_same_bank, // lanes l > m: same bank
  output logic [119:0] rm_conflict,  // lanes l > m: same bank, other row
  output logic         conflict,     // the pending lanes need more than one pass
  output logic         waiting,
  output logic         late          // an access stays in the input or remap register
);

  logic [1:0]   slot_geometry;
  logic         slot_planar;
  logic [47:0]  lane_bank;
  logic [127:0] lane_row;
  logic [47:0]  lane_word;
  logic [47:0]  planar_word;
  logic [15:0]  bank_lanes [8];
  logic [7:0]   pixel_partial;
  logic [7:0]   planar_partial;
  logic [7:0]   partial;
  logic [119:0] lane_same_bank;
  logic [119:0] lane_conflict;
  logic [119:0] pending_conflict;
  logic [15:0]  remaining;
  logic         done;
  logic [15:0]  new_busy;           // region flags of the lanes in the input register
  logic [15:0]  held_busy;          // region flags of the lanes in the remap register
  logic [15:0]  lane_busy;
  logic         address_enable;
  logic         data_enable;
  logic         address_clock;
  logic         data_clock;

  // LANE REMAP
  assign slot_geometry = in_slot ? geometry[3:2] : geometry[1:0];
  assign slot_planar = planar[in_slot];

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    tlt_top_remap u_remap (
      .x          (in_x[5*lane +: 5]),
      .y          (in_y[5*lane +: 5]),
      .sample     (in_sample[2*lane +: 2]),
      .attachment (in_attachment[3*lane +: 3]),
      .slot       (in_slot),
      .geometry   (slot_geometry),
      .planar     (slot_planar),
      .bank       (lane_bank[3*lane +: 3]),
      .row        (lane_row[8*lane +: 8]),
      .word       (lane_word[3*lane +: 3])
    );
  end

  // PARTIAL QUARTERS
  // Bank and word do not depend on the geometry, so the check runs a cycle ahead
  // of conflict resolution. It assumes that the access issues in one pass, and
  // the port drops cmp_ready behind such a store so that its write-back cycle
  // falls into a hole. Both layouts are checked and the slot's layout picks one
  // at the end, which keeps the LAYOUT register off the long path to cmp_ready.
  for (genvar lane = 0; lane < 16; lane++) begin : gen_word
    assign planar_word[3*lane +: 3] = in_y[5*lane +: 3];
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 16; lane++) begin
        bank_lanes[bank][lane] = in_lanes[lane] & (in_x[5*lane +: 3] == 3'(bank));
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_check
    tlt_top_quarter_check u_pixel_check (
      .lanes   (bank_lanes[bank]),
      .word    (in_attachment),
      .be      (in_be),
      .partial (pixel_partial[bank])
    );

    tlt_top_quarter_check u_planar_check (
      .lanes   (bank_lanes[bank]),
      .word    (planar_word),
      .be      (in_be),
      .partial (planar_partial[bank])
    );
  end

  assign partial = slot_planar ? planar_partial : pixel_partial;

  assign in_partial = in_valid & in_write & (partial != 8'd0);

  // LANE PAIRS
  // The pairs are found a cycle ahead, so that the issue stage resolves conflicts
  // without comparing rows, and the end of an access is known early in the issue
  // cycle. Its register enables depend on it.
  for (genvar lane = 1; lane < 16; lane++) begin : gen_pair_lane
    for (genvar other = 0; other < lane; other++) begin : gen_pair
      localparam int PAIR = lane * (lane - 1) / 2 + other;
      assign lane_same_bank[PAIR] = lane_bank[3*lane +: 3] == lane_bank[3*other +: 3];
      assign lane_conflict[PAIR] = lane_same_bank[PAIR] & (lane_row[8*lane +: 8] != lane_row[8*other +: 8]);
      assign pending_conflict[PAIR] = rm_conflict[PAIR] & rm_pending[lane] & rm_pending[other];
    end
  end

  assign conflict = pending_conflict != 120'd0;

  // ACCESS CONTROL
  assign remaining = rm_pending & ~pass_lanes;
  assign done = rm_valid & ((rm_pending == 16'd0) | (issue & !conflict));
  assign in_take = in_valid & (!rm_valid | done);
  assign late = (in_valid & !in_take) | (rm_valid & !done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rm_valid <= 1'b0;
      rm_first <= 1'b0;
      rm_pending <= 16'd0;
      rm_write <= 1'b0;
      rm_tag <= 6'd0;
      rm_partial <= 8'd0;
    end else if (in_take) begin
      rm_valid <= 1'b1;
      rm_first <= 1'b1;
      rm_pending <= in_lanes;
      rm_write <= in_write;
      rm_tag <= in_tag;
      rm_partial <= in_write ? partial : 8'd0;
    end else begin
      rm_valid <= rm_valid & !done;
      rm_first <= rm_first & !issue;
      rm_pending <= remaining;
    end
  end

  // LANE ADDRESSES AND STORE DATA
  assign address_enable = in_take | !rst_n;
  assign data_enable = (in_take & in_write) | !rst_n;

  tlt_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  tlt_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge address_clock) begin
    rm_bank <= lane_bank;
    rm_row <= lane_row;
    rm_word <= lane_word;
    rm_same_bank <= lane_same_bank;
    rm_conflict <= lane_conflict;
  end

  always_ff @(posedge data_clock) begin
    rm_wdata <= in_wdata;
    rm_be <= in_be;
  end

  // BARRIER
  // Each lane's region flag is looked up a cycle ahead, from the counters' next
  // state, so that the barrier check adds no lookup to the issue decision.
  for (genvar lane = 0; lane < 16; lane++) begin : gen_busy
    assign new_busy[lane] = region_busy_next[lane_row[8*lane+3 +: 5]];
    assign held_busy[lane] = region_busy_next[rm_row[8*lane+3 +: 5]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy <= 16'd0;
    end else begin
      lane_busy <= in_take ? new_busy : held_busy;
    end
  end

  assign waiting = rm_valid & ((rm_pending & lane_busy) != 16'd0);

  // CHECKS
  for (genvar lane = 0; lane < 16; lane++) begin : gen_busy_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rm_valid && rm_pending[lane]) |-> lane_busy[lane] == region_busy[rm_row[8*lane+3 +: 5]]);
  end

endmodule
