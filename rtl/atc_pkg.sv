// Atomic cache constants
package atc_pkg;

  // Size parameter
  // Only 2 and 4 are buildable: a 64-bit element needs an aligned lane pair in one pass.
  localparam int ALU_LANES = 4;
  localparam int ALU_PASSES = 4 / ALU_LANES;
  localparam int ALU_LATENCY = 1 + ALU_PASSES;

  // Address split
  localparam int ADDR_W = 48;
  localparam int DATA_W = 128;
  localparam int LINE_ADDR_W = 39;
  localparam int TAG_W = 34;
  localparam int SET_W = 5;
  localparam int WORD_W = 2;
  localparam int BANK_W = 3;

  // Geometry
  localparam int BANKS = 8;
  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int WORDS = 4;
  localparam int ELEMENTS = 4;

  // Request fields
  localparam int OPCODE_W = 5;
  localparam int MASK_W = 4;
  localparam int SCOPE_W = 2;
  localparam int REQ_TAG_W = 16;
  localparam int STATUS_W = 2;

  // Tag entry
  localparam int EXPIRY_W = 8;
  localparam int STATE_W = 2;
  localparam int TAG_ENTRY_W = TAG_W + STATE_W + SCOPE_W + EXPIRY_W;

  // Lease clock and configuration
  localparam int LEASE_LEN_W = 7;
  localparam int LEASE_LEN_MAX = 64;
  localparam int LEASE_DIV_W = 16;
  localparam int LEASE_DIV_MIN = 64;
  localparam int LEASE_DIV_RESET = 1024;
  localparam int LEASE_LEN_RESET = 16;
  localparam int IDLE_DELAY_RESET = 8;

  // Queues and tables
  localparam int BANK_QUEUE_DEPTH = 4;
  localparam int PENDING_ENTRIES = 16;
  localparam int RSP_FIFO_DEPTH = 4;

  // L2 port
  localparam int L2_OPCODE_W = 8;
  localparam int L2_SLOTS = 4;
  localparam int L2_SLOT_W = 2;
  localparam int L2_ID_W = 1 + BANK_W + L2_SLOT_W;
  localparam int FILL_KIND_W = 2;
  localparam int OUTSTANDING_W = 6;

  // Test
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 16;
  localparam int TOP_FABRIC_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS;
  localparam int BANK_MACROS = 7;
  localparam int BIST_FLAGS = BANKS * BANK_MACROS;
  localparam logic [31:0] JTAG_IDCODE = 32'h0A7C_0001;
  localparam logic [31:0] BLOCK_ID = 32'h4154_0100;

  // Atomic opcodes; bit 4 selects 64-bit elements
  localparam logic [4:0] OP_ADD = 5'h00;
  localparam logic [4:0] OP_SMIN = 5'h01;
  localparam logic [4:0] OP_SMAX = 5'h02;
  localparam logic [4:0] OP_UMIN = 5'h03;
  localparam logic [4:0] OP_UMAX = 5'h04;
  localparam logic [4:0] OP_AND = 5'h05;
  localparam logic [4:0] OP_OR = 5'h06;
  localparam logic [4:0] OP_XOR = 5'h07;
  localparam logic [4:0] OP_XCHG = 5'h08;
  localparam logic [4:0] OP_CAS = 5'h09;
  localparam logic [4:0] OP_FADD = 5'h0A;
  localparam int OP_SIZE_BIT = 4;

  // Scopes
  localparam logic [1:0] SCOPE_BLOCK = 2'd0;
  localparam logic [1:0] SCOPE_DEVICE = 2'd1;
  localparam logic [1:0] SCOPE_SYSTEM = 2'd2;

  // Response status
  localparam logic [1:0] STATUS_LOCAL = 2'd0;
  localparam logic [1:0] STATUS_FORWARDED = 2'd1;
  localparam logic [1:0] STATUS_ILLEGAL = 2'd2;

  // L2 commands in opcode bits [7:5]; bits [4:0] carry the atomic opcode
  localparam logic [2:0] L2_ACQ_LEASE = 3'd1;
  localparam logic [2:0] L2_ACQ_EXCL = 3'd2;
  localparam logic [2:0] L2_UPGRADE = 3'd3;
  localparam logic [2:0] L2_WRITEBACK = 3'd4;
  localparam logic [2:0] L2_RELEASE = 3'd5;
  localparam logic [2:0] L2_ATOMIC = 3'd6;
  localparam logic [2:0] L2_RELEASE_ALL = 3'd7;

  // L2 fill kinds
  localparam logic [1:0] FILL_LEASE = 2'd0;
  localparam logic [1:0] FILL_EXCL = 2'd1;
  localparam logic [1:0] FILL_GRANT = 2'd2;
  localparam logic [1:0] FILL_ATOMIC = 2'd3;

  // Tag states
  localparam logic [1:0] STATE_LEASE_CLEAN = 2'd0;
  localparam logic [1:0] STATE_LEASE_DIRTY = 2'd1;
  localparam logic [1:0] STATE_EXCL_CLEAN = 2'd2;
  localparam logic [1:0] STATE_EXCL_DIRTY = 2'd3;

  // AHB register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LEASE_LEN = 12'h004;
  localparam logic [11:0] REG_LEASE_DIV = 12'h008;
  localparam logic [11:0] REG_SCOPE_POLICY = 12'h00C;
  localparam logic [11:0] REG_POWER_CTRL = 12'h010;
  localparam logic [11:0] REG_BIST_CTRL = 12'h014;
  localparam logic [11:0] REG_BIST_STATUS = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h01C;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h020;

  // TAP instructions
  localparam int JTAG_IR_W = 4;
  localparam logic [3:0] JTAG_IDCODE_IR = 4'b0001;
  localparam logic [3:0] JTAG_BIST_START_IR = 4'b1000;
  localparam logic [3:0] JTAG_BIST_STATUS_IR = 4'b1001;
  localparam logic [3:0] JTAG_BYPASS_IR = 4'b1111;
  localparam int JTAG_STATUS_W = BIST_FLAGS + 3;

endpackage
