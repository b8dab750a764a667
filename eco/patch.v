// Patch logic over the routed base netlist's own nets. Every scan flop of
// the kit has only an inverted output, so the requests, the write flag and
// the new state come in inverted (suffix _n), and the gated requests go out
// inverted to the loads that they take over.

// Urgent term and gated requests of one bank
module eco_bank_patch (
  input  logic       enq_request_n,
  input  logic       free_request_n,
  input  logic [2:0] walk_request_n,
  input  logic [2:0] walk_urgent_n,
  output logic       enq_active_n,
  output logic       free_active_n,
  output logic [2:0] walk_active_n
);

  logic urgent;

  assign urgent = |(~walk_request_n & ~walk_urgent_n);
  assign enq_active_n = enq_request_n | urgent;
  assign free_active_n = free_request_n | urgent;
  assign walk_active_n = walk_request_n | (walk_urgent_n & {3{urgent}});

endmodule

// Enqueue's write, held when an urgent walk requests its bank. The denial
// is formed beside the write stage from the request flops, which is the
// same function as the banks' urgent terms without the trip to the banks.
module eco_enq_patch (
  input  logic       write_n,
  input  logic [7:0] enq_request_n,
  input  logic [7:0] walk0_request_n,
  input  logic [7:0] walk1_request_n,
  input  logic [7:0] walk2_request_n,
  input  logic [2:0] walk_urgent_n,
  output logic       write_done_n
);

  logic [2:0] meets;
  logic       denied;

  assign meets[0] = |(~enq_request_n & ~walk0_request_n);
  assign meets[1] = |(~enq_request_n & ~walk1_request_n);
  assign meets[2] = |(~enq_request_n & ~walk2_request_n);
  assign denied = |(meets & ~walk_urgent_n);
  assign write_done_n = write_n | denied;

endmodule

// Next state of one engine's denial count and urgent flag. read_next is
// the D input of the engine's read_valid flop, the grant qualified by the
// core reset.
module eco_engine_patch (
  input  logic       reset,
  input  logic       read_next,
  input  logic       request_valid_n,
  input  logic [1:0] denials_n,
  input  logic       urgent_n,
  output logic [1:0] denials_next,
  output logic       urgent_next
);

  logic       clear;
  logic       request_valid;
  logic [1:0] denials;

  assign clear = reset || read_next;
  assign request_valid = !request_valid_n;
  assign denials = ~denials_n;

  always_comb begin
    denials_next = denials;
    urgent_next = !urgent_n;
    if (clear) begin
      denials_next = 2'd0;
      urgent_next = 1'b0;
    end else if (request_valid) begin
      if (denials != 2'd3) denials_next = denials + 2'd1;
      if (denials == 2'd2) urgent_next = 1'b1;
    end
  end

endmodule
