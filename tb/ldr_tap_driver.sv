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
  input  logic tdo,
  output logic tck_hold                   // keeps tck low from its next falling edge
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
    tck_hold = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t ns tap: %s", $realtime, text);
  endfunction

  // MBIST START UPDATES AGAINST THE RST_N RISE
  // No start may be updated within one tck period of a rise of rst_n, before or after it. A start is
  // updated at the falling edge in Update-DR. The data register is followed bit by bit. Its captured
  // status bits count as ones, so that a short shift that leaves one of them in bit 0 counts as a
  // start. The period is taken as twice the high phase, which a stop with tck low leaves alone.
  bit [31:0] mbist_dr = '0;
  realtime tck_period = 0;
  realtime last_posedge = -1;
  realtime last_start_update = -1;
  realtime last_rst_rise = -1;

  always @(posedge tck) last_posedge = $realtime;

  always @(negedge tck) begin
    if (last_posedge >= 0) tck_period = 2 * ($realtime - last_posedge);
    if (model.state == TAP_UPDATE_DR && model.ir == IR_MBIST && mbist_dr[0]) begin
      last_start_update = $realtime;
      if (last_rst_rise >= 0 && $realtime - last_rst_rise < tck_period)
        fail($sformatf("MBIST start updated %.3f ns after rst_n rose", $realtime - last_rst_rise));
    end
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
      default: ;
    endcase
  endfunction

  // one tck cycle; returns tap_tdo as sampled on the rising edge
  task automatic clock(input bit tms_bit, input bit tdi_bit, output bit tdo_bit);
    @(negedge tck);
    rise(tms_bit, tdi_bit, tdo_bit);
  endtask

  // the rest of a cycle from a falling edge
  task automatic rise(input bit tms_bit, input bit tdi_bit, output bit tdo_bit);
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
    shift_dr_to_update(length, data_in, data_out);
    clock(0, 0, out);
  endtask

  // from Run-Test/Idle into Update-DR, returning at the rising edge that enters it
  task automatic shift_dr_to_update(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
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
  endtask

  // A scan that stops tck low after the falling edge in Update-DR, and the step that lets it run
  // again into Run-Test/Idle.
  task automatic shift_dr_stop(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    shift_dr_to_update(length, data_in, data_out);
    @(negedge tck);
    tck_hold = 1;
  endtask

  task automatic resume();
    bit out;
    tck_hold = 0;
    rise(0, 0, out);
  endtask

  // A scan with a trst_n pulse inside the low phase of tck in Update-DR, delay after its falling
  // edge. tap_tms is still high, so the TAP stays in Test-Logic-Reset across the release.
  task automatic shift_dr_reset_in_update(input int length, input bit [63:0] data_in, input realtime delay,
                                          input realtime length_ns, output bit [63:0] data_out);
    shift_dr_to_update(length, data_in, data_out);
    @(negedge tck);
    #(delay);
    trst_n = 0;
    #(length_ns);
    trst_n = 1;
    model.reset();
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
