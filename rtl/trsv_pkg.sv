// ============================================================================
// trsv_pkg.sv : tile-wide sizes and entry formats
// ============================================================================

package trsv_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int ROB_ROWS      = 64;
  localparam int CACHE_ROWS    = 2048;
  localparam int FAR_LIMIT     = 2048;
  localparam int NEAR_LIMIT    = 63;
  localparam int MISS_ENTRIES  = 16;
  localparam int STORE_ENTRIES = 256;
  localparam int SLOTS         = 4;

  // ==========================================================================
  // Slot classes
  // ==========================================================================

  typedef enum logic [2:0] {
    CLASS_ABSENT = 3'd0,
    CLASS_FAR    = 3'd1,
    CLASS_NEAR   = 3'd2,
    CLASS_MISS   = 3'd3,
    CLASS_ERROR  = 3'd4
  } slot_class_t;

  // ==========================================================================
  // Half-beat descriptor
  // ==========================================================================

  // Row tag is the row index mod 128: the ROB slot and one more bit, enough
  // to order any two rows that can be in flight together.
  typedef struct packed {
    logic       valid;       // the half holds a group
    logic       row_end;     // the row's stream part ends with this half
    logic       parked;      // group is of the parked kind
    logic       first;       // first group of its kind in the row
    logic       parity;      // group index of its kind, mod 2
    logic       displace;    // parked group that becomes the held group
    logic [6:0] row_tag;
  } half_meta_t;

  // ==========================================================================
  // Lane FIFO entry, one slot of one beat
  // ==========================================================================

  // ref holds c mod 2048 for far and near slots, and the miss table index
  // for miss slots. Lanes 0 and 1 carry the first half's descriptor, lanes
  // 2 and 3 the second's.
  typedef struct packed {
    logic [4:0]  spare;
    half_meta_t  meta;
    slot_class_t cls;
    logic [10:0] ref_index;
    logic [31:0] value;
  } lane_entry_t;

  // ==========================================================================
  // Operand buffer head, offered to the issue stage
  // ==========================================================================

  typedef struct packed {
    lane_entry_t entry;
    logic        resolved;   // operand present, or no operand needed
    logic [31:0] operand;    // x(c) when resolved
  } lane_head_t;

  // ==========================================================================
  // Result bus
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [6:0]  row_tag;
    logic [10:0] row_index;  // r mod 2048, the cache slot
    logic [31:0] value;
  } result_t;

  // ==========================================================================
  // Cache bank map
  // ==========================================================================

  // Bank c[3:1] + c[8:6] mod 8, one to one within each word c[10:4]
  function automatic logic [2:0] cache_bank(input logic [10:0] column);
    cache_bank = column[3:1] + column[8:6];
  endfunction

  function automatic logic [6:0] cache_word(input logic [10:0] column);
    cache_word = column[10:4];
  endfunction

  // ==========================================================================
  // Done rule
  // ==========================================================================

  // Producer tag is done when it is older than the oldest row in flight, or
  // its ROB slot's done bit is set. Tags are mod 128 and a near producer is
  // never more than 63 rows from the oldest row in flight.
  function automatic logic producer_done(input logic [6:0]  producer_tag,
                                         input logic [6:0]  oldest_tag,
                                         input logic [63:0] done_bits);
    logic [6:0] distance;
    distance = producer_tag - oldest_tag;
    producer_done = distance[6] | done_bits[producer_tag[5:0]];
  endfunction

endpackage
