// Transposer that turns each block of a slot between the pixel and planar layouts.
module tlt_bank_transposer #(
  parameter int NUM_BUFFERS = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic         slot,
  input  logic         grant,
  input  logic [255:0] read_row,
  output logic         busy,
  output logic         busy_next,
  output logic         read_request,
  output logic         write_request,
  output logic [7:0]   address,
  output logic [255:0] write_data
);

  localparam int POINTER_BITS = (NUM_BUFFERS > 2) ? 2 : 1;
  localparam logic [POINTER_BITS-1:0] LAST_BUFFER = POINTER_BITS'(NUM_BUFFERS - 1);

  logic                    active_slot;
  logic [4:0]              read_block;
  logic [2:0]              read_index;
  logic [POINTER_BITS-1:0] read_buffer;
  logic [4:0]              write_block;
  logic [2:0]              write_index;
  logic [POINTER_BITS-1:0] write_buffer;
  logic [NUM_BUFFERS-1:0]  buffer_full;

  logic                    capture;
  logic [POINTER_BITS-1:0] capture_buffer;
  logic [2:0]              capture_index;

  logic [4:0]              blocks_ahead;
  logic                    read_go;
  logic                    write_go;
  logic                    last_write;
  logic                    begin_switch;

  logic                    row_enable [NUM_BUFFERS][8];
  logic [255:0]            buffer_row [NUM_BUFFERS][8];
  logic [255:0]            buffer_column [NUM_BUFFERS];

  function automatic logic [POINTER_BITS-1:0] next_buffer(input logic [POINTER_BITS-1:0] current);
    if (current == LAST_BUFFER) begin
      return '0;
    end
    return current + 1'b1;
  endfunction

  // SCHEDULE
  // Reads run ahead while a buffer is free and writes drain the oldest full buffer, so
  // with two or more buffers the SRAM is busy every cycle. With one buffer each block
  // waits one cycle for its last row to land before the writes begin.
  assign blocks_ahead = read_block - write_block;
  assign read_request = busy & (read_block != 5'd16) & (blocks_ahead < 5'(NUM_BUFFERS)) & (write_index == 3'd0);
  assign write_request = busy & ~read_request & (write_block != 5'd16) & buffer_full[write_buffer] & (read_index == 3'd0);
  assign read_go = grant & read_request;
  assign write_go = grant & write_request;
  assign last_write = write_go & (write_block == 5'd15) & (write_index == 3'd7);
  assign begin_switch = start & ~busy;
  assign busy_next = begin_switch | (busy & ~last_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      active_slot <= 1'b0;
      read_block <= 5'd0;
      read_index <= 3'd0;
      read_buffer <= '0;
      write_block <= 5'd0;
      write_index <= 3'd0;
      write_buffer <= '0;
    end else if (begin_switch) begin
      busy <= 1'b1;
      active_slot <= slot;
      read_block <= 5'd0;
      read_index <= 3'd0;
      read_buffer <= '0;
      write_block <= 5'd0;
      write_index <= 3'd0;
      write_buffer <= '0;
    end else begin
      busy <= busy_next;
      if (read_go) begin
        read_index <= read_index + 3'd1;
        if (read_index == 3'd7) begin
          read_block <= read_block + 5'd1;
          read_buffer <= next_buffer(read_buffer);
        end
      end
      if (write_go) begin
        write_index <= write_index + 3'd1;
        if (write_index == 3'd7) begin
          write_block <= write_block + 5'd1;
          write_buffer <= next_buffer(write_buffer);
        end
      end
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b0;
      capture_buffer <= '0;
      capture_index <= 3'd0;
    end else begin
      capture <= read_go;
      capture_buffer <= read_buffer;
      capture_index <= read_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (reset | begin_switch) begin
        buffer_full[b] <= 1'b0;
      end else if (capture & (capture_index == 3'd7) & (capture_buffer == POINTER_BITS'(b))) begin
        buffer_full[b] <= 1'b1;
      end else if (write_go & (write_index == 3'd7) & (write_buffer == POINTER_BITS'(b))) begin
        buffer_full[b] <= 1'b0;
      end
    end
  end

  // TRANSPOSE BUFFERS
  for (genvar b = 0; b < NUM_BUFFERS; b++) begin : buffer
    for (genvar i = 0; i < 8; i++) begin : row
      logic         clock;
      logic [255:0] data;

      assign row_enable[b][i] = (capture & (capture_buffer == POINTER_BITS'(b)) & (capture_index == 3'(i))) | reset;

      tlt_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_enable[b][i]),
        .test_enable (scan_en),
        .gated_clk   (clock)
      );

      always_ff @(posedge clock) begin
        data <= read_row;
      end

      assign buffer_row[b][i] = data;
    end
  end

  // WRITE ROW
  // Word i of the written row is word write_index of the block's row i.
  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      for (int i = 0; i < 8; i++) begin
        buffer_column[b][32*i +: 32] = buffer_row[b][i][32*write_index +: 32];
      end
    end
  end

  assign write_data = buffer_column[write_buffer];

  assign address = read_request ? {active_slot, read_block[3:0], read_index} : {active_slot, write_block[3:0], write_index};

endmodule
