// One drain-buffer SRAM with its input and read registers placed at the macro pins.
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

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [255:0] wdata_q;
  logic         write_clk;
  logic [255:0] macro_out;
  logic         read_q;
  logic         bypass;
  logic         read_clk;

  // INPUT REGISTERS
  // Every macro input comes from a flop next to the pins, so a request issued in cycle t reaches
  // the macro in cycle t+1 and its read data is in the read register in cycle t+3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
  end

  ldr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (ce & we),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata_q <= wdata;
  end

  fakeram7_256x256 u_macro (
    .rd_out  (macro_out),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // read issued in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce_q & ~we_q;
    end
  end

  // READ REGISTER
  // In test mode the read register observes the registered write data, so the logic behind the
  // macro stays testable. The read gate keeps its own enable under bypass, so that read_q is
  // observed in capture.
  assign bypass = test_mode & sram_bypass;

  ldr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= bypass ? wdata_q : macro_out;
  end

endmodule
