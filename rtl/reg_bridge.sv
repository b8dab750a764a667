// Core side of the register handshake. A change of the synchronized request
// toggle samples the held request into a one-cycle access of reg_file, and
// the read value is held in ack_rdata before ack_toggle follows the request.
module reg_bridge (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        ring_rst_core,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [5:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [5:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  logic req_sync;
  logic armed;
  logic take;
  logic rst;

  assign rst  = core_rst || ring_rst_core;
  assign take = armed && !acc_valid && req_sync != ack_toggle;

  sync_bit u_req_sync (
    .clk(clk),
    .d  (req_toggle),
    .q  (req_sync)
  );

  // After a reset we wait until the request toggle is seen low. The ring side
  // clears it on the same resets, but its reset can release late enough
  // that a stale high level would otherwise look like a new request.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed      <= 1'b0;
      acc_valid  <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end

      acc_valid <= take;

      if (acc_valid) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // The request words are stable from before the toggle, so they are taken
  // only in the cycle where the synchronized toggle shows a new request
  always_ff @(posedge clk) begin
    if (take) begin
      acc_write <= req_write;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      ack_rdata <= acc_rdata;
    end
  end

endmodule
