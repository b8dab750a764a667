// Reset level synchronizer, applied synchronously in the receiving domain
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= arst_n;
    sync_q <= meta_q;
  end

  assign rst = ~sync_q;

endmodule
