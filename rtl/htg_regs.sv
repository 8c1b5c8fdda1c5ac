// Core register file and the core half of the ring bridge. A request from the ring
// node is seen as a change of its toggle; the held request is latched, decoded and
// answered in the next cycle, and the acknowledge toggles one cycle after the held
// response is written. The bridge half is reset by either the core or the ring reset,
// while the registers themselves follow the core reset only.
module htg_regs #(
  parameter int HISTOGRAMS = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_reset_n,
  input  logic        scan_en,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic        response_error,
  output logic [31:0] response_data,

  input  htg_pkg::front_status_t front_status,
  output logic        control_clear,

  input  logic [31:0] timestamp,
  output logic        timestamp_preset,
  output logic [31:0] timestamp_value,

  input  logic [3:0][31:0] orphan_count,
  input  logic [3:0][31:0] restart_count,
  input  logic [3:0][31:0] stale_count,
  input  logic [3:0][31:0] resync_close_count,

  output logic [7:0][19:0] trigger_config,
  output logic [7:0][31:0] trigger_threshold,
  output logic [7:0]       trigger_config_write,
  input  logic [7:0]       trigger_state,

  output logic [HISTOGRAMS-1:0]       hist_enable,
  output logic [HISTOGRAMS-1:0]       hist_log_linear,
  output logic [HISTOGRAMS-1:0][5:0]  hist_metric,
  output logic [HISTOGRAMS-1:0][4:0]  hist_shift,
  output logic [HISTOGRAMS-1:0][31:0] hist_offset,
  output logic [HISTOGRAMS-1:0][7:0]  hist_quantile,
  output logic [HISTOGRAMS-1:0]       hist_clear,
  output logic [HISTOGRAMS-1:0]       hist_preset,
  output logic [HISTOGRAMS-1:0][7:0]  preset_bin,
  output logic [HISTOGRAMS-1:0][1:0]  preset_copy,
  output logic [HISTOGRAMS-1:0][31:0] preset_value,
  output logic [HISTOGRAMS-1:0]       bin_arm,
  output logic [HISTOGRAMS-1:0][7:0]  bin_select,
  output logic [HISTOGRAMS-1:0]       max_revisit_clear,

  input  logic [HISTOGRAMS-1:0]       hist_saturated,
  input  logic [HISTOGRAMS-1:0]       hist_clearing,
  input  logic [HISTOGRAMS-1:0]       percentile_valid,
  input  logic [HISTOGRAMS-1:0][7:0]  percentile_bin,
  input  logic [HISTOGRAMS-1:0][47:0] hist_total,
  input  logic [HISTOGRAMS-1:0][31:0] max_revisit,
  input  logic [HISTOGRAMS-1:0][31:0] visits,
  input  logic [HISTOGRAMS-1:0]       bin_captured,
  input  logic [HISTOGRAMS-1:0][33:0] bin_data
);

  localparam logic [31:0] DESIGN_ID = 32'h4854_4701;

  // histogram word offsets
  localparam logic [4:0] HIST_CONFIG = 5'h00;
  localparam logic [4:0] HIST_OFFSET = 5'h01;
  localparam logic [4:0] HIST_QUANTILE = 5'h02;
  localparam logic [4:0] HIST_STATUS = 5'h03;
  localparam logic [4:0] HIST_TOTAL_LOW = 5'h04;
  localparam logic [4:0] HIST_TOTAL_HIGH = 5'h05;
  localparam logic [4:0] HIST_MAX_REVISIT = 5'h06;
  localparam logic [4:0] HIST_COMMAND = 5'h07;
  localparam logic [4:0] HIST_PRESET_SELECT = 5'h08;
  localparam logic [4:0] HIST_PRESET_VALUE = 5'h09;
  localparam logic [4:0] HIST_BIN_SELECT = 5'h0A;
  localparam logic [4:0] HIST_BIN_STATUS = 5'h0B;
  localparam logic [4:0] HIST_BIN_DATA_LOW = 5'h0C;
  localparam logic [4:0] HIST_BIN_DATA_HIGH = 5'h0D;
  localparam logic [4:0] HIST_VISITS = 5'h0E;

  // bridge, reset from both sides
  logic bridge_reset_n;
  logic request_sync;
  logic request_seen_q;
  logic new_request;
  logic access_q;
  logic done_q;

  assign bridge_reset_n = reset_n && ring_reset_n;

  htg_sync u_sync_request (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign new_request = (request_sync != request_seen_q);

  always_ff @(posedge clk) begin
    if (!bridge_reset_n) begin
      request_seen_q <= 1'b0;
      access_q <= 1'b0;
      done_q <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      access_q <= new_request;
      done_q <= access_q;
      if (done_q)
        acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // held request, taken once the toggle has passed the synchronizer
  logic        access_clk;
  logic        access_write_q;
  logic [11:0] access_address_q;
  logic [31:0] access_data_q;

  htg_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (new_request),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q <= request_write;
    access_address_q <= request_address;
    access_data_q <= request_data;
  end

  // address decode
  logic       global_space;
  logic       hist_space;
  logic [1:0] hist_index;
  logic [4:0] hist_offset_word;
  logic [6:0] global_word;
  logic       write;

  assign global_space = (access_address_q[11:7] == 5'b00000);
  assign hist_space = (access_address_q[11:7] == 5'b00010) && (32'(access_address_q[6:5]) < HISTOGRAMS);
  assign hist_index = access_address_q[6:5];
  assign hist_offset_word = access_address_q[4:0];
  assign global_word = access_address_q[6:0];
  assign write = access_q && access_write_q && bridge_reset_n;

  // read data and errors
  logic [HISTOGRAMS-1:0][15:0] total_high_q;
  logic [31:0] read_data;
  logic        known;
  logic        writable;
  logic        refused;

  always_comb begin
    read_data = 32'd0;
    known = 1'b0;
    writable = 1'b0;
    refused = 1'b0;

    if (global_space) begin
      known = 1'b1;
      case (global_word)
        7'h00: read_data = DESIGN_ID;
        7'h01: read_data = {20'd0, 4'd4, 4'd4, 4'(HISTOGRAMS)};
        7'h02: writable = 1'b1;
        7'h03: read_data = {16'd0, front_status.elastic_overflow, 3'd0, front_status.aligned,
                            front_status.lane_in_reset, front_status.lane_locked};
        7'h04: read_data = {2'd0, front_status.lane_skew[3], 2'd0, front_status.lane_skew[2],
                            2'd0, front_status.lane_skew[1], 2'd0, front_status.lane_skew[0]};
        7'h05: read_data = front_status.realign_count;
        7'h06: read_data = front_status.lost_record_count;
        7'h07: read_data = front_status.deskew_overflow_count;
        7'h08: read_data = front_status.skew_error_count;
        7'h09: read_data = front_status.am_check_fail_count;
        7'h0C, 7'h0D, 7'h0E, 7'h0F: read_data = front_status.bad_header_count[global_word[1:0]];
        7'h10: begin
          read_data = timestamp;
          writable = 1'b1;
        end
        7'h14, 7'h15, 7'h16, 7'h17: read_data = orphan_count[global_word[1:0]];
        7'h18, 7'h19, 7'h1A, 7'h1B: read_data = restart_count[global_word[1:0]];
        7'h1C, 7'h1D, 7'h1E, 7'h1F: read_data = stale_count[global_word[1:0]];
        7'h20, 7'h21, 7'h22, 7'h23: read_data = resync_close_count[global_word[1:0]];
        7'h40, 7'h42, 7'h44, 7'h46, 7'h48, 7'h4A, 7'h4C, 7'h4E: begin
          read_data = {8'd0, trigger_config[global_word[3:1]][19:4], 4'd0,
                       trigger_config[global_word[3:1]][3:0]};
          writable = 1'b1;
        end
        7'h41, 7'h43, 7'h45, 7'h47, 7'h49, 7'h4B, 7'h4D, 7'h4F: begin
          read_data = trigger_threshold[global_word[3:1]];
          writable = 1'b1;
        end
        7'h5F: read_data = {24'd0, trigger_state};
        default: known = 1'b0;
      endcase
    end else if (hist_space) begin
      for (int index = 0; index < HISTOGRAMS; index++) begin
        if (hist_index == 2'(index)) begin
          known = 1'b1;
          case (hist_offset_word)
            HIST_CONFIG: begin
              read_data = {19'd0, hist_shift[index], hist_metric[index],
                           hist_log_linear[index], hist_enable[index]};
              writable = 1'b1;
            end
            HIST_OFFSET: begin
              read_data = hist_offset[index];
              writable = 1'b1;
            end
            HIST_QUANTILE: begin
              read_data = {24'd0, hist_quantile[index]};
              writable = 1'b1;
            end
            HIST_STATUS: read_data = {16'd0, percentile_bin[index], 5'd0, percentile_valid[index],
                                      hist_clearing[index], hist_saturated[index]};
            HIST_TOTAL_LOW: read_data = hist_total[index][31:0];
            HIST_TOTAL_HIGH: read_data = {16'd0, total_high_q[index]};
            HIST_MAX_REVISIT: begin
              read_data = max_revisit[index];
              writable = 1'b1;
            end
            HIST_COMMAND: begin
              writable = 1'b1;
              refused = hist_enable[index]
                     || (access_data_q[1:0] == 2'b11)
                     || (access_data_q[1] && hist_clearing[index]);
            end
            HIST_PRESET_SELECT: begin
              read_data = {22'd0, preset_copy[index], preset_bin[index]};
              writable = 1'b1;
            end
            HIST_PRESET_VALUE: begin
              read_data = preset_value[index];
              writable = 1'b1;
            end
            HIST_BIN_SELECT: begin
              read_data = {24'd0, bin_select[index]};
              writable = 1'b1;
            end
            HIST_BIN_STATUS: read_data = {16'd0, bin_select[index], 7'd0, bin_captured[index]};
            HIST_BIN_DATA_LOW: read_data = bin_data[index][31:0];
            HIST_BIN_DATA_HIGH: read_data = {30'd0, bin_data[index][33:32]};
            HIST_VISITS: read_data = visits[index];
            default: known = 1'b0;
          endcase
        end
      end
    end
  end

  logic error;
  logic accepted_write;

  assign error = !known || (access_write_q && (!writable || refused));
  assign accepted_write = write && !error;

  // held response
  logic response_clk;

  htg_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_q),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= error;
    response_data <= access_write_q ? 32'd0 : read_data;
  end

  // high total word, latched when the low word is read
  always_ff @(posedge clk) begin
    for (int index = 0; index < HISTOGRAMS; index++) begin
      if (!reset_n)
        total_high_q[index] <= 16'd0;
      else if (access_q && !access_write_q && hist_space && (hist_index == 2'(index))
               && (hist_offset_word == HIST_TOTAL_LOW))
        total_high_q[index] <= hist_total[index][47:32];
    end
  end

  // global writes
  logic global_write;
  logic hist_write;

  assign global_write = accepted_write && global_space;
  assign hist_write = accepted_write && hist_space;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_clear <= 1'b0;
      timestamp_preset <= 1'b0;
      trigger_config_write <= 8'd0;
    end else begin
      control_clear <= global_write && (global_word == 7'h02) && access_data_q[0];
      timestamp_preset <= global_write && (global_word == 7'h10);
      for (int index = 0; index < 8; index++)
        trigger_config_write[index] <= global_write && (global_word == 7'(8'h40 + 2 * index));
    end
  end

  assign timestamp_value = access_data_q;

  for (genvar index = 0; index < 8; index++) begin : g_trigger_word
    htg_regs_word #(.WIDTH(20)) u_config (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write      (global_write && (global_word == 7'(8'h40 + 2 * index))),
      .write_data ({access_data_q[23:8], access_data_q[3:0]}),
      .value      (trigger_config[index])
    );

    htg_regs_word #(.WIDTH(32)) u_threshold (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write      (global_write && (global_word == 7'(8'h41 + 2 * index))),
      .write_data (access_data_q),
      .value      (trigger_threshold[index])
    );
  end

  // histogram writes
  for (genvar index = 0; index < HISTOGRAMS; index++) begin : g_hist_word
    logic selected;

    assign selected = hist_write && (hist_index == 2'(index));

    htg_regs_word #(.WIDTH(13)) u_config (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write      (selected && (hist_offset_word == HIST_CONFIG)),
      .write_data (access_data_q[12:0]),
      .value      ({hist_shift[index], hist_metric[index], hist_log_linear[index], hist_enable[index]})
    );

    htg_regs_word #(.WIDTH(32)) u_offset (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write      (selected && (hist_offset_word == HIST_OFFSET)),
      .write_data (access_data_q),
      .value      (hist_offset[index])
    );

    htg_regs_word #(.WIDTH(8)) u_quantile (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write      (selected && (hist_offset_word == HIST_QUANTILE)),
      .write_data (access_data_q[7:0]),
      .value      (hist_quantile[index])
    );

    htg_regs_word #(.WIDTH(10)) u_preset_select (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write      (selected && (hist_offset_word == HIST_PRESET_SELECT)),
      .write_data (access_data_q[9:0]),
      .value      ({preset_copy[index], preset_bin[index]})
    );

    htg_regs_word #(.WIDTH(32)) u_preset_value (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write      (selected && (hist_offset_word == HIST_PRESET_VALUE)),
      .write_data (access_data_q),
      .value      (preset_value[index])
    );

    htg_regs_word #(.WIDTH(8)) u_bin_select (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write      (selected && (hist_offset_word == HIST_BIN_SELECT)),
      .write_data (access_data_q[7:0]),
      .value      (bin_select[index])
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hist_clear[index] <= 1'b0;
        hist_preset[index] <= 1'b0;
        bin_arm[index] <= 1'b0;
        max_revisit_clear[index] <= 1'b0;
      end else begin
        hist_clear[index] <= selected && (hist_offset_word == HIST_COMMAND) && access_data_q[0];
        hist_preset[index] <= selected && (hist_offset_word == HIST_COMMAND) && access_data_q[1];
        bin_arm[index] <= selected && (hist_offset_word == HIST_BIN_SELECT);
        max_revisit_clear[index] <= selected && (hist_offset_word == HIST_MAX_REVISIT);
      end
    end
  end

endmodule
