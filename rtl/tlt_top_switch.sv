// Layout-switch controller and the LAYOUT state of both slots.
module tlt_top_switch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  input  logic       request_slot,
  input  logic       request_target,
  output logic       accept,
  input  logic       quiet,          // ports held, pipelines empty, scoreboard idle
  input  logic [7:0] bank_idle,
  output logic       hold,
  output logic       sw_flush,
  output logic       sw_start,
  output logic       sw_slot,
  output logic [1:0] layout,
  output logic       busy,
  output logic       target
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    TRANSPOSE
  } state_t;

  state_t     state;
  logic [7:0] idle_flags;
  logic       all_idle;
  logic [2:0] settle;      // cycles since sw_flush rose or sw_start pulsed
  logic       settled;
  logic       starting;
  logic       finishing;

  // BANK IDLE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_flags <= 8'd0;
    end else begin
      idle_flags <= bank_idle;
    end
  end

  assign all_idle = idle_flags == 8'hFF;
  assign settled = settle == 3'd4;
  assign accept = request & (state == IDLE);
  assign busy = state != IDLE;

  // PORT HOLD
  // The hold follows the controller's next state, so that the ready registers fall at the edge
  // that takes the write and rise at the edge that ends the switch.
  assign starting = accept & (request_target != layout[request_slot]);
  assign finishing = (state == TRANSPOSE) & settled & all_idle;
  assign hold = starting | (busy & !finishing);

  // SEQUENCE
  // The banks' idle flags are ignored for four cycles after sw_flush rises and
  // after sw_start, while the request and the flag are still on their way. The
  // flush rises with the hold, so the banks write back their pending rows while
  // the traffic already accepted drains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= 3'd0;
      sw_flush <= 1'b0;
      sw_start <= 1'b0;
      sw_slot <= 1'b0;
      target <= 1'b0;
      layout <= 2'b00;
    end else begin
      sw_start <= 1'b0;
      if (!settled) begin
        settle <= settle + 3'd1;
      end
      case (state)
        IDLE: begin
          if (accept) begin
            sw_slot <= request_slot;
            target <= request_target;
          end
          if (starting) begin
            state <= DRAIN;
            sw_flush <= 1'b1;
            settle <= 3'd0;
          end
        end
        DRAIN: begin
          if (quiet && settled && all_idle) begin
            state <= TRANSPOSE;
            sw_start <= 1'b1;
            settle <= 3'd0;
          end
        end
        default: begin
          if (finishing) begin
            state <= IDLE;
            sw_flush <= 1'b0;
            layout[sw_slot] <= target;
          end
        end
      endcase
    end
  end

endmodule
