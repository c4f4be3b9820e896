// Behavioral model of the 256 x 256 single-port SRAM macro for simulation.
// Words never written read as X, and rd_out holds its value on idle and write cycles.

// FAULT INJECTION
// A testbench sets these to make one cell of one instance read as a stuck value. They are off by
// default, so the model is exact for every other use. An instance takes its index from the last
// [N] in its hierarchical name (gen_sram[N] in the drain buffer), and -1 when it has none.
package fakeram7_fault_pkg;
  bit       enable = 0;
  int       sram = 0;              // instance index
  bit [7:0] address = 0;
  int       bit_index = 0;         // 0 to 255
  bit       stuck_value = 0;
endpackage

module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:255];

  // instance index for the fault
  int instance_index = -1;

  initial begin
    string path;
    int value;
    int digits;
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0 && instance_index < 0; i--) begin
      if (path[i] == "]") begin
        value = 0;
        digits = 0;
        for (int j = i - 1; j >= 0 && path[j] >= "0" && path[j] <= "9"; j--) begin
          value = value + (path[j] - "0") * (10 ** digits);
          digits++;
        end
        if (digits > 0 && i - digits - 1 >= 0 && path[i - digits - 1] == "[") instance_index = value;
      end
    end
  end

  function automatic [255:0] with_fault(input [7:0] address, input [255:0] word);
    with_fault = word;
    if (fakeram7_fault_pkg::enable && fakeram7_fault_pkg::sram == instance_index &&
        fakeram7_fault_pkg::address == address)
      with_fault[fakeram7_fault_pkg::bit_index] = fakeram7_fault_pkg::stuck_value;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= with_fault(addr_in, mem[addr_in]);
      end
    end
  end

endmodule
