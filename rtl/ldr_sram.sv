// One drain-buffer SRAM with its read register placed at the macro pins.
module ldr_sram (
  input  logic         clk,
  input  logic         rst_n,         // synchronous, active low
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         sram_bypass,   // static, from the TAP scan configuration
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_out;
  logic         read_q;
  logic         bypass;
  logic         read_clk;

  fakeram7_256x256 u_macro (
    .rd_out  (macro_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // read issued in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce & ~we;
    end
  end

  // In test mode the read register observes the write data, so the logic behind the macro stays testable.
  assign bypass = test_mode & sram_bypass;

  ldr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_q | bypass),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= bypass ? wdata : macro_out;
  end

endmodule
