// Single-port SRAM model with BIST port

module sram_single_port_model #(
  parameter int ADDRESS_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  logic                     functional_clock,
  input  logic                     functional_men,
  input  logic                     functional_wen,
  input  logic                     functional_ren,
  input  logic [ADDRESS_WIDTH-1:0] functional_addr,
  input  logic [DATA_WIDTH-1:0]    functional_din,
  input  logic [DATA_WIDTH-1:0]    functional_bm,
  input  logic                     bist_clock,
  input  logic                     bist_en,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [ADDRESS_WIDTH-1:0] bist_addr,
  input  logic [DATA_WIDTH-1:0]    bist_din,
  input  logic [DATA_WIDTH-1:0]    bist_bm,
  output logic [DATA_WIDTH-1:0]    dout
);

  localparam int WORDS = 1 << ADDRESS_WIDTH;
  localparam int FAULTS_MAX = 16;

  logic [DATA_WIDTH-1:0] memory [0:WORDS-1];
  logic [DATA_WIDTH-1:0] read_data;

  int fault_count;
  int fault_address [0:FAULTS_MAX-1];
  int fault_bit [0:FAULTS_MAX-1];
  logic fault_value [0:FAULTS_MAX-1];

  string instance_path;
  bit enable_check;
  logic enable_previous;
  logic enable_changed_previous;
  logic access_previous;
  bit armed;

  assign dout = read_data;

  // Apply the stuck-at faults to a word on its way out
  function automatic logic [DATA_WIDTH-1:0] read_word(input logic [ADDRESS_WIDTH-1:0] address, input logic [DATA_WIDTH-1:0] word);
    logic [DATA_WIDTH-1:0] result;
    result = word;
    for (int index = 0; index < fault_count; index++) begin
      if (fault_address[index] == int'(address)) begin
        result[fault_bit[index]] = fault_value[index];
      end
    end
    return result;
  endfunction

  // Read or write one port
  task automatic access(input logic men, input logic wen, input logic ren, input logic [ADDRESS_WIDTH-1:0] address, input logic [DATA_WIDTH-1:0] din, input logic [DATA_WIDTH-1:0] bm);
    logic [DATA_WIDTH-1:0] word;
    if (men === 1'b1) begin
      if ($isunknown({wen, ren}) || (($isunknown(address)) && (wen === 1'b1 || ren === 1'b1))) begin
        read_data <= 'x;
      end else if (wen === 1'b1) begin
        word = (memory[address] & ~bm) | (din & bm);
        memory[address] = word;
        if (ren === 1'b1) begin
          read_data <= read_word(address, word);
        end
      end else if (ren === 1'b1) begin
        read_data <= read_word(address, memory[address]);
      end
    end else if (men !== 1'b0) begin
      read_data <= 'x;
    end
  endtask

  always @(posedge functional_clock) begin
    if (bist_en === 1'b0) begin
      access(functional_men, functional_wen, functional_ren, functional_addr, functional_din, functional_bm);
    end
  end

  always @(posedge bist_clock) begin
    if (bist_en === 1'b1) begin
      access(bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm);
    end
  end

  // Check that no access lies within one cycle of a change of the BIST enable
  // The check is armed at the first edge with neither port accessing. From a
  // random start the enable registers, which have no reset, settle during
  // reset while the memory enables still hold their start values.
  always @(posedge functional_clock) begin
    logic access_now;
    logic enable_changed;
    access_now = ((functional_men === 1'b1) && (functional_wen === 1'b1 || functional_ren === 1'b1)) || ((bist_men === 1'b1) && (bist_wen === 1'b1 || bist_ren === 1'b1));
    enable_changed = !$isunknown(bist_en) && !$isunknown(enable_previous) && (bist_en != enable_previous);
    if (enable_check && armed && ((enable_changed && (access_now || access_previous)) || (enable_changed_previous && access_now))) begin
      $error("%s: access within one cycle of a change of A_BIST_EN", instance_path);
    end
    if (!access_now) begin
      armed <= 1'b1;
    end
    enable_previous <= bist_en;
    enable_changed_previous <= enable_changed;
    access_previous <= access_now;
  end

  // Read the fault list and options once
  initial begin : read_options
    string path;
    string list;
    int start;
    fault_count = 0;
    enable_check = !$test$plusargs("sram_skip_enable_check");
    enable_previous = 1'bx;
    enable_changed_previous = 1'b0;
    access_previous = 1'b0;
    armed = 1'b0;
    path = wrapper_path($sformatf("%m"));
    instance_path = path;
    if ($value$plusargs("sram_fault=%s", list)) begin
      start = 0;
      for (int index = 0; index <= list.len(); index++) begin
        if (index == list.len() || list.getc(index) == ",") begin
          if (index > start) begin
            add_fault(path, list.substr(start, index - 1));
          end
          start = index + 1;
        end
      end
    end
  end

  // Cut the path at the macro instance, leaving the wrapper's path. Tools differ in whether %m names the initial block, so the cut is made at the last '.u_macro' and not at the end.
  function automatic string wrapper_path(input string path);
    string token;
    token = ".u_macro";
    for (int index = path.len() - token.len(); index >= 0; index--) begin
      if (path.substr(index, index + token.len() - 1) == token && (index + token.len() == path.len() || path.getc(index + token.len()) == ".")) begin
        return path.substr(0, index - 1);
      end
    end
    token = ".u_core";
    for (int index = path.len() - token.len(); index >= 0; index--) begin
      if (path.substr(index, index + token.len() - 1) == token && (index + token.len() == path.len() || path.getc(index + token.len()) == ".")) begin
        return path.substr(0, index - 1);
      end
    end
    return path;
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (text.len() < tail.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Compare the last levels of a path with a name, level by level. A netlist
  // reader may prefix a flattened instance's name (u_bank0.u_macro becomes
  // u_u_bank0.u_macro), so a level may end with its name after an underscore.
  function automatic bit same_tail(input string path, input string name);
    string path_levels [$];
    string name_levels [$];
    string level;
    level = "";
    for (int index = 0; index <= path.len(); index++) begin
      if (index == path.len() || path.getc(index) == ".") begin
        path_levels.push_back(level);
        level = "";
      end else begin
        level = {level, path.substr(index, index)};
      end
    end
    for (int index = 0; index <= name.len(); index++) begin
      if (index == name.len() || name.getc(index) == ".") begin
        name_levels.push_back(level);
        level = "";
      end else begin
        level = {level, name.substr(index, index)};
      end
    end
    if (name_levels.size() > path_levels.size()) begin
      return 1'b0;
    end
    for (int offset = 1; offset <= name_levels.size(); offset++) begin
      string path_level;
      string name_level;
      path_level = path_levels[path_levels.size() - offset];
      name_level = name_levels[name_levels.size() - offset];
      if (!(path_level == name_level || ends_with(path_level, {"_", name_level}))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int parse_number(input string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      return text.substr(2, text.len() - 1).atohex();
    end
    return text.atoi();
  endfunction

  // Take one name:address:bit:value entry if its name matches this instance
  function automatic void add_fault(input string path, input string entry);
    int colons [0:2];
    int found;
    string name;
    int address;
    int bit_index;
    int value;
    found = 0;
    for (int index = entry.len() - 1; index >= 0 && found < 3; index--) begin
      if (entry.getc(index) == ":") begin
        colons[2 - found] = index;
        found++;
      end
    end
    if (found < 3 || colons[0] == 0) begin
      $error("%s: malformed +sram_fault entry '%s'", path, entry);
      return;
    end
    name = entry.substr(0, colons[0] - 1);
    if (!(path == name || ends_with(path, {".", name}) || same_tail(path, name))) begin
      return;
    end
    address = parse_number(entry.substr(colons[0] + 1, colons[1] - 1));
    bit_index = parse_number(entry.substr(colons[1] + 1, colons[2] - 1));
    value = parse_number(entry.substr(colons[2] + 1, entry.len() - 1));
    if (address < 0 || address >= WORDS || bit_index < 0 || bit_index >= DATA_WIDTH || value < 0 || value > 1 || fault_count == FAULTS_MAX) begin
      $error("%s: +sram_fault entry '%s' does not fit this memory", path, entry);
      return;
    end
    fault_address[fault_count] = address;
    fault_bit[fault_count] = bit_index;
    fault_value[fault_count] = value[0];
    fault_count++;
    $display("%s: address %0d bit %0d stuck at %0d", path, address, bit_index, value);
  endfunction

endmodule
