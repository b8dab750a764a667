// Range queue between the report unit and the walk engines.
// Entries alternate between the even and the odd list, so a push and a pop
// of different lists share a cycle; a push always wins its list. The head
// is either the output register or, in the cycle after a read, the list's
// word itself. A new range skips the queue only while the queue is empty.
module range_queue
  import wishram_pkg::*;
#(
  parameter int WALK_ENGINES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic                    push_valid,
  input  range_t                  push_range,

  input  logic [WALK_ENGINES-1:0] engine_idle,
  output logic [WALK_ENGINES-1:0] engine_start,
  output range_t                  start_range,

  output logic                    room,

  output logic                    even_ce,
  output logic                    even_we,
  output logic [4:0]              even_addr,
  input  logic [LIST_W-1:0]       even_rdata,
  output logic                    odd_ce,
  output logic                    odd_we,
  output logic [4:0]              odd_addr,
  input  logic [LIST_W-1:0]       odd_rdata,
  output logic [LIST_W-1:0]       list_wdata
);

  logic [5:0]              write_pointer;
  logic [5:0]              read_pointer;
  logic [6:0]              stored;
  logic                    out_valid;
  range_t                  out_range;
  logic                    read_valid;
  logic                    read_odd;
  range_t                  read_range;

  logic                    head_valid;
  range_t                  head_range;
  logic                    queue_empty;
  logic                    any_idle;
  logic [WALK_ENGINES-1:0] first_idle;
  logic                    take;
  logic                    direct;
  logic                    push_out;
  logic                    push_list;
  logic                    read_issue;
  logic [6:0]              stored_next;
  logic                    out_valid_next;

  // head of the queue
  assign read_range = read_odd ? odd_rdata[RANGE_W-1:0] : even_rdata[RANGE_W-1:0];
  assign head_valid = out_valid || read_valid;
  assign head_range = out_valid ? out_range : read_range;
  assign queue_empty = !head_valid && stored == '0;

  // dispatch to the lowest idle engine
  assign any_idle = |engine_idle;
  assign first_idle = engine_idle & (~engine_idle + 1'b1);
  assign take = head_valid && any_idle;
  assign direct = push_valid && queue_empty && any_idle;
  assign engine_start = take || direct ? first_idle : '0;
  assign start_range = queue_empty ? push_range : head_range;

  // push to the output register or a list
  assign push_out = push_valid && !direct && stored == '0 && !read_valid && (!out_valid || take);
  assign push_list = push_valid && !direct && !push_out;
  assign read_issue = stored != '0 && (!head_valid || take) && !(push_list && write_pointer[0] == read_pointer[0]);

  // list pins
  assign list_wdata = LIST_W'(push_range);
  assign even_we = push_list && !write_pointer[0];
  assign odd_we = push_list && write_pointer[0];
  assign even_ce = even_we || read_issue && !read_pointer[0];
  assign odd_ce = odd_we || read_issue && read_pointer[0];
  assign even_addr = even_we ? write_pointer[5:1] : read_pointer[5:1];
  assign odd_addr = odd_we ? write_pointer[5:1] : read_pointer[5:1];

  // occupancy
  // room is registered and rpt_ready is registered from it, so up to five
  // beats still push after it falls; 59 plus five fits the lists and the
  // output register.
  assign stored_next = stored + 7'(push_list) - 7'(read_issue);
  assign out_valid_next = push_out || read_valid && !take || out_valid && !take;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      out_valid <= 1'b0;
      read_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(push_list);
      read_pointer <= read_pointer + 6'(read_issue);
      stored <= stored_next;
      out_valid <= out_valid_next;
      read_valid <= read_issue;
      room <= stored_next + 7'(out_valid_next) + 7'(read_issue) < 7'(RANGE_QUEUE_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_odd <= read_pointer[0];
    end
    if (push_out) begin
      out_range <= push_range;
    end else if (read_valid && !take) begin
      out_range <= read_range;
    end
  end

endmodule
