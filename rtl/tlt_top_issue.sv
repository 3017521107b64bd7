// Bank-conflict resolution, free-cycle control and the issue register.
module tlt_top_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rm_valid,
  input  logic         rm_first,
  input  logic         rm_write,
  input  logic [5:0]   rm_tag,
  input  logic [15:0]  rm_pending,
  input  logic [47:0]  rm_bank,
  input  logic [127:0] rm_row,
  input  logic [47:0]  rm_word,
  input  logic [511:0] rm_wdata,
  input  logic [63:0]  rm_be,
  input  logic [7:0]   rm_partial,
  input  logic [119:0] rm_same_bank,  // lanes l > m, pair l * (l - 1) / 2 + m
  input  logic [119:0] rm_conflict,
  input  logic         conflict,
  input  logic         waiting,
  input  logic [7:0]   bank_render_pending,
  input  logic         in_partial,
  output logic         issue,
  output logic [15:0]  pass_lanes,
  output logic         render_hole,  // ask the compute port for a hole that lands on a render cycle
  output logic         writeback_covered,  // write-back cycle whose port hole is already made
  output logic [7:0]   cmp_valid,
  output logic         cmp_write,
  output logic [7:0]   cmp_rmw,
  output logic [63:0]  cmp_row,
  output logic [127:0] cmp_lanes,
  output logic [47:0]  cmp_word,
  output logic [511:0] cmp_wdata,
  output logic [63:0]  cmp_be,
  output logic         is_pass,
  output logic         is_load,
  output logic [15:0]  is_lanes,
  output logic [5:0]   is_tag
);

  logic [15:0]  bank_match [8];   // lane addresses the bank
  logic [15:0]  lowest;           // lowest pending lane of its bank
  logic [15:0]  first [8];        // lowest pending lane of the bank
  logic [7:0]   selected_row [8];
  logic [7:0]   bank_used;
  logic [15:0]  in_pass;
  logic [15:0]  bank_lanes [8];
  logic         single_pass;
  logic [7:0]   partial;
  logic         render_waiting;
  logic         writeback;
  logic         covered_next;
  logic [2:0]   render_count;
  logic         hole_shared;   // the render hole fell on a partial store's hole
  logic         block;
  logic         writeback_next;
  logic         render_cycle;
  logic         pass_enable;
  logic         store_enable;
  logic         pass_clock;
  logic         store_clock;

  // CONFLICT RESOLUTION
  // The remap stage registers which lane pairs share a bank and which of those
  // differ in row, so that no row is selected and compared here. A lane joins the
  // pass unless a lower lane that is the lowest of its bank holds another row.
  function automatic int pair(int lane, int other);
    return lane * (lane - 1) / 2 + other;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lowest[lane] = rm_pending[lane];
      in_pass[lane] = rm_pending[lane];
      for (int other = 0; other < lane; other++) begin
        lowest[lane] = lowest[lane] & !(rm_pending[other] & rm_same_bank[pair(lane, other)]);
      end
    end
    for (int lane = 1; lane < 16; lane++) begin
      for (int other = 0; other < lane; other++) begin
        in_pass[lane] = in_pass[lane] & !(lowest[other] & rm_conflict[pair(lane, other)]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 16; lane++) begin
        bank_match[bank][lane] = rm_bank[3*lane +: 3] == 3'(bank);
      end
      first[bank] = lowest & bank_match[bank];
      bank_used[bank] = (rm_pending & bank_match[bank]) != 16'd0;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      selected_row[bank] = 8'd0;
      for (int lane = 0; lane < 16; lane++) begin
        selected_row[bank] = selected_row[bank] | ({8{first[bank][lane]}} & rm_row[8*lane +: 8]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_lanes[bank] = in_pass & bank_match[bank];
    end
  end

  // PARTIAL QUARTERS
  // The check made at the input register holds for an access that issues in one
  // pass. Every pass of a store that needs several is taken as partial.
  assign single_pass = rm_first & !conflict;
  assign partial = single_pass ? rm_partial : bank_used;

  // FREE CYCLES
  // A cycle after a read-modify-write pass is the banks' write-back. While render
  // waits, one cycle in eight must carry neither a pass nor a write-back. A store
  // is kept back in the cycle before the forced render cycle, because its
  // write-back would push that cycle out by one.
  //
  // Cycles are counted only while render waits, and the render hole is asked for
  // four cycles ahead of the forced cycle, so that it reaches this stage in time.
  // When it meets the hole behind a partial store, the write-back takes that
  // hole, and a second one is asked for a cycle later.
  //
  // The port hole made behind a store whose input-register check found a partial
  // quarter already pays for the write-back of its first pass. That write-back is
  // marked covered, so that an access held up by it asks for no second hole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      render_waiting <= 1'b0;
    end else begin
      render_waiting <= bank_render_pending != 8'd0;
    end
  end

  assign block = writeback | (render_waiting & (render_count == 3'd7)) | (render_waiting & (render_count == 3'd6) & rm_write);
  assign issue = rm_valid & (rm_pending != 16'd0) & !waiting & !block;
  assign pass_lanes = issue ? in_pass : 16'd0;
  assign writeback_next = issue & rm_write & (partial != 8'd0);
  assign covered_next = writeback_next & rm_first & (rm_partial != 8'd0);
  assign render_cycle = !issue & !writeback;
  assign render_hole = render_waiting & ((render_count == 3'd3) | ((render_count == 3'd4) & hole_shared));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback <= 1'b0;
      writeback_covered <= 1'b0;
      render_count <= 3'd0;
      hole_shared <= 1'b0;
    end else begin
      writeback <= writeback_next;
      writeback_covered <= covered_next;
      hole_shared <= render_hole & in_partial;
      if (render_cycle || !render_waiting) begin
        render_count <= 3'd0;
      end else if (render_count != 3'd7) begin
        render_count <= render_count + 3'd1;
      end
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 8'd0;
      cmp_rmw <= 8'd0;
      cmp_write <= 1'b0;
      is_pass <= 1'b0;
      is_load <= 1'b0;
      is_lanes <= 16'd0;
      is_tag <= 6'd0;
    end else begin
      cmp_valid <= issue ? bank_used : 8'd0;
      cmp_rmw <= (issue & rm_write) ? partial : 8'd0;
      cmp_write <= rm_write;
      is_pass <= issue;
      is_load <= issue & !rm_write;
      is_lanes <= (issue & !rm_write) ? in_pass : 16'd0;
      is_tag <= rm_tag;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_lanes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmp_lanes[16*bank +: 16] <= 16'd0;
      end else begin
        cmp_lanes[16*bank +: 16] <= issue ? bank_lanes[bank] : 16'd0;
      end
    end
  end

  // PASS ADDRESSES AND STORE DATA
  assign pass_enable = issue | !rst_n;
  assign store_enable = (issue & rm_write) | !rst_n;

  tlt_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_clock)
  );

  tlt_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : gen_row
    always_ff @(posedge pass_clock) begin
      cmp_row[8*bank +: 8] <= selected_row[bank];
    end
  end

  always_ff @(posedge pass_clock) begin
    cmp_word <= rm_word;
  end

  always_ff @(posedge store_clock) begin
    cmp_wdata <= rm_wdata;
    cmp_be <= rm_be;
  end

endmodule
