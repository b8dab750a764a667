// Report pipeline: R1 reads ctx_enq and ctx_dlv, R2 forms the window
// differences, R3 commits. R2 cannot know whether the tail or the recorded
// delivered SN will still change at the end of its cycle, so it forms every
// difference for both outcomes (stored word or E1 write for the tail, stored
// word or the beat in R3 for the delivered SN) and reduces each to a small
// value with an in-range flag. R3 then only selects and works on 6-bit values.
module rpt_unit
  import wishram_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic [79:0]  rpt_data,

  input  logic         queue_room,
  input  logic         rtx_enable,

  output logic                ctx_read,
  output logic [BEARER_W-1:0] ctx_raddr,
  input  logic [CTX_W-1:0]    enq_ctx_rdata,
  input  logic [CTX_W-1:0]    dlv_ctx_rdata,
  output logic                dlv_ctx_write,
  output logic [BEARER_W-1:0] dlv_ctx_waddr,
  output logic [CTX_W-1:0]    dlv_ctx_wdata,

  input  logic                enq_write,
  input  logic [BEARER_W-1:0] enq_bearer,
  input  logic [SN_W-1:0]     enq_sn,
  input  logic                enq_ring_empty,

  input  logic [BEARERS-1:0][COUNT_W-1:0] occ,
  input  logic [BEARERS-1:0]              dlv_valid,

  output logic                commit_deliver,
  output logic [BEARER_W-1:0] commit_bearer,
  output logic [COUNT_W-1:0]  commit_delivered,
  output logic [COUNT_W-1:0]  commit_accepted,

  output logic                range_valid,
  output range_t              range_entry,

  output logic                beat_event,
  output logic                range_event,
  output logic                ignored_event
);

  // base candidates
  localparam int BASE_STORED = 0;
  localparam int BASE_PREVIOUS = 1;
  localparam int BASE_TAIL = 2;
  localparam int BASE_WRITE = 3;

  // R1 beat
  logic                r1_valid;
  logic [BEARER_W-1:0] r1_bearer;
  logic [SN_W-1:0]     r1_hds;
  logic [SN_W-1:0]     r1_first;
  logic [SN_W-1:0]     r1_last;
  logic                r1_range;

  // R2 beat
  logic                r2_valid;
  logic [BEARER_W-1:0] r2_bearer;
  logic [SN_W-1:0]     r2_hds;
  logic [SN_W-1:0]     r2_first;
  logic [SN_W-1:0]     r2_last;
  logic                r2_range;

  // last edge's enqueue write and delivery commit
  logic                last_write_valid;
  logic [BEARER_W-1:0] last_write_bearer;
  logic [SN_W-1:0]     last_write_sn;
  logic                last_commit_valid;
  logic [BEARER_W-1:0] last_commit_bearer;
  logic [SN_W-1:0]     last_commit_hds;

  // R2 differences
  logic [SN_W-1:0]     tail_stored;
  logic [SN_W-1:0]     delivered_stored;
  logic [COUNT_W-1:0]  occupancy;
  logic [SN_W-1:0]     dn_full [4];
  logic [SN_W-1:0]     start_full [4];
  logic [SN_W-1:0]     after_full [2];
  logic [SN_W-1:0]     span_full;
  logic                write_same;
  logic                previous_same;

  // R3 beat
  logic                r3_valid;
  logic [BEARER_W-1:0] r3_bearer;
  logic [SN_W-1:0]     r3_hds;
  logic [SN_W-1:0]     r3_first;
  logic [SN_W-1:5]     r3_first_high;
  logic                r3_range;
  logic [3:0]          dn_ok;
  logic [5:0]          dn_low [4];
  logic [3:0]          start_ok;
  logic [5:0]          start_low [4];
  logic [1:0]          after_ok;
  logic                span_ok;
  logic [4:0]          span_low;
  logic                tail_written;
  logic                previous_delivered;
  logic                valid_stored;
  logic                ring_empty;

  // R3 results
  logic [1:0]          base_select;
  logic                recorded;
  logic                sel_dn_ok;
  logic [5:0]          sel_dn;
  logic                sel_start_ok;
  logic [5:0]          sel_start;
  logic                sel_after_ok;
  logic                unchanged;
  logic                deliver;
  logic                range_on;
  logic                range_long;
  logic [6:0]          cut_low;
  logic [6:0]          cut_high;
  logic [6:0]          range_end;
  logic [6:0]          window_end;
  logic                accept;
  logic [SLOT_W-1:0]   skip;
  logic [5:0]          first_low;
  logic [SN_W-1:0]     first_cut;

  // R1 port register
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_ready <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      rpt_ready <= queue_room;
      r1_valid <= rpt_valid && rpt_ready;
    end
  end

  always_ff @(posedge clk) begin
    r1_bearer <= rpt_data[RPT_BEARER_LSB +: BEARER_W];
    r1_hds <= rpt_data[RPT_HDS_LSB +: SN_W];
    r1_first <= rpt_data[RPT_FIRST_LSB +: SN_W];
    r1_last <= rpt_data[RPT_LAST_LSB +: SN_W];
    r1_range <= rpt_data[RPT_RANGE_VALID];
  end

  assign ctx_read = r1_valid;
  assign ctx_raddr = r1_bearer;

  // R2 beat
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_bearer <= r1_bearer;
    r2_hds <= r1_hds;
    r2_first <= r1_first;
    r2_last <= r1_last;
    r2_range <= r1_range;
  end

  // bypass registers
  always_ff @(posedge clk) begin
    if (rst) begin
      last_write_valid <= 1'b0;
      last_commit_valid <= 1'b0;
    end else begin
      last_write_valid <= enq_write;
      last_commit_valid <= commit_deliver;
    end
  end

  always_ff @(posedge clk) begin
    last_write_bearer <= enq_bearer;
    last_write_sn <= enq_sn;
    last_commit_bearer <= r3_bearer;
    last_commit_hds <= r3_hds;
  end

  // R2 context words with the last edge's updates
  assign tail_stored = last_write_valid && last_write_bearer == r2_bearer ? last_write_sn : enq_ctx_rdata[SN_W-1:0];
  assign delivered_stored = last_commit_valid && last_commit_bearer == r2_bearer ? last_commit_hds : dlv_ctx_rdata[SN_W-1:0];
  assign occupancy = occ[r2_bearer];
  assign write_same = enq_write && enq_bearer == r2_bearer;
  assign previous_same = r3_valid && r3_bearer == r2_bearer;

  // R2 differences for each base (dn = hds - base, start = first - base + 31)
  assign dn_full[BASE_STORED] = r2_hds - delivered_stored;
  assign dn_full[BASE_PREVIOUS] = r2_hds - r3_hds;
  assign dn_full[BASE_TAIL] = r2_hds - tail_stored + SN_W'(occupancy);
  assign dn_full[BASE_WRITE] = r2_hds - enq_sn + SN_W'(occupancy) + SN_W'(1);
  assign start_full[BASE_STORED] = r2_first - delivered_stored + SN_W'(31);
  assign start_full[BASE_PREVIOUS] = r2_first - r3_hds + SN_W'(31);
  assign start_full[BASE_TAIL] = r2_first - tail_stored + SN_W'(occupancy) + SN_W'(31);
  assign start_full[BASE_WRITE] = r2_first - enq_sn + SN_W'(occupancy) + SN_W'(32);

  // R2 tail minus hds for each tail
  assign after_full[0] = tail_stored - r2_hds;
  assign after_full[1] = enq_sn - r2_hds;
  assign span_full = r2_last - r2_first;

  // R3 beat
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_bearer <= r2_bearer;
    r3_hds <= r2_hds;
    r3_first <= r2_first;
    r3_first_high <= r2_first[SN_W-1:5] + 1'b1;
    r3_range <= r2_range;
    for (int i = 0; i < 4; i++) begin
      dn_ok[i] <= dn_full[i][SN_W-1:6] == '0;
      dn_low[i] <= dn_full[i][5:0];
      start_ok[i] <= start_full[i][SN_W-1:6] == '0;
      start_low[i] <= start_full[i][5:0];
    end
    for (int i = 0; i < 2; i++) begin
      after_ok[i] <= after_full[i][SN_W-1:5] == '0;
    end
    span_ok <= span_full[SN_W-1:5] == '0;
    span_low <= span_full[4:0];
    tail_written <= write_same;
    previous_delivered <= previous_same && deliver;
    valid_stored <= dlv_valid[r2_bearer] && !(write_same && enq_ring_empty);
    ring_empty <= occupancy == '0 && !write_same;
  end

  // R3 base selection
  always_comb begin
    if (previous_delivered) begin
      base_select = 2'(BASE_PREVIOUS);
    end else if (valid_stored) begin
      base_select = 2'(BASE_STORED);
    end else if (tail_written) begin
      base_select = 2'(BASE_WRITE);
    end else begin
      base_select = 2'(BASE_TAIL);
    end
  end

  assign recorded = previous_delivered || valid_stored;
  assign sel_dn_ok = dn_ok[base_select];
  assign sel_dn = dn_low[base_select];
  assign sel_start_ok = start_ok[base_select];
  assign sel_start = start_low[base_select];
  assign sel_after_ok = tail_written ? after_ok[1] : after_ok[0];

  // R3 delivery: 1 <= dn <= dt, with dn <= dt tested as 0 <= T - hds < 32.
  // A ring untouched since reset has no tail worth comparing, so its beats
  // never count as unchanged and are ignored instead.
  assign unchanged = sel_dn_ok && sel_dn == '0 && (recorded || !ring_empty);
  assign deliver = r3_valid && sel_dn_ok && sel_dn != '0 && sel_dn <= 6'd32 && sel_after_ok;

  // R3 range cut, in offsets from base plus 31
  assign range_on = r3_range && rtx_enable;
  assign range_long = range_on && !span_ok;
  assign cut_low = sel_start < 6'd32 ? 7'd32 : {1'b0, sel_start};
  assign range_end = {1'b0, sel_start} + {2'b00, span_low};
  assign window_end = {1'b0, sel_dn} + 7'd31;
  assign cut_high = range_end < window_end ? range_end : window_end;
  assign accept = deliver && range_on && span_ok && sel_start_ok && cut_high >= cut_low;
  assign skip = SLOT_W'(cut_low - {1'b0, sel_start});
  assign first_low = {1'b0, r3_first[4:0]} + {1'b0, skip};

  // the carry out of the low bits picks the high part incremented in R2
  assign first_cut = {first_low[5] ? r3_first_high : r3_first[SN_W-1:5], first_low[4:0]};

  // R3 commit
  assign commit_deliver = deliver;
  assign commit_bearer = r3_bearer;
  assign commit_delivered = sel_dn;
  assign commit_accepted = accept ? COUNT_W'(cut_high - cut_low) + 1'b1 : '0;

  assign dlv_ctx_write = deliver;
  assign dlv_ctx_waddr = r3_bearer;
  assign dlv_ctx_wdata = CTX_W'(r3_hds);

  assign range_valid = accept;
  assign range_entry.bearer = r3_bearer;
  assign range_entry.first = first_cut;
  assign range_entry.last_offset = SLOT_W'(cut_high - cut_low);

  // events
  assign beat_event = r1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      range_event <= 1'b0;
      ignored_event <= 1'b0;
    end else begin
      range_event <= accept;
      ignored_event <= r3_valid && (!unchanged && !deliver || range_long);
    end
  end

endmodule
