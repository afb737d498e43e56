// Bank types
package atc_bank_pkg;

  import atc_pkg::*;

  // Request as it travels through the bank
  typedef struct packed {
    logic [LINE_ADDR_W-1:0] line;
    logic [WORD_W-1:0] word;
    logic [DATA_W-1:0] operand;
    logic [OPCODE_W-1:0] opcode;
    logic [MASK_W-1:0] mask;
    logic [SCOPE_W-1:0] scope;
    logic [REQ_TAG_W-1:0] tag;
    logic port;
  } request_t;

  // Tag array entry
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [STATE_W-1:0] state;
    logic [SCOPE_W-1:0] scope;
    logic [EXPIRY_W-1:0] expiry;
  } tag_entry_t;

  // Work for the data stage
  typedef enum logic [1:0] {
    KIND_HIT = 2'd0,
    KIND_ILLEGAL = 2'd1,
    KIND_ACTION = 2'd2
  } op_kind_e;

  typedef struct packed {
    op_kind_e kind;
    request_t req;
    logic [1:0] way;
    logic [TAG_W-1:0] victim_tag;
    logic writeback;
    logic retire;
    logic [2:0] command;
    logic [L2_SLOT_W-1:0] slot;
  } op_t;

  // Outgoing messages
  typedef struct packed {
    logic [LINE_ADDR_W-1:0] line;
    logic [WORD_W-1:0] word;
    logic [DATA_W-1:0] data;
    logic [L2_OPCODE_W-1:0] opcode;
    logic [MASK_W-1:0] mask;
    logic [SCOPE_W-1:0] scope;
    logic [L2_SLOT_W-1:0] slot;
  } l2_message_t;

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [REQ_TAG_W-1:0] tag;
    logic [STATUS_W-1:0] status;
    logic port;
  } response_t;

  // Pending table geometry
  localparam int PENDING_INDEX_W = $clog2(PENDING_ENTRIES);
  localparam int PENDING_ROW_W = 64;

endpackage
