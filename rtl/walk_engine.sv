// Walk engine: requests the SNs of one range from the banks in order, one
// per granted cycle. Each read is registered through the 8:1 bank select in
// the next cycle and checked in the one after; a hit goes straight to the
// FIFO writer when the hit queue is empty, else it waits in the queue. A
// request is raised only while the queue and the reads in flight leave room
// for every one of them to hit, so a full FIFO stops the engine without loss.
module walk_engine
  import wishram_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic                          start,
  input  range_t                        start_range,
  output logic                          idle,

  output logic [BANKS-1:0]              bank_request,
  output logic [ROW_W-1:0]              bank_row,
  input  logic [BANKS-1:0]              bank_grant,
  input  logic [BANKS-1:0][DESC_W-1:0]  bank_rdata,

  output logic                          offer_valid,
  output tagged_t                       offer,
  input  logic                          offer_taken,

  output logic                          miss_valid,
  output logic [BEARER_W-1:0]           miss_bearer,
  output logic                          check_event,
  output logic                          hit_event
);

  // range in progress
  logic                  pending;
  logic [BEARER_W-1:0]   bearer;
  logic [SN_W-1:0]       request_sn;
  logic [SLOT_W-1:0]     remaining;
  logic                  request_valid;

  // read pipeline
  logic                  read_valid;
  logic [BANKS-1:0]      read_bank;
  logic [SN_W-1:0]       read_sn;
  logic                  check_valid;
  logic [SN_W-1:0]       check_sn;
  logic [DESC_W-1:0]     check_word;

  // hit queue
  tagged_t               queue [HIT_QUEUE_DEPTH];
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [2:0]            queue_count;

  logic                  granted;
  logic                  space;
  logic                  pending_next;
  logic [SN_W-1:0]       sn_next;
  logic                  request_valid_next;
  logic [DESC_W-1:0]     word;
  logic                  hit;
  logic                  queue_push;
  logic                  queue_pop;

  assign granted = |bank_grant;
  assign idle = !pending && !read_valid;
  assign space = 3'(queue_count) + 3'(read_valid) + 3'(check_valid) + 3'(request_valid) <= 3'd3;

  // next request
  always_comb begin
    pending_next = pending;
    sn_next = request_sn;
    if (start) begin
      pending_next = 1'b1;
      sn_next = start_range.first;
    end else if (granted) begin
      pending_next = remaining != '0;
      sn_next = request_sn + 1'b1;
    end
  end

  assign request_valid_next = request_valid && !granted || pending_next && space && (!request_valid || granted);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      request_valid <= 1'b0;
      bank_request <= '0;
    end else begin
      pending <= pending_next;
      request_valid <= request_valid_next;
      bank_request <= request_valid_next ? BANKS'(1) << sn_next[2:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bearer <= start_range.bearer;
      remaining <= start_range.last_offset;
    end else if (granted) begin
      remaining <= remaining - 1'b1;
    end
    request_sn <= sn_next;
    bank_row <= {start ? start_range.bearer : bearer, sn_next[4:3]};
  end

  // read and check stages
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_valid <= granted;
      check_valid <= read_valid;
    end
  end

  always_comb begin
    word = '0;
    for (int k = 0; k < BANKS; k++) begin
      word = word | (bank_rdata[k] & {DESC_W{read_bank[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      read_bank <= bank_request;
      read_sn <= request_sn;
    end
    if (read_valid) begin
      check_sn <= read_sn;
      check_word <= word;
    end
  end

  // SN and no_rtx check
  assign hit = check_valid && check_word[DESC_SN_LSB +: SN_W] == check_sn && !check_word[DESC_NO_RTX];

  // hit queue and offer
  assign offer_valid = queue_count != '0 || hit;
  assign offer = queue_count != '0 ? queue[queue_head] : '{bearer: bearer, desc: check_word};
  assign queue_push = hit && (queue_count != '0 || !offer_taken);
  assign queue_pop = queue_count != '0 && offer_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_tail <= queue_tail + 2'(queue_push);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= '{bearer: bearer, desc: check_word};
    end
  end

  // misses and events
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
      check_event <= 1'b0;
      hit_event <= 1'b0;
    end else begin
      miss_valid <= check_valid && !hit;
      check_event <= check_valid;
      hit_event <= hit;
    end
  end

  always_ff @(posedge clk) begin
    miss_bearer <= bearer;
  end

endmodule
