// Render port pipeline: input register with skid, remap stage and issue register.
module tlt_top_render (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rnd_valid,
  output logic         rnd_ready,
  input  logic         rnd_slot,
  input  logic [4:0]   rnd_x,
  input  logic [4:0]   rnd_y,
  input  logic [1:0]   rnd_sample,
  input  logic [255:0] rnd_wdata,
  input  logic [31:0]  rnd_be,
  input  logic [3:0]   geometry,
  input  logic [1:0]   planar,
  input  logic         hold,               // layout switch
  input  logic         compute_waiting,    // a compute access waits at the barrier
  input  logic [7:0]   bank_afull,
  output logic [7:0]   bank_valid,
  output logic [7:0]   bank_row,
  output logic [255:0] bank_wdata,
  output logic [31:0]  bank_be,
  output logic         increment,
  output logic [4:0]   increment_region,
  output logic         drop,
  output logic [4:0]   drop_region,
  output logic         empty
);

  localparam int WIDTH = 3 + 8 + 256 + 32;

  logic [2:0]       port_bank;
  logic [7:0]       port_row;
  logic             accept;
  logic             in_valid;
  logic [WIDTH-1:0] in_data;
  logic             in_take;
  logic             in_empty;
  logic             rm_valid;
  logic [2:0]       rm_bank;
  logic [7:0]       rm_row;
  logic [255:0]     rm_wdata;
  logic [31:0]      rm_be;
  logic             rm_planar;
  logic             rm_leave;
  logic             issue_busy;         // the issue register holds a write that a bank refused
  logic             issue_load;
  logic [7:0]       issue_new;
  logic [7:0]       issue_want;
  logic [7:0]       issue_held;
  logic             rm_enable;
  logic             is_enable;
  logic             rm_clock;
  logic             is_clock;

  // PORT REMAP
  // The region is fixed at the port, so that the count it adds and the retire
  // that the bank reports name the same region even if GEOMETRY is rewritten.
  // verilator lint_off PINCONNECTEMPTY
  tlt_top_remap u_remap (
    .x          (rnd_x),
    .y          (rnd_y),
    .sample     (rnd_sample),
    .attachment (3'd0),
    .slot       (rnd_slot),
    .geometry   (rnd_slot ? geometry[3:2] : geometry[1:0]),
    .planar     (1'b0),
    .bank       (port_bank),
    .row        (port_row),
    .word       ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // INPUT REGISTER
  tlt_top_skid #(
    .WIDTH (WIDTH)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rnd_valid),
    .in_ready  (rnd_ready),
    .in_data   ({port_bank, port_row, rnd_wdata, rnd_be}),
    .stop      (hold | compute_waiting),
    .out_valid (in_valid),
    .out_data  (in_data),
    .out_take  (in_take),
    .empty     (in_empty)
  );

  assign accept = rnd_valid & rnd_ready;

  // SCOREBOARD INCREMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= 1'b0;
    end else begin
      increment <= accept;
    end
  end

  always_ff @(posedge clk) begin
    increment_region <= port_row[7:3];
  end

  // REMAP REGISTER
  // A write to a slot in the planar layout leaves here and retires at once.
  assign rm_planar = planar[rm_row[7]];
  assign issue_busy = issue_held != 8'd0;
  assign issue_load = rm_valid & !rm_planar & !issue_busy;
  assign rm_leave = rm_valid & (rm_planar | !issue_busy);
  assign in_take = in_valid & (!rm_valid | rm_leave);
  assign drop = rm_valid & rm_planar;
  assign drop_region = rm_row[7:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rm_valid <= 1'b0;
    end else begin
      rm_valid <= in_take | (rm_valid & !rm_leave);
    end
  end

  assign rm_enable = in_take | !rst_n;

  tlt_clock_gate u_remap_gate (
    .clk         (clk),
    .enable      (rm_enable),
    .test_enable (scan_en),
    .gated_clk   (rm_clock)
  );

  always_ff @(posedge rm_clock) begin
    {rm_bank, rm_row, rm_wdata, rm_be} <= in_data;
  end

  // ISSUE REGISTER
  // A bank that showed almost-full in this cycle gets nothing in the next one. The
  // write then stays in the issue register and is offered again. A far bank's flag
  // thus passes one gate on its way into a flop, and the port's ready never waits on it.
  for (genvar bank = 0; bank < 8; bank++) begin : gen_issue
    assign issue_new[bank] = issue_load & (rm_bank == 3'(bank));
    assign issue_want[bank] = issue_new[bank] | issue_held[bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 8'd0;
      issue_held <= 8'd0;
    end else begin
      bank_valid <= issue_want & ~bank_afull;
      issue_held <= issue_want & bank_afull;
    end
  end

  assign is_enable = issue_load | !rst_n;

  tlt_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (is_enable),
    .test_enable (scan_en),
    .gated_clk   (is_clock)
  );

  always_ff @(posedge is_clock) begin
    bank_row <= rm_row;
    bank_wdata <= rm_wdata;
    bank_be <= rm_be;
  end

  assign empty = in_empty & !rm_valid & (bank_valid == 8'd0) & !issue_busy & !increment;

  // CHECKS
  for (genvar bank = 0; bank < 8; bank++) begin : gen_afull_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_afull[bank] |=> !bank_valid[bank]);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(issue_held | bank_valid));

endmodule
