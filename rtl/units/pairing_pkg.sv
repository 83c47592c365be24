// Core control types

package pairing_pkg;
  import sorter_pkg::*;

  // Sizes
  localparam int TABLE_ENTRIES = 64;
  localparam int TABLE_INDEX_BITS = 6;
  localparam int HANDLES = 256;
  localparam int HANDLE_INDEX_BITS = 8;
  localparam int HANDLE_BITS = 9;
  localparam int RECORD_BITS = $bits(object_record_t);
  localparam int RECORD_WORDS = 15;

  // A stored record takes two rows, words 0 to 6 and words 7 to 14
  localparam int RECORD_LOW_WORDS = 7;
  localparam int RECORD_LOW_BITS = 32 * RECORD_LOW_WORDS;
  localparam int RECORD_ROW_BITS = RECORD_BITS - RECORD_LOW_BITS;
  localparam int RESULT_WORDS = 52;
  localparam logic [31:0] DEADLINE_CYCLES = 32'd480000;
  localparam logic [3:0] NO_CLASS = 4'd15;

  typedef logic [HANDLE_BITS-1:0] handle_t;

  // Pending record in a view's table, columns mirrored for view B
  typedef struct packed {
    line_number_t first;
    line_number_t last;
    column_t xmin;
    column_t xmax;
    logic [14:0] column_q4;
    logic [11:0] cy_q4;
    logic [7:0] flags;
    handle_t handle;
    logic [15:0] order;
  } entry_t;

  // Job as pairing forms it, with the command's columns and lines
  typedef struct packed {
    logic [31:0] number;
    line_number_t step;
    logic [3:0] cause;
    logic [7:0] flags;
    logic has_a;
    logic has_b;
    handle_t handle_a;
    handle_t handle_b;
    line_number_t last_a;
    line_number_t last_b;
    line_number_t first;
    line_number_t last;
    column_t xmin;
    column_t xmax;
  } job_t;

  typedef struct packed {
    logic [31:0] deadline;
    logic [31:0] cut_start;
    logic [31:0] finish;
  } projection_t;

  typedef struct packed {
    job_t job;
    projection_t projection;
  } admitted_t;

  // Outcome of one job, handed to the result router
  typedef struct packed {
    job_t job;
    projection_t projection;
    logic [3:0] cause;
    logic [3:0] class_code;
    logic [31:0] actual_finish;
    logic [7:0][31:0] scores;
  } decision_t;

  // One view's part of a cutter job
  typedef struct packed {
    line_number_t first;
    slot_t first_slot;
    logic [8:0] height;
    column_t xmin;
    column_t xmax;
    logic [14:0] cx_q4;
    logic [11:0] cy_q4;
    logic signed [15:0] phi;
  } cut_view_t;

  // Result queue entry, a data word or a stored record's place
  typedef enum logic [1:0] {
    RESULT_DATA = 2'd0,
    RESULT_RECORD = 2'd1,
    RESULT_RECORD_LAST = 2'd2
  } result_kind_t;

  typedef struct packed {
    result_kind_t kind;
    logic [31:0] data;
  } result_entry_t;

  // Serial line and time arithmetic
  function automatic logic line_after(line_number_t a, line_number_t b);
    line_number_t difference;
    difference = a - b;
    return !difference[23] && difference != '0;
  endfunction

  function automatic logic time_after(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return !difference[31] && difference != '0;
  endfunction

  // Judge order by the sign of the difference alone, one carry chain deep.
  // This equals the serial rule except at a distance of exactly half the range,
  // which the callers' operands never reach.
  function automatic logic line_earlier(line_number_t a, line_number_t b);
    return 1'((a - b) >> 23);
  endfunction

  function automatic logic time_earlier(logic [31:0] a, logic [31:0] b);
    return 1'((a - b) >> 31);
  endfunction

  // Causes
  function automatic logic [3:0] flag_cause(logic [7:0] flags);
    if (flags[FLAG_TRUNCATED]) return CAUSE_TRUNCATED;
    if (flags[FLAG_TOO_LONG]) return CAUSE_TOO_LONG;
    if (flags[FLAG_OVERFLOW]) return CAUSE_OVERFLOW;
    return CAUSE_CLASSIFIED;
  endfunction

  function automatic logic [3:0] lowest_cause(logic [3:0] first, logic [3:0] second);
    if (first == 4'd0) return second;
    if (second == 4'd0) return first;
    return (first < second) ? first : second;
  endfunction

  function automatic logic [1:0] half_mask(column_t xmin, column_t xmax);
    return {xmax >= 11'd1024, xmin < 11'd1024};
  endfunction

endpackage
