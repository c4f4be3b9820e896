`timescale 1ns/1ps
// IEEE 1149.1 TAP driver with a state model that checks tap_tdo outside the shift states.
module ldr_tap_driver
  import ldr_ref_pkg::*;
(
  input  logic tck,
  input  logic rst_n,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  ldr_tap_model model = new();
  int errors = 0;
  bit check_tdo = 0;
  event update_dr;
  event exit1_dr;

  initial begin
    trst_n = 0;
    tms = 1;
    tdi = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t ns tap: %s", $realtime, text);
  endfunction

  // MBIST START UPDATES AGAINST THE RST_N RISE
  // No start may be updated within one tck period of a rise of rst_n, before or after it. The data
  // register is followed bit by bit. Its captured status bits count as ones, so that a short shift
  // that leaves one of them in bit 0 counts as a start.
  bit [31:0] mbist_dr = '0;
  realtime tck_period = 0;
  realtime last_posedge = -1;
  realtime last_start_update = -1;
  realtime last_rst_rise = -1;

  always @(posedge tck) begin
    if (last_posedge >= 0) tck_period = $realtime - last_posedge;
    last_posedge = $realtime;
  end

  always @(posedge rst_n) begin
    last_rst_rise = $realtime;
    if (last_start_update >= 0 && $realtime - last_start_update < tck_period)
      fail($sformatf("rst_n rose %.3f ns after an MBIST start update", $realtime - last_start_update));
  end

  function automatic void follow_mbist_dr(bit tdi_bit);
    if (model.ir != IR_MBIST) return;
    case (model.state)
      TAP_CAPTURE_DR: mbist_dr = {14'h0, 14'h3FFF, 4'h0};
      TAP_SHIFT_DR: mbist_dr = {tdi_bit, mbist_dr[31:1]};
      TAP_UPDATE_DR: begin
        if (mbist_dr[0]) begin
          last_start_update = $realtime;
          if (last_rst_rise >= 0 && $realtime - last_rst_rise < tck_period)
            fail($sformatf("MBIST start updated %.3f ns after rst_n rose", $realtime - last_rst_rise));
        end
      end
      default: ;
    endcase
  endfunction

  // one tck cycle; returns tap_tdo as sampled on the rising edge
  task automatic clock(input bit tms_bit, input bit tdi_bit, output bit tdo_bit);
    @(negedge tck);
    tms = tms_bit;
    tdi = tdi_bit;
    @(posedge tck);
    tdo_bit = tdo;
    if (check_tdo && !model.shifting() && tdo !== 1'b0) fail($sformatf("tap_tdo %b in state %s", tdo, model.state.name()));
    if (check_tdo && model.shifting() && $isunknown(tdo)) fail("tap_tdo unknown while shifting");
    follow_mbist_dr(tdi_bit);
    model.step(tms_bit);
    if (model.state == TAP_RESET) model.ir = IR_IDCODE;
    if (model.state == TAP_UPDATE_DR) -> update_dr;
    if (model.state == TAP_EXIT1_DR) -> exit1_dr;
  endtask

  task automatic pulse_reset(input realtime length);
    @(negedge tck);
    trst_n = 0;
    #(length);
    trst_n = 1;
    model.reset();
  endtask

  task automatic idle(input int cycles);
    bit out;
    repeat (cycles) clock(0, 0, out);
  endtask

  task automatic reset_by_tms();
    bit out;
    repeat (5) clock(1, 0, out);
    clock(0, 0, out);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input bit [3:0] ir, output bit [3:0] captured);
    bit out;
    if (model.state == TAP_RESET) clock(0, 0, out);
    clock(1, 0, out);
    clock(1, 0, out);
    clock(0, 0, out);
    clock(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, ir[i], out);
      captured[i] = out;
    end
    clock(1, 0, out);
    clock(0, 0, out);
    model.ir = ir;
  endtask

  task automatic shift_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    bit out;
    data_out = 0;
    if (model.state == TAP_RESET) clock(0, 0, out);
    clock(1, 0, out);
    clock(0, 0, out);
    clock(0, 0, out);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    clock(1, 0, out);
    clock(0, 0, out);
  endtask

  // Capture, Exit1 and Update with no Shift cycle, on the IR or the DR path
  task automatic scan_without_shift(input bit ir_path);
    bit out;
    if (model.state == TAP_RESET) clock(0, 0, out);
    clock(1, 0, out);
    if (ir_path) clock(1, 0, out);
    clock(0, 0, out);
    clock(1, 0, out);
    clock(1, 0, out);
    clock(0, 0, out);
    if (ir_path) model.ir = IR_IDCODE;
  endtask

  // the same with a stop in Pause-DR after the first bits, back to Shift-DR through Exit2-DR
  task automatic shift_dr_paused(input int length, input int first, input int pause, input bit [63:0] data_in,
                                 output bit [63:0] data_out);
    bit out;
    data_out = 0;
    if (model.state == TAP_RESET) clock(0, 0, out);
    clock(1, 0, out);
    clock(0, 0, out);
    clock(0, 0, out);
    for (int i = 0; i < first; i++) begin
      clock(i == first - 1, data_in[i], out);
      data_out[i] = out;
    end
    repeat (pause) clock(0, 1, out);
    clock(1, 1, out);
    clock(0, 1, out);
    for (int i = first; i < length; i++) begin
      clock(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    clock(1, 0, out);
    clock(0, 0, out);
  endtask

  // Shift-IR with a stop in Pause-IR after the first two bits
  task automatic shift_ir_paused(input bit [3:0] ir, input int pause, output bit [3:0] captured);
    bit out;
    if (model.state == TAP_RESET) clock(0, 0, out);
    clock(1, 0, out);
    clock(1, 0, out);
    clock(0, 0, out);
    clock(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      clock(i == 1 || i == 3, ir[i], out);
      captured[i] = out;
      if (i == 1) begin
        repeat (pause) clock(0, 1, out);
        clock(1, 1, out);
        clock(0, 1, out);
      end
    end
    clock(1, 0, out);
    clock(0, 0, out);
    model.ir = ir;
  endtask
endmodule
