// Shared sizes, record fields and the status that the front end reports
package htg_pkg;

  localparam int LANES = 4;
  localparam int SLOTS = 4;
  localparam int BLOCK_BITS = 66;
  localparam int BEAT_BITS = 128;
  localparam int RECORD_BITS = 32;
  localparam int BINS = 256;

  // record fields
  localparam int KIND_MSB = 31;
  localparam int KIND_LSB = 30;
  localparam int METRIC_MSB = 29;
  localparam int METRIC_LSB = 24;
  localparam int VALUE_MSB = 23;
  localparam int TAG_MSB = 7;

  typedef enum logic [1:0] {
    KIND_EMPTY  = 2'd0,
    KIND_SAMPLE = 2'd1,
    KIND_START  = 2'd2,
    KIND_END    = 2'd3
  } record_kind_t;

  // front end status, all in the core_clk domain
  typedef struct packed {
    logic [LANES-1:0]       lane_locked;
    logic [LANES-1:0]       lane_in_reset;
    logic                   aligned;
    logic [LANES-1:0][5:0]  lane_skew;
    logic [LANES-1:0][31:0] bad_header_count;
    logic [LANES-1:0]       elastic_overflow;
    logic [31:0]            realign_count;
    logic [31:0]            lost_record_count;
    logic [31:0]            deskew_overflow_count;
    logic [31:0]            skew_error_count;
    logic [31:0]            am_check_fail_count;
  } front_status_t;

  typedef struct packed {
    logic clear_counters;
    logic release_enable;
  } front_control_t;

endpackage
