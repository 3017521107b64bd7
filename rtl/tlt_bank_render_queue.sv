// Render write queue of a bank behind its input register.
module tlt_bank_render_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rnd_valid,
  input  logic [7:0]   rnd_row,
  input  logic [255:0] rnd_wdata,
  input  logic [31:0]  rnd_be,
  input  logic         pop,
  output logic         head_valid,
  output logic [7:0]   head_row,
  output logic [255:0] head_data,
  output logic [31:0]  head_be,
  output logic         head_partial,
  output logic [3:0]   head_quarters,
  output logic         waiting_next,
  output logic         rnd_afull,
  output logic         rnd_pending,
  output logic         ret_valid,
  output logic [4:0]   ret_region
);

  localparam int DEPTH = 4;

  logic         input_valid;
  logic [7:0]   input_row;
  logic [255:0] input_data;
  logic [31:0]  input_be;
  logic         input_partial;
  logic [3:0]   input_quarters;

  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   read_pointer_next;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [2:0]   held_next;

  logic         entry_enable [DEPTH];
  logic [7:0]   entry_row [DEPTH];
  logic [255:0] entry_data [DEPTH];
  logic [31:0]  entry_be [DEPTH];
  logic         entry_partial [DEPTH];
  logic [3:0]   entry_quarters [DEPTH];

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rnd_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_row <= rnd_row;
    input_data <= rnd_wdata;
    input_be <= rnd_be;
  end

  // QUARTER FLAGS
  always_comb begin
    input_partial = 1'b0;
    for (int q = 0; q < 4; q++) begin
      input_quarters[q] = |input_be[8*q +: 8];
      input_partial = input_partial | (input_quarters[q] & ~&input_be[8*q +: 8]);
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic         clock;
    logic [7:0]   row;
    logic [255:0] data;
    logic [31:0]  be;
    logic         partial;
    logic [3:0]   quarters;

    assign entry_enable[e] = (input_valid & (write_pointer == 2'(e))) | reset;

    tlt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      row <= input_row;
      data <= input_data;
      be <= input_be;
      partial <= input_partial;
      quarters <= input_quarters;
    end

    assign entry_row[e] = row;
    assign entry_data[e] = data;
    assign entry_be[e] = be;
    assign entry_partial[e] = partial;
    assign entry_quarters[e] = quarters;
  end

  // POINTERS AND OCCUPANCY
  assign count_next = count + {2'b00, input_valid} - {2'b00, pop};
  assign held_next = count_next + {2'b00, rnd_valid};
  assign waiting_next = held_next != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // HEAD
  // Row and flags of the next head are registered, so the arbiter compares registers
  // with the pending row. A write that enters an empty queue is taken from the input.
  assign read_pointer_next = read_pointer + {1'b0, pop};
  assign head_valid = count != 3'd0;
  assign head_data = entry_data[read_pointer];
  assign head_be = entry_be[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_row <= 8'd0;
      head_partial <= 1'b0;
      head_quarters <= 4'd0;
    end else if (input_valid & (write_pointer == read_pointer_next)) begin
      head_row <= input_row;
      head_partial <= input_partial;
      head_quarters <= input_quarters;
    end else begin
      head_row <= entry_row[read_pointer_next];
      head_partial <= entry_partial[read_pointer_next];
      head_quarters <= entry_quarters[read_pointer_next];
    end
  end

  // FLAGS AND RETIRE
  // Both flags count the write arriving in the input register at this edge, so the
  // issue stage, which obeys them one cycle late, leaves at most three writes held.
  always_ff @(posedge clk) begin
    if (reset) begin
      rnd_afull <= 1'b0;
      rnd_pending <= 1'b0;
      ret_valid <= 1'b0;
      ret_region <= 5'd0;
    end else begin
      rnd_afull <= held_next >= 3'd2;
      rnd_pending <= waiting_next;
      ret_valid <= pop;
      if (pop) begin
        ret_region <= head_row[7:3];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (count + {2'b00, input_valid}) <= 3'd3);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !pop || head_valid);

endmodule
