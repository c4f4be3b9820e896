// Gather chain from the ingress registers to the drain-buffer write register at the centre.
module ldr_gather (
  input  logic          clk,
  input  logic [6:1]    rst_n,           // copies of the synchronized reset at ports 1 to 6
  input  logic          scan_en,

  input  logic [7:0]    port_valid,
  input  logic [7:0]    port_flush,
  input  logic [5119:0] port_data,       // ingress registers, port p at [640p+639:640p]

  output logic          write_valid,
  output logic          write_flush,
  output logic [639:0]  write_data
);

  // CHAIN STAGES
  // One stage per tile pitch: ports 0 to 3 move east through stages 1 to 3, ports 7 to 4 move west
  // through stages 6 to 4. Each stage takes its own port's word or the word from the stage before.
  logic [6:1]   stage_valid;
  logic [6:1]   stage_flush;
  logic [639:0] stage_data [6:1];

  for (genvar q = 1; q <= 6; q++) begin : gen_stage
    localparam int UP = (q <= 3) ? q - 1 : q + 1;

    logic         up_valid;
    logic         up_flush;
    logic [639:0] up_data;
    logic         take_local;
    logic         stage_clk;
    logic [639:0] data_q;

    if (UP == 0 || UP == 7) begin : gen_from_port
      assign up_valid = port_valid[UP];
      assign up_flush = port_flush[UP];
      assign up_data = port_data[640*UP +: 640];
    end else begin : gen_from_stage
      assign up_valid = stage_valid[UP];
      assign up_flush = stage_flush[UP];
      assign up_data = stage_data[UP];
    end

    assign take_local = port_valid[q];

    always_ff @(posedge clk) begin
      if (!rst_n[q]) begin
        stage_valid[q] <= 1'b0;
        stage_flush[q] <= 1'b0;
      end else begin
        stage_valid[q] <= take_local | up_valid;
        stage_flush[q] <= port_flush[q] | up_flush;
      end
    end

    ldr_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (take_local | up_valid),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data_q <= take_local ? port_data[640*q +: 640] : up_data;
    end

    assign stage_data[q] = data_q;
  end

  // WRITE REGISTER
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n[3]) begin
      write_valid <= 1'b0;
      write_flush <= 1'b0;
    end else begin
      write_valid <= stage_valid[3] | stage_valid[4];
      write_flush <= stage_flush[3] | stage_flush[4];
    end
  end

  ldr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (stage_valid[3] | stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= stage_valid[3] ? stage_data[3] : stage_data[4];
  end

  // ASSERTIONS
  // The flags start at 0 from their initializers, whatever the power-up state. The second is set
  // once the reset has been seen on two edges in a row, when every register behind it is reset.
  // Only the assertions read them, so synthesis removes both.
  logic reset_low_q = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_q <= !rst_n[3];
    if (!rst_n[3] && reset_low_q) begin
      reset_seen <= 1'b1;
    end
  end

  property one_port_gathers;
    @(posedge clk) disable iff (!rst_n[3] || !reset_seen) $onehot0(port_valid | port_flush);
  endproperty
  assert property (one_port_gathers);

  property one_side_writes;
    @(posedge clk) disable iff (!rst_n[3] || !reset_seen) !(stage_valid[3] && stage_valid[4]);
  endproperty
  assert property (one_side_writes);

endmodule
