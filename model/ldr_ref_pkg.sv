`timescale 1ns/1ps
// Reference model of the lane distributor as seen at its pins and registers.
package ldr_ref_pkg;

  // SIZES
  localparam int PORTS = 8;
  localparam int LANES = 8;
  localparam int SLICE_BITS = 80;
  localparam int WORD_BITS = 640;
  localparam int LANE_CREDITS = 8;
  localparam int BUFFER_ENTRIES = 256;
  localparam int GATHER_STOP = 246;
  localparam int MIN_LANES = 4;

  typedef bit [WORD_BITS-1:0] word_t;
  typedef bit [SLICE_BITS-1:0] slice_t;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] REG_PARITY_INJECT = 12'h010;
  localparam bit [11:0] REG_PARITY_COUNT = 12'h014;
  localparam bit [11:0] REG_MBIST_CTRL = 12'h020;
  localparam bit [11:0] REG_MBIST_STATUS = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h4C44_5231;

  localparam int PORT_STATE_INIT = 0;
  localparam int PORT_STATE_RUN = 1;
  localparam int PORT_STATE_REMAP = 2;
  localparam int PORT_STATE_FAILED = 3;

  // TAP
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST = 4'b1000;
  localparam bit [3:0] IR_SCANCFG = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE_VALUE = 32'h14C4_4001;

  function automatic int popcount8(bit [7:0] value);
    int count = 0;
    for (int i = 0; i < 8; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic int rank_of(bit [7:0] mask, int lane);
    int rank = 0;
    for (int i = 0; i < lane; i++) rank += int'(mask[i]);
    return rank;
  endfunction

  // lane of a given rank, -1 when the mask has fewer lanes
  function automatic int lane_of_rank(bit [7:0] mask, int rank);
    int seen = 0;
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) begin
        if (seen == rank) return i;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic bit [7:0] symbol_parity(word_t word);
    bit [63:0] parity;
    for (int i = 0; i < 64; i++) parity[i] = ^word[10*i +: 10];
    return parity[7:0];
  endfunction

  // CALENDAR
  // Slot tables of one mask, built as the tile builds its shadow calendar.
  class ldr_calendar;
    bit [7:0] mask;
    int k;
    bit slot_use[8][8];
    bit [2:0] slot_pos[8][8];
    bit slot_from_b[8][8];
    bit retire[8];

    function new(bit [7:0] mask);
      this.mask = mask;
      k = popcount8(mask);
      for (int c = 0; c < 8; c++) begin
        retire[c] = ((c + 1) * k) / 8 > (c * k) / 8;
        for (int j = 0; j < 8; j++) begin
          int s = c * k + rank_of(mask, j);
          slot_use[c][j] = mask[j];
          slot_pos[c][j] = 3'(s % 8);
          slot_from_b[c][j] = (s / 8) > ((c * k) / 8);
        end
      end
    endfunction

    // Checks that one period carries exactly k whole words, each stream slice once, and that
    // stream slice s lands on the lane of rank s mod k. Returns an empty string when it holds.
    function string self_check();
      int hits[64];
      int retires = 0;
      if (k < MIN_LANES) return "";
      foreach (hits[i]) hits[i] = 0;
      for (int c = 0; c < 8; c++) begin
        int base_word = (c * k) / 8;
        retires += int'(retire[c]);
        for (int j = 0; j < 8; j++) begin
          if (slot_use[c][j]) begin
            int s = (base_word + int'(slot_from_b[c][j])) * 8 + int'(slot_pos[c][j]);
            if (s >= 8 * k) return $sformatf("mask %02h slot (%0d,%0d) beyond the period", mask, c, j);
            if (rank_of(mask, j) != s % k) return $sformatf("mask %02h slot (%0d,%0d) wrong rank", mask, c, j);
            hits[s]++;
          end
        end
      end
      for (int s = 0; s < 8 * k; s++)
        if (hits[s] != 1) return $sformatf("mask %02h stream slice %0d used %0d times", mask, s, hits[s]);
      if (retires != k) return $sformatf("mask %02h retires %0d words a period", mask, retires);
      if (!retire[7]) return $sformatf("mask %02h phase 7 does not retire", mask);
      return "";
    endfunction
  endclass

  // RECEIVER VIEW
  // One port seen from the SerDes side: words in accept order, slices reassembled by rank within
  // an epoch, epochs delimited by lane_active.
  class ldr_port_receiver;
    int port;
    word_t expected[$];
    longint accept_cycle[$];
    bit [7:0] epoch_mask;
    int epoch_k;
    longint epoch_start;
    longint epoch_words;
    slice_t lane_queue[8][$];
    longint words_out;
    longint words_in;
    longint last_latency;
    int errors;

    function new(int port);
      this.port = port;
      clear();
      words_out = 0;
      words_in = 0;
      errors = 0;
    endfunction

    function void clear();
      expected.delete();
      accept_cycle.delete();
      for (int l = 0; l < 8; l++) lane_queue[l].delete();
      epoch_mask = 0;
      epoch_k = 0;
      epoch_start = 0;
      epoch_words = 0;
    endfunction

    function void report(string text);
      errors++;
      if (errors <= 20) $display("ERROR receiver port %0d: %s", port, text);
    endfunction

    function void accept(word_t word, longint cycle);
      expected.push_back(word);
      accept_cycle.push_back(cycle);
      words_in++;
    endfunction

    function bit lanes_empty();
      for (int l = 0; l < 8; l++) if (lane_queue[l].size() != 0) return 0;
      return 1;
    endfunction

    // lane_active of the port changed
    function void new_epoch(bit [7:0] mask, longint cycle);
      if (!lanes_empty()) report($sformatf("epoch %02h ended inside a word (cycle %0d)", epoch_mask, cycle));
      for (int l = 0; l < 8; l++) lane_queue[l].delete();
      epoch_mask = mask;
      epoch_k = popcount8(mask);
      epoch_start = cycle;
      epoch_words = 0;
      if (epoch_k != 0 && epoch_k < MIN_LANES) report($sformatf("active mask %02h has fewer than four lanes", mask));
    endfunction

    // A slice on lane l; returns 1 when it completed a word (last_latency then holds its latency).
    function bit slice(int lane, slice_t data, longint cycle);
      int need[8];
      word_t word;
      longint base;
      if (!epoch_mask[lane]) begin
        report($sformatf("slice on lane %0d outside the active mask %02h (cycle %0d)", lane, epoch_mask, cycle));
        return 0;
      end
      lane_queue[lane].push_back(data);
      foreach (need[r]) need[r] = 0;
      base = epoch_words * 8;
      for (int i = 0; i < 8; i++) need[(base + i) % epoch_k]++;
      for (int r = 0; r < epoch_k; r++)
        if (lane_queue[lane_of_rank(epoch_mask, r)].size() < need[r]) return 0;
      for (int i = 0; i < 8; i++) begin
        int l = lane_of_rank(epoch_mask, int'((base + i) % epoch_k));
        word[80*i +: 80] = lane_queue[l].pop_front();
      end
      epoch_words++;
      words_out++;
      if (expected.size() == 0) begin
        report($sformatf("word %0h... delivered but none was accepted (cycle %0d)", word[639:608], cycle));
        return 0;
      end
      if (word != expected[0]) begin
        int match = -1;
        foreach (expected[i]) if (expected[i] == word && match < 0) match = i;
        if (match > 0) report($sformatf("word %0d of the queue delivered ahead of %0d older words (cycle %0d)", match, match, cycle));
        else report($sformatf("word delivered at cycle %0d does not match: got %0h... expected %0h...",
                              cycle, word[639:576], expected[0][639:576]));
      end
      last_latency = cycle - accept_cycle[0];
      void'(expected.pop_front());
      void'(accept_cycle.pop_front());
      return 1;
    endfunction
  endclass

  // REMAP RULES
  // Mask that a port settles to, from the lane-down and request history.
  class ldr_remap_model;
    bit [7:0] request[PORTS];
    bit [7:0] target[PORTS];
    bit failed[PORTS];

    function new();
      reset('0);
    endfunction

    function void reset(bit [63:0] lane_down);
      for (int p = 0; p < PORTS; p++) begin
        request[p] = 8'hFF;
        target[p] = 8'hFF & ~lane_down[8*p +: 8];
        failed[p] = popcount8(target[p]) < MIN_LANES;
        if (failed[p]) target[p] = 0;
      end
    endfunction

    // lane_down rose on lane l of port p; returns 1 when this starts or joins a remap
    function bit lane_down_rise(int p, int l);
      if (failed[p] || !target[p][l]) return 0;
      target[p][l] = 0;
      if (popcount8(target[p]) < MIN_LANES) begin
        failed[p] = 1;
        target[p] = 0;
      end
      return 1;
    endfunction

    // a PORT_LANES write that the core took
    function void lanes_request(int p, bit [7:0] mask, bit [7:0] lane_down);
      bit [7:0] wanted = mask & ~lane_down;
      request[p] = mask;
      if (popcount8(wanted) < MIN_LANES) begin
        if (!failed[p]) begin
          failed[p] = 1;
          target[p] = 0;
        end
        return;
      end
      failed[p] = 0;
      target[p] = wanted;
    endfunction

    function bit [7:0] settled_mask(int p);
      return failed[p] ? 8'h00 : target[p];
    endfunction

    // the drain buffer goes to the lowest requesting port while it is free
    static function int buffer_winner(bit [7:0] requesting, bit buffer_free);
      if (!buffer_free) return -1;
      for (int p = 0; p < PORTS; p++) if (requesting[p]) return p;
      return -1;
    endfunction
  endclass

  // REGISTERS
  // An event reaches IRQ_STATUS at most 12 hclk cycles after the core raised it, which is a few clk
  // cycles before the pins show it. A clear or a register-port reset within EVENT_CROSSING_NS after
  // an event, a core reset in that time, or an event during a register-port reset leave the bit open
  // until the next clear.
  localparam realtime EVENT_CROSSING_NS = 30.0;

  class ldr_register_model;
    bit [31:0] irq_status;
    bit [31:0] irq_open;
    realtime event_time[32];
    bit [31:0] irq_enable;
    bit [7:0] port_lanes[PORTS];

    function new();
      irq_status = 0;
      irq_open = 0;
      foreach (event_time[b]) event_time[b] = -1.0e9;
      reset();
    endfunction

    // registers that a test writes, after a register-port reset; IRQ_STATUS follows clear_bits
    function void reset();
      irq_enable = 0;
      foreach (port_lanes[p]) port_lanes[p] = 8'hFF;
    endfunction

    static function bit is_port_register(bit [11:0] address, output int port, output int index);
      port = int'(address[6:4]);
      index = int'(address[3:0]);
      return address[11:7] == 5'b00010 && (index == 0 || index == 4 || index == 8);
    endfunction

    // writes passed to the core, answered only when the clk side took them
    static function bit is_core_write(bit [11:0] address);
      int port;
      int index;
      if (address == REG_PARITY_INJECT || address == REG_MBIST_CTRL) return 1;
      return is_port_register(address, port, index) && index == 4;
    endfunction

    static function bit is_mapped(bit [11:0] address);
      int port;
      int index;
      case (address)
        REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_PARITY_INJECT, REG_PARITY_COUNT,
        REG_MBIST_CTRL, REG_MBIST_STATUS: return 1;
        default: return is_port_register(address, port, index);
      endcase
    endfunction

    // ERROR for a write: any size other than 32 bits, or a core write that was refused or met the
    // core in reset; reads and every other write are OKAY
    static function bit expect_error(bit [2:0] size, bit write, bit [11:0] address, bit core_refused);
      if (size != 3'd2) return 1;
      return write && is_core_write(address) && core_refused;
    endfunction

    function void write(bit [11:0] address, bit [31:0] data);
      int port;
      int index;
      if (address == REG_IRQ_ENABLE) irq_enable = data & 32'h0007_FFFF;
      else if (is_port_register(address, port, index) && index == 4) port_lanes[port] = data[7:0];
    endfunction

    // value of a register that does not depend on the core, or -1 when it does
    function longint static_read(bit [11:0] address);
      int port;
      int index;
      if (!is_mapped(address)) return 0;
      if (address == REG_ID) return ID_VALUE;
      if (address == REG_IRQ_ENABLE) return irq_enable;
      if (is_port_register(address, port, index) && index == 4) return {24'h0, port_lanes[port]};
      return -1;
    endfunction

    // EVENTS
    // time is when the pins show the event, or when it is due for an event that no pin shows
    function void event_bits(bit [31:0] bits, realtime time_ns, bit register_reset);
      for (int b = 0; b < 32; b++) begin
        if (!bits[b]) continue;
        event_time[b] = time_ns;
        irq_status[b] = 1;
        irq_open[b] = register_reset;
      end
    endfunction

    // an IRQ_STATUS write that ended at time_ns, or a register-port reset with every bit
    function void clear_bits(bit [31:0] bits, realtime time_ns);
      for (int b = 0; b < 32; b++) begin
        if (!bits[b]) continue;
        irq_status[b] = 0;
        irq_open[b] = time_ns - event_time[b] < EVENT_CROSSING_NS;
      end
    endfunction

    // a core reset may lose an event that has not crossed yet
    function void core_reset(realtime time_ns);
      for (int b = 0; b < 32; b++)
        if (time_ns - event_time[b] < EVENT_CROSSING_NS) irq_open[b] = 1;
    endfunction

    // bits of an IRQ_STATUS value read at time_ns that differ from the model, under a mask, leaving out
    // open bits and events still crossing
    function bit [31:0] irq_mismatch(bit [31:0] value, bit [31:0] under, realtime time_ns);
      bit [31:0] judged = under & ~irq_open;
      for (int b = 0; b < 32; b++)
        if (time_ns - event_time[b] < EVENT_CROSSING_NS) judged[b] = 0;
      return (value ^ irq_status) & judged;
    endfunction

    function bit irq_expected();
      return |(irq_status & irq_enable);
    endfunction
  endclass

  // TAP
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  class ldr_tap_model;
    tap_state_t state;
    bit [3:0] ir;
    bit [7:0] scancfg;

    function new();
      reset();
    endfunction

    function void reset();
      state = TAP_RESET;
      ir = IR_IDCODE;
      scancfg = 0;
    endfunction

    static function tap_state_t next_state(tap_state_t state, bit tms);
      case (state)
        TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: return tms ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction

    function void step(bit tms);
      state = next_state(state, tms);
    endfunction

    // tap_tdo is driven only while shifting
    function bit shifting();
      return state == TAP_SHIFT_DR || state == TAP_SHIFT_IR;
    endfunction

    static function int dr_length(bit [3:0] ir);
      case (ir)
        IR_IDCODE: return 32;
        IR_MBIST: return 32;
        IR_SCANCFG: return 8;
        default: return 1;
      endcase
    endfunction
  endclass

endpackage
