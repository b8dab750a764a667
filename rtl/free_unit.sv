// Free unit: serves one bearer at a time, chosen round-robin among bearers
// with delivered slots, a closed fence and FREE_EN set. It looks at the
// eight slots from the bearer's head and requests one a cycle that is
// delivered, not yet freed and, where it can, not in the bank of the
// descriptor in E0 or E1, so slots may be freed out of order. The slots
// freed beyond the head are kept per bearer, so the unit can move on when
// all that is left of its bearer sits in busy banks, as happens when many
// bearers run at equal SNs. The next bearer is chosen ahead and its first
// request loads in the cycle the unit moves, so a change costs no cycle.
module free_unit
  import wishram_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic free_enable,

  input  logic [BEARERS-1:0][COUNT_W-1:0] pend,
  input  logic [BEARERS-1:0]              fence_closed,
  input  logic [BEARERS-1:0][SLOT_W-1:0]  head_slot,
  input  logic [BEARERS-1:0][LOOKAHEAD-1:0] done_slots,
  input  logic [BANKS-1:0]                busy_banks,

  output logic [BANKS-1:0]                bank_request,
  output logic [ROW_W-1:0]                bank_row,
  input  logic [BANKS-1:0]                bank_grant,
  input  logic [BANKS-1:0][PTR_W-1:0]     bank_pointer,

  output logic                            grant,
  output logic [BEARER_W-1:0]             grant_bearer,
  output logic [SLOT_W-1:0]               grant_head,
  output logic [3:0]                      grant_advance,
  output logic [LOOKAHEAD-1:0]            grant_done,

  output logic                            free_valid,
  output logic [PTR_W-1:0]                free_ptr,
  input  logic                            free_ready,
  output logic                            free_event
);

  // bearer choice
  logic [BEARERS-1:0]    eligible;
  logic                  current_valid;
  logic [BEARER_W-1:0]   current;
  logic [SLOT_W-1:0]     current_head;
  logic [LOOKAHEAD-1:0]  done;
  logic                  next_valid;
  logic [BEARER_W-1:0]   next;

  // request flop
  logic                  request_valid;
  logic [SLOT_W-1:0]     request_slot;
  logic [2:0]            request_offset;

  // read and pointer queue
  logic                  read_valid;
  logic [BANKS-1:0]      read_bank;
  logic [FREE_QUEUE_DEPTH-1:0]            queue_valid;
  logic [FREE_QUEUE_DEPTH-1:0][PTR_W-1:0] queue_data;
  logic                  pop;
  logic [PTR_W-1:0]      pointer;
  logic [FREE_QUEUE_DEPTH-1:0]            shift_valid;
  logic [FREE_QUEUE_DEPTH-1:0][PTR_W-1:0] shift_data;
  logic [FREE_QUEUE_DEPTH-1:0]            queue_valid_next;
  logic [FREE_QUEUE_DEPTH-1:0][PTR_W-1:0] queue_data_next;

  logic                  granted;
  logic                  request_free;
  logic                  space;
  logic [2:0]            queue_count;

  // current bearer's slots
  logic [LOOKAHEAD-1:0]  done_now;
  logic [3:0]            done_count;
  logic [6:0]            delivered;
  logic                  current_open;
  logic [LOOKAHEAD-1:0]  current_slots;
  logic [LOOKAHEAD-1:0]  current_avoid;
  logic [LOOKAHEAD-1:0]  current_preferred;
  logic [2:0]            current_pick;
  logic [3:0]            lead;
  logic [LOOKAHEAD-1:0]  done_shift;
  logic [SLOT_W-1:0]     head_next;

  // next bearer's slots
  logic [COUNT_W-1:0]    next_pend;
  logic [SLOT_W-1:0]     next_head;
  logic [LOOKAHEAD-1:0]  next_done;
  logic [3:0]            next_done_count;
  logic [6:0]            next_delivered;
  logic                  next_open;
  logic [LOOKAHEAD-1:0]  next_slots;
  logic [LOOKAHEAD-1:0]  next_avoid;
  logic [LOOKAHEAD-1:0]  next_preferred;
  logic [2:0]            next_pick;

  logic                  change;
  logic                  drop;
  logic                  load_next;
  logic                  load_current;
  logic                  request_valid_next;
  logic [SLOT_W-1:0]     slot_next;

  // next bearer search
  logic [BEARER_W-1:0]   pivot;
  logic [BEARERS-1:0]    excluded;
  logic [BEARERS-1:0]    pool;
  logic [BEARERS-1:0]    above;
  logic [BEARERS-1:0]    found_onehot;
  logic [BEARER_W-1:0]   found;
  logic                  keep_next;

  // lowest set bit of a lookahead mask, preferring free banks
  function automatic logic [2:0] pick_slot(input logic [LOOKAHEAD-1:0] slots, input logic [LOOKAHEAD-1:0] avoid);
    logic [LOOKAHEAD-1:0] preferred;
    logic [LOOKAHEAD-1:0] candidates;
    pick_slot = '0;
    preferred = slots & ~avoid;
    candidates = preferred != '0 ? preferred : slots;
    for (int i = LOOKAHEAD - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        pick_slot = 3'(i);
      end
    end
  endfunction

  // slots freed beyond the head
  function automatic logic [3:0] count_done(input logic [LOOKAHEAD-1:0] slots);
    count_done = '0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      count_done = count_done + 4'(slots[i]);
    end
  endfunction

  // busy banks seen from a head slot
  function automatic logic [LOOKAHEAD-1:0] rotate_banks(input logic [BANKS-1:0] banks, input logic [2:0] start);
    for (int i = 0; i < LOOKAHEAD; i++) begin
      rotate_banks[i] = banks[3'(start + 3'(i))];
    end
  endfunction

  assign granted = request_valid && bank_grant != '0;
  assign request_free = !request_valid || granted;
  assign queue_count = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(queue_valid[3]);
  assign space = queue_count + 3'(read_valid) + 3'(request_valid) <= 3'd3;

  // eligible bearers, one cycle old
  always_ff @(posedge clk) begin
    for (int b = 0; b < BEARERS; b++) begin
      eligible[b] <= pend[b] != '0 && fence_closed[b] && free_enable;
    end
  end

  // current bearer's delivered slots, relative to its head
  assign done_now = done | (granted ? LOOKAHEAD'(1) << request_offset : '0);

  assign done_count = count_done(done);

  assign delivered = 7'(pend[current]) + 7'(done_count);
  assign current_open = current_valid && fence_closed[current] && free_enable;

  always_comb begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      current_slots[i] = current_open && delivered > 7'(i) && !done_now[i];
    end
  end

  assign current_avoid = rotate_banks(busy_banks, current_head[2:0]);
  assign current_preferred = current_slots & ~current_avoid;
  assign current_pick = pick_slot(current_slots, current_avoid);

  // head moves past freed slots in order
  always_comb begin
    lead = 4'(LOOKAHEAD);
    for (int i = LOOKAHEAD - 1; i >= 0; i--) begin
      if (!done_now[i]) begin
        lead = 4'(i);
      end
    end
  end

  assign done_shift = done_now >> lead;
  assign head_next = current_head + SLOT_W'(lead);

  // next bearer's delivered slots
  assign next_pend = pend[next];
  assign next_head = head_slot[next];
  assign next_done = done_slots[next];
  assign next_done_count = count_done(next_done);
  assign next_delivered = 7'(next_pend) + 7'(next_done_count);
  assign next_open = next_valid && fence_closed[next] && free_enable && next_pend != '0 && !(current_valid && next == current);

  always_comb begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      next_slots[i] = next_delivered > 7'(i) && !next_done[i];
    end
  end

  assign next_avoid = rotate_banks(busy_banks, next_head[2:0]);
  assign next_preferred = next_slots & ~next_avoid;
  assign next_pick = pick_slot(next_slots, next_avoid);

  // move on when nothing of this bearer can go to a free bank
  assign change = request_free && next_open && current_preferred == '0;
  assign drop = request_free && !next_open && current_slots == '0;

  // a move loads a request only for a free bank, so no move waits on a denial
  assign load_next = change && space && next_preferred != '0;
  assign load_current = !change && request_free && space && current_slots != '0;
  assign request_valid_next = request_valid && !granted || load_next || load_current;

  always_comb begin
    if (load_next) begin
      slot_next = next_head + SLOT_W'(next_pick);
    end else if (load_current) begin
      slot_next = current_head + SLOT_W'(current_pick);
    end else begin
      slot_next = request_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current <= '0;
      done <= '0;
      request_valid <= 1'b0;
      bank_request <= '0;
    end else begin
      if (change) begin
        current_valid <= 1'b1;
        current <= next;
        done <= next_done;
      end else if (drop) begin
        current_valid <= 1'b0;
        done <= '0;
      end else begin
        done <= done_shift;
      end
      request_valid <= request_valid_next;
      bank_request <= request_valid_next ? BANKS'(1) << slot_next[2:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    current_head <= change ? next_head : head_next;
    request_slot <= slot_next;
    if (load_next) begin
      request_offset <= next_pick;
      bank_row <= {next, slot_next[4:3]};
    end else if (load_current) begin
      request_offset <= current_pick - 3'(lead);
      bank_row <= {current, slot_next[4:3]};
    end
  end

  // grant lowers pend by one and occ by the head's advance, and stores the progress
  assign grant = granted;
  assign grant_bearer = current;
  assign grant_head = head_next;
  assign grant_advance = lead;
  assign grant_done = done_shift;

  // next bearer, searched round-robin after the last one chosen
  assign pivot = next_valid ? next : current;
  assign excluded = (next_valid ? BEARERS'(1) << next : '0) | (current_valid ? BEARERS'(1) << current : '0);
  assign pool = eligible & ~excluded;
  assign above = pool & ~((BEARERS'(2) << pivot) - 1'b1);
  assign found_onehot = above != '0 ? above & (~above + 1'b1) : pool & (~pool + 1'b1);
  assign keep_next = !change && next_valid && eligible[next] && !(current_valid && next == current);

  always_comb begin
    found = '0;
    for (int b = 0; b < BEARERS; b++) begin
      if (found_onehot[b]) begin
        found = found | BEARER_W'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next <= '0;
    end else if (!keep_next) begin
      next_valid <= pool != '0;
      next <= found;
    end
  end

  // pointer read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      read_bank <= bank_request;
    end
  end

  // pointer queue, head drives the port
  assign pop = queue_valid[0] && free_ready;

  always_comb begin
    pointer = '0;
    for (int k = 0; k < BANKS; k++) begin
      pointer = pointer | (bank_pointer[k] & {PTR_W{read_bank[k]}});
    end
  end

  always_comb begin
    for (int i = 0; i < FREE_QUEUE_DEPTH; i++) begin
      if (pop) begin
        shift_valid[i] = i < FREE_QUEUE_DEPTH - 1 ? queue_valid[(i + 1) % FREE_QUEUE_DEPTH] : 1'b0;
        shift_data[i] = queue_data[(i + 1) % FREE_QUEUE_DEPTH];
      end else begin
        shift_valid[i] = queue_valid[i];
        shift_data[i] = queue_data[i];
      end
    end
    for (int i = 0; i < FREE_QUEUE_DEPTH; i++) begin
      queue_valid_next[i] = shift_valid[i];
      queue_data_next[i] = shift_data[i];
      if (read_valid && !shift_valid[i] && (i == 0 || shift_valid[(i + FREE_QUEUE_DEPTH - 1) % FREE_QUEUE_DEPTH])) begin
        queue_valid_next[i] = 1'b1;
        queue_data_next[i] = pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      free_event <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      free_event <= pop;
    end
  end

  always_ff @(posedge clk) begin
    queue_data <= queue_data_next;
  end

  assign free_valid = queue_valid[0];
  assign free_ptr = queue_data[0];

endmodule
