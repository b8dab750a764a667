// Register ring node. A complete six-byte frame is shifted into a buffer,
// checked, and shifted out again with its hop count decreased. When the hop
// count is 0 we open a toggle request to reg_bridge in the core domain and
// wait for the acknowledge before sending, so a read can carry the data back.
// A core reset before the acknowledge sends the frame on as received.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_ring,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic        req_toggle,
  output logic        req_write,
  output logic [5:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WAIT,
    SEND
  } state_t;

  state_t      state;
  logic [47:0] frame;
  logic [2:0]  rx_count;
  logic        rx_keep;
  logic [2:0]  tx_count;
  logic        ack_sync;
  logic        aligned;

  // Frame fields, byte 0 in the low bits and the done flag at bit 14
  logic [7:0] hop;

  assign hop       = frame[7:0];
  assign req_write = frame[15];
  assign req_addr  = frame[13:8];
  assign req_wdata = frame[47:16];

  sync_bit u_ack_sync (
    .clk(ring_clk),
    .d  (ack_toggle),
    .q  (ack_sync)
  );

  assign aligned = (req_toggle == ack_sync);

  // Byte position on ring_in
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !ring_in_valid || rx_count == 3'd5) begin
      rx_count <= '0;
    end else begin
      rx_count <= rx_count + 3'd1;
    end

    // A frame that starts while we are busy is not taken
    if (ring_rst) begin
      rx_keep <= 1'b0;
    end else if (ring_in_valid && rx_count == 3'd0) begin
      rx_keep <= (state == IDLE);
    end
  end

  // Frame handling
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state          <= IDLE;
      frame          <= '0;
      tx_count       <= '0;
      ring_out       <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (ring_in_valid) begin
            frame <= {ring_in, frame[47:8]};
            if (rx_count == 3'd5 && rx_keep) begin
              state <= CHECK;
            end
          end
        end

        // The request opens only while the toggle pair is in line. The core
        // side can drop its half a few cycles before core_rst_ring rises, and
        // the frame then goes on as received.
        CHECK: begin
          frame[7:0] <= hop - 8'd1;
          if (hop == 8'd0 && !core_rst_ring && aligned) begin
            state <= WAIT;
          end else begin
            state <= SEND;
          end
        end

        WAIT: begin
          if (core_rst_ring) begin
            state <= SEND;
          end else if (aligned) begin
            frame[14] <= 1'b1;
            if (!req_write) begin
              frame[47:16] <= ack_rdata;
            end
            state <= SEND;
          end
        end

        SEND: begin
          ring_out       <= frame[7:0];
          ring_out_valid <= 1'b1;
          frame          <= {8'd0, frame[47:8]};
          tx_count       <= tx_count + 3'd1;
          if (tx_count == 3'd5) begin
            tx_count <= '0;
            state    <= IDLE;
          end
        end
      endcase
    end
  end

  // Request toggle
  // Both resets clear it, as they clear the core side. A pair still out of
  // line when a frame executes (after a core reset too short to reach this
  // domain) is put back in line with no access, so that one frame comes
  // back with done 0 and the next one works.
  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_rst_ring) begin
      req_toggle <= 1'b0;
    end else if (state == CHECK && hop == 8'd0) begin
      req_toggle <= ack_sync ^ aligned;
    end
  end

endmodule
