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
  // A test arms it with +rf_fault=TEXT, where TEXT is part of this instance's
  // path, and +rf_fault_addr, +rf_fault_bit and +rf_fault_value. The cell
  // sticks at +rf_fault_from_ns, or from time 0 without it, so that one run
  // can test fault-free first. Without +rf_fault every instance stays
  // fault-free.
  bit         fault_on = 1'b0;
  logic [4:0] fault_address = 5'd0;
  logic [5:0] fault_bit = 6'd0;
  logic       fault_value = 1'b0;

  function automatic bit path_has(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) return 1'b0;
    for (int i = 0; i <= path.len() - part.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    string part;
    int address;
    int bit_index;
    int value;
    int from_ns;

    path = $sformatf("%m");
    if ($value$plusargs("rf_fault=%s", part) && path_has(path, part)) begin
      if (!$value$plusargs("rf_fault_addr=%d", address)) address = 0;
      if (!$value$plusargs("rf_fault_bit=%d", bit_index)) bit_index = 0;
      if (!$value$plusargs("rf_fault_value=%d", value)) value = 0;
      if (!$value$plusargs("rf_fault_from_ns=%d", from_ns)) from_ns = 0;
      if (address < 0 || address > 31 || bit_index < 0 || bit_index > 45 || value < 0 || value > 1 || from_ns < 0)
        $fatal(1, "%s: rf_fault word %0d bit %0d value %0d from %0d ns out of range", path, address, bit_index,
               value, from_ns);
      fault_address = 5'(address);
      fault_bit = 6'(bit_index);
      fault_value = value[0];
      $display("%s: bit %0d of word %0d stuck at %0d from %0d ns", path, bit_index, address, value, from_ns);

      // arm at the given time
      if (from_ns > 0) #(from_ns * 1ns);
      fault_on = 1'b1;
      $display("%s: stuck-at cell armed at %0.1f ns", path, $realtime);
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
