// 32x46 register file model, one read and one write port

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [45:0] mem [32];

  // stuck-at fault
  // A test arms faults with +mem_fault=LIST, a comma-separated list of
  // PATH:WORD:BIT:VALUE:FROM_NS[:UNTIL_NS]. An instance takes the first fault
  // whose PATH parts, split at the dots, appear in that order in its own
  // path, so one text selects a macro in the RTL and in a flattened netlist.
  // The cell sticks at FROM_NS and is released at UNTIL_NS, so that one run
  // can test fault-free first and then several sets of faults in turn.
  // Without a fault that selects it, an instance stays fault-free.
  string      path = $sformatf("%m");
  bit         fault_on = 1'b0;
  logic [4:0] fault_address = 5'd0;
  logic [5:0] fault_bit = 6'd0;
  logic       fault_value = 1'b0;

  // field of a list
  function automatic string field(string text, int index, byte separator);
    int start;
    int count;
    start = 0;
    count = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == separator) begin
        if (count == index) return text.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    return "";
  endfunction

  // decimal number, or -1
  function automatic int number(string text);
    if (text.len() == 0) return -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") return -1;
    end
    return text.atoi();
  endfunction

  // parts of a path, in order
  function automatic bit path_has(string text, string parts);
    string part;
    int from;
    int found;
    from = 0;
    part = field(parts, 0, ".");
    if (part.len() == 0) return 1'b0;
    for (int k = 1; part.len() > 0; k++) begin
      found = -1;
      for (int i = from; i + part.len() <= text.len() && found < 0; i++) begin
        if (text.substr(i, i + part.len() - 1) == part) found = i;
      end
      if (found < 0) return 1'b0;
      from = found + part.len();
      part = field(parts, k, ".");
    end
    return 1'b1;
  endfunction

  initial begin
    string list;
    string fault;
    int address;
    int bit_index;
    int value;
    int from_ns;
    int until_ns;
    bit found;

    // take the first fault that selects this instance
    fault = "";
    found = 1'b0;
    if ($value$plusargs("mem_fault=%s", list)) begin
      for (int k = 0; !found && field(list, k, ",") != ""; k++) begin
        fault = field(list, k, ",");
        found = path_has(path, field(fault, 0, ":"));
      end
    end

    if (found) begin
      address = number(field(fault, 1, ":"));
      bit_index = number(field(fault, 2, ":"));
      value = number(field(fault, 3, ":"));
      from_ns = number(field(fault, 4, ":"));
      until_ns = (field(fault, 5, ":") == "") ? 0 : number(field(fault, 5, ":"));
      if (address < 0 || address > 31 || bit_index < 0 || bit_index > 45 || value < 0 || value > 1 || from_ns < 0 ||
          until_ns < 0 || (until_ns > 0 && until_ns <= from_ns))
        $fatal(1, "%s: mem_fault %s out of range", path, fault);
      fault_address = 5'(address);
      fault_bit = 6'(bit_index);
      fault_value = value[0];
      $display("%s: bit %0d of word %0d stuck at %0d from %0d ns%s", path, bit_index, address, value, from_ns,
               (until_ns > 0) ? $sformatf(" to %0d ns", until_ns) : "");

      // stick and release at the given times
      if (from_ns > 0) #(from_ns * 1ns);
      fault_on = 1'b1;
      $display("%s: stuck-at cell armed at %0.1f ns", path, $realtime);
      if (until_ns > 0) begin
        #((until_ns - from_ns) * 1ns);
        fault_on = 1'b0;
        $display("%s: stuck-at cell released at %0.1f ns", path, $realtime);
      end
    end
  end

  // read port, with the stuck bit taking over
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault_on && raddr_in == fault_address) rdata_out[fault_bit] <= fault_value;
    end
  end

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
