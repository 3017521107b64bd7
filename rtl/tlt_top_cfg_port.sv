// Register port on cfg_clk: request register and its side of the handshake.
module tlt_top_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_level,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,  // from gpu_clk
  input  logic [31:0] read_data           // held by the gpu_clk side while the acknowledge is up
);

  logic port_reset_n;    // rst_n registered once more
  logic acknowledge_seen;
  logic take_request;
  logic acknowledged;    // the handshake's acknowledge, on port_reset_n
  logic acknowledged_next;

  // PORT RESET
  // The level and the request words take their reset from one register, so that a reset
  // falling near an edge can never raise the level while some words keep old bits.
  always_ff @(posedge clk) begin
    port_reset_n <= rst_n;
  end

  tlt_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (port_reset_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  assign take_request = port_reset_n && !request_level && !acknowledged && cfg_req && !acknowledge_seen;

  // HANDSHAKE
  // A new request waits for the other side to drop its acknowledge, so the
  // levels never run ahead of each other.
  always_comb begin
    acknowledged_next = acknowledged;
    if (!port_reset_n) begin
      acknowledged_next = 1'b0;
    end else if (request_level && acknowledge_seen) begin
      acknowledged_next = 1'b1;
    end else if (!request_level && acknowledged && !cfg_req && !acknowledge_seen) begin
      acknowledged_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    acknowledged <= acknowledged_next;
    if (!port_reset_n) begin
      request_level <= 1'b0;
    end else if (!request_level && !acknowledged) begin
      request_level <= take_request;
    end else if (request_level && acknowledge_seen) begin
      request_level <= 1'b0;
    end
  end

  // REQUEST HOLD
  // The words load only at the edge that raises the level, and a reset leaves them alone. A
  // cfg_clk reset drops the level while the gpu_clk side still sees it for two cycles and decodes
  // the words, so they must not change under it.
  always_ff @(posedge clk) begin
    if (take_request) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // PORT OUTPUTS
  // cfg_ack takes the synchronized reset itself, so that it is low from the first cfg_clk edge of a
  // reset. cfg_rdata loads and clears on the registered reset, which is settled at every edge, so
  // that its 32 flops never split on a reset that falls near an edge. It only counts while cfg_ack
  // is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= acknowledged_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      cfg_rdata <= 32'd0;
    end else if (request_level && acknowledge_seen) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
