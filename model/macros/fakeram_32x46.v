// Behavioural model of fakeram_32x46, single port with registered read
module fakeram_32x46 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [4:0]  addr_in,
  input  wire [45:0] wd_in,
  output reg  [45:0] rd_out
);

  reg [45:0] mem [0:31];

  // A write cycle returns the word as it was before the write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
