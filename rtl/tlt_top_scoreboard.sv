// Barrier scoreboard: outstanding render writes for each of the 32 regions.
module tlt_top_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,         // render write accepted in the previous cycle
  input  logic [4:0]  increment_region,
  input  logic        drop,              // render write dropped at the top
  input  logic [4:0]  drop_region,
  input  logic [7:0]  ret_valid,
  input  logic [39:0] ret_region,
  output logic [31:0] region_busy,
  output logic [31:0] region_busy_next,
  output logic        idle
);

  logic [7:0]  retire_valid;
  logic [4:0]  retire_region [8];
  logic [3:0]  decrement [32];

  // RETIRE REGISTER
  // The retire flags cross the spine, so they are registered before use. A counter
  // then stays high one cycle longer, which only delays a waiting load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 8'd0;
    end else begin
      retire_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      retire_region[bank] <= ret_region[5*bank +: 5];
    end
  end

  // DECREMENTS
  always_comb begin
    for (int region = 0; region < 32; region++) begin
      decrement[region] = {3'd0, drop && drop_region == 5'(region)};
      for (int bank = 0; bank < 8; bank++) begin
        decrement[region] = decrement[region] + {3'd0, retire_valid[bank] && retire_region[bank] == 5'(region)};
      end
    end
  end

  // COUNTERS
  for (genvar region = 0; region < 32; region++) begin : gen_region
    tlt_top_region_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (increment && increment_region == 5'(region)),
      .decrement (decrement[region]),
      .busy      (region_busy[region]),
      .busy_next (region_busy_next[region])
    );
  end

  assign idle = (region_busy == 32'd0) & !increment & (retire_valid == 8'd0);

endmodule
