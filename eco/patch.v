// Patch logic over the routed base netlist's own nets. Every scan flop of
// the kit has only an inverted output, so the requests, the write flag and
// the new state come in inverted (suffix _n), and the gated requests go out
// inverted to the loads that they take over.

// Gated requests of one bank. urgent is the bank's urgent term, the output
// of its register.
module eco_bank_patch (
  input  logic       enq_request_n,
  input  logic       free_request_n,
  input  logic [2:0] walk_request_n,
  input  logic [2:0] walk_urgent_n,
  input  logic       urgent,
  output logic       enq_active_n,
  output logic       free_active_n,
  output logic [2:0] walk_active_n
);

  assign enq_active_n = enq_request_n | urgent;
  assign free_active_n = free_request_n | urgent;
  assign walk_active_n = walk_request_n | (walk_urgent_n & {3{urgent}});

endmodule

// Next value of one bank's urgent term, from the D inputs of the engines'
// request flops for this bank and their next urgent flags. The register
// takes it inverted.
module eco_bank_next (
  input  logic [2:0] walk_request_next,
  input  logic [2:0] walk_urgent_next,
  output logic       urgent_next,
  output logic       urgent_n_next
);

  assign urgent_next = |(walk_request_next & walk_urgent_next);
  assign urgent_n_next = ~urgent_next;

endmodule

// Enqueue's write, held while its bank is taken by an urgent walk. denied
// is the output of the bank_free register.
module eco_enq_patch (
  input  logic write_n,
  input  logic denied,
  output logic write_done_n
);

  assign write_done_n = write_n | denied;

endmodule

// Next value of the bank_free register, from the D inputs of enqueue's
// request flops and the banks' next urgent terms
module eco_enq_next (
  input  logic [7:0] enq_request_next,
  input  logic [7:0] urgent_next,
  output logic       bank_free_next
);

  assign bank_free_next = ~|(enq_request_next & urgent_next);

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
