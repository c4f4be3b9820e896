// Scatter chain from the SRAM read registers at the centre back to the ingress register of the owner.
module ldr_scatter (
  input  logic          clk,
  input  logic [7:0]    rst_n,           // per-port copies of the synchronized reset
  input  logic          scan_en,

  input  logic          held,            // buffer owner, stable for the whole replay
  input  logic [2:0]    owner,

  input  logic          head_full,       // read register holds a word or the end marker
  input  logic          head_flush,
  input  logic [639:0]  head_data,
  output logic          head_take,

  input  logic [7:0]    port_hold,
  output logic [7:0]    port_load,
  output logic [7:0]    port_flush,
  output logic [5119:0] port_data
);

  // OWNER COPIES
  // The owner is copied twice, at the centre and at each stage, because it fans out along the strip.
  // It settles long before the first replay read, which waits for the gathered writes.
  logic [7:0] own_centre_q;
  logic [7:0] own_q [7:0];

  always_ff @(posedge clk) begin
    if (!rst_n[3]) begin
      own_centre_q <= 8'd0;
    end else begin
      own_centre_q <= held ? (8'd1 << owner) : 8'd0;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : gen_owner_copy
    always_ff @(posedge clk) begin
      if (!rst_n[p]) begin
        own_q[p] <= 8'd0;
      end else begin
        own_q[p] <= own_centre_q;
      end
    end
  end

  // ELASTIC STAGES
  // A node passes its word on when the next node of the owner's path is empty, judged on registered
  // flags only, so the chain runs at half rate with no skid registers and no long ready path.
  // Node 0 is the read register, nodes 1 to 3 sit at ports 3 to 1 and nodes 4 to 6 at ports 4 to 6.
  logic [6:0]   node_full;
  logic [6:0]   node_flush;
  logic [639:0] node_data [6:0];
  logic [6:0]   node_down_full;
  logic [6:0]   node_move;

  assign node_full[0] = head_full;
  assign node_flush[0] = head_flush;
  assign node_data[0] = head_data;

  // read register: the first node on the owner's side, or the owner itself at ports 3 and 4
  // All copies of own_q load the same value on the same edge, so any of them may steer a node.
  assign node_down_full[0] = own_q[3][3] ? port_hold[3] :
                             own_q[3][4] ? port_hold[4] :
                             (|own_q[3][2:0]) ? node_full[1] : node_full[4];
  assign node_move[0] = node_full[0] & ~node_down_full[0];
  assign head_take = node_move[0];

  for (genvar n = 1; n <= 6; n++) begin : gen_node
    localparam int POS = (n <= 3) ? 4 - n : n;        // port position of the node
    localparam int UP = (n == 1 || n == 4) ? 0 : n - 1;
    localparam int SINK = (n <= 3) ? POS - 1 : POS + 1; // port fed from this node
    localparam int DOWN = (n == 3 || n == 6) ? -1 : n + 1;

    logic         on_path;
    logic         move_in;
    logic         node_clk;
    logic [639:0] data_q;

    // the node serves owners beyond it
    if (n <= 3) begin : gen_west
      assign on_path = |own_q[POS][POS-1:0];
    end else begin : gen_east
      assign on_path = |own_q[POS][7:POS+1];
    end

    if (DOWN < 0) begin : gen_last
      assign node_down_full[n] = port_hold[SINK];
    end else begin : gen_inner
      assign node_down_full[n] = own_q[POS][SINK] ? port_hold[SINK] : node_full[DOWN];
    end
    assign node_move[n] = node_full[n] & ~node_down_full[n];

    // the node before passes its word here only when this node is on the path and empty
    assign move_in = node_full[UP] & on_path & ~node_full[n];

    always_ff @(posedge clk) begin
      if (!rst_n[POS]) begin
        node_full[n] <= 1'b0;
        node_flush[n] <= 1'b0;
      end else begin
        node_full[n] <= (node_full[n] & ~node_move[n]) | move_in;
        if (move_in) begin
          node_flush[n] <= node_flush[UP];
        end
      end
    end

    ldr_clock_gate u_node_gate (
      .clk       (clk),
      .enable    (move_in & ~node_flush[UP]),
      .scan_en   (scan_en),
      .gated_clk (node_clk)
    );

    always_ff @(posedge node_clk) begin
      data_q <= node_data[UP];
    end

    assign node_data[n] = data_q;
  end

  // PORT TAPS
  // Port p takes its word from the node next to it on the centre side: ports 3 and 4 from the read
  // register, port 2 from node 1, port 1 from node 2, port 0 from node 3, ports 5 to 7 from nodes 4 to 6.
  for (genvar p = 0; p < 8; p++) begin : gen_port
    localparam int SOURCE = (p == 3 || p == 4) ? 0 : (p < 3) ? 3 - p : p - 1;

    logic arrive;

    assign arrive = node_full[SOURCE] & own_q[p][p] & ~port_hold[p];
    assign port_load[p] = arrive & ~node_flush[SOURCE];
    assign port_flush[p] = arrive & node_flush[SOURCE];
    assign port_data[640*p +: 640] = node_data[SOURCE];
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

  property word_only_to_owner;
    @(posedge clk) disable iff (!rst_n[3] || !reset_seen) $onehot0(port_load | port_flush);
  endproperty
  assert property (word_only_to_owner);

endmodule
