// Drain buffer controller: 256-entry ring over three SRAMs, written from the gather chain and replayed in order.
module ldr_drain_buffer (
  input  logic         clk,
  input  logic         rst_n,             // centre copy of the synchronized reset
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         sram_bypass,

  input  logic         held,
  input  logic [2:0]   owner,
  input  logic         start,             // one-cycle pulse when a port takes the buffer
  output logic         empty,

  input  logic         write_valid,
  input  logic         write_flush,
  input  logic [639:0] write_data,

  output logic         head_full,
  output logic         head_flush,
  output logic [639:0] head_data,
  input  logic         head_take,

  input  logic         inject_valid,
  input  logic [5:0]   inject_bit,

  input  logic         mbist_busy,
  input  logic [2:0]   mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic [767:0] mbist_wdata,
  output logic [767:0] mbist_rdata,

  output logic [8:0]   entries,
  output logic [15:0]  parity_count,
  output logic [7:0]   parity_addr,
  output logic         parity_event
);

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   count;
  logic         writes_done;       // end marker of the gather reached the write register
  logic         marker_sent;       // end marker of the replay sent into the scatter
  logic         inflight;          // read issued in the previous cycle, in the SRAM input register
  logic [7:0]   inflight_addr;
  logic         landing;           // read data enters the read register at the end of this cycle
  logic [7:0]   landing_addr;
  logic         check;             // read register loaded in the previous cycle
  logic [7:0]   check_addr;
  logic [15:0]  sequence_number;
  logic [4:0]   epoch;
  logic [63:0]  inject_mask;       // parity bit to invert in the next written word, one-hot or 0
  logic         head_free;
  logic         read_issue;
  logic         marker_issue;
  logic         start_q;           // grant pulse registered at the buffer, long before its first write

  // REPLAY ISSUE
  // Reads start only after the gather's end marker has been written, so every gathered word is in
  // the SRAM first. A read is issued only when no other read is on its way, so the read register
  // is free when its data arrives. The count drops with inflight, and no read or marker is issued
  // in that cycle, so it is exact whenever it is used here.
  assign head_free = ~head_full | head_take;
  assign read_issue = held & writes_done & ~mbist_busy & ~write_valid & (count != 9'd0) & ~inflight & ~landing
                      & head_free;
  assign marker_issue = held & writes_done & ~marker_sent & (count == 9'd0) & ~inflight & ~landing & head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      count <= 9'd0;
      writes_done <= 1'b0;
      marker_sent <= 1'b0;
      inflight <= 1'b0;
      inflight_addr <= 8'd0;
      landing <= 1'b0;
      landing_addr <= 8'd0;
      check <= 1'b0;
      check_addr <= 8'd0;
      head_full <= 1'b0;
      head_flush <= 1'b0;
      sequence_number <= 16'd0;
      epoch <= 5'd0;
    end else begin
      start_q <= start;
      if (write_valid) begin
        write_pointer <= write_pointer + 8'd1;
        sequence_number <= sequence_number + 16'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
        inflight_addr <= read_pointer;
      end
      count <= count + {8'd0, write_valid} - {8'd0, inflight};

      if (start_q) begin
        writes_done <= 1'b0;
        marker_sent <= 1'b0;
        sequence_number <= 16'd0;
        epoch <= epoch + 5'd1;
      end else begin
        if (write_flush) begin
          writes_done <= 1'b1;
        end
        if (marker_issue) begin
          marker_sent <= 1'b1;
        end
      end

      inflight <= read_issue;
      landing <= inflight;
      landing_addr <= inflight_addr;
      check <= landing;
      check_addr <= landing_addr;
      head_full <= (head_full & ~head_take) | landing | marker_issue;
      if (landing) begin
        head_flush <= 1'b0;
      end else if (marker_issue) begin
        head_flush <= 1'b1;
      end
    end
  end

  assign empty = (count == 9'd0);
  assign entries = count;

  // PARITY INJECT
  // The chosen bit is decoded when the request arrives, so the written word only passes an XOR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mask <= 64'd0;
    end else if (inject_valid) begin
      inject_mask <= 64'd1 << inject_bit;
    end else if (write_valid) begin
      inject_mask <= 64'd0;
    end
  end

  // WRITE WORD
  // Word layout: data 639:0, even parity per 10-bit symbol 703:640, tag 767:704.
  logic [63:0]  write_parity;
  logic [63:0]  tag;
  logic [767:0] own_wdata;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      write_parity[i] = ^write_data[10*i +: 10];
    end
  end

  assign tag = {40'd0, owner, epoch, sequence_number};
  assign own_wdata = {tag, write_parity ^ inject_mask, write_data};

  // SRAM PORTS
  logic [2:0]   sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [767:0] sram_wdata;
  logic [767:0] sram_rdata;

  assign sram_ce = mbist_busy ? mbist_ce : {3{write_valid | read_issue}};
  assign sram_we = mbist_busy ? mbist_we : write_valid;
  assign sram_addr = mbist_busy ? mbist_addr : (write_valid ? write_pointer : read_pointer);
  assign sram_wdata = mbist_busy ? mbist_wdata : own_wdata;

  for (genvar i = 0; i < 3; i++) begin : gen_sram
    ldr_sram u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .sram_bypass (sram_bypass),
      .ce          (sram_ce[i]),
      .we          (sram_we),
      .addr        (sram_addr),
      .wdata       (sram_wdata[256*i +: 256]),
      .rdata       (sram_rdata[256*i +: 256])
    );
  end

  assign mbist_rdata = sram_rdata;
  assign head_data = sram_rdata[639:0];

  // PARITY CHECK
  // The symbol parities are checked in the cycle after the read register loads and folded into
  // eight group flags. The count, address and event follow one cycle later. A mismatch is counted
  // and reported, and the word is still replayed.
  logic [63:0] read_parity_error;
  logic [7:0]  group_error;
  logic [7:0]  group_addr;
  logic        mismatch;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      read_parity_error[i] = ^{sram_rdata[10*i +: 10], sram_rdata[640 + i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_error <= 8'd0;
      group_addr <= 8'd0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        group_error[g] <= check & (|read_parity_error[8*g +: 8]);
      end
      group_addr <= check_addr;
    end
  end

  assign mismatch = |group_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_event <= 1'b0;
      parity_count <= 16'd0;
      parity_addr <= 8'd0;
    end else begin
      parity_event <= mismatch;
      if (mismatch) begin
        parity_addr <= group_addr;
        parity_count <= parity_count + {15'd0, ~&parity_count};
      end
    end
  end

  // PARITY OBSERVE POINT
  // Test point: the OR of the group flags hides a symbol whenever another one fails, so the XOR of
  // all 64 symbol parities is captured into a scan flop of its own in test mode. Only the scan
  // chain reads it, so it is kept by attribute.
  (* keep *) logic parity_observe;

  always_ff @(posedge clk) begin
    parity_observe <= test_mode & (^read_parity_error);
  end

  // ASSERTIONS
  // The flags start at 0 from their initializers, whatever the power-up state. The second is set
  // once the reset has been seen on two edges in a row, when every register behind it is reset.
  // Only the assertions read them, so synthesis removes both.
  logic reset_low_q = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_q <= !rst_n;
    if (!rst_n && reset_low_q) begin
      reset_seen <= 1'b1;
    end
  end

  property no_read_before_writes;
    @(posedge clk) disable iff (!rst_n || !reset_seen) read_issue |-> writes_done && !write_valid && !write_flush;
  endproperty
  assert property (no_read_before_writes);

  property no_overflow;
    @(posedge clk) disable iff (!rst_n || !reset_seen) write_valid |-> count != 9'd256;
  endproperty
  assert property (no_overflow);

  property writes_only_when_held;
    @(posedge clk) disable iff (!rst_n || !reset_seen) write_valid |-> held && !mbist_busy;
  endproperty
  assert property (writes_only_when_held);

  property no_mbist_while_held;
    @(posedge clk) disable iff (!rst_n || !reset_seen) !(held && mbist_busy);
  endproperty
  assert property (no_mbist_while_held);

endmodule
