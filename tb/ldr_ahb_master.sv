`timescale 1ns/1ps
// AHB-Lite master for the register port, one transfer at a time.
module ldr_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  int errors = 0;
  int transfers = 0;
  event address_taken;

  initial begin
    hresetn = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;
    hwdata = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t ns ahb: %s", $realtime, text);
  endfunction

  // Drives one transfer. With aligned set the caller is already at a falling edge of hclk and the
  // address phase starts there (used for the first cycle after a reset).
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [2:0] size,
                        input bit aligned, output bit [31:0] rdata, output bit error, output int waits);
    int guard;
    bit error_first;
    if (!aligned) @(negedge hclk);
    guard = 0;
    while (!hreadyout && hresetn) begin
      @(negedge hclk);
      guard++;
      if (guard > 4000) begin
        fail("hreadyout low before an address phase");
        break;
      end
    end
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    -> address_taken;
    transfers++;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    waits = 0;
    error_first = 0;
    while (!hreadyout && hresetn) begin
      if (hresp) error_first = 1;
      @(negedge hclk);
      waits++;
      if (waits > 4000) begin
        fail($sformatf("no answer to %s %03h", write ? "write" : "read", address));
        break;
      end
    end
    error = hresetn && hresp;
    rdata = hrdata;
    if (error && !error_first) fail($sformatf("one-cycle ERROR response at %03h", address));
    if (error && waits == 0) fail($sformatf("ERROR without its first cycle at %03h", address));
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, output bit error);
    bit [31:0] rdata;
    int waits;
    access(1, address, data, 3'd2, 0, rdata, error, waits);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit error);
    int waits;
    access(0, address, 0, 3'd2, 0, data, error, waits);
  endtask

  // an IDLE or BUSY transfer must get OKAY without a wait state
  task automatic idle_transfer(input bit [1:0] trans, input bit [11:0] address);
    @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = trans;
    hwrite = 1;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("htrans %b answered hreadyout %b hresp %b", trans, hreadyout, hresp));
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("htrans %b answered hreadyout %b hresp %b", trans, hreadyout, hresp));
  endtask

  // reset of the register port for a number of hclk cycles, ending at a falling edge
  task automatic reset(input int cycles);
    @(negedge hclk);
    hresetn = 0;
    hsel = 0;
    htrans = 0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1;
  endtask
endmodule
