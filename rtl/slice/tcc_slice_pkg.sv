// Slice types

package tcc_slice_pkg;

  // Completion status codes
  localparam logic [3:0] STATUS_OK           = 4'd0;
  localparam logic [3:0] STATUS_FABRIC_ERROR = 4'd1;
  localparam logic [3:0] STATUS_RETRY        = 4'd2;
  localparam logic [3:0] STATUS_TIMEOUT      = 4'd3;
  localparam logic [3:0] STATUS_FILL_ERROR   = 4'd4;

  // MSHR states
  localparam logic [1:0] MSHR_FETCH  = 2'd0;
  localparam logic [1:0] MSHR_FILLED = 2'd1;
  localparam logic [1:0] MSHR_ERROR  = 2'd2;

  // Slot wait states
  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_MSHR = 2'd1;
  localparam logic [1:0] WAIT_FREE = 2'd2;
  localparam logic [1:0] WAIT_HELD = 2'd3;

  typedef struct packed {
    logic fill;
    logic request;
    logic response;
    logic read_row;
    logic lookup;
  } op_kind_t;

  // Operation record from P0 to P2
  typedef struct packed {
    op_kind_t    kind;
    logic        replay;
    logic        engine_entry;
    logic [2:0]  mshr;
    logic [19:0] dest;
    logic [9:0]  index;
    logic [3:0]  opcode;
    logic [15:0] host_tag;
    logic [36:0] msg_info;
    logic        resend;
    logic [7:0]  slot;
    logic [23:0] seq;
    logic [7:0]  status;
  } operation_t;

  typedef struct packed {
    logic [23:0] next_seq;
    logic [23:0] acked_seq;
    logic [7:0]  credits;
    logic [7:0]  flags;
  } context_t;

  typedef struct packed {
    logic [23:0] seq;
    logic [19:0] dest;
    logic [15:0] host_tag;
    logic [3:0]  opcode;
  } row_t;

  typedef struct packed {
    logic       valid;
    logic       dirty;
    logic [9:0] tag;
  } way_entry_t;

  // Tag SRAM word without its zero bits 63:51
  typedef struct packed {
    logic [2:0]       lru;
    way_entry_t [3:0] ways;
  } tag_word_t;

  // Slot change made by the operation in P3
  typedef struct packed {
    logic       touch;
    logic [7:0] slot;
    logic       write_valid;
    logic       valid;
    logic       write_parked;
    logic       parked;
    logic       write_retry;
    logic [1:0] retry;
    logic       write_timer;
    logic [1:0] wait_state;
    logic [3:0] timer;
  } slot_update_t;

  function automatic logic [9:0] hash_index(input logic [19:0] dest);
    return dest[9:0] ^ {dest[14:10], dest[19:15]};
  endfunction

  function automatic logic [9:0] fold_tag(input logic [9:0] tag);
    return {tag[4:0], tag[9:5]};
  endfunction

endpackage
