// Field positions, sizes and limits shared by the core units
package wishram_pkg;

  // slice geometry
  localparam int BEARERS = 64;
  localparam int BEARER_W = 6;
  localparam int SN_W = 24;
  localparam int RING_DEPTH = 32;
  localparam int SLOT_W = 5;
  localparam int COUNT_W = 6;
  localparam int BANKS = 8;
  localparam int ROW_W = 8;
  localparam int DESC_W = 64;
  localparam int PTR_W = 24;

  // descriptor fields
  localparam int DESC_SN_LSB = 0;
  localparam int DESC_PTR_LSB = 24;
  localparam int DESC_NO_RTX = 62;

  // enq_data fields beyond the descriptor
  localparam int ENQ_BEARER_LSB = 64;

  // rpt_data fields
  localparam int RPT_BEARER_LSB = 0;
  localparam int RPT_HDS_LSB = 6;
  localparam int RPT_FIRST_LSB = 30;
  localparam int RPT_LAST_LSB = 54;
  localparam int RPT_RANGE_VALID = 78;

  // egr_data fields beyond the descriptor
  localparam int EGR_BEARER_LSB = 64;
  localparam int EGR_RTX = 70;

  // queue sizes
  localparam int CREDITS = 8;
  localparam int NEW_BUFFER_DEPTH = 4;
  localparam int HIT_QUEUE_DEPTH = 4;
  localparam int FREE_QUEUE_DEPTH = 4;
  localparam int LOOKAHEAD = 8;
  localparam int FIFO_DEPTH = 64;
  localparam int RANGE_QUEUE_LIMIT = 60;

  // context and list macro words
  localparam int CTX_W = 64;
  localparam int LIST_W = 46;

  // one lost range after the cut
  typedef struct packed {
    logic [BEARER_W-1:0] bearer;
    logic [SN_W-1:0]     first;
    logic [SLOT_W-1:0]   last_offset;
  } range_t;

  localparam int RANGE_W = BEARER_W + SN_W + SLOT_W;

  // descriptor with its bearer
  typedef struct packed {
    logic [BEARER_W-1:0] bearer;
    logic [DESC_W-1:0]   desc;
  } tagged_t;

endpackage
