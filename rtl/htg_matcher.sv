// Matcher of one record slot. A start writes the row timestamp into the tag table
// and opens its tag, and an end on an open tag reads it back and gives the latency in
// rows. Each tag keeps the age epoch of its start, and when the epoch steps (each 2^30
// rows) a tag started two epochs earlier is closed as stale. A resync beat closes every
// open tag, and samples pass with the latencies' delay to keep the slot in order.
module htg_matcher (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        record_valid,
  input  logic        record_resync,
  input  logic [31:0] record,
  input  logic [31:0] timestamp,
  input  logic [31:0] timestamp_delayed,
  input  logic        age_step,
  input  logic [1:0]  epoch,
  input  logic        clear_counters,

  output logic        match_valid,
  output logic [5:0]  match_metric,
  output logic [31:0] match_value,

  output logic [31:0] orphan_count,
  output logic [31:0] restart_count,
  output logic [31:0] stale_count,
  output logic [31:0] resync_close_count
);

  import htg_pkg::*;

  // record decode
  logic [1:0] kind;
  logic [7:0] tag;
  logic       resync;
  logic       is_start;
  logic       is_end;
  logic       is_sample;
  logic       tag_open;

  logic [255:0]      open_q;
  logic [255:0][1:0] start_epoch_q;

  assign kind = record[KIND_MSB:KIND_LSB];
  assign tag = record[TAG_MSB:0];
  assign resync = record_valid && record_resync;
  assign is_start = record_valid && (kind == KIND_START);
  assign is_end = record_valid && (kind == KIND_END);
  assign is_sample = record_valid && (kind == KIND_SAMPLE);
  assign tag_open = open_q[tag] && !resync;

  // open bits and start epochs
  logic [255:0] start_hit;
  logic [255:0] open_kept;
  logic [255:0] due;
  logic [255:0] stale;
  logic [1:0]   stale_epoch_q;

  // local copy of epoch - 2, to keep the compares off the timestamp's wide fanout
  always_ff @(posedge clk) begin
    if (!reset_n)
      stale_epoch_q <= 2'd2;
    else if (age_step)
      stale_epoch_q <= epoch - 2'd1;
  end

  // due: open tags that an age step in this cycle would close
  always_comb begin
    for (int index = 0; index < 256; index++) begin
      start_hit[index] = is_start && (tag == 8'(index));
      open_kept[index] = open_q[index] && !resync && !(is_end && (tag == 8'(index)));
      due[index] = open_kept[index] && (start_epoch_q[index] == stale_epoch_q);
      stale[index] = age_step && due[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      open_q <= '0;
    else
      open_q <= start_hit | (open_kept & ~stale);
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 256; index++) begin
      if (start_hit[index])
        start_epoch_q[index] <= epoch;
    end
  end

  // tag table: one access a cycle
  logic [31:0] start_time;

  htg_ram_256x32 u_ram (
    .clk          (clk),
    .enable       (is_start || is_end),
    .write_enable (is_start),
    .address      (tag),
    .write_data   (timestamp),
    .read_data    (start_time)
  );

  // latency or sample, one cycle after the table
  logic        pair_q;
  logic        sample_q;
  logic [5:0]  metric_q;
  logic [23:0] sample_value_q;
  logic        orphan_q;
  logic        restart_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_q <= 1'b0;
      sample_q <= 1'b0;
      orphan_q <= 1'b0;
      restart_q <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      pair_q <= is_end && tag_open;
      sample_q <= is_sample;
      orphan_q <= is_end && !tag_open;
      restart_q <= is_start && tag_open;
      match_valid <= pair_q || sample_q;
    end
  end

  // the select sits on the register side, so the table's data passes only the subtractor
  logic [31:0] minuend;
  logic [31:0] subtrahend;

  assign minuend = pair_q ? timestamp_delayed : {8'd0, sample_value_q};
  assign subtrahend = pair_q ? start_time : 32'd0;

  always_ff @(posedge clk) begin
    metric_q <= record[METRIC_MSB:METRIC_LSB];
    sample_value_q <= record[VALUE_MSB:0];
    match_metric <= metric_q;
    match_value <= minuend - subtrahend;
  end

  // tags closed at once
  logic       closed_valid;
  logic       closed_resync;
  logic [8:0] closed_count;

  htg_match_popcount u_popcount (
    .clk           (clk),
    .reset_n       (reset_n),
    .count_valid   (resync || age_step),
    .count_resync  (resync),
    .closed        (resync ? open_q : due),
    .result_valid  (closed_valid),
    .result_resync (closed_resync),
    .result        (closed_count)
  );

  // status counters, saturating
  always_ff @(posedge clk) begin
    if (!reset_n || clear_counters) begin
      orphan_count <= 32'd0;
      restart_count <= 32'd0;
      stale_count <= 32'd0;
      resync_close_count <= 32'd0;
    end else begin
      if (orphan_q && (orphan_count != 32'hFFFF_FFFF))
        orphan_count <= orphan_count + 32'd1;
      if (restart_q && (restart_count != 32'hFFFF_FFFF))
        restart_count <= restart_count + 32'd1;
      if (closed_valid && !closed_resync)
        stale_count <= saturating_add(stale_count, closed_count);
      if (closed_valid && closed_resync)
        resync_close_count <= saturating_add(resync_close_count, closed_count);
    end
  end

  // carry select: the upper bits' increment does not wait for the low add
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [8:0] amount);
    logic [9:0]  low;
    logic [22:0] upper_next;
    low = {1'b0, count[8:0]} + {1'b0, amount};
    upper_next = count[31:9] + 23'd1;
    if (!low[9])
      return {count[31:9], low[8:0]};
    else if (&count[31:9])
      return 32'hFFFF_FFFF;
    else
      return {upper_next, low[8:0]};
  endfunction

endmodule
