// One per descriptor bank, placed beside it. Enqueue writes first, then the
// free unit reads, then the walk engines in round-robin order. Requests come
// straight from the requesters' flops and the grants go back in the same
// cycle, so nothing but the choice and the row select sits in this path.
module bank_arbiter
  import wishram_pkg::*;
#(
  parameter int WALK_ENGINES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic                                enq_request,
  input  logic [ROW_W-1:0]                    enq_row,
  input  logic [DESC_W-1:0]                   enq_wdata,
  input  logic                                free_request,
  input  logic [ROW_W-1:0]                    free_row,
  input  logic [WALK_ENGINES-1:0]             walk_request,
  input  logic [WALK_ENGINES-1:0][ROW_W-1:0]  walk_row,

  output logic                                free_grant,
  output logic [WALK_ENGINES-1:0]             walk_grant,

  output logic                                ram_ce,
  output logic                                ram_we,
  output logic [ROW_W-1:0]                    ram_addr,
  output logic [DESC_W-1:0]                   ram_wdata
);

  // walks at or after the round-robin pointer
  logic [WALK_ENGINES-1:0] turn;
  logic [WALK_ENGINES-1:0] later;
  logic [WALK_ENGINES-1:0] choice;
  logic                    walk_open;
  logic [ROW_W-1:0]        walk_addr;

  assign later = walk_request & turn;
  assign choice = later != '0 ? later & (~later + 1'b1) : walk_request & (~walk_request + 1'b1);
  assign walk_open = !enq_request && !free_request;

  assign free_grant = free_request && !enq_request;
  assign walk_grant = walk_open ? choice : '0;

  always_comb begin
    walk_addr = '0;
    for (int w = 0; w < WALK_ENGINES; w++) begin
      walk_addr = walk_addr | (walk_row[w] & {ROW_W{choice[w]}});
    end
  end

  // macro pins
  assign ram_ce = enq_request || free_request || walk_request != '0;
  assign ram_we = enq_request;
  assign ram_addr = enq_request ? enq_row : free_request ? free_row : walk_addr;
  assign ram_wdata = enq_wdata;

  // pointer moves past the granted walk
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '1;
    end else if (walk_grant != '0) begin
      turn <= ~(walk_grant | (walk_grant - 1'b1));
    end
  end

endmodule
