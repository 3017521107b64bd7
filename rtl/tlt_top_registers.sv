// Register block on gpu_clk and its side of the register-port handshake.
module tlt_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_level,    // from cfg_clk
  input  logic        request_write,    // held by the cfg_clk side while the request is up
  input  logic [7:0]  request_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] request_data,     // no register is wider than four bits
  // verilator lint_on UNUSEDSIGNAL
  output logic        acknowledge_level,
  output logic [31:0] read_data,        // held while the acknowledge is up
  input  logic [1:0]  layout,
  input  logic        switch_busy,
  input  logic        switch_slot,
  input  logic        switch_target,
  input  logic        switch_accept,
  output logic        switch_request,
  output logic [3:0]  geometry,
  input  logic        render_error_set
);

  localparam logic [7:0]  ID_INDEX = 8'd0;
  localparam logic [7:0]  GEOMETRY_INDEX = 8'd1;
  localparam logic [7:0]  LAYOUT_INDEX = 8'd2;
  localparam logic [7:0]  SWITCH_INDEX = 8'd3;
  localparam logic [7:0]  STATUS_INDEX = 8'd4;
  localparam logic [31:0] ID_VALUE = 32'h544C_5401;

  logic        port_reset_n;     // rst_n registered once more
  logic [3:0]  reset_wait;
  logic        request_seen;
  logic        new_request;
  logic        switch_write;
  logic        done;
  logic        render_error;
  logic [31:0] read_value;

  // PORT RESET
  // The handshake takes its reset from a register, so that its flops see the reset at one
  // timed edge and the other domain never samples a half-reset state. After the reset the
  // port makes no access for 15 cycles, since the cfg_clk side may still capture an
  // acknowledge that the reset cleared, and the read data must not change under it.
  always_ff @(posedge clk) begin
    port_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      reset_wait <= 4'd0;
    end else if (reset_wait != 4'd15) begin
      reset_wait <= reset_wait + 4'd1;
    end
  end

  tlt_sync u_request_sync (
    .clk   (clk),
    .rst_n (port_reset_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // ACCESS
  // A SWITCH write is acknowledged only when the controller takes it, so a second
  // one waits here while a switch runs.
  assign new_request = request_seen & !acknowledge_level & (reset_wait == 4'd15);
  assign switch_write = request_write & (request_address == SWITCH_INDEX);
  assign switch_request = new_request & switch_write;
  assign done = new_request & (!switch_write | switch_accept);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      acknowledge_level <= 1'b0;
    end else if (done) begin
      acknowledge_level <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // READ
  always_comb begin
    case (request_address)
      ID_INDEX:       read_value = ID_VALUE;
      GEOMETRY_INDEX: read_value = {28'd0, geometry};
      LAYOUT_INDEX:   read_value = {30'd0, layout};
      SWITCH_INDEX:   read_value = {29'd0, switch_busy, switch_slot, switch_target};
      STATUS_INDEX:   read_value = {30'd0, switch_busy, render_error};
      default:        read_value = 32'd0;
    endcase
  end

  // The read data has no reset, so that a reset never changes it while an acknowledge crosses.
  always_ff @(posedge clk) begin
    if (done) begin
      read_data <= request_write ? 32'd0 : read_value;
    end
  end

  // WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geometry <= 4'd0;
    end else if (done && request_write && request_address == GEOMETRY_INDEX) begin
      geometry <= request_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      render_error <= 1'b0;
    end else if (render_error_set) begin
      render_error <= 1'b1;
    end else if (done && request_write && request_address == STATUS_INDEX && request_data[0]) begin
      render_error <= 1'b0;
    end
  end

endmodule
