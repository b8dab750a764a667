// Enqueue: a two-entry skid buffer (E0 at its head) and the bank write stage E1.
// E0 checks its ring against occ plus a same-bearer write still in E1, and
// holds on a full ring. E1 is the bank request flop: at the end of E1 the
// descriptor is written to its bank, the tail SN to ctx_enq, occ rises and
// the descriptor enters the egress buffer, unless that buffer is full.
module enq_unit
  import wishram_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic                      enq_valid,
  output logic                      enq_ready,
  input  logic [71:0]               enq_data,

  input  logic [BEARERS-1:0][COUNT_W-1:0] occ,
  input  logic                            new_room,

  output logic [BANKS-1:0]    bank_request,
  output logic [ROW_W-1:0]    bank_row,
  output logic [DESC_W-1:0]   bank_wdata,

  output logic                write,
  output logic [BEARER_W-1:0] write_bearer,
  output logic [SN_W-1:0]     write_sn,

  output logic [BANKS-1:0]    busy_banks,

  output logic                accept_event,
  output logic                stall_event
);

  // skid buffer
  logic      head_valid;
  logic      tail_valid;
  tagged_t   head_entry;
  tagged_t   tail_entry;
  tagged_t   port_entry;
  logic      accept;
  logic      advance;
  logic      head_valid_next;
  logic      tail_valid_next;

  // E0 room check
  logic [BEARER_W-1:0] head_bearer;
  logic [COUNT_W-1:0]  head_occ;
  logic                same_bearer;
  logic                room;

  // E1 stage
  logic          stage_valid;
  tagged_t       stage_entry;
  logic          stage_free;
  logic          stage_valid_next;
  logic          write_next;
  logic [2:0]    bank_next;

  assign port_entry.bearer = enq_data[ENQ_BEARER_LSB +: BEARER_W];
  assign port_entry.desc = enq_data[DESC_W-1:0];
  assign accept = enq_valid && enq_ready;

  // E0 room check
  assign head_bearer = head_entry.bearer;
  assign head_occ = occ[head_bearer];
  assign same_bearer = stage_valid && stage_entry.bearer == head_bearer;
  assign room = same_bearer ? head_occ < COUNT_W'(RING_DEPTH - 1) : head_occ < COUNT_W'(RING_DEPTH);
  assign stage_free = !stage_valid || write;
  assign advance = head_valid && room && stage_free;

  // skid buffer
  always_comb begin
    if (advance) begin
      head_valid_next = tail_valid || accept;
      tail_valid_next = tail_valid && accept;
    end else if (!head_valid) begin
      head_valid_next = accept;
      tail_valid_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      tail_valid_next = tail_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      enq_ready <= !(head_valid_next && tail_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_entry <= tail_valid ? tail_entry : port_entry;
    end else if (!head_valid) begin
      head_entry <= port_entry;
    end
    if (advance || !tail_valid) begin
      tail_entry <= port_entry;
    end
  end

  // E1 request flop
  assign stage_valid_next = advance || (stage_valid && !write);
  assign write_next = stage_valid_next && new_room;
  assign bank_next = advance ? head_entry.desc[2:0] : stage_entry.desc[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      write <= 1'b0;
      bank_request <= '0;
    end else begin
      stage_valid <= stage_valid_next;
      write <= write_next;
      bank_request <= write_next ? BANKS'(1) << bank_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_entry <= head_entry;
      bank_row <= {head_entry.bearer, head_entry.desc[4:3]};
    end
  end

  assign bank_wdata = stage_entry.desc;
  assign write_bearer = stage_entry.bearer;
  assign write_sn = stage_entry.desc[DESC_SN_LSB +: SN_W];

  // banks of E0 and E1 for the free unit
  // A descriptor held for a full ring writes nothing until the free unit
  // reads its bearer's head, which is in the same bank, so that bank is not
  // reported once the stall is seen. Otherwise the free unit can pass over
  // the head of every bearer for good.
  always_comb begin
    busy_banks = '0;
    if (head_valid && !stall_event) begin
      busy_banks[head_entry.desc[2:0]] = 1'b1;
    end
    if (stage_valid) begin
      busy_banks[stage_entry.desc[2:0]] = 1'b1;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      accept_event <= accept;
      stall_event <= head_valid && !room;
    end
  end

endmodule
