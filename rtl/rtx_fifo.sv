// Retransmit FIFO: takes one hit a cycle from the walk engines in
// round-robin order. Descriptors go to the two-port regfile and bearer tags
// to flops; while nothing is stored a hit goes straight into the output
// register instead. The head is the output register or, in the cycle after
// a read, the regfile's word, so the egress can take one entry every cycle.
module rtx_fifo
  import wishram_pkg::*;
#(
  parameter int WALK_ENGINES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic [WALK_ENGINES-1:0]  offer_valid,
  input  tagged_t [WALK_ENGINES-1:0] offer,
  output logic [WALK_ENGINES-1:0]  offer_taken,

  output logic                     head_valid,
  output tagged_t                  head,
  input  logic                     head_pop,

  output logic                     ram_write,
  output logic [5:0]               ram_waddr,
  output logic [DESC_W-1:0]        ram_wdata,
  output logic                     ram_read,
  output logic [5:0]               ram_raddr,
  input  logic [DESC_W-1:0]        ram_rdata
);

  logic [WALK_ENGINES-1:0] turn;
  logic [WALK_ENGINES-1:0] later;
  logic [WALK_ENGINES-1:0] choice;
  logic                    room;
  tagged_t                 chosen;
  logic                    accept;
  logic                    bypass;

  logic [5:0]              write_pointer;
  logic [5:0]              read_pointer;
  logic [6:0]              stored;
  logic                    out_valid;
  tagged_t                 out_entry;
  logic                    read_valid;
  logic [BEARER_W-1:0]     read_bearer;
  logic [BEARER_W-1:0]     tag [FIFO_DEPTH];
  logic                    tag_clock;

  // round-robin merge
  assign room = stored != 7'(FIFO_DEPTH);
  assign later = offer_valid & turn;
  assign choice = later != '0 ? later & (~later + 1'b1) : offer_valid & (~offer_valid + 1'b1);
  assign offer_taken = room ? choice : '0;
  assign accept = room && offer_valid != '0;

  always_comb begin
    chosen = '0;
    for (int w = 0; w < WALK_ENGINES; w++) begin
      chosen = chosen | (offer[w] & {(BEARER_W + DESC_W){choice[w]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '1;
    end else if (accept) begin
      turn <= ~(choice | (choice - 1'b1));
    end
  end

  // head
  assign head_valid = out_valid || read_valid;
  assign head.desc = out_valid ? out_entry.desc : ram_rdata;
  assign head.bearer = out_valid ? out_entry.bearer : read_bearer;

  // write to the output register or the regfile
  assign bypass = accept && stored == '0 && !read_valid && (!out_valid || head_pop);
  assign ram_write = accept && !bypass;
  assign ram_waddr = write_pointer;
  assign ram_wdata = chosen.desc;
  assign ram_read = stored != '0 && (!head_valid || head_pop);
  assign ram_raddr = read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      out_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(ram_write);
      read_pointer <= read_pointer + 6'(ram_read);
      stored <= stored + 7'(ram_write) - 7'(ram_read);
      out_valid <= bypass || head_valid && !head_pop;
      read_valid <= ram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      out_entry <= chosen;
    end else if (read_valid && !head_pop) begin
      out_entry <= head;
    end
    if (ram_read) begin
      read_bearer <= tag[read_pointer];
    end
  end

  // bearer tags on a clock gated by the regfile write
  clock_gate u_tag_gate (
    .clk      (clk),
    .en       (ram_write),
    .test_mode(test_mode),
    .gclk     (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (ram_write && write_pointer == 6'(i)) begin
        tag[i] <= chosen.bearer;
      end
    end
  end

endmodule
