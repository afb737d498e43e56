// Atomic ALU unit testbench
module atc_alu_tb;
  import atc_pkg::*;

  import "DPI-C" function void atc_alu_model(
    input int opcode,
    input int mask,
    input bit [127:0] old,
    input bit [127:0] operand,
    output bit [127:0] result
  );
  import "DPI-C" function int unsigned atc_fp32_add_model(input int unsigned augend, input int unsigned addend);
  import "DPI-C" function void atc_alu_model_report();

  localparam int INTERVAL = 2 * ALU_PASSES;

  typedef struct {
    longint       due;
    logic [127:0] word;
    logic [4:0]   opcode;
    logic [3:0]   mask;
    logic [127:0] old;
    logic [127:0] operand;
  } expected_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [4:0]   in_opcode = '0;
  logic [3:0]   in_mask = '0;
  logic [127:0] in_old = '0;
  logic [127:0] in_operand = '0;
  logic         out_valid;
  logic [127:0] out_new;

  longint       cycle = 0;
  int           errors = 0;
  int           checked = 0;
  int           issued = 0;
  bit           have_last = 1'b0;
  logic [127:0] last_word;
  expected_t    pending[$];

  always #5 clk = ~clk;

  atc_alu dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_opcode(in_opcode),
    .in_mask(in_mask),
    .in_old(in_old),
    .in_operand(in_operand),
    .out_valid(out_valid),
    .out_new(out_new)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check every result against the model and the hold rule
  always @(negedge clk) begin
    if (rst_n) begin
      if (pending.size() > 0 && pending[0].due == cycle) begin
        expected_t entry;
        entry = pending.pop_front();
        checked++;
        if (out_valid !== 1'b1) begin
          errors++;
          $display("ERROR cycle %0d: out_valid low, result of opcode %h expected", cycle, entry.opcode);
        end else if (out_new !== entry.word) begin
          errors++;
          $display("ERROR cycle %0d: opcode %h mask %h", cycle, entry.opcode, entry.mask);
          $display("  old      %h", entry.old);
          $display("  operand  %h", entry.operand);
          $display("  expected %h", entry.word);
          $display("  got      %h", out_new);
        end
        last_word = out_new;
        have_last = 1'b1;
      end else begin
        if (out_valid !== 1'b0) begin
          errors++;
          $display("ERROR cycle %0d: out_valid high with no result due", cycle);
        end
        if (have_last && out_new !== last_word) begin
          errors++;
          $display("ERROR cycle %0d: out_new changed between results", cycle);
        end
      end
      if (errors > 20) begin
        $display("FAIL: too many errors");
        $finish;
      end
    end
  end

  // Drive one operation and predict its result
  task automatic issue(input logic [4:0] opcode, input logic [3:0] mask, input logic [127:0] old,
                       input logic [127:0] operand);
    expected_t entry;
    bit [127:0] result;
    @(negedge clk);
    in_valid = 1'b1;
    in_opcode = opcode;
    in_mask = mask;
    in_old = old;
    in_operand = operand;
    atc_alu_model(int'(opcode), int'(mask), old, operand, result);
    entry.due = cycle + longint'(ALU_LATENCY);
    entry.word = result;
    entry.opcode = opcode;
    entry.mask = mask;
    entry.old = old;
    entry.operand = operand;
    pending.push_back(entry);
    issued++;
  endtask

  // Idle with junk on the inputs
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_opcode = 5'($urandom());
      in_mask = 4'($urandom());
      in_old = {$urandom(), $urandom(), $urandom(), $urandom()};
      in_operand = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  endtask

  task automatic issue_spaced(input logic [4:0] opcode, input logic [3:0] mask, input logic [127:0] old,
                              input logic [127:0] operand);
    issue(opcode, mask, old, operand);
    idle(INTERVAL - 1);
  endtask

  function automatic logic [127:0] replicate(input logic [31:0] value);
    return {value, value, value, value};
  endfunction

  function automatic logic [127:0] replicate64(input logic [63:0] value);
    return {value, value};
  endfunction

  // Check a hand-computed FP sum in the model, then in every element of the ALU
  task automatic fp_case(input logic [31:0] augend, input logic [31:0] addend, input logic [31:0] sum);
    logic [31:0] model_sum;
    model_sum = atc_fp32_add_model(augend, addend);
    if (model_sum !== sum) begin
      errors++;
      $display("ERROR model: %h + %h gives %h, expected %h", augend, addend, model_sum, sum);
    end
    issue_spaced(OP_FADD, 4'hF, replicate(augend), replicate(addend));
    issue_spaced(OP_FADD, 4'hF, replicate(addend), replicate(augend));
  endtask

  // Directed FP cases
  task automatic directed_fp();
    $display("directed: FP32 add");
    fp_case(32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000);
    fp_case(32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002);
    fp_case(32'h3F80_0000, 32'h3380_0001, 32'h3F80_0001);
    fp_case(32'h3FC0_0000, 32'h3FC0_0000, 32'h4040_0000);
    fp_case(32'h3FFF_FFFF, 32'h3380_0000, 32'h4000_0000);
    fp_case(32'h3F80_0000, 32'hB300_0000, 32'h3F80_0000);
    fp_case(32'h3F80_0000, 32'hB300_0001, 32'h3F7F_FFFF);
    fp_case(32'h3F80_0000, 32'hBF7F_FFFF, 32'h3380_0000);
    fp_case(32'h4049_0FDB, 32'hC049_0FDB, 32'h0000_0000);
    fp_case(32'hC049_0FDB, 32'h4049_0FDB, 32'h0000_0000);
    fp_case(32'h0000_0000, 32'h8000_0000, 32'h0000_0000);
    fp_case(32'h8000_0000, 32'h8000_0000, 32'h8000_0000);
    fp_case(32'h0000_0000, 32'h0000_0000, 32'h0000_0000);
    fp_case(32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000);
    fp_case(32'h7F80_0000, 32'h3F80_0000, 32'h7F80_0000);
    fp_case(32'hFF80_0000, 32'hFF80_0000, 32'hFF80_0000);
    fp_case(32'h3F80_0000, 32'hFF80_0000, 32'hFF80_0000);
    fp_case(32'h7F80_0000, 32'h0000_0001, 32'h7F80_0000);
    fp_case(32'h7F80_0001, 32'h3F80_0000, 32'h7FC0_0000);
    fp_case(32'hFFC1_2345, 32'h7F80_0000, 32'h7FC0_0000);
    fp_case(32'h7FC0_0000, 32'h7FC0_0000, 32'h7FC0_0000);
    fp_case(32'h0000_0001, 32'h0000_0001, 32'h0000_0000);
    fp_case(32'h8040_0000, 32'h8000_0001, 32'h8000_0000);
    fp_case(32'h8040_0000, 32'h0000_0001, 32'h0000_0000);
    fp_case(32'h0040_0000, 32'h3F80_0000, 32'h3F80_0000);
    fp_case(32'h807F_FFFF, 32'h0080_0000, 32'h0080_0000);
    fp_case(32'h0080_0001, 32'h8080_0000, 32'h0000_0000);
    fp_case(32'h8080_0001, 32'h0080_0000, 32'h8000_0000);
    fp_case(32'h00C0_0000, 32'h8080_0000, 32'h0000_0000);
    fp_case(32'h0100_0000, 32'h8080_0000, 32'h0080_0000);
    fp_case(32'h0080_0000, 32'h0000_0000, 32'h0080_0000);
    fp_case(32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h7F80_0000);
    fp_case(32'hFF7F_FFFF, 32'hFF7F_FFFF, 32'hFF80_0000);
    fp_case(32'h7F7F_FFFF, 32'h7300_0000, 32'h7F80_0000);
    fp_case(32'h7F7F_FFFF, 32'h72FF_FFFF, 32'h7F7F_FFFF);
    fp_case(32'h7F7F_FFFE, 32'h7300_0000, 32'h7F7F_FFFE);
    fp_case(32'h7F00_0000, 32'h7F00_0000, 32'h7F80_0000);
    fp_case(32'h4B7F_FFFF, 32'h3F00_0000, 32'h4B80_0000);
    fp_case(32'h3F80_0000, 32'h0080_0000, 32'h3F80_0000);

    // Mixed elements and partial masks
    issue_spaced(OP_FADD, 4'h5, {32'h3F80_0000, 32'h4000_0000, 32'h7F80_0000, 32'h0000_0001},
                 {32'h3F80_0000, 32'hC000_0000, 32'hFF80_0000, 32'h0000_0001});
    issue_spaced(OP_FADD, 4'hA, {32'h3F80_0000, 32'h4000_0000, 32'h7F80_0000, 32'h0000_0001},
                 {32'h3F80_0000, 32'hC000_0000, 32'hFF80_0000, 32'h0000_0001});
  endtask

  // Directed integer cases
  task automatic directed_integer();
    logic [63:0] pairs[6];
    pairs = '{64'h0000_0000_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_8000_0000,
              64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF, 64'h0000_0000_7FFF_FFFF};

    $display("directed: integer extremes and 64-bit carry");
    issue_spaced(OP_ADD, 4'hF, replicate(32'hFFFF_FFFF), replicate(32'h1));
    issue_spaced(OP_ADD | 5'h10, 4'hF, {64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_FFFF_FFFF}, {64'h1, 64'h1});
    issue_spaced(OP_ADD | 5'h10, 4'h3, {64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_FFFF_FFFF}, {64'h1, 64'h1});
    issue_spaced(OP_ADD | 5'h10, 4'hC, {64'h7FFF_FFFF_FFFF_FFFF, 64'h0000_0000_FFFF_FFFF}, {64'h1, 64'h1});
    issue_spaced(OP_ADD | 5'h10, 4'hF, {64'h0000_0001_FFFF_FFFF, 64'hFFFF_FFFF_0000_0000},
                 {64'h0000_0000_0000_0001, 64'h0000_0001_0000_0000});

    for (int op = int'(OP_SMIN); op <= int'(OP_UMAX); op++) begin
      issue_spaced(5'(op), 4'hF, {32'h8000_0000, 32'h7FFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000},
                   {32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_0000, 32'hFFFF_FFFF});
      issue_spaced(5'(op), 4'hF, {32'h8000_0000, 32'h8000_0001, 32'h1234_5678, 32'hFFFF_FFFE},
                   {32'h8000_0001, 32'h8000_0000, 32'h1234_5678, 32'hFFFF_FFFF});
      foreach (pairs[i]) begin
        foreach (pairs[j]) begin
          issue_spaced(5'(op) | 5'h10, 4'hF, {pairs[i], pairs[j]}, {pairs[j], pairs[i]});
        end
      end
    end

    for (int op = int'(OP_AND); op <= int'(OP_XCHG); op++) begin
      issue_spaced(5'(op), 4'h9, {32'hF0F0_F0F0, 32'hFFFF_0000, 32'h1234_5678, 32'h0000_FFFF},
                   {32'h0FF0_0FF0, 32'h00FF_00FF, 32'h8765_4321, 32'hFFFF_FFFF});
      issue_spaced(5'(op) | 5'h10, 4'hC, {32'hF0F0_F0F0, 32'hFFFF_0000, 32'h1234_5678, 32'h0000_FFFF},
                   {32'h0FF0_0FF0, 32'h00FF_00FF, 32'h8765_4321, 32'hFFFF_FFFF});
    end

    $display("directed: CAS hit and miss in every element");
    for (int element = 0; element < 4; element++) begin
      logic [127:0] old;
      old = {32'hDDDD_0003, 32'hCCCC_0002, 32'hBBBB_0001, 32'hAAAA_0000};
      issue_spaced(OP_CAS, 4'(1 << element), old, {32'h0, old[32*element +: 32], 32'h0, 32'h5A5A_0000 + 32'(element)});
      issue_spaced(OP_CAS, 4'(1 << element), old, {32'h0, old[32*element +: 32] ^ 32'h1, 32'h0, 32'h5A5A_0000});
    end
    for (int element = 0; element < 2; element++) begin
      logic [127:0] old;
      old = {64'hDDDD_0003_CCCC_0002, 64'hBBBB_0001_AAAA_0000};
      issue_spaced(OP_CAS | 5'h10, 4'(3 << 2 * element), old, {old[64*element +: 64], 64'h5A5A_0001_5A5A_0000});
      issue_spaced(OP_CAS | 5'h10, 4'(3 << 2 * element), old, {old[64*element +: 64] ^ 64'h1, 64'h5A5A_0001_5A5A_0000});
      issue_spaced(OP_CAS | 5'h10, 4'(3 << 2 * element), old,
                   {old[64*element +: 64] ^ 64'h8000_0000_0000_0000, 64'h5A5A_0001_5A5A_0000});
    end

    $display("directed: empty mask");
    for (int op = int'(OP_ADD); op <= int'(OP_FADD); op++) begin
      issue_spaced(5'(op), 4'h0, {$urandom(), $urandom(), $urandom(), $urandom()},
                   {$urandom(), $urandom(), $urandom(), $urandom()});
    end
  endtask

  // Random values with a bias to boundaries
  function automatic logic [31:0] random_integer(input logic [31:0] near);
    logic [31:0] extremes[8];
    extremes = '{32'h0, 32'h1, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001, 32'hFFFF_FFFE,
                 32'h7FFF_FFFE};
    case ($urandom_range(0, 7))
      0: return extremes[$urandom_range(0, 7)];
      1: return near;
      2: return near + 32'($urandom_range(0, 4)) - 32'd2;
      3: return 32'($urandom_range(0, 4)) - 32'd2;
      default: return $urandom();
    endcase
  endfunction

  function automatic logic [31:0] random_float(input logic [31:0] near);
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    sign = 1'($urandom());
    fraction = 23'($urandom());
    case ($urandom_range(0, 15))
      0: exponent = 8'd0;
      1: exponent = 8'd255;
      2: exponent = 8'(253 + $urandom_range(0, 1));
      3: exponent = 8'(1 + $urandom_range(0, 2));
      4, 5: begin
        exponent = near[30:23];
        fraction = near[22:0] ^ 23'($urandom_range(0, 7));
        sign = !near[31];
      end
      6, 7: begin
        exponent = 8'(int'(near[30:23]) + $urandom_range(0, 2) - 1);
        sign = !near[31];
      end
      8, 9, 10, 11: exponent = 8'(int'(near[30:23]) + $urandom_range(0, 60) - 30);
      default: exponent = 8'($urandom_range(1, 254));
    endcase
    case ($urandom_range(0, 7))
      0: fraction = 23'd0;
      1: fraction = 23'h7F_FFFF;
      2: fraction = fraction & 23'h7F_FF00;
      default: ;
    endcase
    return {sign, exponent, fraction};
  endfunction

  // Random legal operation
  task automatic random_operation();
    logic [3:0]   operation;
    logic         wide;
    logic [3:0]   mask;
    logic [127:0] old;
    logic [127:0] operand;

    operation = 4'($urandom_range(0, 10));
    wide = operation != OP_FADD[3:0] && 1'($urandom());
    mask = 4'($urandom());
    if (wide) begin
      mask = {mask[1], mask[1], mask[0], mask[0]};
    end
    if (operation == OP_CAS[3:0]) begin
      mask = wide ? (($urandom_range(0, 1) != 0) ? 4'hC : 4'h3) : 4'(1 << $urandom_range(0, 3));
    end

    for (int element = 0; element < 4; element++) begin
      if (operation == OP_FADD[3:0]) begin
        old[32*element +: 32] = random_float(random_float(32'h3F80_0000));
        operand[32*element +: 32] = random_float(old[32*element +: 32]);
      end else begin
        old[32*element +: 32] = random_integer($urandom());
        operand[32*element +: 32] = random_integer(old[32*element +: 32]);
      end
    end

    // Make about half of the swaps hit, and some miss by one half
    if (operation == OP_CAS[3:0] && $urandom_range(0, 1) == 1) begin
      int first;
      first = 0;
      for (int element = 3; element >= 0; element--) begin
        if (mask[element]) begin
          first = element;
        end
      end
      if (wide) begin
        operand[127:64] = old[32*first +: 64];
        if ($urandom_range(0, 3) == 0) begin
          int half;
          int bit_index;
          half = $urandom_range(0, 1);
          bit_index = $urandom_range(0, 31);
          operand[64 + 32*half +: 32] ^= 32'(1) << bit_index;
        end
      end else begin
        operand[95:64] = old[32*first +: 32];
      end
    end

    issue({wide, operation}, mask, old, operand);
  endtask

  initial begin
    int operations;
    int seed;
    if (!$value$plusargs("operations=%d", operations)) begin
      operations = 100000;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("ALU_LANES %0d, latency %0d, one operation every %0d cycles", ALU_LANES, ALU_LATENCY, INTERVAL);

    idle(3);
    rst_n = 1'b1;

    directed_integer();
    directed_fp();
    $display("directed: %0d operations issued", issued);

    // Random operations, some back to back and some with gaps
    for (int count = 1; count <= operations; count++) begin
      random_operation();
      idle(INTERVAL - 1 + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 4) : 0));
      if (count % 20000 == 0) begin
        $display("random: %0d operations, %0d errors", count, errors);
      end
    end
    idle(ALU_LATENCY + 2);

    atc_alu_model_report();
    if (pending.size() != 0) begin
      errors++;
      $display("ERROR %0d results never arrived", pending.size());
    end
    if (errors == 0) begin
      $display("PASS: %0d results checked", checked);
    end else begin
      $display("FAIL: %0d errors in %0d results", errors, checked);
    end
    $finish;
  end

endmodule
