// Ring node, register bridge and reset synchronizers around one addressed frame
`timescale 1ps/1ps
module harness;
  integer ring_phase;
  integer reset_offset;
  integer hop;

  initial begin
    if (!$value$plusargs("ring_phase=%d", ring_phase)) ring_phase = 0;
    if (!$value$plusargs("reset_offset=%d", reset_offset)) reset_offset = 1000000;
    if (!$value$plusargs("hop=%d", hop)) hop = 0;
  end

  // clk 1.25 ns, ring_clk 4.9 ns so that their phase drifts
  reg clk = 0;
  reg ring_clk = 0;
  reg rst_n = 0;
  reg ring_rst_n = 0;

  always #625 clk = ~clk;

  initial begin
    #(ring_phase);
    forever #2450 ring_clk = ~ring_clk;
  end

  // A synchronizer that settles a cycle late is an extra stage ahead of it
  reg rst_n_core_late;
  reg rst_n_ring_late;

  always @(posedge clk) rst_n_core_late <= rst_n;
  always @(posedge ring_clk) rst_n_ring_late <= rst_n;

  wire core_rst;
  wire ring_rst;
  wire core_rst_ring;
  wire ring_rst_core;

  reset_sync u_rst_core (.clk(clk), .arst_n(`RESET_CORE_LATE ? rst_n_core_late : rst_n), .rst(core_rst));
  reset_sync u_rst_ring (.clk(ring_clk), .arst_n(ring_rst_n), .rst(ring_rst));
  reset_sync u_rst_core_ring (.clk(ring_clk), .arst_n(`RESET_RING_LATE ? rst_n_ring_late : rst_n), .rst(core_rst_ring));
  reset_sync u_rst_ring_core (.clk(clk), .arst_n(ring_rst_n), .rst(ring_rst_core));

  reg  [7:0]  ring_in = 0;
  reg         ring_in_valid = 0;
  wire [7:0]  ring_out;
  wire        ring_out_valid;
  wire        req_toggle;
  wire        req_write;
  wire [5:0]  req_addr;
  wire [31:0] req_wdata;
  wire        ack_toggle;
  wire [31:0] ack_rdata;
  wire        acc_valid;
  wire        acc_write;
  wire [5:0]  acc_addr;
  wire [31:0] acc_wdata;

  ring_node u_ring_node (
    .ring_clk(ring_clk), .ring_rst(ring_rst), .core_rst_ring(core_rst_ring),
    .ring_in(ring_in), .ring_in_valid(ring_in_valid),
    .ring_out(ring_out), .ring_out_valid(ring_out_valid),
    .req_toggle(req_toggle), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
    .ack_toggle(ack_toggle), .ack_rdata(ack_rdata)
  );

  reg_bridge u_reg_bridge (
    .clk(clk), .core_rst(core_rst), .ring_rst_core(ring_rst_core),
    .req_toggle(req_toggle), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
    .ack_toggle(ack_toggle), .ack_rdata(ack_rdata),
    .acc_valid(acc_valid), .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata),
    .acc_rdata(32'h5752_4D31)
  );

  // Ring edge count and accesses made
  integer edge_count = 0;
  integer last_edge;
  integer made = 0;
  integer i;

  always @(posedge ring_clk) edge_count <= edge_count + 1;
  always @(posedge clk) if (acc_valid) made = 1;

  // rst_n falls reset_offset ps after the last byte is sampled, for 21 ns.
  // The frame takes six cycles, so the fall is scheduled from its start.
  initial begin
    #30000;
    rst_n = 1;
    ring_rst_n = 1;
    repeat (20) @(posedge ring_clk);

    fork
      begin
        #(reset_offset + 6 * 4900);
        rst_n = 0;
        #21000;
        rst_n = 1;
      end
    join_none

    // read of ID with the given hop count
    for (i = 0; i < 6; i = i + 1) begin
      #1;
      ring_in_valid = 1;
      ring_in = (i == 0) ? hop[7:0] : (i == 1) ? 8'h00 : 8'hAA;
      @(posedge ring_clk);
    end
    last_edge = edge_count;
    #1;
    ring_in_valid = 0;

    // The next slice samples byte 0 at the edge where ring_out_valid is
    // first seen high, and byte 1 (done at bit 6) one edge later
    for (i = 0; i < 20; i = i + 1) begin
      @(posedge ring_clk);
      if (ring_out_valid) begin
        @(posedge ring_clk);
        $display("RESULT phase %0d offset %0d latency %0d done %0d made %0d",
                 ring_phase, reset_offset, edge_count - last_edge - 1, ring_out[6], made);
        $finish;
      end
    end
    $display("RESULT phase %0d offset %0d latency none", ring_phase, reset_offset);
    $finish;
  end
endmodule
