// Patch logic over the routed base netlist's own nets. Every scan flop of
// the kit has only an inverted output, so the requests, the write flag and
// the new state come in inverted (suffix _n), and the gated requests go out
// inverted to the loads that they take over.

// Gated walk requests of one bank. urgent is the bank's urgent term, the
// output of its register.
module eco_bank_patch (
  input  logic [2:0] walk_request_n,
  input  logic [2:0] walk_urgent_n,
  input  logic       urgent,
  output logic [2:0] walk_active_n
);

  assign walk_active_n = walk_request_n | (walk_urgent_n & {3{urgent}});

endmodule

// Gated enqueue or free request of one bank, unless the base has a hook
// gate there
module eco_request_gate (
  input  logic request_n,
  input  logic urgent,
  output logic active_n
);

  assign active_n = request_n | urgent;

endmodule

// Next value of one bank's urgent term, inverted as its register takes it,
// from the engines' request flops for this bank and their next urgent flags
module eco_bank_next (
  input  logic [2:0] walk_request_n,
  input  logic [2:0] walk_urgent_next_n,
  output logic       urgent_n_next
);

  assign urgent_n_next = &(walk_request_n | walk_urgent_next_n);

endmodule

// Enqueue's write, held while an urgent walk takes its bank. urgent holds
// the banks' urgent registers.
module eco_enq_patch (
  input  logic       write_n,
  input  logic [7:0] enq_request_n,
  input  logic [7:0] urgent,
  output logic       write_done_n
);

  assign write_done_n = write_n | |(~enq_request_n & urgent);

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
  output logic       urgent_next,
  output logic       urgent_next_n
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

  assign urgent_next_n = !urgent_next;

endmodule
