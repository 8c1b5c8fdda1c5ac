`timescale 1ns/1ps

// Ring host: sends request packets into the ring and collects what leaves it
module htg_tb_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam bit [3:0] OP_READ = 4'd1;
  localparam bit [3:0] OP_WRITE = 4'd2;
  localparam bit [3:0] OP_READ_REPLY = 4'd8;
  localparam bit [3:0] OP_WRITE_REPLY = 4'd9;
  localparam bit [3:0] OP_BUSY = 4'd10;
  localparam bit [3:0] OP_ERROR = 4'd11;

  bit [32:0] send_queue [$];
  bit [31:0] packet_header [$];
  bit [31:0] packet_data [$];
  bit [31:0] partial_header;
  bit        partial_open;
  bit [7:0]  sequence_number;
  bit        garbage;
  int        timeout_cycles;
  int        protocol_errors;
  int        stale_replies;
  bit        enable_monitor;
  int        reset_edges;
  bit        reset_acted;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
    sequence_number = 0;
    partial_open = 0;
    partial_header = 0;
    garbage = 0;
    timeout_cycles = 250;
    protocol_errors = 0;
    stale_replies = 0;
    enable_monitor = 1;
    reset_edges = 0;
    reset_acted = 0;
  end

  // The ring output is judged only once a ring reset has reached the east register.
  // From a random start the reset synchronizer may need an edge before it asserts.
  always @(posedge ring_clk) begin
    if (ring_rst_n)
      reset_edges <= 0;
    else if (reset_edges < 2)
      reset_edges <= reset_edges + 1;
    else
      reset_acted <= 1;
  end

  // sender
  always @(posedge ring_clk) begin
    if (garbage) begin
      ring_in_valid <= 1'($urandom);
      ring_in_data <= $urandom;
    end else if (send_queue.size() > 0) begin
      {ring_in_valid, ring_in_data} <= send_queue.pop_front();
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= 32'd0;
    end
  end

  function automatic int packet_beats(bit [31:0] header);
    case (header[31:28])
      OP_WRITE, OP_READ_REPLY, OP_WRITE_REPLY, OP_BUSY, OP_ERROR:
        return 2;
      default:
        return 1;
    endcase
  endfunction

  // monitor: beats of one packet leave back to back
  always @(posedge ring_clk) begin
    if (!enable_monitor || !reset_acted) begin
      partial_open <= 0;
    end else if (partial_open) begin
      if (!ring_out_valid) begin
        $display("ERROR: %0.3f ns ring packet %h cut after its header", $realtime, partial_header);
        protocol_errors++;
        partial_open <= 0;
      end else begin
        packet_header.push_back(partial_header);
        packet_data.push_back(ring_out_data);
        partial_open <= 0;
      end
    end else if (ring_out_valid) begin
      if (packet_beats(ring_out_data) == 2) begin
        partial_header <= ring_out_data;
        partial_open <= 1;
      end else begin
        packet_header.push_back(ring_out_data);
        packet_data.push_back(32'd0);
      end
    end
  end

  function automatic bit [31:0] header(bit [3:0] opcode, bit [3:0] hops, bit [7:0] tag, bit [11:0] address);
    return {opcode, hops, tag, 4'd0, address};
  endfunction

  // A reply still queued under a tag that is taken again would answer the new request
  function automatic bit [7:0] take_sequence();
    sequence_number++;
    for (int index = packet_header.size() - 1; index >= 0; index--) begin
      if (packet_header[index][31:28] >= OP_READ_REPLY && packet_header[index][23:16] == sequence_number) begin
        $display("ERROR: %0.3f ns reply %h was never claimed", $realtime, packet_header[index]);
        stale_replies++;
        packet_header.delete(index);
        packet_data.delete(index);
      end
    end
    return sequence_number;
  endfunction

  task automatic send(bit [31:0] beats [$]);
    foreach (beats[index])
      send_queue.push_back({1'b1, beats[index]});
  endtask

  task automatic send_idle(int cycles);
    for (int index = 0; index < cycles; index++)
      send_queue.push_back(33'd0);
  endtask

  task automatic wait_idle();
    while (send_queue.size() > 0)
      @(posedge ring_clk);
  endtask

  // Takes the reply that echoes tag, or times out with opcode 0
  task automatic wait_reply(bit [7:0] tag, output bit [3:0] opcode, output bit [31:0] data);
    int cycles;
    bit found;
    cycles = 0;
    found = 0;
    opcode = 0;
    data = 0;
    while (!found && cycles < timeout_cycles) begin
      for (int index = 0; index < packet_header.size(); index++) begin
        if (packet_header[index][31:28] >= OP_READ_REPLY && packet_header[index][23:16] == tag) begin
          opcode = packet_header[index][31:28];
          data = packet_data[index];
          packet_header.delete(index);
          packet_data.delete(index);
          found = 1;
          break;
        end
      end
      if (!found) begin
        @(posedge ring_clk);
        cycles++;
      end
    end
  endtask

  task automatic read(bit [11:0] address, output bit [3:0] opcode, output bit [31:0] data);
    bit [7:0] tag;
    bit [31:0] beats [$];
    tag = take_sequence();
    beats.push_back(header(OP_READ, 4'd0, tag, address));
    send(beats);
    wait_reply(tag, opcode, data);
  endtask

  task automatic write(bit [11:0] address, bit [31:0] value, output bit [3:0] opcode);
    bit [7:0] tag;
    bit [31:0] data;
    bit [31:0] beats [$];
    tag = take_sequence();
    beats.push_back(header(OP_WRITE, 4'd0, tag, address));
    beats.push_back(value);
    send(beats);
    wait_reply(tag, opcode, data);
  endtask

  function automatic void forget();
    packet_header.delete();
    packet_data.delete();
  endfunction

endmodule
