// Model of the fakeram_256x128 macro
//
// Fault injection: +sram_fault=PATH,ADDR,BIT,VALUE with ADDR and BIT in decimal and VALUE 0 or
// 1 forces that bit of that word on every write and read. Several faults are given as one list
// separated by colons (PATH,ADDR,BIT,VALUE:PATH,ADDR,BIT,VALUE), because a simulator returns only
// the first of several plusargs with the same name. PATH selects every macro whose
// instance name (%m) contains it. Before the match, backslashes and spaces are dropped,
// brackets, dots and slashes become underscores, and runs of underscores count as one, in both
// names, and the path's segments must then appear in the instance name in the same order.
// So g_bank[2].u_bank.u_data_ram0, g_bank_2_.u_bank.u_data_ram0 and
// g_bank_2_u_bank_u_data_ram0 all select dut.g_bank[2].u_bank.u_data_ram0.u_macro, both in
// RTL simulation (where %m keeps the brackets of a generate loop) and in a netlist with
// flattened names.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int WORDS = 256;
  localparam int BITS = 128;

  logic [BITS-1:0] memory [WORDS];

  logic [BITS-1:0] fault_mask [WORDS];
  logic [BITS-1:0] fault_value [WORDS];

  string fault_macro;
  string fault_list;
  string fault_arg;
  string fault_path;
  int    fault_start;
  int    fault_comma;
  int    fault_word;
  int    fault_bit;
  int    fault_level;

  // Map separators to one underscore
  function automatic string canonical(string name);
    string result;
    byte   letter;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      letter = name.getc(i);
      if (letter == "[" || letter == "]" || letter == "." || letter == "/")
        letter = "_";
      if (letter != "\\" && letter != " "
          && !(letter == "_" && result.len() > 0 && result.getc(result.len() - 1) == "_"))
        result = $sformatf("%s%c", result, letter);
    end
    return result;
  endfunction

  // Split a canonical name into its segments
  function automatic void split(string name, ref string words[$]);
    string word;
    word = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name.getc(i) == "_") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = $sformatf("%s%c", word, name.getc(i));
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  // Match when every segment of part appears in text in the same order, because a flattened
  // netlist may add segments of its own between the levels of a name
  function automatic bit contains(string text, string part);
    string words[$];
    string wanted[$];
    int    at;
    split(text, words);
    split(part, wanted);
    if (wanted.size() == 0)
      return 0;
    at = 0;
    foreach (wanted[w]) begin
      while (at < words.size() && words[at] != wanted[w])
        at++;
      if (at == words.size())
        return 0;
      at++;
    end
    return 1;
  endfunction

  function automatic logic [BITS-1:0] faulty(logic [7:0] row, logic [BITS-1:0] word);
    return (word & ~fault_mask[row]) | fault_value[row];
  endfunction

  // Place one fault of the list if its path selects this macro
  task automatic place_fault(string entry);
    fault_comma = 0;
    while (fault_comma < entry.len() && entry.getc(fault_comma) != ",")
      fault_comma++;
    if (fault_comma == 0 || fault_comma >= entry.len() - 1
        || $sscanf(entry.substr(fault_comma + 1, entry.len() - 1), "%d,%d,%d",
                   fault_word, fault_bit, fault_level) != 3)
      $fatal(1, "%s: bad +sram_fault entry '%s', expected PATH,ADDR,BIT,VALUE", fault_macro, entry);
    fault_path = entry.substr(0, fault_comma - 1);
    if (contains(canonical(fault_macro), canonical(fault_path))) begin
      if (fault_word < 0 || fault_word >= WORDS || fault_bit < 0 || fault_bit >= BITS
          || fault_level < 0 || fault_level > 1)
        $fatal(1, "%s: +sram_fault entry %s is outside this %0dx%0d macro", fault_macro, entry, WORDS,
               BITS);
      fault_mask[fault_word][fault_bit] = 1'b1;
      fault_value[fault_word][fault_bit] = fault_level[0];
      $display("%s: bit %0d of word %0d stuck at %0d", fault_macro, fault_bit, fault_word,
               fault_level);
    end
  endtask

  // Contents and rd_out start at zero, and rd_out keeps its last value between reads instead of
  // going to X, so that gate-level runs from a random start stay deterministic.
  initial begin
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = '0;
      fault_mask[i] = '0;
      fault_value[i] = '0;
    end
    rd_out = '0;
    fault_macro = $sformatf("%m");

    // Split the list at colons
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      fault_start = 0;
      for (int i = 0; i <= fault_list.len(); i++) begin
        if (i == fault_list.len() || fault_list.getc(i) == ":") begin
          fault_arg = (i > fault_start) ? fault_list.substr(fault_start, i - 1) : "";
          place_fault(fault_arg);
          fault_start = i + 1;
        end
      end
    end
  end

  // Write or read one word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= faulty(addr_in, wd_in);
      else
        rd_out <= faulty(addr_in, memory[addr_in]);
    end
  end

endmodule
