// Register ring node between the west and east registers. A request with hop count
// zero is taken and any other passes with its count less one, while replies pass as
// they are. The node holds one request for the core, sent over a toggle handshake with
// held data, and one busy reply; its own reply goes out only when no passing beat waits.
module htg_ring (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_READ_REPLY = 4'd8;
  localparam logic [3:0] OPCODE_WRITE_REPLY = 4'd9;
  localparam logic [3:0] OPCODE_BUSY_REPLY = 4'd10;
  localparam logic [3:0] OPCODE_ERROR_REPLY = 4'd11;
  localparam logic [11:0] ADDRESS_RING_DROPS = 12'h00A;

  // west register
  logic        in_valid_q;
  logic [31:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
  end

  // packet parsing
  typedef enum logic [1:0] {
    ROUTE_PASS    = 2'd0,
    ROUTE_TAKE    = 2'd1,
    ROUTE_DISCARD = 2'd2
  } route_t;

  typedef enum logic [1:0] {
    SLOT_IDLE   = 2'd0,
    SLOT_DATA   = 2'd1,
    SLOT_BRIDGE = 2'd2,
    SLOT_REPLY  = 2'd3
  } slot_state_t;

  logic        expect_data_q;
  route_t      data_route_q;
  slot_state_t slot_state_q;
  logic        busy_valid_q;

  logic [3:0]  opcode;
  logic [3:0]  hop;
  logic        header;
  logic        is_request;
  logic        is_reply;
  logic        for_us;
  logic        take_slot;
  logic        take_busy;
  logic        drop;
  logic        pass;
  logic        pass_more;
  logic [31:0] pass_data;

  assign opcode = in_data_q[31:28];
  assign hop = in_data_q[27:24];
  assign header = in_valid_q && !expect_data_q;
  assign is_request = (opcode == OPCODE_READ) || (opcode == OPCODE_WRITE);
  assign is_reply = (opcode == OPCODE_READ_REPLY) || (opcode == OPCODE_WRITE_REPLY)
                 || (opcode == OPCODE_BUSY_REPLY) || (opcode == OPCODE_ERROR_REPLY);
  assign for_us = header && !is_reply && (hop == 4'd0);
  assign take_slot = for_us && (slot_state_q == SLOT_IDLE);
  assign take_busy = for_us && !take_slot && !busy_valid_q;
  assign drop = for_us && !take_slot && busy_valid_q;

  always_comb begin
    pass = 1'b0;
    pass_more = 1'b0;
    pass_data = in_data_q;
    if (in_valid_q && expect_data_q) begin
      pass = (data_route_q == ROUTE_PASS);
    end else if (header && !for_us) begin
      pass = 1'b1;
      pass_more = is_reply || (opcode == OPCODE_WRITE);
      if (is_request)
        pass_data[27:24] = hop - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_data_q <= 1'b0;
      data_route_q <= ROUTE_PASS;
    end else if (in_valid_q) begin
      if (expect_data_q) begin
        expect_data_q <= 1'b0;
      end else if (is_reply || (opcode == OPCODE_WRITE)) begin
        expect_data_q <= 1'b1;
        if (!for_us)
          data_route_q <= ROUTE_PASS;
        else if (take_slot)
          data_route_q <= ROUTE_TAKE;
        else
          data_route_q <= ROUTE_DISCARD;
      end
    end
  end

  // bridge, reset from both sides
  logic bridge_reset_n;
  logic acknowledge_sync;
  logic bridge_done;

  assign bridge_reset_n = reset_n && core_reset_n;

  htg_sync u_sync_acknowledge (
    .clk      (clk),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  assign bridge_done = (acknowledge_sync == request_toggle);

  // the request slot
  logic [7:0]  slot_sequence_q;
  logic [11:0] slot_address_q;
  logic        slot_write_q;
  logic [1:0]  slot_kind_q;
  logic [31:0] slot_reply_data_q;
  logic [31:0] drop_count_q;
  logic        issue;
  logic        reply_header_sent;
  logic        busy_header_sent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_state_q <= SLOT_IDLE;
    end else begin
      case (slot_state_q)
        SLOT_IDLE: begin
          if (take_slot) begin
            if (!is_request || !core_reset_n)
              slot_state_q <= SLOT_REPLY;
            else if (opcode == OPCODE_WRITE)
              slot_state_q <= SLOT_DATA;
            else if (in_data_q[11:0] == ADDRESS_RING_DROPS)
              slot_state_q <= SLOT_REPLY;
            else
              slot_state_q <= SLOT_BRIDGE;
          end
        end
        SLOT_DATA: begin
          if (in_valid_q) begin
            if (!core_reset_n || (slot_address_q == ADDRESS_RING_DROPS))
              slot_state_q <= SLOT_REPLY;
            else
              slot_state_q <= SLOT_BRIDGE;
          end
        end
        SLOT_BRIDGE: begin
          if (!core_reset_n || bridge_done)
            slot_state_q <= SLOT_REPLY;
        end
        SLOT_REPLY: begin
          if (reply_header_sent)
            slot_state_q <= SLOT_IDLE;
        end
      endcase
    end
  end

  // a read goes to the core with its header, a write with its data beat
  logic issue_read;
  logic issue_write;

  assign issue_read = take_slot && (opcode == OPCODE_READ) && core_reset_n
                   && (in_data_q[11:0] != ADDRESS_RING_DROPS);
  assign issue_write = (slot_state_q == SLOT_DATA) && in_valid_q && core_reset_n
                    && (slot_address_q != ADDRESS_RING_DROPS);
  assign issue = issue_read || issue_write;

  always_ff @(posedge clk) begin
    if (take_slot) begin
      slot_sequence_q <= in_data_q[23:16];
      slot_address_q <= in_data_q[11:0];
      slot_write_q <= (opcode == OPCODE_WRITE);
    end
  end

  // reply opcode (8, 9 or 11, kept as its low bits) and data, set as the slot enters its reply state
  always_ff @(posedge clk) begin
    if ((slot_state_q == SLOT_IDLE) && take_slot) begin
      slot_kind_q <= (!is_request || !core_reset_n) ? OPCODE_ERROR_REPLY[1:0] : OPCODE_READ_REPLY[1:0];
      slot_reply_data_q <= (!is_request || !core_reset_n) ? 32'd0 : drop_count_q;
    end else if ((slot_state_q == SLOT_DATA) && in_valid_q) begin
      slot_kind_q <= OPCODE_ERROR_REPLY[1:0];
      slot_reply_data_q <= 32'd0;
    end else if ((slot_state_q == SLOT_BRIDGE) && !core_reset_n) begin
      slot_kind_q <= OPCODE_ERROR_REPLY[1:0];
      slot_reply_data_q <= 32'd0;
    end else if ((slot_state_q == SLOT_BRIDGE) && bridge_done) begin
      if (response_error) begin
        slot_kind_q <= OPCODE_ERROR_REPLY[1:0];
        slot_reply_data_q <= 32'd0;
      end else if (slot_write_q) begin
        slot_kind_q <= OPCODE_WRITE_REPLY[1:0];
        slot_reply_data_q <= 32'd0;
      end else begin
        slot_kind_q <= OPCODE_READ_REPLY[1:0];
        slot_reply_data_q <= response_data;
      end
    end
  end

  // held request for the core
  logic request_clk;

  htg_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= issue_write;
    request_address <= issue_write ? slot_address_q : in_data_q[11:0];
    request_data <= in_data_q;
  end

  always_ff @(posedge clk) begin
    if (!bridge_reset_n)
      request_toggle <= 1'b0;
    else if (issue)
      request_toggle <= !request_toggle;
  end

  // busy reply and drops
  logic [7:0]  busy_sequence_q;
  logic [11:0] busy_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_valid_q <= 1'b0;
      drop_count_q <= 32'd0;
    end else begin
      if (take_busy)
        busy_valid_q <= 1'b1;
      else if (busy_header_sent)
        busy_valid_q <= 1'b0;
      if (drop && (drop_count_q != 32'hFFFF_FFFF))
        drop_count_q <= drop_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_busy) begin
      busy_sequence_q <= in_data_q[23:16];
      busy_address_q <= in_data_q[11:0];
    end
  end

  // output: reply data beat, buffered beats, a packet in progress, a reply header, passing beats
  logic [1:0]       buffer_count_q;
  logic [1:0][32:0] buffer_q;
  logic             reply_data_due_q;
  logic [31:0]      reply_data_q;
  logic             out_more_q;
  logic             reply_ready;
  logic             send_reply;
  logic             send_buffer;
  logic             send_pass;
  logic             push;
  logic             out_valid;
  logic [31:0]      out_data;
  logic             out_more;

  assign reply_ready = (slot_state_q == SLOT_REPLY) || busy_valid_q;
  assign send_buffer = !reply_data_due_q && (buffer_count_q != 2'd0);
  assign send_reply = !reply_data_due_q && (buffer_count_q == 2'd0) && !out_more_q && reply_ready;
  assign send_pass = pass && !reply_data_due_q && (buffer_count_q == 2'd0) && !send_reply;
  assign push = pass && !send_pass;
  assign reply_header_sent = send_reply && (slot_state_q == SLOT_REPLY);
  assign busy_header_sent = send_reply && (slot_state_q != SLOT_REPLY);

  always_comb begin
    out_valid = 1'b1;
    out_more = 1'b0;
    out_data = 32'd0;
    if (reply_data_due_q) begin
      out_data = reply_data_q;
    end else if (send_buffer) begin
      out_data = buffer_q[0][31:0];
      out_more = buffer_q[0][32];
    end else if (reply_header_sent) begin
      out_data = {2'b10, slot_kind_q, 4'd0, slot_sequence_q, 4'd0, slot_address_q};
      out_more = 1'b1;
    end else if (busy_header_sent) begin
      out_data = {OPCODE_BUSY_REPLY, 4'd0, busy_sequence_q, 4'd0, busy_address_q};
      out_more = 1'b1;
    end else if (send_pass) begin
      out_data = pass_data;
      out_more = pass_more;
    end else begin
      out_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_count_q <= 2'd0;
      reply_data_due_q <= 1'b0;
      out_more_q <= 1'b0;
    end else begin
      reply_data_due_q <= send_reply;
      if (out_valid)
        out_more_q <= out_more;
      case ({push, send_buffer})
        2'b10: buffer_count_q <= buffer_count_q + 2'd1;
        2'b01: buffer_count_q <= buffer_count_q - 2'd1;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (send_reply)
      reply_data_q <= reply_header_sent ? slot_reply_data_q : 32'd0;
    if (send_buffer)
      buffer_q[0] <= buffer_q[1];
    if (push) begin
      if (send_buffer)
        buffer_q[buffer_count_q - 2'd1] <= {pass_more, pass_data};
      else
        buffer_q[buffer_count_q] <= {pass_more, pass_data};
    end
  end

  // east register
  always_ff @(posedge clk) begin
    if (!reset_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= out_valid;
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_data;
  end

endmodule
