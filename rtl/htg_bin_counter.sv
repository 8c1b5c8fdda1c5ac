// One copy of a histogram: 256 bins of 32 bits in a 128x64 RAM, two bins a word.
// A hit reads its word in the first cycle and writes it back incremented in the
// second, taking the forward register instead of the RAM when the hit ahead of it
// wrote the same word. Scan reads, clears and presets use the ports in other cycles.
module htg_bin_counter (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        hit_valid,
  input  logic [7:0]  hit_bin,

  input  logic        scan_read,
  input  logic [6:0]  scan_word,
  output logic [63:0] scan_data,

  input  logic        maintain_valid,
  input  logic        maintain_clear,
  input  logic [6:0]  maintain_word,
  input  logic        maintain_half,
  input  logic [31:0] maintain_value,

  output logic        applied,
  output logic        saturated
);

  // first cycle: read and compare with the write ahead
  logic [6:0] read_word;
  logic       read_enable;
  logic       same_word;

  logic        increment_q;
  logic        write_q;
  logic [6:0]  write_word_q;
  logic        half_q;
  logic        clear_q;
  logic        preset_q;
  logic        alternate_q;
  logic        forward_hit_q;
  logic [3:0]  scan_forward_q;
  logic [63:0] forward_q;

  assign read_word = hit_valid ? hit_bin[7:1] : scan_word;
  assign read_enable = hit_valid | scan_read;
  assign same_word = increment_q && (write_word_q == read_word);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      increment_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      increment_q <= hit_valid && !maintain_valid;
      write_q <= hit_valid || maintain_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_word_q <= maintain_valid ? maintain_word : hit_bin[7:1];
    half_q <= maintain_valid ? maintain_half : hit_bin[0];
    clear_q <= maintain_valid && maintain_clear;
    preset_q <= maintain_valid && !maintain_clear;
    alternate_q <= maintain_valid || (hit_valid && same_word);
    forward_hit_q <= same_word;
    scan_forward_q <= {4{same_word}};
  end

  // second cycle: increment and write back
  // Both candidate words are incremented in parallel and the select comes last,
  // so the RAM data passes only the incrementer and one mux on its way back.
  logic [63:0] ram_data;
  logic [31:0] ram_next_low;
  logic [31:0] ram_next_high;
  logic [31:0] forward_next_low;
  logic [31:0] forward_next_high;
  logic [31:0] alternate_low;
  logic [31:0] alternate_high;
  logic [31:0] next_low;
  logic [31:0] next_high;
  logic [63:0] base_word;
  logic [63:0] write_mask;
  logic        ram_full_low;
  logic        ram_full_high;
  logic        forward_full_low;
  logic        forward_full_high;
  logic        half_full;

  assign ram_full_low = &ram_data[31:0];
  assign ram_full_high = &ram_data[63:32];
  assign forward_full_low = &forward_q[31:0];
  assign forward_full_high = &forward_q[63:32];

  assign ram_next_low = (ram_data[31:0] + 32'd1) | {32{ram_full_low}};
  assign ram_next_high = (ram_data[63:32] + 32'd1) | {32{ram_full_high}};
  assign forward_next_low = (forward_q[31:0] + 32'd1) | {32{forward_full_low}};
  assign forward_next_high = (forward_q[63:32] + 32'd1) | {32{forward_full_high}};

  // clear and preset data ride on the register side of the select
  always_comb begin
    if (clear_q) begin
      alternate_low = 32'd0;
      alternate_high = 32'd0;
    end else if (preset_q) begin
      alternate_low = maintain_value;
      alternate_high = maintain_value;
    end else begin
      alternate_low = forward_next_low;
      alternate_high = forward_next_high;
    end
  end

  assign next_low = alternate_q ? alternate_low : ram_next_low;
  assign next_high = alternate_q ? alternate_high : ram_next_high;
  assign base_word = alternate_q ? forward_q : ram_data;
  assign write_mask = {{32{clear_q | half_q}}, {32{clear_q | !half_q}}};

  always_comb begin
    if (forward_hit_q)
      half_full = half_q ? forward_full_high : forward_full_low;
    else
      half_full = half_q ? ram_full_high : ram_full_low;
  end

  // the forward register always takes the merged word; it is read only after a write
  always_ff @(posedge clk) begin
    forward_q[63:32] <= half_q ? next_high : base_word[63:32];
    forward_q[31:0] <= half_q ? base_word[31:0] : next_low;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      applied <= 1'b0;
      saturated <= 1'b0;
    end else begin
      applied <= increment_q && !half_full;
      saturated <= increment_q && half_full;
    end
  end

  htg_ram_128x64 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_word),
    .read_data     (ram_data),
    .write_enable  (write_q),
    .write_address (write_word_q),
    .write_data    ({next_high, next_low}),
    .write_mask    (write_mask)
  );

  // scan word, from the forward register when the scan read met a write
  // The select has four copies of forward_hit_q of its own, to keep the 64 scan loads off
  // the loop and each copy's load small.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++)
      scan_data[16*quarter +: 16] = scan_forward_q[quarter] ? forward_q[16*quarter +: 16] : ram_data[16*quarter +: 16];
  end

endmodule
