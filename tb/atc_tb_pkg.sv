// Testbench common state
package atc_tb_pkg;

  import atc_pkg::*;
  import atc_ref_pkg::*;

  // Request as the LSU offers it
  typedef struct {
    logic [ADDR_W-1:0] addr;
    word_t operand;
    logic [OPCODE_W-1:0] opcode;
    logic [MASK_W-1:0] mask;
    logic [SCOPE_W-1:0] scope;
    int gap;
  } lsu_request_t;

  // Error count and run state
  int unsigned error_count = 0;
  int unsigned error_limit = 25;
  bit stop_requested = 0;
  longint core_cycle = 0;
  bit checks_enabled = 0;
  bit verbose = 0;

  // L2 backing memory shared by the L2 model and the scoreboard
  atc_memory l2_image;

  // Pending-table occupancy of each bank, kept by the probe that only `make tb` binds into the banks
  bit pending_probe_bound = 0;
  int pending_peak[BANKS];
  logic [PENDING_ENTRIES-1:0] pending_used[BANKS];
  bit resource_waiting[BANKS];

  // Waits from a tag write to execution, kept by the wait probe while a case watches the bank
  bit wait_probe_bound = 0;
  bit wait_watch[BANKS];
  int wait_tracked[BANKS];
  int wait_worst[BANKS];
  int wait_worst_rank[BANKS];
  int wait_worst_raw[BANKS];
  int wait_over[BANKS];
  int wait_again[BANKS];
  int wait_upgrades[BANKS];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) $display("ERROR [%0t ps, cycle %0d] %s", $time, core_cycle, message);
    if (error_count == error_limit) $display("ERROR: error limit reached, stopping soon");
    if (error_count >= error_limit) stop_requested = 1;
  endfunction

  function automatic void note(string message);
    $display("[%0t ps, cycle %0d] %s", $time, core_cycle, message);
  endfunction

  // Pseudo-random numbers, identical in every simulator
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return random32() % limit;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic word_t random_word();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Address of a word from its fields
  function automatic logic [ADDR_W-1:0] make_address(logic [TAG_W-1:0] tag, int set, int bank, int word);
    return {tag, SET_W'(set), BANK_W'(bank), WORD_W'(word), 4'h0};
  endfunction

  function automatic logic [ADDR_W-7:0] line_of(logic [ADDR_W-1:0] addr);
    return addr[ADDR_W-1:6];
  endfunction

  function automatic word_addr_t word_of(logic [ADDR_W-1:0] addr);
    return addr[ADDR_W-1:4];
  endfunction

endpackage
